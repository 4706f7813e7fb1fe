module snap_cycler_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [11:0] R_ID = 12'h000;
  localparam logic [11:0] R_CTRL = 12'h004;
  localparam logic [11:0] R_SCHEDULE = 12'h008;
  localparam logic [11:0] R_STATUS = 12'h00C;
  localparam logic [11:0] R_SNAPSHOTS = 12'h010;
  localparam logic [11:0] R_ABORTS = 12'h014;
  localparam logic [11:0] R_OVERFLOWS = 12'h018;
  localparam logic [11:0] R_METAL_ID = 12'h01C;
  localparam logic [11:0] R_PB_INDEX = 12'h020;
  localparam logic [11:0] R_PB_DATA = 12'h024;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  // a rewalk's hold of ingest with one instrument on eight words of one bank, 2 x 10 + 10
  localparam int REWALK_STREAM_HOLD = 30;

  // clocks
  real period_ns = 0.851;
  real high_ns = 0.426;
  real low_ns = 0.425;
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  bit axi_phase = 1'b0;

  // ports
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic upd_valid = 1'b0;
  logic upd_ready;
  logic [127:0] upd_data = '0;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic snap_valid;
  logic snap_ready = 1'b0;
  logic [511:0] snap_data;
  logic [1:0] snap_kind;
  logic snap_side;
  logic [3:0] snap_count;
  logic snap_last;
  logic [575:0] oe_in = '0;
  logic [575:0] oe_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // the trailer revision's directed runs take the inputs over once a base run has ended
`ifdef SNAP_CYCLER_TRAILER
  bit trailer_on = 1'b0;
  logic trailer_rst_n;
  logic trailer_axi_rst_n;
  logic trailer_upd_valid;
  logic [127:0] trailer_upd_data;
  logic [11:0] trailer_s_axi_awaddr;
  logic trailer_s_axi_awvalid;
  logic [31:0] trailer_s_axi_wdata;
  logic [3:0] trailer_s_axi_wstrb;
  logic trailer_s_axi_wvalid;
  logic trailer_s_axi_bready;
  logic [11:0] trailer_s_axi_araddr;
  logic trailer_s_axi_arvalid;
  logic trailer_s_axi_rready;
  logic trailer_snap_ready;
  string trailer_test = "";
  `define DUT_IN(name) (trailer_on ? trailer_``name : name)
`else
  `define DUT_IN(name) name
`endif

  snap_cycler dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (`DUT_IN(rst_n)),
    .axi_rst_n     (`DUT_IN(axi_rst_n)),
    .upd_valid     (`DUT_IN(upd_valid)),
    .upd_ready     (upd_ready),
    .upd_data      (`DUT_IN(upd_data)),
    .s_axi_awaddr  (`DUT_IN(s_axi_awaddr)),
    .s_axi_awvalid (`DUT_IN(s_axi_awvalid)),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (`DUT_IN(s_axi_wdata)),
    .s_axi_wstrb   (`DUT_IN(s_axi_wstrb)),
    .s_axi_wvalid  (`DUT_IN(s_axi_wvalid)),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (`DUT_IN(s_axi_bready)),
    .s_axi_araddr  (`DUT_IN(s_axi_araddr)),
    .s_axi_arvalid (`DUT_IN(s_axi_arvalid)),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (`DUT_IN(s_axi_rready)),
    .snap_valid    (snap_valid),
    .snap_ready    (`DUT_IN(snap_ready)),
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

  snap_cycler_checker chk (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (`DUT_IN(rst_n)),
    .axi_rst_n     (`DUT_IN(axi_rst_n)),
    .upd_valid     (`DUT_IN(upd_valid)),
    .upd_ready     (upd_ready),
    .upd_data      (`DUT_IN(upd_data)),
    .s_axi_awaddr  (`DUT_IN(s_axi_awaddr)),
    .s_axi_awvalid (`DUT_IN(s_axi_awvalid)),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (`DUT_IN(s_axi_wdata)),
    .s_axi_wstrb   (`DUT_IN(s_axi_wstrb)),
    .s_axi_wvalid  (`DUT_IN(s_axi_wvalid)),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (`DUT_IN(s_axi_bready)),
    .s_axi_araddr  (`DUT_IN(s_axi_araddr)),
    .s_axi_arvalid (`DUT_IN(s_axi_arvalid)),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (`DUT_IN(s_axi_rready)),
    .snap_valid    (snap_valid),
    .snap_ready    (`DUT_IN(snap_ready)),
    .snap_data     (snap_data),
    .snap_kind     (snap_kind),
    .snap_side     (snap_side),
    .snap_count    (snap_count),
    .snap_last     (snap_last),
    .oe_in         (oe_in),
    .oe_out        (oe_out)
  );

`ifdef SNAP_CYCLER_TRAILER
  trailer_tb trailer (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (trailer_rst_n),
    .axi_rst_n     (trailer_axi_rst_n),
    .upd_valid     (trailer_upd_valid),
    .upd_ready     (upd_ready),
    .upd_data      (trailer_upd_data),
    .s_axi_awaddr  (trailer_s_axi_awaddr),
    .s_axi_awvalid (trailer_s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (trailer_s_axi_wdata),
    .s_axi_wstrb   (trailer_s_axi_wstrb),
    .s_axi_wvalid  (trailer_s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (trailer_s_axi_bready),
    .s_axi_araddr  (trailer_s_axi_araddr),
    .s_axi_arvalid (trailer_s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (trailer_s_axi_rready),
    .snap_valid    (snap_valid),
    .snap_ready    (trailer_snap_ready),
    .snap_data     (snap_data),
    .snap_kind     (snap_kind),
    .snap_side     (snap_side),
    .snap_count    (snap_count),
    .snap_last     (snap_last)
  );
`endif
`undef DUT_IN

  // the axi_clk edge is set before the clk edge, so a process woken by clk sees which edge this is
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.851;
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      axi_clk = !axi_phase;
      clk = 1'b1;
      axi_phase = !axi_phase;
      #(high_ns);
      clk = 1'b0;
      #(low_ns);
    end
  end

  // random numbers, one generator for each process
  function automatic logic [63:0] xs_next(input logic [63:0] s);
    logic [63:0] x;
    x = s;
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    return x;
  endfunction

  logic [63:0] rng_test = 64'h0123_4567_89AB_CDEF;
  logic [63:0] rng_traffic = 64'h1357_9BDF_0246_8ACE;
  logic [63:0] rng_ready = 64'h0F1E_2D3C_4B5A_6978;
  logic [63:0] rng_oe = 64'h7766_5544_3322_1100;

  function automatic int unsigned urand(input int unsigned n);
    rng_test = xs_next(rng_test);
    return (n == 0) ? 0 : int'(rng_test[63:32] % n);
  endfunction

  function automatic int unsigned trand(input int unsigned n);
    rng_traffic = xs_next(rng_traffic);
    return (n == 0) ? 0 : int'(rng_traffic[63:32] % n);
  endfunction

  // run state
  string test = "";
  int seed = 1;
  int max_cycles = 30000;
  int tb_errors = 0;

  task automatic tb_err(input string msg);
    tb_errors++;
    $display("ERROR cycle %0d: %s", chk.cycle, msg);
  endtask

  task automatic cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  // pass-through and scan inputs
  always @(posedge clk) begin : pass_driver
    logic [575:0] v;
    for (int k = 0; k < 9; k++) begin
      rng_oe = xs_next(rng_oe);
      v[64*k +: 64] = rng_oe;
    end
    oe_in <= v;
    scan_in <= rng_oe[15:0];
  end

  // snapshot consumer: 0 always ready, 1 random percent, 2 one cycle in ready_every, 3 held low,
  // 4 after a data beat is offered, low for 1 to 40 cycles with probability one half,
  // 5 a stall sequence after a header of stall_instr (any with -1) is taken, stall_shots times (without end
  // while negative), with stall_rewalk 0 only after a header without rewalk, 1 only after a rewalk
  // The sequence waits stall_delay cycles, then snap_ready is low for stall_len cycles, high for stall_gap and
  // low for stall_len2.
  int ready_mode = 0;
  int ready_pct = 100;
  int ready_every = 4;
  int ready_phase = 0;
  int stall_instr = -1;
  int stall_rewalk = -1;
  int stall_shots = -1;
  int stall_delay = 0;
  int stall_len = 12;
  int stall_gap = 0;
  int stall_len2 = 0;
  int stall_step = 0;
  int stall_left = 0;

  always @(posedge clk) begin : ready_driver
    rng_ready = xs_next(rng_ready);
    ready_phase = (ready_phase + 1) % ((ready_every > 0) ? ready_every : 1);
    if (stall_left > 0)
      stall_left--;
    else if (ready_mode == 4 && snap_valid === 1'b1 && snap_kind === 2'd1 && rng_ready[63]) begin
      stall_step = 2;
      stall_left = 1 + int'(rng_ready[31:0] % 40);
    end else if (ready_mode == 5 && stall_step == 0 && stall_shots != 0 && snap_valid === 1'b1
                 && snap_ready === 1'b1 && snap_kind === 2'd0
                 && (stall_instr < 0 || int'(snap_data[6:0]) == stall_instr)
                 && (stall_rewalk < 0 || int'(snap_data[64]) == stall_rewalk)) begin
      stall_step = 1;
      stall_left = stall_delay;
      if (stall_shots > 0)
        stall_shots--;
    end
    while (stall_step != 0 && stall_left == 0) begin
      stall_step = (stall_step == 4 || ready_mode != 5) ? 0 : stall_step + 1;
      case (stall_step)
        2: stall_left = stall_len;
        3: stall_left = stall_gap;
        4: stall_left = stall_len2;
        default: ;
      endcase
    end
    case (ready_mode)
      0: snap_ready <= 1'b1;
      1: snap_ready <= (rng_ready[63:32] % 100) < ready_pct;
      2: snap_ready <= (ready_phase == 0);
      4, 5: snap_ready <= !(stall_step == 2 || stall_step == 4);
      default: snap_ready <= 1'b0;
    endcase
  end

  task automatic set_ready(input int mode, input int pct);
    ready_mode <= mode;
    ready_pct <= pct;
  endtask

  // ingest traffic
  //   hot kinds: 0 levels 0 to 3 of both sides, 1 bid 0, ask 0, bid 1, ask 1 in turn,
  //   2 the two levels of one bid word, 3 levels 0 to 7 of both sides,
  //   4 the eight words of bank position 0, 5 any level, 6 ask levels 6 and 7 in turn
  bit tr_on = 1'b0;
  int tr_rate = 100;
  int tr_lo = 0;
  int tr_hi = 127;
  int tr_step = 1;
  int tr_levels = 32;
  int tr_zero = 12;
  int tr_keep_full = -1;
  int tr_hot = -1;
  int tr_hot_every = 0;
  int tr_hot_kind = 0;
  int tr_reseed = 0;
  int tr_reseeded = 0;
  logic [31:0] seq_next = 32'd1;
  int unsigned offer_n = 0;
  int hot_turn = 0;
  logic [52:0] dir_mem [0:1023];
  int dir_wr = 0;
  int dir_shadow = 0;
  int dir_rd = 0;
  int dir_rd_pub = 0;
  bit offer_dir = 1'b0;

  function automatic logic [127:0] upd_word(input int instr, input int side, input int level,
                                            input logic [23:0] qty, input logic [15:0] orders,
                                            input logic [31:0] seq);
    logic [42:0] reserved;
    rng_traffic = xs_next(rng_traffic);
    reserved = rng_traffic[42:0];
    return {reserved, seq, orders, qty, 5'(level), 1'(side), 7'(instr)};
  endfunction

  function automatic logic [23:0] rand_qty();
    rng_traffic = xs_next(rng_traffic);
    return (rng_traffic[63:40] == 24'd0) ? 24'd1 : rng_traffic[63:40];
  endfunction

  function automatic logic [52:0] gen_update();
    int instr;
    int side;
    int level;
    int n;
    int rot;
    int w;
    logic [23:0] qty;
    logic [15:0] orders;
    qty = rand_qty();
    orders = 16'(trand(65536));
    offer_n++;
    if (tr_hot >= 0 && tr_hot_every > 0 && (offer_n % tr_hot_every) == 0) begin
      instr = tr_hot;
      hot_turn++;
      case (tr_hot_kind)
        0: begin
          side = trand(2);
          level = trand(4);
        end
        1: begin
          side = hot_turn % 2;
          level = (hot_turn / 2) % 2;
        end
        2: begin
          side = 0;
          level = hot_turn % 2;
        end
        3: begin
          side = trand(2);
          level = trand(8);
        end
        4: begin
          rot = (instr >> 2) & 3;
          w = hot_turn % 8;
          side = w / 4;
          level = ((w % 4) << 3) | ((rot ^ (side << 1)) << 1) | trand(2);
        end
        6: begin
          side = 1;
          level = 6 + hot_turn % 2;
        end
        default: begin
          side = trand(2);
          level = trand(32);
        end
      endcase
    end else begin
      n = (tr_hi - tr_lo) / ((tr_step > 0) ? tr_step : 1) + 1;
      instr = tr_lo + tr_step * trand(n);
      if (instr == tr_hot && n > 1)
        instr = (instr + tr_step > tr_hi) ? tr_lo : instr + tr_step;
      side = trand(2);
      level = trand(tr_levels);
      if (instr != tr_keep_full && trand(100) < tr_zero)
        qty = 24'd0;
    end
    return {7'(instr), 1'(side), 5'(level), qty, orders};
  endfunction

  always @(posedge clk) begin : ingest_driver
    bit taken;
    logic [52:0] u;
    if (tr_reseed != tr_reseeded) begin
      rng_traffic = 64'h1357_9BDF_0246_8ACE ^ (64'(tr_reseed) * 64'hC2B2_AE3D_27D4_EB4F);
      tr_reseeded = tr_reseed;
    end
    taken = (upd_valid === 1'b1) && (upd_ready === 1'b1);
    if (taken && offer_dir)
      dir_rd++;
    if (upd_valid !== 1'b1 || taken) begin
      if (dir_rd != dir_wr) begin
        u = dir_mem[dir_rd % 1024];
        upd_data <= upd_word(int'(u[52:46]), int'(u[45]), int'(u[44:40]), u[39:16], u[15:0], seq_next);
        seq_next = seq_next + 32'd1;
        upd_valid <= 1'b1;
        offer_dir = 1'b1;
      end else if (tr_on && trand(100) < tr_rate) begin
        u = gen_update();
        upd_data <= upd_word(int'(u[52:46]), int'(u[45]), int'(u[44:40]), u[39:16], u[15:0], seq_next);
        seq_next = seq_next + 32'd1;
        upd_valid <= 1'b1;
        offer_dir = 1'b0;
      end else begin
        upd_valid <= 1'b0;
        offer_dir = 1'b0;
      end
    end else if (!offer_dir && !tr_on) begin
      upd_valid <= 1'b0;
    end
    dir_rd_pub <= dir_rd;
  end

  task automatic traffic(input int rate, input int lo, input int hi, input int step, input int levels,
                         input int zero_pct);
    tr_rate <= rate;
    tr_lo <= lo;
    tr_hi <= hi;
    tr_step <= step;
    tr_levels <= levels;
    tr_zero <= zero_pct;
    tr_on <= (rate > 0);
  endtask

  task automatic hot(input int instr, input int every, input int kind);
    tr_hot <= instr;
    tr_hot_every <= every;
    tr_hot_kind <= kind;
  endtask

  task automatic traffic_off();
    tr_on <= 1'b0;
    tr_hot <= -1;
    tr_hot_every <= 0;
  endtask

  task automatic send(input int instr, input int side, input int level, input logic [23:0] qty,
                      input logic [15:0] orders);
    while (dir_shadow - dir_rd_pub >= 1000)
      @(posedge clk);
    dir_mem[dir_shadow % 1024] = {7'(instr), 1'(side), 5'(level), qty, orders};
    dir_shadow++;
    dir_wr <= dir_shadow;
  endtask

  task automatic wait_sent();
    int t;
    t = 0;
    while (dir_rd_pub != dir_shadow) begin
      @(posedge clk);
      t++;
      if (t == 4000) begin
        tb_err("directed updates not accepted within 4000 cycles");
        return;
      end
    end
  endtask

  // register master: one request ring for writes and one for reads
  logic [11:0] wq_addr [0:7];
  logic [31:0] wq_data [0:7];
  logic [3:0] wq_strb [0:7];
  int wq_order [0:7];
  int wq_gap [0:7];
  int wq_delay [0:7];
  logic [1:0] wq_resp [0:7];
  bit wq_cut [0:7];
  int wq_wr = 0;
  int wq_shadow = 0;
  int w_issue = 0;
  int w_done = 0;
  int w_done_pub = 0;
  int w_outstanding = 1;
  bit w_busy = 1'b0;
  bit w_aw_sent = 1'b0;
  bit w_w_sent = 1'b0;
  bit w_aw_up = 1'b0;
  bit w_w_up = 1'b0;
  int w_gap_left = 0;
  int b_seen = 0;

  logic [11:0] rq_addr [0:7];
  int rq_delay [0:7];
  logic [31:0] rq_data [0:7];
  logic [1:0] rq_resp [0:7];
  bit rq_cut [0:7];
  int rq_wr = 0;
  int rq_shadow = 0;
  int r_issue = 0;
  int r_done = 0;
  int r_done_pub = 0;
  int r_outstanding = 1;
  bit r_busy = 1'b0;
  int r_seen = 0;

  initial begin
    for (int k = 0; k < 8; k++) begin
      wq_addr[k] = '0;
      wq_data[k] = '0;
      wq_strb[k] = '0;
      wq_order[k] = 0;
      wq_gap[k] = 0;
      wq_delay[k] = 0;
      wq_resp[k] = '0;
      wq_cut[k] = 1'b0;
      rq_addr[k] = '0;
      rq_delay[k] = 0;
      rq_data[k] = '0;
      rq_resp[k] = '0;
      rq_cut[k] = 1'b0;
    end
    for (int k = 0; k < 1024; k++)
      dir_mem[k] = '0;
  end

  always @(posedge clk) begin : axi_write_master
    int k;
    if (axi_clk === 1'b1) begin
      if (axi_rst_n !== 1'b1) begin
        s_axi_awvalid <= 1'b0;
        s_axi_wvalid <= 1'b0;
        s_axi_bready <= 1'b0;
        w_busy = 1'b0;
        while (w_done < w_issue) begin
          wq_cut[w_done % 8] = 1'b1;
          w_done++;
        end
        b_seen = 0;
      end else begin
        if (s_axi_bvalid === 1'b1 && w_done < w_issue) begin
          if (s_axi_bready === 1'b1) begin
            wq_resp[w_done % 8] = s_axi_bresp;
            wq_cut[w_done % 8] = 1'b0;
            w_done++;
            b_seen = 0;
          end else
            b_seen++;
        end
        if (w_busy) begin
          k = (w_issue - 1) % 8;
          if (w_aw_up && s_axi_awready === 1'b1) begin
            s_axi_awvalid <= 1'b0;
            w_aw_up = 1'b0;
            w_aw_sent = 1'b1;
          end
          if (w_w_up && s_axi_wready === 1'b1) begin
            s_axi_wvalid <= 1'b0;
            w_w_up = 1'b0;
            w_w_sent = 1'b1;
          end
          if (w_aw_sent && !w_w_sent && !w_w_up) begin
            if (w_gap_left == 0) begin
              s_axi_wvalid <= 1'b1;
              w_w_up = 1'b1;
            end else
              w_gap_left--;
          end
          if (w_w_sent && !w_aw_sent && !w_aw_up) begin
            if (w_gap_left == 0) begin
              s_axi_awvalid <= 1'b1;
              w_aw_up = 1'b1;
            end else
              w_gap_left--;
          end
          if (w_aw_sent && w_w_sent)
            w_busy = 1'b0;
        end
        if (!w_busy && w_issue != wq_wr && (w_issue - w_done) < w_outstanding) begin
          k = w_issue % 8;
          w_issue++;
          w_busy = 1'b1;
          w_aw_sent = 1'b0;
          w_w_sent = 1'b0;
          w_gap_left = wq_gap[k];
          s_axi_awaddr <= wq_addr[k];
          s_axi_wdata <= wq_data[k];
          s_axi_wstrb <= wq_strb[k];
          w_aw_up = (wq_order[k] != 2);
          w_w_up = (wq_order[k] != 1);
          s_axi_awvalid <= w_aw_up;
          s_axi_wvalid <= w_w_up;
        end
        if (w_done < w_issue)
          s_axi_bready <= (b_seen >= wq_delay[w_done % 8]);
        else
          s_axi_bready <= 1'b1;
      end
      w_done_pub <= w_done;
    end
  end

  always @(posedge clk) begin : axi_read_master
    int k;
    if (axi_clk === 1'b1) begin
      if (axi_rst_n !== 1'b1) begin
        s_axi_arvalid <= 1'b0;
        s_axi_rready <= 1'b0;
        r_busy = 1'b0;
        while (r_done < r_issue) begin
          rq_cut[r_done % 8] = 1'b1;
          r_done++;
        end
        r_seen = 0;
      end else begin
        if (s_axi_rvalid === 1'b1 && r_done < r_issue) begin
          if (s_axi_rready === 1'b1) begin
            rq_data[r_done % 8] = s_axi_rdata;
            rq_resp[r_done % 8] = s_axi_rresp;
            rq_cut[r_done % 8] = 1'b0;
            r_done++;
            r_seen = 0;
          end else
            r_seen++;
        end
        if (r_busy && s_axi_arready === 1'b1) begin
          s_axi_arvalid <= 1'b0;
          r_busy = 1'b0;
        end
        if (!r_busy && r_issue != rq_wr && (r_issue - r_done) < r_outstanding) begin
          k = r_issue % 8;
          r_issue++;
          r_busy = 1'b1;
          s_axi_araddr <= rq_addr[k];
          s_axi_arvalid <= 1'b1;
        end
        if (r_done < r_issue)
          s_axi_rready <= (r_seen >= rq_delay[r_done % 8]);
        else
          s_axi_rready <= 1'b1;
      end
      r_done_pub <= r_done;
    end
  end

  task automatic axi_w_start(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                             input int order, input int gap, input int delay, output int id);
    int k;
    while (wq_shadow - w_done_pub >= 6)
      @(posedge clk);
    k = wq_shadow % 8;
    wq_addr[k] = addr;
    wq_data[k] = data;
    wq_strb[k] = strb;
    wq_order[k] = order;
    wq_gap[k] = gap;
    wq_delay[k] = delay;
    id = wq_shadow;
    wq_shadow++;
    wq_wr <= wq_shadow;
  endtask

  task automatic axi_w_wait(input int id, output logic [1:0] resp, output bit cut);
    int t;
    t = 0;
    while (w_done_pub <= id) begin
      @(posedge clk);
      t++;
      if (t == 3000) begin
        tb_err("register write not answered within 3000 cycles");
        resp = 2'bxx;
        cut = 1'b1;
        return;
      end
    end
    resp = wq_resp[id % 8];
    cut = wq_cut[id % 8];
  endtask

  task automatic axi_r_start(input logic [11:0] addr, input int delay, output int id);
    int k;
    while (rq_shadow - r_done_pub >= 6)
      @(posedge clk);
    k = rq_shadow % 8;
    rq_addr[k] = addr;
    rq_delay[k] = delay;
    id = rq_shadow;
    rq_shadow++;
    rq_wr <= rq_shadow;
  endtask

  task automatic axi_r_wait(input int id, output logic [31:0] data, output logic [1:0] resp,
                            output bit cut);
    int t;
    t = 0;
    while (r_done_pub <= id) begin
      @(posedge clk);
      t++;
      if (t == 3000) begin
        tb_err("register read not answered within 3000 cycles");
        data = 'x;
        resp = 2'bxx;
        cut = 1'b1;
        return;
      end
    end
    data = rq_data[id % 8];
    resp = rq_resp[id % 8];
    cut = rq_cut[id % 8];
  endtask

  task automatic axi_write_full(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                input int order, input int gap, input int delay, output logic [1:0] resp);
    int id;
    bit cut;
    axi_w_start(addr, data, strb, order, gap, delay, id);
    axi_w_wait(id, resp, cut);
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    axi_write_full(addr, data, 4'hF, 0, 0, 0, resp);
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    int id;
    bit cut;
    axi_r_start(addr, 0, id);
    axi_r_wait(id, data, resp, cut);
  endtask

  task automatic axi_peek(input logic [11:0] addr);
    logic [31:0] data;
    logic [1:0] resp;
    axi_read(addr, data, resp);
  endtask

  // resets, asserted right after a clk edge
  task automatic core_reset(input int len);
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (len) @(posedge clk);
    rst_n <= 1'b1;
  endtask

  task automatic axi_reset(input int axi_cycles);
    @(posedge clk);
    axi_rst_n <= 1'b0;
    repeat (2 * axi_cycles) @(posedge clk);
    axi_rst_n <= 1'b1;
  endtask

  task automatic both_resets(input int len, input int axi_cycles);
    fork
      core_reset(len);
      axi_reset(axi_cycles);
    join
  endtask

  task automatic wait_core_up();
    int t;
    t = 0;
    cycles(2);
    while (!chk.core_up_pub) begin
      @(posedge clk);
      t++;
      if (t == 1000) begin
        tb_err("core not ready 1000 cycles after its reset");
        return;
      end
    end
  endtask

  // common register sequences
  task automatic set_schedule(input int first, input int last, input int stride);
    axi_write(R_SCHEDULE, {9'd0, 7'(stride), 1'b0, 7'(last), 1'b0, 7'(first)});
  endtask

  task automatic set_enable(input bit en);
    axi_write(R_CTRL, {31'd0, en});
  endtask

  logic [23:0] base_used [0:127];

  function automatic logic [23:0] pick_base(input int j);
    logic [23:0] b;
    b = 24'(urand(32'h0100_0000));
    // bases near both ends make the prices wrap
    if (j % 16 == 3)
      b = 24'(urand(32));
    else if (j % 16 == 12)
      b = 24'hFF_FFFF - 24'(urand(32));
    return b;
  endfunction

  task automatic write_base(input int j, input logic [23:0] b);
    logic [1:0] resp;
    axi_write(R_PB_INDEX, 32'(j));
    axi_write_full(R_PB_DATA, {8'(urand(256)), b}, 4'hF, 0, 0, 0, resp);
    if (resp == OKAY)
      base_used[j] = b;
  endtask

  task automatic write_bases(input int lo, input int hi, input int step);
    for (int j = lo; j <= hi; j += step)
      write_base(j, pick_base(j));
  endtask

  task automatic fill_book(input int j);
    for (int s = 0; s < 2; s++)
      for (int level = 0; level < 32; level++)
        send(j, s, level, 24'(urand(32'h00FF_FFFF) + 1), 16'(urand(65536)));
    wait_sent();
  endtask

  task automatic wait_header(input int j, input int timeout, output bit seen);
    int t;
    int count;
    seen = 1'b0;
    count = chk.hdr_count_pub;
    for (t = 0; t < timeout; t++) begin
      @(posedge clk);
      if (chk.hdr_count_pub != count) begin
        count = chk.hdr_count_pub;
        if (chk.hdr_instr_pub == j) begin
          seen = 1'b1;
          return;
        end
      end
    end
  endtask

  task automatic need_header(input int j, input int timeout);
    bit seen;
    wait_header(j, timeout, seen);
    if (!seen)
      tb_err($sformatf("no header of %0d within %0d cycles", j, timeout));
  endtask

  task automatic wait_complete(input int j, input int n, input int timeout);
    int start;
    start = chk.complete_pub[j];
    for (int t = 0; t < timeout; t++) begin
      @(posedge clk);
      if (chk.complete_pub[j] >= start + n)
        return;
    end
    tb_err($sformatf("no complete snapshot of %0d within %0d cycles", j, timeout));
  endtask

  // stop traffic, walk the set twice and check that each last snapshot shows every update
  task automatic settle(input int lo, input int hi, input int step);
    int start [0:127];
    int t;
    int n;
    bit done;
    traffic_off();
    wait_sent();
    set_ready(0, 100);
    cycles(4);
    set_schedule(lo, hi, step);
    set_enable(1'b1);
    n = 0;
    for (int j = lo; j <= hi; j += step) begin
      start[j] = chk.complete_pub[j];
      n++;
    end
    done = 1'b0;
    for (t = 0; t < 60 * n + 400 && !done; t++) begin
      @(posedge clk);
      done = 1'b1;
      for (int j = lo; j <= hi; j += step)
        if (chk.complete_pub[j] < start[j] + 2)
          done = 1'b0;
    end
    if (!done)
      tb_err("settling walk did not give two complete snapshots of every instrument");
    for (int j = lo; j <= hi; j += step)
      if (chk.last_s_pub[j] != chk.last_acc_pub[j])
        tb_err($sformatf("instrument %0d: last snapshot shows sequence %0d, last accepted update %0d",
                         j, chk.last_s_pub[j], chk.last_acc_pub[j]));
    set_enable(1'b0);
    cycles(60);
  endtask

  task automatic start_run(input int core_len, input int axi_cycles);
    fork
      begin
        repeat (core_len) @(posedge clk);
        rst_n <= 1'b1;
      end
      begin
        repeat (2 * axi_cycles) @(posedge clk);
        axi_rst_n <= 1'b1;
      end
    join
    set_ready(0, 100);
    wait_core_up();
    cycles(4);
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] expect_data, input string what);
    logic [31:0] d;
    logic [1:0] resp;
    axi_read(addr, d, resp);
    if (d !== expect_data || resp !== OKAY)
      tb_err($sformatf("%s: %03h reads %08h (response %0d), expected %08h", what, addr, d, resp,
                       expect_data));
  endtask

  task automatic quiesce();
    traffic_off();
    wait_sent();
    set_enable(1'b0);
    cycles(120);
  endtask

  // counters at rest equal what the stream showed
  task automatic check_counters();
    logic [31:0] d;
    logic [1:0] resp;
    axi_read(R_SNAPSHOTS, d, resp);
    if (int'(d) != chk.snaps_done)
      tb_err($sformatf("SNAPSHOTS reads %0d at rest, %0d complete snapshots were sent", d, chk.snaps_done));
    axi_read(R_ABORTS, d, resp);
    if (int'(d) != chk.aborts_done)
      tb_err($sformatf("ABORTS reads %0d at rest, %0d abort beats were sent", d, chk.aborts_done));
    axi_read(R_OVERFLOWS, d, resp);
    if (int'(d) < chk.aborts_done)
      tb_err($sformatf("OVERFLOWS reads %0d below %0d aborts", d, chk.aborts_done));
  endtask

  // level of word w (0 to 7) of bank position k for instrument j, half h
  // the eight words of a bank in random order
  task automatic shuffle_words(output int words [0:7]);
    int x;
    int t;
    for (int w = 0; w < 8; w++)
      words[w] = w;
    for (int w = 7; w > 0; w--) begin
      x = urand(w + 1);
      t = words[w];
      words[w] = words[x];
      words[x] = t;
    end
  endtask

  function automatic int bank_level(input int j, input int k, input int w, input int h);
    int side;
    side = w / 4;
    return ((w % 4) << 3) | ((k ^ (side << 1) ^ ((j >> 2) & 3)) << 1) | h;
  endfunction

  task automatic wait_any_header(input int timeout);
    int count;
    count = chk.hdr_count_pub;
    for (int t = 0; t < timeout; t++) begin
      @(posedge clk);
      if (chk.hdr_count_pub != count)
        return;
    end
    tb_err($sformatf("no header within %0d cycles", timeout));
  endtask

  // sustained workload: one update a cycle, uniform over instruments and levels, a hot instrument with a third
  // of them on its best four levels, every instrument walked, price bases written as it runs
  // Seed 1's phase is the window for power, and the phases of the seeds after it are shorter.
  // The goals judge the ingest rate and the full-book length from the figures. Held ingest or a long snapshot is
  // reported, not made an error, because a failing run would keep its figures and activity out of sign-off.
  task automatic run_workload();
    int full_inst;
    int hot_inst;
    int j;
    longint unsigned offered;
    longint unsigned accepted;
    realtime load_start;
    realtime load_end;
    string tail;
    max_cycles = 36000;
    full_inst = 42;
    hot_inst = 5;
    start_run(16, 8);
    write_bases(0, 127, 1);
    fill_book(full_inst);
    set_schedule(0, 127, 1);
    set_enable(1'b1);
    tr_keep_full <= full_inst;
    traffic(100, 0, 127, 1, 32, 12);
    hot(hot_inst, 3, 0);
    chk.meas_on <= 1'b1;
    load_start = $realtime;
    for (int phase = 0; phase < 8; phase++) begin
      offered = chk.ingest_cycles;
      accepted = chk.ingest_accepted;
      chk.meas_phase <= phase;
      if (phase > 0)
        tr_reseed <= seed + phase;
      for (int k = 0; k < ((phase == 0) ? 12 : 2); k++) begin
        cycles(1000);
        j = urand(128);
        write_base(j, pick_base(j));
        axi_peek(R_STATUS);
        axi_peek(R_SNAPSHOTS);
      end
      if (phase == 0)
        load_end = $realtime;
      tail = "";
`ifdef SNAP_CYCLER_TRAILER
      tail = $sformatf(", %0d to the trailer", chk.phase_trailer_max[phase]);
`endif
      $display("WORKLOAD seed %0d: %0d of %0d updates accepted, %0d full books, %0d over 9 cycles, longest %0d%s",
               seed + phase, chk.ingest_accepted - accepted, chk.ingest_cycles - offered,
               chk.phase_full_count[phase], chk.phase_full_long[phase], chk.phase_full_max[phase], tail);
    end
    chk.meas_on <= 1'b0;
    cycles(2);
    $display("FIGURE load_start_ns %0d", longint'(load_start));
    $display("FIGURE load_end_ns %0d", longint'(load_end));
    $display("FIGURE ingest_cycles %0d", chk.ingest_cycles);
    $display("FIGURE ingest_accepted %0d", chk.ingest_accepted);
    if (chk.full_count == 0)
      tb_err("no complete snapshot of a full book was seen");
    else begin
      $display("FIGURE snapshot_cycles %0d", chk.full_max);
`ifdef SNAP_CYCLER_TRAILER
      $display("FIGURE trailer_snapshot_cycles %0d", chk.full_trailer_max);
`endif
    end
    if (chk.ingest_accepted != chk.ingest_cycles)
      $display("WORKLOAD ingest held in %0d cycles: %0d of %0d offered updates accepted",
               chk.ingest_cycles - chk.ingest_accepted, chk.ingest_accepted, chk.ingest_cycles);
    tr_keep_full <= -1;
    settle(0, 127, 1);
  endtask

  // registers, strobes, channel orders, price bases and the core reset seen from the bus
  task automatic run_axi();
    logic [31:0] d;
    logic [1:0] resp;
    logic [1:0] resp2;
    logic [11:0] unmapped [0:7];
    logic [11:0] read_only [0:5];
    int id;
    int id2;
    bit cut;
    int walking_seen;
    int a;
    int b;
    max_cycles = 14000;
    unmapped = '{12'h030, 12'h028, 12'h02C, 12'h040, 12'h100, 12'h404, 12'h800, 12'hFFC};
    read_only = '{R_ID, R_STATUS, R_SNAPSHOTS, R_ABORTS, R_OVERFLOWS, R_METAL_ID};
    start_run(16, 8);

    // reset values
    read_expect(R_ID, chk.ID_VALUE, "ID");
    read_expect(R_METAL_ID, 32'd1, "METAL_ID");
    read_expect(R_CTRL, 32'd0, "CTRL after reset");
    read_expect(R_SCHEDULE, 32'h0001_7F00, "SCHEDULE after reset");
    read_expect(R_STATUS, 32'd1, "STATUS after the init sweep");
    read_expect(R_SNAPSHOTS, 32'd0, "SNAPSHOTS after reset");
    read_expect(R_ABORTS, 32'd0, "ABORTS after reset");
    read_expect(R_OVERFLOWS, 32'd0, "OVERFLOWS after reset");
    read_expect(R_PB_INDEX, 32'd0, "PB_INDEX after reset");
    for (int k = 0; k < 8; k++)
      read_expect(unmapped[k], 32'd0, "unmapped address");

    // writable bits and byte strobes
    axi_write(R_CTRL, 32'hFFFF_FFFE);
    read_expect(R_CTRL, 32'd0, "CTRL after writing its unlisted bits");
    axi_write(R_SCHEDULE, 32'hFFFF_FFFF);
    read_expect(R_SCHEDULE, 32'h007F_7F7F, "SCHEDULE after writing ones");
    axi_write(R_PB_INDEX, 32'hFFFF_FFFF);
    read_expect(R_PB_INDEX, 32'h0000_007F, "PB_INDEX after writing ones");
    axi_write(R_SCHEDULE, 32'd0);
    axi_write_full(R_SCHEDULE, 32'h4433_2211, 4'b0001, 0, 0, 0, resp);
    read_expect(R_SCHEDULE, 32'h0000_0011, "SCHEDULE after byte 0");
    axi_write_full(R_SCHEDULE, 32'h4433_2211, 4'b0010, 0, 0, 0, resp);
    read_expect(R_SCHEDULE, 32'h0000_2211, "SCHEDULE after byte 1");
    axi_write_full(R_SCHEDULE, 32'h4433_2211, 4'b0100, 0, 0, 0, resp);
    read_expect(R_SCHEDULE, 32'h0033_2211, "SCHEDULE after byte 2");
    axi_write_full(R_SCHEDULE, 32'hFFFF_FFFF, 4'b1000, 0, 0, 0, resp);
    axi_write_full(R_SCHEDULE, 32'hFFFF_FFFF, 4'b0000, 0, 0, 0, resp);
    read_expect(R_SCHEDULE, 32'h0033_2211, "SCHEDULE after byte 3 and no byte");
    axi_write_full(R_SCHEDULE, 32'hFFFF_FFFF, 4'b0101, 0, 0, 0, resp);
    read_expect(R_SCHEDULE, 32'h007F_227F, "SCHEDULE after bytes 0 and 2");
    axi_write_full(R_CTRL, 32'h0000_0001, 4'b1110, 0, 0, 0, resp);
    read_expect(R_CTRL, 32'd0, "CTRL after a write without byte 0");
    axi_write_full(R_PB_INDEX, 32'h0000_0011, 4'b0000, 0, 0, 0, resp);
    read_expect(R_PB_INDEX, 32'h0000_007F, "PB_INDEX after a write without strobes");

    // read-only and unmapped writes are ignored
    for (int k = 0; k < 6; k++) begin
      axi_write(read_only[k], 32'hFFFF_FFFF);
      axi_peek(read_only[k]);
    end
    for (int k = 0; k < 8; k++) begin
      axi_write(unmapped[k], 32'hFFFF_FFFF);
      read_expect(unmapped[k], 32'd0, "unmapped address after a write");
    end

    // address and data in either order, and responses held back
    for (int order = 0; order < 3; order++)
      for (int gap = 0; gap < 3; gap++)
        for (int delay = 0; delay < 3; delay += 2) begin
          axi_write_full(R_SCHEDULE, urand(32'hFFFF_FFFF), 4'hF, order, gap, delay, resp);
          axi_r_start(R_SCHEDULE, delay + gap, id);
          axi_r_wait(id, d, resp, cut);
        end

    // two requests queued by the master: the second waits for the first response
    w_outstanding <= 2;
    r_outstanding <= 2;
    cycles(2);
    axi_w_start(R_PB_INDEX, 32'd5, 4'hF, 0, 0, 6, id);
    axi_w_start(R_PB_INDEX, 32'd9, 4'hF, 1, 1, 0, id2);
    axi_w_wait(id, resp, cut);
    axi_w_wait(id2, resp, cut);
    read_expect(R_PB_INDEX, 32'd9, "PB_INDEX after two queued writes");
    axi_r_start(R_SCHEDULE, 6, id);
    axi_r_start(R_ID, 0, id2);
    axi_r_wait(id, d, resp, cut);
    axi_r_wait(id2, d, resp, cut);
    w_outstanding <= 1;
    r_outstanding <= 1;
    cycles(2);

    // price bases, with byte strobes
    write_bases(0, 15, 1);
    for (int k = 0; k < 16; k += 5) begin
      axi_write(R_PB_INDEX, 32'(k));
      axi_peek(R_PB_DATA);
    end
    axi_write(R_PB_INDEX, 32'd3);
    axi_write_full(R_PB_DATA, 32'hAABB_CCDD, 4'b0001, 0, 0, 0, resp);
    axi_peek(R_PB_DATA);
    axi_write_full(R_PB_DATA, 32'h1122_3344, 4'b0010, 2, 1, 0, resp);
    axi_peek(R_PB_DATA);
    axi_write_full(R_PB_DATA, 32'h5566_7788, 4'b0100, 1, 2, 1, resp);
    axi_peek(R_PB_DATA);
    axi_write_full(R_PB_DATA, 32'hFFFF_FFFF, 4'b1000, 0, 0, 0, resp);
    axi_peek(R_PB_DATA);
    axi_write_full(R_PB_DATA, 32'h0000_0000, 4'b0110, 0, 0, 0, resp);
    axi_peek(R_PB_DATA);

    // walks use the written bases, and STATUS shows them
    set_schedule(0, 15, 1);
    traffic(60, 0, 15, 1, 32, 10);
    set_enable(1'b1);
    walking_seen = 0;
    for (int k = 0; k < 8; k++) begin
      cycles(40);
      axi_read(R_STATUS, d, resp);
      if (d[1])
        walking_seen++;
    end
    if (walking_seen == 0)
      tb_err("STATUS.walking never read 1 while walking");

    // a read and a write of one register at once
    fork
      set_schedule(0, 7, 1);
      axi_peek(R_SCHEDULE);
    join
    axi_write(R_PB_INDEX, 32'd6);
    fork
      axi_write(R_PB_DATA, {8'd0, pick_base(6)});
      begin
        cycles(2);
        axi_peek(R_PB_DATA);
      end
    join
    cycles(200);
    quiesce();
    axi_peek(R_STATUS);
    check_counters();
    read_expect(R_ABORTS, 32'd0, "ABORTS without overflow traffic");
    read_expect(R_OVERFLOWS, 32'd0, "OVERFLOWS without overflow traffic");

    // price-base access during the core reset and its init sweep
    fork
      core_reset(40);
      begin
        cycles(12);
        axi_write(R_PB_INDEX, 32'd2);
        axi_write_full(R_PB_DATA, 32'h00AB_CDEF, 4'hF, 0, 0, 0, resp);
        if (resp !== SLVERR)
          tb_err("price-base write during the core reset not answered SLVERR");
        axi_read(R_PB_DATA, d, resp);
        if (resp !== SLVERR || d !== 32'd0)
          tb_err("price-base read during the core reset not answered SLVERR with 0");
        axi_peek(R_STATUS);
      end
    join
    axi_write_full(R_PB_DATA, 32'h0012_3456, 4'hF, 0, 0, 0, resp);
    if (resp !== SLVERR)
      tb_err("price-base write during the init sweep not answered SLVERR");
    axi_peek(R_STATUS);
    axi_peek(R_CTRL);
    axi_peek(R_SCHEDULE);
    wait_core_up();
    cycles(10);
    axi_peek(R_PB_DATA);
    read_expect(R_SNAPSHOTS, 32'd0, "SNAPSHOTS after the core reset");
    read_expect(R_ABORTS, 32'd0, "ABORTS after the core reset");
    read_expect(R_OVERFLOWS, 32'd0, "OVERFLOWS after the core reset");

    // two price-base writes back to back under continuous ingest
    traffic(100, 0, 127, 1, 32, 10);
    chk.exp_full_ingest <= 1'b1;
    cycles(60);
    for (int k = 0; k < 3; k++) begin
      a = urand(16);
      b = (a + 1 + urand(15)) % 16;
      axi_write(R_PB_INDEX, 32'(a));
      axi_write_full(R_PB_DATA, {8'd0, pick_base(a)}, 4'hF, 0, 0, 0, resp);
      axi_write(R_PB_INDEX, 32'(b));
      axi_write_full(R_PB_DATA, {8'd0, pick_base(b)}, 4'hF, 0, 0, 0, resp2);
      $display("price-base writes under continuous ingest answered %0d and %0d", resp, resp2);
      cycles(150);
    end
    chk.exp_full_ingest <= 1'b0;
    traffic_off();
    wait_sent();
    for (int k = 0; k < 16; k++) begin
      axi_write(R_PB_INDEX, 32'(k));
      axi_peek(R_PB_DATA);
    end
    settle(0, 15, 1);
    base_write_timeout(16 + urand(112));
  endtask

  // The first price-base write displaces a sequence write into the parked register. The updates that follow,
  // one a cycle, are all of other instruments until the second write has been answered, so nothing empties the
  // register and the second write must end with SLVERR after its 64 cycles.
  task automatic base_write_timeout(input int j);
    logic [23:0] b;
    logic [1:0] first;
    logic [1:0] second;
    axi_write(R_PB_INDEX, 32'(j));
    chk.exp_full_ingest <= 1'b1;
    for (int n = 0; n < 256; n++)
      send((n < 128) ? n : 255 - n, urand(2), urand(32), 24'(urand(32'h00FF_FFFF) + 1), 16'(n));
    cycles(8);
    b = pick_base(j);
    axi_write_full(R_PB_DATA, {8'd0, b}, 4'hF, 0, 0, 0, first);
    if (first == OKAY)
      base_used[j] = b;
    axi_write_full(R_PB_DATA, {8'd0, pick_base(j)}, 4'hF, 0, 0, 0, second);
    if (dir_rd_pub == dir_shadow)
      tb_err("price-base timeout: the updates ended before the second write was answered");
    if (first !== OKAY || second !== SLVERR)
      tb_err($sformatf("price-base writes behind a parked sequence write answered %0d and %0d", first,
                       second));
    wait_sent();
    chk.exp_full_ingest <= 1'b0;
    axi_peek(R_PB_DATA);
    cycles(20);
  endtask

  // eight updates of j to the eight words of bank position k, then more while it drains
  task automatic bank_burst(input int j, input int k, input int extra);
    for (int w = 0; w < 8; w++)
      send(j, w / 4, bank_level(j, k, w, w % 2), 24'(urand(32'h00FF_FFFF) + 1), 16'(w));
    for (int e = 0; e < extra; e++)
      send(j, e % 2, bank_level(j, k, e % 8, 1), 24'(urand(32'h00FF_FFFF) + 1), 16'(100 + e));
  endtask

  // overflow, abort and rewalk
  task automatic run_overflow();
    int rewalks_before;
    int n0;
    max_cycles = 16000;
    start_run(16, 8);
    write_bases(16, 19, 1);
    set_schedule(16, 19, 1);
    set_enable(1'b1);

    // a burst on 18 at each offset from the header of 17, the same level updated throughout;
    // 16 and 17 keep full books so that their headers leave as soon as they are read
    fill_book(16);
    fill_book(17);
    tr_keep_full <= 16;
    traffic(30, 16, 16, 1, 32, 0);
    for (int d = 0; d < 18; d++) begin
      set_ready(d >= 14 ? 1 : 0, 50);
      need_header(17, 600);
      cycles(d);
      for (int k = 0; k < 14; k++) begin
        if (k % 3 == 2)
          send(18, 1, k % 5, 24'(urand(32'h00FF_FFFF) + 1), 16'(k));
        else
          send(18, 0, 3, 24'(1000 + 16 * d + k), 16'(k));
      end
      wait_sent();
      wait_complete(18, 1, 800);
    end
    if (chk.aborts_done == 0)
      tb_err("bursts of fourteen updates produced no abort");

    // the same bursts while 16 drains eight deltas on one of its banks, so that the walk of 18 is
    // set up while two other slots are taken and overflows in the third
    set_ready(0, 100);
    for (int d = 0; d < 12; d++) begin
      need_header(16, 600);
      bank_burst(16, d % 4, 0);
      cycles(urand(6));
      for (int k = 0; k < 14; k++) begin
        if (k % 3 == 2)
          send(18, 1, k % 5, 24'(urand(32'h00FF_FFFF) + 1), 16'(k));
        else
          send(18, 0, 3, 24'(2000 + 16 * d + k), 16'(k));
      end
      wait_sent();
      wait_complete(18, 1, 800);
    end

    // continuous traffic on 18: the rewalk holds ingest briefly and completes
    set_ready(0, 100);
    tr_keep_full <= -1;
    chk.hold_bound <= 10;
    traffic(100, 16, 17, 1, 32, 10);
    hot(18, 1, 2);
    rewalks_before = chk.rewalks_pub;
    n0 = chk.complete_pub[18];
    cycles(800);
    if (chk.complete_pub[18] - n0 < 2)
      tb_err("instrument 18 under continuous traffic gave fewer than two complete snapshots");
    if (chk.rewalks_pub == rewalks_before)
      tb_err("instrument 18 under continuous traffic was never rewalked");
    traffic_off();
    wait_sent();
    cycles(100);
    chk.hold_bound <= 66;
    quiesce();
    check_counters();
    settle(16, 19, 1);
  endtask

  // each reset alone in mid-traffic, and an access right after it
  task automatic run_resets();
    max_cycles = 16000;
    start_run(16, 8);
    write_bases(0, 31, 1);
    set_schedule(5, 31, 2);
    set_enable(1'b1);
    traffic(80, 0, 31, 1, 32, 12);
    hot(7, 4, 0);
    set_ready(1, 70);
    cycles(500);

    // core reset alone at a few points of a snapshot, after one and after two schedule writes
    for (int k = 0; k < 3; k++) begin
      if (k == 1)
        set_schedule(5, 31, 2);
      wait_any_header(400);
      cycles(urand(12));
      core_reset(8 + urand(12));
      axi_peek(R_STATUS);
      axi_peek(R_PB_DATA);
      wait_core_up();
      axi_peek(R_SNAPSHOTS);
      axi_peek(R_CTRL);
      cycles(300);
    end

    // register reset alone: the walker finishes its snapshot and stops
    for (int k = 0; k < 3; k++) begin
      wait_any_header(400);
      cycles(urand(12));
      axi_reset(8 + urand(4));
      set_schedule(5, 31, 2);
      axi_peek(R_CTRL);
      axi_peek(R_PB_INDEX);
      cycles(300);
      axi_peek(R_STATUS);
      set_enable(1'b1);
      cycles(300);
    end

    // register reset between the freeze of 9 and its header
    set_ready(0, 100);
    set_schedule(8, 9, 1);
    traffic(60, 0, 31, 1, 32, 12);
    hot(9, 3, 0);
    for (int d = 0; d < 10; d++) begin
      need_header(8, 400);
      cycles(d);
      axi_reset(8);
      cycles(30);
      set_schedule(8, 9, 1);
      set_enable(1'b1);
    end

    // both resets together in mid-traffic
    set_schedule(0, 31, 1);
    set_ready(1, 70);
    wait_any_header(400);
    cycles(5);
    both_resets(12, 10);
    wait_core_up();
    set_schedule(0, 31, 1);
    set_enable(1'b1);
    cycles(400);

    // test mode with scan_en low only bypasses the reset synchronizers, so with both resets high
    // the block runs as before; no reset is applied in it, because the bypass moves its timing
    test_mode <= 1'b1;
    cycles(200);
    read_expect(R_SCHEDULE, 32'h0001_1F00, "SCHEDULE in test mode");
    axi_peek(R_STATUS);
    axi_peek(R_SNAPSHOTS);
    settle(0, 31, 1);
    test_mode <= 1'b0;
  endtask

  // resets at their minimum length from a random start, and in each cycle of a price-base write
  task automatic run_reset_transfer();
    int lat;
    longint unsigned t0;
    int x;
    int id;
    bit cut;
    logic [1:0] resp;
    max_cycles = 24000;
    start_run(8, 8);
    write_bases(0, 23, 1);
    set_schedule(0, 7, 1);
    set_enable(1'b1);
    traffic(60, 0, 7, 1, 32, 10);
    cycles(200);
    quiesce();

    axi_write(R_PB_INDEX, 32'd0);
    t0 = chk.cycle;
    axi_write_full(R_PB_DATA, {8'd0, pick_base(0)}, 4'hF, 0, 0, 0, resp);
    lat = int'(chk.cycle - t0);
    $display("price-base write: %0d cycles from request to response", lat);

    for (int o = 0; o <= lat + 1; o++) begin
      for (int v = 0; v < 3; v++) begin
        x = 8 + (o * 3 + v) % 16;
        axi_write(R_PB_INDEX, 32'(x));
        axi_w_start(R_PB_DATA, {8'd0, base_used[x] ^ 24'(1 + urand(32'h00FF_FFFE))}, 4'hF, 0, 0, 0, id);
        cycles(o);
        case (v)
          0: both_resets(8, 8);
          1: core_reset(8);
          default: axi_reset(8);
        endcase
        axi_w_wait(id, resp, cut);
        if (v != 2)
          wait_core_up();
        cycles(4);
        axi_write(R_PB_INDEX, 32'(x));
        axi_peek(R_PB_DATA);
      end
    end

    set_schedule(8, 23, 1);
    set_enable(1'b1);
    traffic(60, 8, 23, 1, 32, 10);
    cycles(300);
    settle(8, 23, 1);
  endtask

  // back-pressure on the snapshot stream
  task automatic run_backpressure();
    int c0 [0:127];
    int h0 [0:127];
    bit seen;
    int count;
    max_cycles = 12000;
    start_run(16, 8);
    write_bases(32, 41, 1);

    // a long stall during a rewalk leaves ingest running
    set_schedule(40, 41, 1);
    set_enable(1'b1);
    chk.hold_bound <= 10;
    traffic(100, 41, 41, 1, 32, 10);
    hot(40, 1, 2);
    seen = 1'b0;
    count = chk.hdr_count_pub;
    for (int t = 0; t < 3000 && !seen; t++) begin
      @(posedge clk);
      if (chk.hdr_count_pub != count) begin
        count = chk.hdr_count_pub;
        seen = (chk.hdr_instr_pub == 40) && chk.hdr_rewalk_pub;
      end
    end
    if (!seen)
      tb_err("no rewalk of 40 with every update on it");
    set_ready(3, 0);
    chk.exp_stall_ingest <= 1'b1;
    cycles(1000);
    chk.exp_stall_ingest <= 1'b0;
    set_ready(0, 100);
    cycles(300);
    traffic_off();
    wait_sent();
    cycles(50);
    chk.hold_bound <= 66;

    // slow consumer, ready one cycle in four, with a hot instrument
    set_schedule(32, 39, 1);
    traffic(100, 32, 39, 1, 32, 8);
    hot(33, 3, 0);
    ready_every <= 4;
    set_ready(2, 0);
    for (int j = 32; j < 40; j++) begin
      c0[j] = chk.complete_pub[j];
      h0[j] = chk.headers_pub[j];
    end
    cycles(3000);
    for (int j = 32; j < 40; j++) begin
      if (chk.headers_pub[j] == h0[j])
        tb_err($sformatf("slow consumer: instrument %0d was not walked", j));
      if (j != 33 && chk.complete_pub[j] == c0[j])
        tb_err($sformatf("slow consumer: no complete snapshot of %0d", j));
    end
    $display("slow consumer: hot instrument 33 gave %0d complete snapshots in %0d walks",
             chk.complete_pub[33] - c0[33], chk.headers_pub[33] - h0[33]);

    // random back-pressure
    set_ready(1, 50);
    hot(33, 4, 3);
    cycles(1500);
    settle(32, 41, 1);
  endtask

  // six updates of j around its drain, one level updated three times
  task automatic drain_burst(input int j, input int tag);
    send(j, 0, 4, 24'(100 * tag + 1), 16'(tag));
    send(j, 0, 5, 24'(100 * tag + 2), 16'(tag));
    send(j, 1, 0, 24'(100 * tag + 3), 16'(tag));
    send(j, 0, 4, 24'(100 * tag + 4), 16'(tag));
    send(j, 0, 5, 24'd0, 16'(tag));
    send(j, 0, 4, 24'(100 * tag + 6), 16'(tag));
  endtask

  // one word of j at full rate, its two levels in turn or one level repeated
  task automatic word_burst(input int j, input int k, input int w, input int n, input bit repeat_level);
    int h;
    h = urand(2);
    for (int e = 0; e < n; e++)
      send(j, w / 4, bank_level(j, k, w, repeat_level ? h : (h + e) % 2), 24'(urand(32'h00FF_FFFF) + 1),
           16'(e));
    wait_sent();
  endtask

  // every bank takes bursts on its words at full rate, first with the walker stopped and a pause
  // that empties the engine between words, then while the walker holds the bank's group, where
  // the pending queue keeps an entry of an earlier word, so each bank then sees one word only;
  // a walk of the instrument after each pass shows the last value of every level
  task automatic bank_words();
    int h;
    int words [0:7];
    write_bases(64, 79, 1);
    for (int g = 0; g < 4; g++) begin
      h = 64 + g;
      for (int held = 0; held < 2; held++) begin
        if (held == 1) begin
          set_schedule(72 + g, 76 + g, 4);
          set_enable(1'b1);
          cycles(40);
        end
        chk.exp_full_ingest <= 1'b1;
        for (int k = 0; k < 4; k++) begin
          shuffle_words(words);
          for (int b = 0; b < 4; b++) begin
            word_burst(h, k, words[held == 1 ? 0 : b], 2 + urand(14), b == 3);
            cycles(held == 1 ? urand(4) : 8);
          end
        end
        chk.exp_full_ingest <= 1'b0;
        settle(h, h, 1);
      end
    end
  endtask

  // bank k of group g holds three single-level words while the walker reads the group, takes a
  // fourth word that fills its pending queue, and then that word at one a cycle, which merges
  // and never holds ingest; a lone update ahead of every round moves the queue by one entry, so
  // over four rounds the fourth word takes every entry of the engine
  task automatic full_queue_word(input int h, input int g);
    int words [0:7];
    int x;
    int side;
    int level;
    set_schedule(72 + g, 76 + g, 4);
    for (int k = 0; k < 4; k++)
      for (int round = 0; round < 4; round++) begin
        x = urand(8);
        send(h, x / 4, bank_level(h, k, x, urand(2)), 24'(urand(32'h00FF_FFFF) + 1), 16'(round));
        wait_sent();
        cycles(8);
        shuffle_words(words);
        set_enable(1'b1);
        wait_any_header(200);
        cycles(2);
        chk.exp_full_ingest <= 1'b1;
        for (int n = 0; n < 3; n++)
          send(h, words[n] / 4, bank_level(h, k, words[n], urand(2)), 24'(urand(32'h00FF_FFFF) + 1), 16'(n));
        side = words[3] / 4;
        level = bank_level(h, k, words[3], urand(2));
        for (int e = 0; e < 8; e++)
          send(h, side, (round % 2 == 1) ? level : level ^ (e % 2), 24'(urand(32'h00FF_FFFF) + 1), 16'(10 + e));
        wait_sent();
        cycles(4);
        chk.exp_full_ingest <= 1'b0;
        set_enable(1'b0);
        cycles(30);
      end
    settle(h, h, 1);
  endtask

  // one update on word a of bank k, then three on word b: the entry of b fills while the engine
  // writes a and is written in the cycle it becomes the head, which is when the fourth update
  // arrives; each burst advances the engine's queue by three entries, so four bursts put every
  // entry in that place
  task automatic head_bursts(input int j);
    int words [0:7];
    int x;
    for (int round = 0; round < 4; round++) begin
      shuffle_words(words);
      for (int k = 0; k < 4; k++) begin
        x = urand(2);
        send(j, words[2 * k] / 4, bank_level(j, k, words[2 * k], urand(2)), 24'(urand(32'h00FF_FFFF) + 1),
             16'(round));
        for (int e = 0; e < 3; e++)
          send(j, words[2 * k + 1] / 4, bank_level(j, k, words[2 * k + 1], (e == 2) ? urand(2) : (x + e) % 2),
               24'(urand(32'h00FF_FFFF) + 1), 16'(round));
        wait_sent();
        cycles(8);
      end
    end
  endtask

  // The walker alternates between a and b of group g and keeps the group held, so a bank of the group retires
  // nothing meanwhile. After each header of a, bank k takes one or two words of h and then an update of b, which
  // is still pending there when a later walk of b reaches the bank, and that walk shows it only if the walker
  // waits for the engine. Two and one words ahead in turn put the update of b in each entry over four rounds.
  task automatic queued_walk_update(input int g);
    int words [0:7];
    int a;
    int b;
    int h;
    int x;
    int done;
    a = 72 + g;
    b = 76 + g;
    h = 80 + g;
    set_schedule(a, b, 4);
    set_enable(1'b1);
    for (int k = 0; k < 4; k++)
      for (int round = 0; round < 4; round++) begin
        shuffle_words(words);
        x = urand(8);
        need_header(a, 200);
        done = chk.complete_pub[b] + 2;
        for (int n = 0; n < 2 - round % 2; n++)
          send(h, words[n] / 4, bank_level(h, k, words[n], urand(2)), 24'(urand(32'h00FF_FFFF) + 1), 16'(n));
        send(b, x / 4, bank_level(b, k, x, urand(2)), 24'(urand(32'h00FF_FFFF) + 1), 16'(round));
        wait_sent();
        for (int t = 0; t < 100 && chk.complete_pub[b] < done; t++)
          @(posedge clk);
        if (chk.complete_pub[b] < done)
          tb_err($sformatf("no second complete snapshot of %0d within 100 cycles", b));
      end
    set_enable(1'b0);
    cycles(30);
  endtask

  // every update on the best levels of 5 while the walker holds its group
  task automatic run_bank_rate();
    max_cycles = 24000;
    start_run(16, 8);
    write_base(5, pick_base(5));
    write_bases(9, 125, 4);
    set_schedule(9, 125, 4);
    set_enable(1'b1);
    traffic(100, 9, 125, 4, 32, 10);
    hot(5, 1, 1);
    chk.meas_on <= 1'b1;
    chk.exp_full_ingest <= 1'b1;
    cycles(1500);
    hot(5, 1, 0);
    cycles(800);
    chk.exp_full_ingest <= 1'b0;
    chk.meas_on <= 1'b0;
    cycles(2);
    $display("hot instrument at full rate: %0d of %0d updates accepted", chk.ingest_accepted,
             chk.ingest_cycles);
    traffic_off();
    wait_sent();
    settle(5, 5, 1);
    settle(9, 125, 4);
    bank_words();
    write_bases(80, 83, 1);
    for (int g = 0; g < 4; g++)
      full_queue_word(80 + g, g);
    for (int g = 0; g < 4; g++)
      queued_walk_update(g);

    // a merge into the head entry in its write cycle would be lost; two walks of each instrument
    // show the last value of every level
    write_bases(96, 99, 1);
    for (int pass = 0; pass < 2; pass++) begin
      for (int g = 0; g < 4; g++) begin
        if (pass == 1)
          send(96 + g, 0, 0, 24'(urand(32'h00FF_FFFF) + 1), 16'd0);
        head_bursts(96 + g);
      end
      settle(96, 99, 1);
    end

    // a core reset during one-word traffic: ingest runs until the synchronized reset arrives
    chk.exp_full_ingest <= 1'b1;
    fork
      word_burst(64, 0, 3, 40, 1'b0);
      begin
        cycles(20);
        core_reset(8);
      end
    join
    chk.exp_full_ingest <= 1'b0;
    wait_core_up();
    settle(64, 64, 1);
    if (chk.timed_enable == 0 || chk.timed_other == 0 || chk.timed_same == 0)
      tb_err($sformatf("walk starts timed: %0d after enable, %0d of another instrument, %0d of the same",
                       chk.timed_enable, chk.timed_other, chk.timed_same));
  endtask

  // half of all updates on 70: its walks see no overflow
  task automatic run_freeze_window();
    max_cycles = 8000;
    start_run(16, 8);
    write_bases(64, 79, 1);
    set_schedule(64, 79, 1);
    set_enable(1'b1);
    traffic(100, 64, 79, 1, 32, 10);
    hot(70, 2, 0);
    chk.exp_no_abort <= 1'b1;
    cycles(2500);
    traffic_off();
    wait_sent();
    cycles(100);
    chk.exp_no_abort <= 1'b0;
    settle(64, 79, 1);
  endtask

  // all traffic on the instrument being walked and drained: it unfreezes and is walked again
  task automatic run_drain();
    int n0;
    max_cycles = 8000;
    start_run(16, 8);
    write_bases(48, 63, 1);
    set_schedule(60, 60, 1);
    set_enable(1'b1);
    chk.gap_bound <= 40;
    traffic(100, 60, 60, 1, 8, 5);
    hot(60, 1, 3);
    n0 = chk.complete_pub[60];
    cycles(1500);
    if (chk.complete_pub[60] - n0 < 3)
      tb_err("all traffic on 60: fewer than three complete snapshots of it");
    hot(60, 1, 2);
    cycles(800);
    set_schedule(58, 60, 2);
    hot(60, 1, 5);
    cycles(800);
    traffic_off();
    wait_sent();
    cycles(60);
    chk.gap_bound <= 0;
    settle(48, 63, 1);
  endtask

  // updates of j on bank k that the drain delivers in given orders; the other updates fall on
  // bank k + 1, so that the engine of bank k sees one input of each drained pair
  //   0: upper then lower half of one word, first in each pair
  //   1: the same, second in each pair
  //   2: one level three times in every four updates, sent as the drain starts, so that in half
  //      the cycles of the drain's end an update of that level meets a last drained pair whose
  //      second delta is on that level and whose engine holds the level from the pair before
  //   3: pairs of one word already pending and one new word, so that the engine's queue fills
  //      one entry a pair while the walker reads its group, and the last pair finds it full
  //   4: the eight words of the bank and then six more on the same words
  //   5: as 2 with the level first in each drained pair
  //   7: twelve different levels, sent as the drain starts, so that the drain pops deltas pushed
  //      in the cycle before and each of them is the last value of its level
  //   6: seven words of the bank, which fill its engine and hold the drain's output buffer, and
  //      one level of bank k + 1 in the last drained pair, then an update of that level after the
  //      last pop, which waits behind the drained one
  task automatic bank_pattern(input int j, input int k, input int kind, input int round, input int tag);
    int words [0:7];
    int x;
    int h;
    shuffle_words(words);
    h = urand(2);
    case (kind)
      0, 1:
        for (int e = 0; e < 4; e++)
          if ((e % 2 == 1) == (kind == 1))
            send(j, words[0] / 4, bank_level(j, k, words[0], ((e < 2) == (round < 4)) ? 1 : 0),
                 24'(100 * tag + e + 1), 16'(tag));
          else begin
            x = urand(8);
            send(j, x / 4, bank_level(j, (k + 1) % 4, x, urand(2)), 24'(100 * tag + e + 1), 16'(tag));
          end
      2, 5:
        for (int e = 0; e < 12; e++)
          if (e % 4 == ((kind == 2) ? 0 : 1) || e == 11) begin
            x = urand(8);
            send(j, x / 4, bank_level(j, (k + 1) % 4, x, urand(2)), 24'(100 * tag + e + 1), 16'(tag));
          end else
            send(j, words[0] / 4, bank_level(j, k, words[0], h), 24'(100 * tag + e + 1), 16'(tag));
      3:
        for (int e = 0; e < 8; e++) begin
          x = (e < 2) ? e : ((e % 2 == 0) ? e / 2 - 1 : e / 2 + 1);
          send(j, words[x] / 4, bank_level(j, k, words[x], h), 24'(100 * tag + e + 1), 16'(tag));
        end
      4:
        bank_burst(j, k, 6);
      7:
        for (int e = 0; e < 12; e++) begin
          x = (e < 8) ? e : e - 8;
          send(j, words[x] / 4, bank_level(j, (e < 8) ? k : (k + 1) % 4, words[x], (e < 8) ? h : 1 - h),
               24'(100 * tag + e + 1), 16'(tag));
        end
      default: begin
        x = urand(8);
        h = urand(2);
        for (int e = 0; e < 8; e++)
          if (e == 7 - round % 2)
            send(j, x / 4, bank_level(j, (k + 1) % 4, x, h), 24'(100 * tag + e + 1), 16'(tag));
          else
            send(j, words[e] / 4, bank_level(j, k, words[e], urand(2)), 24'(100 * tag + e + 1), 16'(tag));
        wait_sent();
        cycles(5 + round % 2);
        send(j, x / 4, bank_level(j, (k + 1) % 4, x, h), 24'(100 * tag + 9), 16'(tag));
      end
    endcase
    wait_sent();
  endtask

  // every bank: each pattern queued during the walk of j, sent after the header of the other
  // instrument of its group, whose walk ends as j is frozen, so that j's drain meets that walk's
  // reads of the group; the four rounds of a pattern that allocates one entry use every entry of
  // the engine
  task automatic drain_merges(input int g_lo, input int g_hi);
    int j;
    int tag;
    int rounds [0:7];
    int delay [0:7];
    rounds = '{8, 8, 2, 4, 2, 2, 4, 4};
    delay = '{2, 2, 5, 2, 2, 5, 2, 6};
    tag = 1;
    for (int g = g_lo; g <= g_hi; g++) begin
      j = 100 + g;
      set_schedule(j, j + 4, 4);
      set_enable(1'b1);
      for (int k = 0; k < 4; k++)
        for (int kind = 0; kind < 8; kind++)
          for (int r = 0; r < rounds[kind]; r++) begin
            need_header(j + 4, 300);
            case (kind)
              2, 5: cycles(delay[kind] + r % 4);
              6: cycles(delay[kind]);
              7: cycles(delay[kind] + r % 3);
              default: cycles(delay[kind] + urand(5));
            endcase
            bank_pattern(j, k, kind, r, tag);
            tag++;
          end
      need_header(j, 300);
      need_header(j, 300);
    end
  endtask

  // the last drained pair of j meets an update of its level: four deltas of j queued in its walk
  // put one level of bank k in both pairs of the drain, first (a) or second (b) in each pair,
  // and one more update of that level is sent at each offset across the drain's end, so that in
  // one offset it meets the last pop and must land after the drained value; four rounds at each
  // offset move the engine's queue by one entry each, so the level's entry takes every place
  task automatic last_pop_meets(input int g, input int d_lo, input int d_hi);
    int j;
    int p;
    int x;
    int w;
    int h;
    int tag;
    j = 100 + g;
    p = j + 4;
    tag = 1;
    set_enable(1'b0);
    cycles(40);
    fill_book(j);
    set_schedule(j, p, 4);
    set_enable(1'b1);
    for (int k = 0; k < 4; k++)
      for (int second = 0; second < 2; second++)
        for (int d = d_lo; d <= d_hi; d++)
          for (int r = 0; r < 4; r++) begin
            w = urand(8);
            h = urand(2);
            need_header(p, 300);
            need_header(p, 300);
            cycles(2);
            for (int e = 0; e < 4; e++)
              if ((e % 2 == 1) == (second == 1))
                send(j, w / 4, bank_level(j, k, w, h), 24'(1000 * tag + e + 1), 16'(tag));
              else begin
                x = urand(8);
                send(j, x / 4, bank_level(j, (k + 1) % 4, x, urand(2)), 24'(1000 * tag + e + 1), 16'(tag));
              end
            wait_sent();
            cycles(d);
            send(j, w / 4, bank_level(j, k, w, h), 24'(1000 * tag + 9), 16'(tag));
            wait_sent();
            tag++;
          end
    need_header(j, 300);
    need_header(j, 300);
  endtask

  // updates of 13 in each cycle around the start and end of its drain
  task automatic run_drain_edges();
    max_cycles = 56000;
    start_run(16, 8);
    write_bases(12, 13, 1);
    fill_book(12);
    set_schedule(12, 13, 1);
    set_enable(1'b1);
    chk.gap_bound <= 40;
    for (int d = 0; d < 24; d++) begin
      need_header(13, 300);
      cycles(d);
      drain_burst(13, d + 1);
      wait_sent();
      wait_complete(13, 1, 400);
    end
    for (int d = 0; d < 18; d++) begin
      need_header(12, 300);
      cycles(d);
      drain_burst(13, d + 30);
      wait_sent();
      wait_complete(13, 1, 400);
    end
    chk.gap_bound <= 0;
    settle(12, 13, 1);
    write_bases(100, 105, 1);
    fill_book(104);
    fill_book(105);
    drain_merges(0, 1);
    last_pop_meets(0, 3, 7);
    last_pop_meets(1, 3, 7);
    settle(100, 105, 1);
    last_pop_groups();
  endtask

  // the last-pop meeting again, at offsets that meet a drain ending two cycles earlier, so that in
  // every group each engine takes it in each entry from both sides of a pair
  task automatic last_pop_groups();
    write_bases(106, 107, 1);
    fill_book(106);
    fill_book(107);
    for (int g = 0; g < 4; g++)
      last_pop_meets(g, 1, 3);
    settle(100, 107, 1);
  endtask

  // schedule order, one- and two-instrument schedules, rewrites, enable, then random phases
  task automatic run_schedule();
    int first;
    int last;
    int j;
    max_cycles = 20000;
    start_run(16, 8);
    write_bases(0, 31, 1);
    write_base(77, pick_base(77));
    write_bases(120, 127, 1);
    traffic(40, 0, 31, 1, 32, 10);
    set_schedule(0, 31, 1);
    set_enable(1'b1);
    cycles(400);
    set_schedule(3, 31, 7);
    cycles(200);
    set_schedule(20, 25, 0);
    cycles(150);
    set_schedule(30, 20, 3);
    cycles(100);
    set_schedule(120, 127, 3);
    cycles(150);
    set_schedule(77, 77, 1);
    cycles(100);
    set_schedule(125, 127, 5);
    cycles(100);
    set_schedule(0, 127, 127);
    cycles(100);

    // one- and two-instrument schedules under traffic
    chk.gap_bound <= 40;
    set_schedule(20, 20, 1);
    traffic(100, 16, 23, 1, 32, 10);
    hot(20, 3, 3);
    cycles(700);
    set_schedule(5, 6, 1);
    traffic(70, 5, 6, 1, 32, 10);
    hot(-1, 0, 0);
    cycles(700);
    chk.gap_bound <= 0;

    // enable cleared at random points
    traffic(40, 0, 31, 1, 32, 10);
    set_schedule(0, 31, 1);
    for (int k = 0; k < 3; k++) begin
      cycles(urand(40));
      set_enable(1'b0);
      cycles(240);
      axi_peek(R_STATUS);
      set_enable(1'b1);
      cycles(60);
    end

    // schedule rewritten between the freeze of 31 and its header
    set_schedule(30, 31, 1);
    traffic(60, 0, 29, 1, 32, 10);
    hot(31, 3, 0);
    for (int d = 0; d < 10; d++) begin
      need_header(30, 300);
      cycles(d);
      set_schedule(26, 27, 1);
      cycles(60);
      set_schedule(30, 31, 1);
    end

    // random phases of traffic, schedules, back-pressure, register accesses and resets
    for (int phase = 0; phase < 6; phase++) begin
      first = urand(32);
      last = first + urand(12);
      if (last > 31)
        last = 31;
      set_schedule(first, last, urand(4));
      set_enable(1'b1);
      traffic(30 + urand(71), 0, 31, 1, 1 + urand(32), urand(30));
      if (urand(2) == 1)
        hot(first + urand(last - first + 1), 2 + urand(6), urand(6));
      else
        hot(-1, 0, 0);
      ready_every <= 2 + urand(4);
      set_ready(urand(3), 30 + urand(70));
      cycles(100 + urand(150));
      case (urand(8))
        0, 1: begin
          j = urand(32);
          write_base(j, pick_base(j));
        end
        2: begin
          axi_peek(R_STATUS);
          axi_peek(R_SNAPSHOTS);
          axi_peek(R_ABORTS);
          axi_peek(R_OVERFLOWS);
        end
        3: begin
          core_reset(8 + urand(8));
          wait_core_up();
        end
        4: axi_reset(8 + urand(4));
        5: begin
          set_enable(1'b0);
          cycles(urand(100));
        end
        default: ;
      endcase
      cycles(100 + urand(150));
    end
    settle(0, 31, 1);
  endtask

  // a stalled bank ahead of a freeze, a price-base write at the sequence read, and the deltas
  // of one instrument on the words of one bank
  task automatic run_review();
    int id;
    bit cut;
    logic [1:0] resp;
    max_cycles = 40000;
    start_run(16, 8);
    write_bases(16, 31, 1);

    // 20 and 21 walked while a bank of 21 takes different words in back-to-back cycles
    set_schedule(20, 21, 1);
    set_enable(1'b1);
    traffic(100, 17, 29, 4, 32, 0);
    hot(21, 2, 4);
    cycles(1500);
    traffic_off();
    wait_sent();

    // a price-base write and updates of 23 timed across its sequence read
    fill_book(22);
    set_schedule(22, 23, 1);
    axi_write(R_PB_INDEX, 32'd23);
    for (int d = 0; d < 22; d++) begin
      need_header(23, 300);
      cycles(d);
      axi_w_start(R_PB_DATA, {8'd0, pick_base(23)}, 4'hF, 0, 0, 0, id);
      for (int k = 0; k < 5; k++)
        send(23, k % 2, 6 + (k % 3), 24'(500 * d + k + 1), 16'(k));
      axi_w_wait(id, resp, cut);
      wait_sent();
      wait_complete(23, 2, 400);
    end
    axi_peek(R_PB_DATA);

    // eight deltas in the eight words of one bank of 19, then more during the drain
    fill_book(18);
    set_schedule(16, 19, 1);
    for (int d = 0; d < 14; d++) begin
      need_header(18, 600);
      cycles(d);
      bank_burst(19, 1, 6);
      wait_sent();
      wait_complete(19, 1, 800);
    end
    settle(16, 31, 1);
    write_bases(102, 107, 1);
    fill_book(106);
    fill_book(107);
    drain_merges(2, 3);
    last_pop_meets(2, 3, 7);
    last_pop_meets(3, 3, 7);
    settle(102, 107, 1);
  endtask

  // pass number in the headers

  // the next header within timeout cycles, as the checker took it
  task automatic next_header(input int timeout, output int j, output bit rw, output int pass_number,
                             output bit seen);
    int count;
    count = chk.hdr_count_pub;
    seen = 1'b0;
    j = -1;
    rw = 1'b0;
    pass_number = -1;
    for (int t = 0; t < timeout; t++) begin
      @(posedge clk);
      if (chk.hdr_count_pub != count) begin
        j = chk.hdr_instr_pub;
        rw = chk.hdr_rewalk_pub;
        pass_number = chk.hdr_pass_pub;
        seen = 1'b1;
        return;
      end
    end
  endtask

  task automatic need_first(input int first, input int pass_number, input string what);
    int j;
    bit rw;
    int p;
    bit seen;
    next_header(400, j, rw, p, seen);
    if (!seen)
      tb_err($sformatf("%s: no header within 400 cycles", what));
    else if (j != first || rw || (pass_number >= 0 && p != pass_number))
      tb_err($sformatf("%s: header of %0d (rewalk %0d, pass %0d), expected %0d without rewalk%s", what, j, rw, p,
                       first, (pass_number >= 0) ? $sformatf(" and pass %0d", pass_number) : ""));
  endtask

  task automatic wait_passes(input int n, input int timeout);
    int start;
    start = chk.pass_starts_pub;
    for (int t = 0; t < timeout && chk.pass_starts_pub < start + n; t++)
      @(posedge clk);
    if (chk.pass_starts_pub < start + n)
      tb_err($sformatf("fewer than %0d passes started within %0d cycles", n, timeout));
  endtask

  // every pass test starts from both resets, also behind another test
  task automatic restart_run();
    traffic_off();
    wait_sent();
    set_ready(0, 100);
    tr_keep_full <= -1;
    chk.exp_full_ingest <= 1'b0;
    chk.exp_no_abort <= 1'b0;
    chk.exp_stall_ingest <= 1'b0;
    chk.gap_bound <= 0;
    chk.hold_bound <= 66;
    if (rst_n === 1'b1 || axi_rst_n === 1'b1) begin
      @(posedge clk);
      rst_n <= 1'b0;
      axi_rst_n <= 1'b0;
    end
    start_run(8, 8);
  endtask

  // a schedule of one instrument starts a pass with every walk, so the count wraps at 256 within a few
  // thousand cycles; halfway the schedule becomes first above last, which walks first alone
  task automatic run_pass_wrap();
    int wraps;
    max_cycles = int'(chk.cycle) + 9000;
    restart_run();
    write_bases(88, 95, 1);
    read_expect(R_METAL_ID, 32'd1, "METAL_ID");
    set_schedule(90, 90, 1);
    traffic(20, 88, 95, 1, 32, 10);
    set_enable(1'b1);
    wraps = chk.pass_wraps_pub;
    wait_passes(120, 3000);
    set_schedule(93, 89, 3);
    wait_passes(140, 3000);
    if (chk.pass_wraps_pub == wraps)
      tb_err("the pass number did not wrap");
    settle(88, 95, 1);
  endtask

  // SCHEDULE rewritten at random points of a pass, between the freeze of first and its header, and with
  // the next instrument of the old schedule as the new first
  task automatic run_pass_schedule();
    int starts;
    max_cycles = int'(chk.cycle) + 12000;
    restart_run();
    write_bases(16, 40, 1);
    read_expect(R_METAL_ID, 32'd1, "METAL_ID");
    set_schedule(24, 31, 1);
    traffic(40, 16, 40, 1, 32, 10);
    set_enable(1'b1);
    starts = chk.pass_starts_pub;
    cycles(300);
    for (int k = 0; k < 12; k++) begin
      cycles(20 + urand(80));
      case (k % 4)
        0: set_schedule(24, 31, 1);
        1: set_schedule(26 + urand(4), 33, 2);
        2: set_schedule(35, 30, 1);
        default: set_schedule(24 + urand(8), 36, 1 + urand(3));
      endcase
    end

    set_schedule(30, 31, 1);
    for (int d = 0; d < 12; d++) begin
      need_header(31, 300);
      cycles(d);
      set_schedule(30, 31, 1);
      cycles(40);
    end

    for (int d = 0; d < 12; d++) begin
      set_schedule(24, 31, 1);
      need_header(26, 300);
      cycles(d);
      set_schedule(27, 31, 1);
      cycles(60);
    end
    if (chk.pass_starts_pub - starts < 40)
      tb_err($sformatf("SCHEDULE rewrites: only %0d passes started", chk.pass_starts_pub - starts));
    settle(16, 40, 1);
  endtask

  // enable cleared at each offset after a header, and set again once the walker has stopped, when the walk
  // of first starts a new pass; then cleared and set again at once
  task automatic run_pass_enable();
    int p;
    max_cycles = int'(chk.cycle) + 9000;
    restart_run();
    write_bases(40, 47, 1);
    read_expect(R_METAL_ID, 32'd1, "METAL_ID");
    set_schedule(40, 47, 1);
    traffic(30, 40, 47, 1, 32, 10);
    set_enable(1'b1);
    cycles(200);
    for (int d = 0; d < 20; d++) begin
      need_header((d % 2 == 0) ? 40 + urand(8) : 47, 300);
      cycles(d / 2);
      set_enable(1'b0);
      cycles(80);
      p = chk.pass_starts_pub;
      set_enable(1'b1);
      need_first(40, (p + 1) % 256, "walking resumed after enable");
    end
    for (int k = 0; k < 6; k++) begin
      cycles(urand(60));
      set_enable(1'b0);
      cycles(urand(8));
      set_enable(1'b1);
    end
    cycles(200);
    settle(40, 47, 1);
  endtask

  // core reset alone at random points of a pass: the count starts again, and the first walk after the
  // init sweep carries pass 1
  task automatic run_pass_core_reset();
    max_cycles = int'(chk.cycle) + 9000;
    restart_run();
    write_bases(48, 55, 1);
    set_schedule(50, 55, 1);
    traffic(50, 48, 55, 1, 32, 10);
    set_enable(1'b1);
    for (int k = 0; k < 4; k++) begin
      wait_passes(3, 1200);
      wait_any_header(300);
      cycles(urand(12));
      core_reset(8 + urand(4));
      read_expect(R_METAL_ID, 32'd1, "METAL_ID during the core reset");
      wait_core_up();
      need_first(50, 1, "first walk after the core reset");
    end
    settle(48, 55, 1);
  endtask

  // register reset alone at random points of a pass and between the freeze of first and its header: the
  // count is kept, and walking resumes at first with the next pass; once, enable is set without a SCHEDULE
  // write and the reset schedule starts at 0
  task automatic run_pass_axi_reset();
    int p;
    max_cycles = int'(chk.cycle) + 12000;
    restart_run();
    write_bases(0, 15, 1);
    write_bases(56, 63, 1);
    set_schedule(58, 63, 1);
    traffic(40, 56, 63, 1, 32, 10);
    set_enable(1'b1);
    for (int k = 0; k < 5; k++) begin
      wait_passes(2, 1200);
      wait_any_header(300);
      cycles(urand(12));
      axi_reset(8 + urand(4));
      read_expect(R_METAL_ID, 32'd1, "METAL_ID after the register reset");
      cycles(80);
      if (k == 2) begin
        p = chk.pass_starts_pub;
        set_enable(1'b1);
        need_first(0, (p + 1) % 256, "enable after the register reset");
        set_enable(1'b0);
        cycles(80);
      end
      set_schedule(58, 63, 1);
      p = chk.pass_starts_pub;
      set_enable(1'b1);
      need_first(58, (p + 1) % 256, "enable after the register reset");
    end

    for (int d = 0; d < 10; d++) begin
      need_header(63, 300);
      cycles(d);
      axi_reset(8);
      cycles(40);
      set_schedule(58, 63, 1);
      set_enable(1'b1);
    end
    settle(56, 63, 1);
  endtask

  // overflows of first at each offset after the header of the instrument before it, which cut its walk
  // before the header or abort it; then every update on first under random back-pressure, which aborts
  // rewalks as well
  task automatic run_pass_rewalk();
    int turn;
    int cut;
    max_cycles = int'(chk.cycle) + 14000;
    restart_run();
    write_bases(36, 37, 1);
    read_expect(R_METAL_ID, 32'd1, "METAL_ID");
    fill_book(37);
    set_schedule(36, 37, 1);
    set_enable(1'b1);
    turn = chk.first_turn_pub;
    cut = chk.first_cut_pub;
    for (int d = 0; d < 24; d++) begin
      need_header(37, 600);
      cycles(d);
      for (int k = 0; k < 11; k++)
        send(36, k % 2, 3 + k % 3, 24'(1000 + 16 * d + k), 16'(k));
      wait_sent();
      wait_complete(36, 1, 800);
    end

    // A stall of the stream that begins after the freeze of first holds its walk back, so its queue can
    // overflow before the header has been issued. The stall starts at each offset from the header of first
    // before, because the trailer revision's stream lags the walker by a few beats.
    for (int d = 0; d < 20; d++) begin
      need_header(36, 600);
      cycles(d);
      set_ready(3, 0);
      for (int k = 0; k < 11; k++)
        send(36, k % 2, 3 + k % 3, 24'(3000 + 16 * d + k), 16'(k));
      cycles(24);
      set_ready(0, 100);
      wait_sent();
      wait_complete(36, 1, 800);
    end
    $display("rewalks of first after the stalls: %0d out of turn, %0d in its place", chk.first_turn_pub - turn,
             chk.first_cut_pub - cut);

    chk.hold_bound <= 10;
    traffic(100, 37, 37, 1, 32, 10);
    hot(36, 1, 2);
    set_ready(1, 50);
    cycles(1200);
    traffic_off();
    wait_sent();
    set_ready(0, 100);
    cycles(100);
    chk.hold_bound <= 66;
    $display("rewalks of first: %0d out of turn, %0d in its place", chk.first_turn_pub - turn,
             chk.first_cut_pub - cut);
    if (chk.first_turn_pub == turn)
      tb_err("no rewalk of first out of turn after an abort beat");
    if (chk.first_cut_pub == cut)
      tb_err("no rewalk of first in its place after a walk cut before its header");
    settle(36, 37, 1);
  endtask

  // owed rewalks

  // 113 to 115 walked with snap_ready high one cycle in six while every update goes to one of them in turn,
  // so that every walk and every rewalk overflows after its header and is aborted. Aborted rewalks wait for
  // a scheduled walk, and the abort of that walk makes three rewalks owed at once; each must still come before
  // a second scheduled walk.
  task automatic run_owed_rewalks();
    int n;
    int count;
    bit stop;
    max_cycles = int'(chk.cycle) + 12000;
    restart_run();
    write_bases(113, 115, 1);
    for (int i = 113; i <= 115; i++)
      fill_book(i);
    set_schedule(113, 115, 1);
    chk.owed_max_pub <= 0;
    ready_every <= 6;
    set_ready(2, 0);
    set_enable(1'b1);
    stop = 1'b0;
    n = 0;
    fork
      while (!stop) begin
        if (dir_shadow - dir_rd_pub < 4) begin
          send(113 + n % 3, (n / 96) % 2, (n / 3) % 32, 24'(n + 1), 16'(n));
          n++;
        end else
          @(posedge clk);
      end
      begin
        count = chk.hdr_count_pub;
        for (int t = 0; t < 6000 && chk.hdr_count_pub < count + 60; t++)
          @(posedge clk);
        stop = 1'b1;
      end
    join
    set_ready(0, 100);
    $display("owed rewalks: at most %0d owed at once, %0d aborts", chk.owed_max_pub, chk.aborts_done);
    if (chk.owed_max_pub < 3)
      tb_err($sformatf("owed rewalks: at most %0d rewalks owed at once, three expected", chk.owed_max_pub));
    wait_sent();
    cycles(100);
    settle(113, 115, 1);
  endtask

  // schedule write against an overflow

  // The stream stalls for 12 cycles from d cycles after the header of 111, so the walk of 109 stays frozen
  // ahead of its header while twelve updates of it overflow its queue. The same SCHEDULE value is written e
  // cycles after the updates, so that in some of the offsets the restart reaches the walker in the cycle of
  // the overflow. The walk that the overflow cut is never seen, and the new first, 108, starts a pass next.
  // The trailer revision's stream lags the walker, so its stalls start earlier. From d 8 on there the old
  // walks of 108 and 109 both show after the write, which the schedule model does not follow.
  task automatic run_schedule_cut();
    int j;
    bit rw;
    int p;
    bit seen;
    int id;
    int d_first;
`ifdef SNAP_CYCLER_TRAILER
    d_first = 4;
`else
    d_first = 6;
`endif
    max_cycles = int'(chk.cycle) + 6000;
    restart_run();
    write_bases(108, 111, 1);
    for (int i = 108; i <= 111; i++) begin
      for (int s = 0; s < 2; s++)
        for (int level = 0; level < 32; level++)
          if (urand(10) < 7)
            send(i, s, level, 24'(urand(32'h00FF_FFFF) + 1), 16'(urand(65536)));
      wait_sent();
    end
    set_schedule(108, 111, 1);
    stall_instr <= 111;
    stall_rewalk <= -1;
    stall_len <= 12;
    stall_gap <= 0;
    stall_len2 <= 0;
    stall_shots <= 0;
    set_ready(5, 0);
    set_enable(1'b1);
    for (int d = d_first; d < d_first + 4; d++)
      for (int e = 2; e <= 5; e++) begin
        need_header(108, 400);
        stall_delay <= d;
        stall_shots <= 1;
        need_header(111, 100);
        cycles(d);
        for (int k = 0; k < 12; k++)
          send(109, k % 2, k, 24'(1000 * d + 100 * e + k + 1), 16'(k));
        cycles(e);
        axi_w_start(R_SCHEDULE, 32'h0001_6F6C, 4'hF, 0, 0, 0, id);
        next_header(200, j, rw, p, seen);
        if (seen)
          $display("schedule write at offsets %0d and %0d: next header %0d (rewalk %0d, pass %0d)", d, e, j, rw, p);
        else
          tb_err("schedule write against an overflow: no header within 200 cycles");
        wait_sent();
        need_header(110, 200);
      end
    set_ready(0, 100);
    settle(108, 111, 1);
  endtask

  // rewalk hold

  // Every update on one word of 24, which is walked alone, and the stream stalled for 1 to 40 cycles after
  // half of the data beats. Every walk overflows, and a rewalk's overflow holds ingest at most until its
  // last read, eight cycles.
  task automatic run_rewalk_hold();
    int rewalks;
    max_cycles = int'(chk.cycle) + 20000;
    restart_run();
    write_base(24, pick_base(24));
    fill_book(24);
    set_schedule(24, 24, 0);
    set_enable(1'b1);
    wait_complete(24, 1, 400);
    rewalks = chk.rewalks_pub;
    chk.hold_max <= 0;
    traffic(100, 24, 24, 1, 32, 0);
    hot(24, 1, 6);
    set_ready(4, 0);
    cycles(2000);
    set_ready(0, 100);
    cycles(50);

    // the stream stalls for 40 cycles after a header of 24, takes gap beats and stalls again for len cycles,
    // which ends the stall in each cycle around the ninth update of a rewalk that is ready to read
    stall_instr <= 24;
    stall_len <= 40;
    stall_delay <= 0;
    stall_shots <= 0;
    set_ready(5, 0);
    for (int rw = 0; rw < 2; rw++)
      for (int gap = 1; gap <= 3; gap++)
        for (int len = 1; len <= 12; len++) begin
          stall_rewalk <= rw;
          stall_gap <= gap;
          stall_len2 <= len;
          stall_shots <= 1;
          cycles(2);
          while (stall_shots != 0 || stall_step != 0)
            @(posedge clk);
          cycles(40);
        end
    traffic_off();
    set_ready(0, 100);
    wait_sent();
    cycles(100);
    $display("rewalk hold: %0d rewalks, longest hold %0d cycles", chk.rewalks_pub - rewalks, chk.hold_max);
    if (chk.rewalks_pub == rewalks || chk.hold_max == 0)
      tb_err("rewalk hold: no rewalk of 24 held ingest");
    settle(24, 24, 1);
  endtask

  // rewalk under a stream that accepts

  // Every update goes to 11, which is walked alone with a full book, one a cycle on the eight words of one bank
  // in turn, so that no two in a row share a word. Its walks overflow and are aborted, and a rewalk's first
  // read waits for the bank's pending queue. With the stream accepting, the update that would overflow the
  // rewalk's queue holds ingest instead, so every rewalk completes.
  task automatic run_rewalk_stream();
    int k;
    int n;
    int count;
    int aborts;
    int headers;
    int abort_beats;
    int rewalks;
    int aborted;
    bit in_rewalk;
    bit stop;
    bit watch;
    max_cycles = int'(chk.cycle) + 12000;
    restart_run();
    write_base(11, pick_base(11));
    fill_book(11);
    set_schedule(11, 11, 0);
    set_enable(1'b1);
    wait_complete(11, 1, 400);
    k = urand(4);
    chk.hold_max <= 0;
    headers = 0;
    abort_beats = 0;
    rewalks = 0;
    aborted = 0;
    in_rewalk = 1'b0;
    stop = 1'b0;
    watch = 1'b1;
    n = 0;
    fork
      while (!stop) begin
        if (dir_shadow - dir_rd_pub < 4) begin
          send(11, n % 2, bank_level(11, k, 4 * (n % 2) + (n / 2) % 4, (n / 8) % 2), 24'(n + 1), 16'(n));
          n++;
        end else
          @(posedge clk);
      end
      begin
        count = chk.hdr_count_pub;
        aborts = chk.aborts_pub;
        while (watch) begin
          @(posedge clk);
          if (chk.aborts_pub != aborts) begin
            aborts = chk.aborts_pub;
            abort_beats++;
            if (in_rewalk)
              aborted++;
            in_rewalk = 1'b0;
          end
          if (chk.hdr_count_pub != count) begin
            count = chk.hdr_count_pub;
            headers++;
            in_rewalk = (chk.hdr_instr_pub == 11) && chk.hdr_rewalk_pub;
            if (in_rewalk)
              rewalks++;
          end
        end
      end
      begin
        cycles(6000);
        stop = 1'b1;
        wait_sent();
        cycles(100);
        watch = 1'b0;
      end
    join
    $display("rewalk stream: bank %0d, %0d updates, %0d headers, %0d abort beats", k, n, headers, abort_beats);
    $display("rewalk stream: %0d rewalks, %0d aborted, longest hold %0d cycles", rewalks, aborted, chk.hold_max);
    if (rewalks < 10)
      tb_err($sformatf("rewalk stream: %0d rewalks of 11, at least 10 expected", rewalks));
    if (aborted > 0)
      tb_err($sformatf("rewalk stream: %0d of %0d rewalks of 11 aborted while the stream accepts", aborted,
                       rewalks));
    if (chk.hold_max > REWALK_STREAM_HOLD)
      tb_err($sformatf("rewalk stream: ingest held for %0d cycles, more than %0d", chk.hold_max,
                       REWALK_STREAM_HOLD));
    settle(11, 11, 1);
  endtask

  // two instruments of one group with full books, scheduled alone
  task automatic full_pair(input int first, input int last);
    write_bases(first, last, 4);
    fill_book(first);
    fill_book(last);
    set_schedule(first, last, 4);
  endtask

  // rewalk header

  // Schedule of 26 and 30, both in group 2 with full books, started afresh in each round. Sixteen updates of 30
  // on one word overflow its first walk. The stream then stalls from a cycles after the write that sets enable to
  // e cycles after it, while nine updates on the eight words of bank position 1 abort the rewalk of 30, so the
  // walk of 26 goes next. The abort's drain keeps that bank's pending queue full while 26 is read, and the walker
  // yields to it, so the next rewalk of 30 is frozen well ahead of its header. Nine updates of 30 at one a cycle
  // from d cycles after the write put the ninth queued update in each cycle around that header. The stream
  // accepts from the header of 26 on, so that rewalk must hold ingest and complete.
  task automatic run_rewalk_header();
    int other;
    int j;
    int count;
    int aborts;
    int rounds;
    int rewalks;
    int aborted;
    bit armed;
    bit stalled;
    bit in_rewalk;
    bit watch;
    other = 26;
    j = 30;
    max_cycles = int'(chk.cycle) + 30000;
    restart_run();
    full_pair(other, j);
    chk.hold_max <= 0;
    rounds = 0;
    rewalks = 0;
    aborted = 0;
    armed = 1'b0;
    stalled = 1'b0;
    in_rewalk = 1'b0;
    watch = 1'b1;
    fork
      // rewalks of 30 after a header of 26
      begin
        count = chk.hdr_count_pub;
        aborts = chk.aborts_pub;
        while (watch) begin
          @(posedge clk);
          if (snap_ready !== 1'b1)
            stalled = 1'b1;
          if (chk.aborts_pub != aborts) begin
            aborts = chk.aborts_pub;
            if (in_rewalk && !stalled)
              aborted++;
            else if (in_rewalk)
              rewalks--;
            in_rewalk = 1'b0;
          end
          if (chk.hdr_count_pub != count) begin
            count = chk.hdr_count_pub;
            if (in_rewalk && stalled)
              rewalks--;
            in_rewalk = armed && !stalled && chk.hdr_instr_pub == j && chk.hdr_rewalk_pub;
            if (in_rewalk)
              rewalks++;
            armed = chk.hdr_instr_pub == other && !chk.hdr_rewalk_pub;
            if (armed)
              stalled = 1'b0;
          end
        end
      end
      // rounds over a, e and d
      begin
        for (int a = 18; a <= 26; a += 4)
          for (int e = 35; e <= 41; e += 3)
            for (int d = 44; d <= 54; d++) begin
              set_enable(1'b1);
              for (int k = 0; k < 16; k++)
                send(j, 0, k % 2, 24'(1000 * d + k + 1), 16'(k));
              fork
                begin
                  cycles(a);
                  set_ready(3, 0);
                  cycles(e - a);
                  set_ready(0, 100);
                end
                begin
                  cycles(23);
                  for (int w = 0; w < 9; w++)
                    send(j, (w % 8) / 4, bank_level(j, 1, w % 8, 0), 24'(2000 * d + w + 1), 16'(w));
                end
                begin
                  cycles(d);
                  for (int k = 0; k < 9; k++)
                    send(j, 1, 0, 24'(3000 * d + k + 1), 16'(k));
                end
              join
              wait_sent();
              cycles(40);
              set_enable(1'b0);
              cycles(60);
              rounds++;
            end
        watch = 1'b0;
      end
    join
    $display("rewalk header: %0d rounds, %0d rewalks of 30 after a header of 26, %0d aborted", rounds, rewalks,
             aborted);
    $display("rewalk header: longest hold %0d cycles", chk.hold_max);
    if (rewalks < rounds)
      tb_err($sformatf("rewalk header: %0d rewalks of 30 after a header of 26 in %0d rounds", rewalks, rounds));
    if (aborted > 0)
      tb_err($sformatf("rewalk header: %0d of %0d rewalks of 30 aborted while the stream accepts", aborted,
                       rewalks));
    settle(other, j, 4);
  endtask

  // rewalk behind a slow drain

  // Schedule of 98 and 102 (group 2, full books), walked afresh from a write that sets enable in each of 16
  // rounds. From d cycles after the header of 98, with d from 0 to 15, 200 updates follow at one a cycle, each of
  // 98 or 102 in one fixed order, update n on side n mod 2 and word (n >> 1) mod 4 of bank position 3. The drain
  // of 102 pops slowly into that bank's full pending queue while the walk of 98 aborts, and its rewalk follows
  // with the update that would overflow it held at the port. In the trailer revision the rewalk's reads also wait
  // for the trailer of 102. The drain must go on popping 102, so that the trailer, the rewalk and ingest all move
  // on, and every rewalk must complete.
  task automatic run_rewalk_drain();
    // a random order, bit n set for 102, kept because it brings a held overflow of 98 and a draining slot
    // of 102 together in most rounds
    logic [199:0] order;
    int first;
    int other;
    int j;
    int count;
    int aborts;
    int rounds;
    int rewalks;
    int aborted;
    int hung;
    int stuck;
    int start;
    bit seen;
    bit in_rewalk;
    bit watch;
    order = 200'hb9e0ff60cf_bd956c21d2_c32c810fd4_e9334a55b5_3621878caa;
    first = 98;
    other = 102;
    max_cycles = int'(chk.cycle) + 30000;
    restart_run();
    full_pair(first, other);
    chk.hold_max <= 0;
    rounds = 0;
    rewalks = 0;
    aborted = 0;
    hung = 0;
    in_rewalk = 1'b0;
    watch = 1'b1;
    fork
      begin
        count = chk.hdr_count_pub;
        aborts = chk.aborts_pub;
        while (watch) begin
          @(posedge clk);
          // the abort count starts again from 0 at a core reset
          if (chk.aborts_pub != aborts) begin
            if (in_rewalk && chk.aborts_pub > aborts)
              aborted++;
            aborts = chk.aborts_pub;
            in_rewalk = 1'b0;
          end
          if (chk.hdr_count_pub != count) begin
            count = chk.hdr_count_pub;
            in_rewalk = chk.hdr_rewalk_pub;
            if (in_rewalk)
              rewalks++;
          end
        end
      end
      begin
        for (int d = 0; d < 16; d++) begin
          set_enable(1'b1);
          wait_header(first, 400, seen);
          if (!seen)
            tb_err($sformatf("rewalk drain: round %0d, no header of %0d within 400 cycles", d, first));
          cycles(d);
          start = dir_shadow;
          for (int n = 0; n < 200; n++) begin
            j = order[n] ? other : first;
            send(j, n % 2, bank_level(j, 3, 4 * (n % 2) + (n >> 1) % 4, 0), 24'(n + 1), 16'(n));
          end

          // hang watchdog, far beyond the hold bound of 66 cycles
          stuck = 0;
          while (dir_rd_pub != dir_shadow && stuck < 400) begin
            @(posedge clk);
            if (upd_valid === 1'b1 && upd_ready !== 1'b1 && snap_valid !== 1'b1)
              stuck++;
            else
              stuck = 0;
          end
          if (stuck == 400) begin
            hung++;
            tb_err($sformatf("rewalk drain: round %0d hangs, ingest held and no beat offered for 400 cycles after %0d of 200 updates",
                             d, dir_rd_pub - start));
            // both resets clear the hang, so that the next round starts as the others do
            rst_n <= 1'b0;
            axi_rst_n <= 1'b0;
            start_run(8, 8);
            wait_sent();
            full_pair(first, other);
          end
          set_enable(1'b0);
          cycles(100);
          rounds++;
        end
        watch = 1'b0;
      end
    join
    $display("rewalk drain: %0d rounds, %0d hung, %0d rewalks, %0d aborted, longest hold %0d cycles", rounds, hung,
             rewalks, aborted, chk.hold_max);
    if (rewalks < rounds)
      tb_err($sformatf("rewalk drain: %0d rewalks in %0d rounds, at least one a round expected", rewalks, rounds));
    if (aborted > 0)
      tb_err($sformatf("rewalk drain: %0d of %0d rewalks aborted while the stream accepts", aborted, rewalks));
    settle(first, other, 4);
  endtask

  // bank retire rate under a held group

  // The walker holds group 1 with sixteen full books (schedule 1 to 61, stride 4) while every update goes to
  // another word of bank position 2 of that group, from instruments 65 to 125 in turn. The bank retires an
  // entry at least every three cycles, and a snapshot takes at most 25 cycles.
  task automatic run_group_retire();
    int h;
    int w;
    int n;
    bit stop;
    longint unsigned offered;
    longint unsigned accepted;
    max_cycles = int'(chk.cycle) + 12000;
    restart_run();
    write_bases(1, 125, 4);
    for (int i = 1; i <= 61; i += 4)
      fill_book(i);
    set_schedule(1, 61, 4);
    set_enable(1'b1);
    cycles(100);
    stop = 1'b0;
    n = 0;
    fork
      while (!stop) begin
        if (dir_shadow - dir_rd_pub < 4) begin
          h = 65 + 4 * (n % 16);
          w = (n / 16) % 8;
          send(h, w / 4, bank_level(h, 2, w, n % 2), 24'(urand(32'h00FF_FFFF) + 1), 16'(n));
          n++;
        end else
          @(posedge clk);
      end
      begin
        cycles(200);
        chk.meas_on <= 1'b1;
        chk.span_max <= 0;
        chk.span_count <= 0;
        offered = chk.ingest_cycles;
        accepted = chk.ingest_accepted;
        cycles(3000);
        chk.meas_on <= 1'b0;
        cycles(1);
        offered = chk.ingest_cycles - offered;
        accepted = chk.ingest_accepted - accepted;
        stop = 1'b1;
      end
    join
    $display("group retire: %0d of %0d offered updates accepted in 3000 cycles, %0d snapshots, longest %0d cycles",
             accepted, offered, chk.span_count, chk.span_max);
    if (offered != 3000)
      tb_err($sformatf("group retire: updates offered in %0d of 3000 cycles", offered));
    if (accepted < 1000)
      tb_err($sformatf("group retire: %0d updates accepted in 3000 cycles, at least 1000 expected", accepted));
    if (chk.span_count == 0 || chk.span_max > 25)
      tb_err($sformatf("group retire: %0d snapshots, longest %0d cycles, at most 25 expected", chk.span_count,
                       chk.span_max));
    wait_sent();
    settle(1, 125, 4);
  endtask

  // watchdog
  always @(posedge clk) begin
    if (chk.cycle == longint'(max_cycles)) begin
      $display("ERROR cycle %0d: watchdog, test %s did not finish", chk.cycle, test);
      $display("BENCH FAIL");
      $finish;
    end
  end

  initial begin
    for (int j = 0; j < 128; j++)
      base_used[j] = 24'd0;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if ($test$plusargs("log"))
      chk.log_on = 1'b1;
    rng_test = rng_test ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    rng_traffic = rng_traffic ^ (64'(seed) * 64'hC2B2_AE3D_27D4_EB4F);
    rng_ready = rng_ready ^ (64'(seed) * 64'h1656_67B1_9E37_79F9);
    rng_oe = rng_oe ^ (64'(seed) * 64'h85EB_CA77_C2B2_AE63);
    seq_next = 32'(urand(32'h4000_0000)) + 32'd1;
    run_chain();
`ifdef SNAP_CYCLER_TRAILER
    if ($value$plusargs("trailer=%s", trailer_test))
      run_trailer();
`endif
    finish_run();
  end

  // +test=A+B runs A and then B
  task automatic run_chain();
    int start;
    string name;
    start = 0;
    for (int k = 0; k <= test.len(); k++)
      if (k == test.len() || test[k] == "+") begin
        name = test.substr(start, k - 1);
        start = k + 1;
        run_one(name);
      end
  endtask

  task automatic run_one(input string name);
    case (name)
      "workload": run_workload();
      "bank_rate": run_bank_rate();
      "freeze_window": run_freeze_window();
      "drain": run_drain();
      "drain_edges": run_drain_edges();
      "overflow": run_overflow();
      "schedule": run_schedule();
      "resets": run_resets();
      "reset_transfer": run_reset_transfer();
      "backpressure": run_backpressure();
      "review": run_review();
      "axi": run_axi();
      "pass_wrap": run_pass_wrap();
      "pass_schedule": run_pass_schedule();
      "pass_enable": run_pass_enable();
      "pass_core_reset": run_pass_core_reset();
      "pass_axi_reset": run_pass_axi_reset();
      "pass_rewalk": run_pass_rewalk();
      "owed_rewalks": run_owed_rewalks();
      "schedule_cut": run_schedule_cut();
      "rewalk_hold": run_rewalk_hold();
      "rewalk_stream": run_rewalk_stream();
      "group_retire": run_group_retire();
      "rewalk_header": run_rewalk_header();
      "rewalk_drain": run_rewalk_drain();
      default: tb_err($sformatf("unknown test %s", name));
    endcase
  endtask

`ifdef SNAP_CYCLER_TRAILER
  // a directed trailer run after the base run, seeded by +trailer_seed or else by +seed
  task automatic run_trailer();
    int trailer_seed;
    if (!$value$plusargs("trailer_seed=%d", trailer_seed))
      trailer_seed = seed;
    cycles(20);
    max_cycles = int'(chk.cycle) + 42000;
    trailer_on = 1'b1;
    trailer.run(trailer_test, trailer_seed);
  endtask
`endif

  task automatic finish_run();
    int total;
    cycles(20);
    if (chk.log_on)
      $display("LOG END %0d", chk.cycle);
    $display("FIGURE cycles %0d", chk.cycle);
    total = int'(chk.errors) + tb_errors;
`ifdef SNAP_CYCLER_TRAILER
    total += trailer.errors;
`endif
    if (total == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d errors", total);
      $fatal(1, "test %s failed", test);
    end
    $finish;
  endtask

endmodule
