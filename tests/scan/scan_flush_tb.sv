module scan_flush_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam int REPORT_LIMIT = 8;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_bresp;
  logic [1:0] s_axi_rresp;
  logic [511:0] snap_data;
  logic [1:0] snap_kind;
  logic [3:0] snap_count;
  logic [575:0] oe_out;
  logic upd_ready;
  logic s_axi_awready;
  logic s_axi_wready;
  logic s_axi_bvalid;
  logic s_axi_arready;
  logic s_axi_rvalid;
  logic snap_valid;
  logic snap_side;
  logic snap_last;

  // functional inputs held quiet, resets released
  snap_cycler dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (1'b1),
    .axi_rst_n     (1'b1),
    .upd_valid     (1'b0),
    .upd_ready     (upd_ready),
    .upd_data      (128'd0),
    .s_axi_awaddr  (12'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (12'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .snap_valid    (snap_valid),
    .snap_ready    (1'b0),
    .snap_data     (snap_data),
    .snap_kind     (snap_kind),
    .snap_side     (snap_side),
    .snap_count    (snap_count),
    .snap_last     (snap_last),
    .oe_in         (576'd0),
    .oe_out        (oe_out),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // tester clocks, 5 ns with aligned rising edges, low at the start so the clock gates open first
  initial begin
    forever begin
      #2.5;
      clk = 1'b1;
      axi_clk = 1'b1;
      #2.5;
      clk = 1'b0;
      axi_clk = 1'b0;
    end
  end

  // chain lengths and polarity
  int length [CHAINS];
  bit invert [CHAINS];
  int longest = 0;

  // pattern: 0011 and 0101 runs, then a walking one and a walking zero
  bit pattern [$];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int flag;
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("chain%0d_invert=%%d", chain), flag)) begin
        $display("SCAN FAIL no length or polarity for chain %0d", chain);
        $fatal(1, "chain description missing");
      end
      invert[chain] = flag[0];
      if (length[chain] < 1) begin
        $display("SCAN FAIL chain %0d has length %0d", chain, length[chain]);
        $fatal(1, "empty chain");
      end
      if (length[chain] > longest) longest = length[chain];
    end

    for (int i = 0; i < 64; i++) pattern.push_back(i % 4 >= 2);
    for (int i = 0; i < 64; i++) pattern.push_back(i % 2);
    for (int i = 0; i < 16; i++) pattern.push_back(1'b0);
    pattern.push_back(1'b1);
    for (int i = 0; i < 16; i++) pattern.push_back(1'b0);
    for (int i = 0; i < 16; i++) pattern.push_back(1'b1);
    pattern.push_back(1'b0);
    for (int i = 0; i < 16; i++) pattern.push_back(1'b1);
  end

  // shift
  // The pattern bit driven before shift edge k leaves a chain of length L after edge k + L - 1, so after edge k
  // scan_out carries pattern[k - L], complemented when L is odd.
  int mismatches [CHAINS];
  int inverted [CHAINS];
  int checked [CHAINS];
  int failures = 0;

  initial begin
    int edges;
    #0.1;
    edges = longest + pattern.size() - 1;
    for (int edge_count = 0; edge_count <= edges; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        logic expected;
        index = edge_count - length[chain];
        if (index >= 0 && index < pattern.size()) begin
          expected = pattern[index] ^ invert[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (scan_out[chain] === !expected) inverted[chain]++;
            if (mismatches[chain] <= REPORT_LIMIT) begin
              $display("SCAN chain %0d after edge %0d: scan_out %b, expected %b (pattern bit %0d)", chain,
                       edge_count, scan_out[chain], expected, index);
            end
          end
        end
      end
      if (edge_count < pattern.size()) begin
        scan_in = {16{pattern[edge_count]}};
      end else begin
        scan_in = '0;
      end
      @(negedge clk);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (checked[chain] != pattern.size()) begin
        failures++;
        $display("SCAN chain %0d: %0d of %0d pattern bits checked", chain, checked[chain], pattern.size());
      end else if (mismatches[chain] != 0) begin
        failures++;
        $display("SCAN chain %0d: %0d flops, %0d of %0d bits wrong%s", chain, length[chain], mismatches[chain],
                 checked[chain], inverted[chain] == checked[chain] ? ", every one complemented" : "");
      end else begin
        $display("SCAN chain %0d: %0d flops, %0d bits through", chain, length[chain], checked[chain]);
      end
    end
    $display("SCAN %0d shift edges at 5 ns", edges);
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
      $error("scan flush failed");
    end
    $finish;
  end

endmodule
