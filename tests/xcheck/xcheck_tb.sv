module xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int AXI_RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 4;
  localparam int SWEEP_CYCLES = 256;
  localparam int IDLE_CYCLES = 64;
  localparam int LIMIT_CYCLES = 600;
  localparam int REPORT_LIMIT = 20;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  // idle inputs
  logic upd_valid = 1'b0;
  logic [127:0] upd_data = '0;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_rready = 1'b0;
  logic snap_ready = 1'b1;
  logic [575:0] oe_in = '0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;

  logic upd_ready;
  logic s_axi_awready;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic snap_valid;
  logic [511:0] snap_data;
  logic [1:0] snap_kind;
  logic snap_side;
  logic [3:0] snap_count;
  logic snap_last;
  logic [575:0] oe_out;
  logic [15:0] scan_out;

  snap_cycler dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .upd_valid     (upd_valid),
    .upd_ready     (upd_ready),
    .upd_data      (upd_data),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .snap_valid    (snap_valid),
    .snap_ready    (snap_ready),
    .snap_data     (snap_data),
    .snap_kind     (snap_kind),
    .snap_side     (snap_side),
    .snap_count    (snap_count),
    .snap_last     (snap_last),
    .oe_in         (oe_in),
    .oe_out        (oe_out),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clocks
  // One process drives both clocks, so that an axi_clk rising edge and its clk edge fall in the same step.
  initial begin
    #0.425;
    forever begin
      clk = 1'b1;
      axi_clk = !axi_clk;
      #0.426;
      clk = 1'b0;
      #0.425;
    end
  end

  // resets, both asserted from the start and released at a falling clk edge
  int core_cycle = 0;
  int axi_cycle = 0;
  int core_release = -1;
  int axi_release = -1;

  always @(posedge clk) core_cycle <= core_cycle + 1;
  always @(posedge axi_clk) axi_cycle <= axi_cycle + 1;

  // The assertions are held off until the reset has acted, because the synchronized reset that disables them
  // is itself unknown in the first cycles.
  initial begin
    $assertoff;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        core_release = core_cycle;
        $asserton;
      end
      begin
        repeat (AXI_RESET_CYCLES) @(posedge axi_clk);
        @(negedge clk);
        axi_rst_n = 1'b1;
        axi_release = axi_cycle;
      end
    join
  end

  // checks, sampled at the falling edge of each output's clock
  int failures = 0;
  int core_checked = 0;
  int axi_checked = 0;
  int ready_cycle = -1;
  bit done = 1'b0;

  task automatic expect_known(string name, logic [15:0] value, string clock_name, int cycle);
    if ($isunknown(value)) begin
      failures++;
      if (failures <= REPORT_LIMIT) begin
        $display("XCHECK %s is %0b at %s cycle %0d (%0.3f ns)", name, value, clock_name, cycle, $realtime);
      end
    end
  endtask

  always @(negedge clk) begin
    if (!done && core_release >= 0 && core_cycle >= core_release + SETTLE_CYCLES) begin
      expect_known("upd_ready", 16'(upd_ready), "clk", core_cycle);
      expect_known("snap_valid", 16'(snap_valid), "clk", core_cycle);
      expect_known("snap_last", 16'(snap_last), "clk", core_cycle);
      expect_known("snap_kind", 16'(snap_kind), "clk", core_cycle);
      expect_known("snap_count", 16'(snap_count), "clk", core_cycle);
      expect_known("snap_side", 16'(snap_side), "clk", core_cycle);
      expect_known("scan_out", scan_out, "clk", core_cycle);
      core_checked++;
      if (ready_cycle < 0 && upd_ready === 1'b1) begin
        ready_cycle = core_cycle;
      end
    end
  end

  always @(negedge axi_clk) begin
    if (!done && axi_release >= 0 && axi_cycle >= axi_release + SETTLE_CYCLES) begin
      expect_known("s_axi_awready", 16'(s_axi_awready), "axi_clk", axi_cycle);
      expect_known("s_axi_wready", 16'(s_axi_wready), "axi_clk", axi_cycle);
      expect_known("s_axi_bvalid", 16'(s_axi_bvalid), "axi_clk", axi_cycle);
      expect_known("s_axi_arready", 16'(s_axi_arready), "axi_clk", axi_cycle);
      expect_known("s_axi_rvalid", 16'(s_axi_rvalid), "axi_clk", axi_cycle);
      axi_checked++;
    end
  end

  // the window ends some idle cycles after the init sweep, which upd_ready marks
  initial begin
    wait (ready_cycle >= 0 || core_cycle >= LIMIT_CYCLES);
    wait (core_release >= 0 && core_cycle >= core_release + SWEEP_CYCLES);
    repeat (IDLE_CYCLES) @(posedge clk);
    @(negedge clk);
    #0.1;
    done = 1'b1;
    $display("XCHECK checked %0d clk cycles and %0d axi_clk cycles, rst_n released at clk cycle %0d, axi_rst_n at axi_clk cycle %0d",
             core_checked, axi_checked, core_release, axi_release);
    if (ready_cycle < 0) begin
      failures++;
      $display("XCHECK upd_ready never rose within %0d clk cycles", LIMIT_CYCLES);
    end else begin
      $display("XCHECK upd_ready rose at clk cycle %0d, %0d cycles after the release", ready_cycle,
               ready_cycle - core_release);
    end
    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d unknown samples", failures);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
