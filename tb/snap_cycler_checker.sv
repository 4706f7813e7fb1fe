module snap_cycler_checker (
    input logic         clk,
    input logic         axi_clk,
    input logic         rst_n,
    input logic         axi_rst_n,
    input logic         upd_valid,
    input logic         upd_ready,
    input logic [127:0] upd_data,
    input logic [11:0]  s_axi_awaddr,
    input logic         s_axi_awvalid,
    input logic         s_axi_awready,
    input logic [31:0]  s_axi_wdata,
    input logic [3:0]   s_axi_wstrb,
    input logic         s_axi_wvalid,
    input logic         s_axi_wready,
    input logic [1:0]   s_axi_bresp,
    input logic         s_axi_bvalid,
    input logic         s_axi_bready,
    input logic [11:0]  s_axi_araddr,
    input logic         s_axi_arvalid,
    input logic         s_axi_arready,
    input logic [31:0]  s_axi_rdata,
    input logic [1:0]   s_axi_rresp,
    input logic         s_axi_rvalid,
    input logic         s_axi_rready,
    input logic         snap_valid,
    input logic         snap_ready,
    input logic [511:0] snap_data,
    input logic [1:0]   snap_kind,
    input logic         snap_side,
    input logic [3:0]   snap_count,
    input logic         snap_last,
    input logic [575:0] oe_in,
    input logic [575:0] oe_out
);
  timeunit 1ns;
  timeprecision 1ps;

  // edges from a reset's assertion until the block must be quiet (two synchronizer
  // stages, one distribution stage, then the registered outputs)
  localparam int RESET_ACT = 5;
  // the slave's ready and valid outputs are gated by the distributed reset itself, so they are
  // low from the edge after the two synchronizer stages and the distribution stage
  localparam int AXI_QUIET = 4;
  localparam int SWEEP = 256;
  localparam int LOG_N = 131072;
  localparam int PB_TIMEOUT = 64;
  localparam int AXI_BOUND = PB_TIMEOUT + 32;
`ifdef SNAP_CYCLER_TRAILER
  localparam logic [31:0] ID_VALUE = 32'h5343_0801;
  localparam int START_LATENCY = 9;
`else
  localparam logic [31:0] ID_VALUE = 32'h5343_0800;
  localparam int START_LATENCY = 8;
`endif
  localparam logic [31:0] METAL_ID_VALUE = 32'd1;
  // walk starts are timed only after this many cycles without an update, a stall or a beat
  localparam int QUIET = 40;
  localparam int NEXT_START = 9;
  localparam int SAME_START = 14;
  // header to last data beat while the stream accepts, 1 + 8 x 3 with eight lanes
  localparam int SPAN_BOUND = 25;
  // ingest held by a rewalk where no bank has two words in flight, 2 x 2 + 10, and in the trailer revision
  // up to the eleventh cycle after the trailer of a drain that pops two deltas a cycle
`ifdef SNAP_CYCLER_TRAILER
  localparam int REWALK_HOLD = 28;
`else
  localparam int REWALK_HOLD = 14;
`endif

  localparam logic [9:0] A_ID = 10'h000;
  localparam logic [9:0] A_CTRL = 10'h001;
  localparam logic [9:0] A_SCHEDULE = 10'h002;
  localparam logic [9:0] A_STATUS = 10'h003;
  localparam logic [9:0] A_SNAPSHOTS = 10'h004;
  localparam logic [9:0] A_ABORTS = 10'h005;
  localparam logic [9:0] A_OVERFLOWS = 10'h006;
  localparam logic [9:0] A_METAL_ID = 10'h007;
  localparam logic [9:0] A_PB_INDEX = 10'h008;
  localparam logic [9:0] A_PB_DATA = 10'h009;

  // controls set by the testbench
  bit log_on = 1'b0;
  bit exp_full_ingest = 1'b0;
  bit exp_no_abort = 1'b0;
  bit exp_stall_ingest = 1'b0;
  int gap_bound = 0;
  int hold_bound = 66;
  bit meas_on = 1'b0;
  int meas_phase = 0;

  // results read by the testbench
  int unsigned errors = 0;
  longint unsigned cycle = 0;
  longint unsigned ingest_cycles = 0;
  longint unsigned ingest_accepted = 0;
  int full_max = 0;
  int full_count = 0;
  int full_trailer_max = 0;
  int phase_full_count [0:15] = '{default: 0};
  int phase_full_long [0:15] = '{default: 0};
  int phase_full_max [0:15] = '{default: 0};
  int phase_trailer_max [0:15] = '{default: 0};
  int hdr_count_pub = 0;
  int timed_enable = 0;
  int timed_other = 0;
  int timed_same = 0;
  int hdr_instr_pub = 0;
  bit hdr_rewalk_pub = 1'b0;
  bit core_up_pub = 1'b0;
  int aborts_pub = 0;
  int rewalks_pub = 0;
  int snaps_pub = 0;
  int complete_pub [0:127];
  int headers_pub [0:127];
  logic [31:0] last_s_pub [0:127];
  logic [31:0] last_acc_pub [0:127];
  int hdr_pass_pub = 0;
  int pass_starts_pub = 0;
  int pass_wraps_pub = 0;
  int first_turn_pub = 0;
  int first_cut_pub = 0;
  int metal_reads_pub = 0;
  int owed_max_pub = 0;
  int span_max = 0;
  int span_count = 0;
  int hold_max = 0;

  // error report
  task automatic err(input string msg);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d: %s", cycle, msg);
    if (errors == 40)
      $display("ERROR further errors are counted but not printed");
  endtask

  // reset tracking
  int core_low = 0;
  int core_rel = 0;
  int core_state = 0;
  bit core_quiet = 1'b0;
  longint unsigned core_assert_cycle = 0;
  longint unsigned core_up_cycle = 0;
  int axi_low = 0;
  int axi_state = 0;
  bit axi_raw_low = 1'b0;
  longint unsigned axi_assert_cycle = 0;
  bit axi_edge = 1'b0;

  // reference model: accepted updates by instrument, and books as of the last header
  logic [31:0] log_seq [0:LOG_N-1];
  logic [45:0] log_rec [0:LOG_N-1];
  logic [6:0] log_instr [0:LOG_N-1];
  int log_next [0:LOG_N-1];
  int log_n = 0;
  int head [0:127];
  int tail [0:127];
  logic [39:0] book [0:8191];
  logic [31:0] last_s [0:127];
  logic [31:0] last_acc [0:127];
  int acc_total [0:127];
  int cnt_hdr [0:127];
  int cnt_hdr_prev [0:127];
  logic [31:0] global_last_seq = 32'd0;
  // updates of j from this log index on may still sit in a bank engine; the walker empties the engines of
  // every update that a snapshot shows before it reads them
  int settled_from [0:127];
  int snap_settle = 0;
`ifdef SNAP_CYCLER_TRAILER
  longint unsigned log_cycle [0:LOG_N-1];
  bit log_left [0:LOG_N-1];
  int left_index = -1;
  logic [31:0] drained_last [0:127];
`endif
  longint unsigned acc_global = 0;
  longint unsigned acc_since_reset = 0;
  bit pub_dirty = 1'b1;

  // price bases
  logic [23:0] pb_val [0:127];
  logic [23:0] pb_alt [0:127];
  bit pb_known [0:127];
  int pb_alt_cnt [0:127];
  bit pb_ambig [0:127];
  bit pb_infl = 1'b0;
  int pb_infl_idx = 0;
  logic [23:0] pb_infl_val = 24'd0;
  bit pb_infl_known = 1'b0;

  // snapshot in progress
  bit in_snap = 1'b0;
  int snap_instr = 0;
  logic [31:0] snap_seq = 32'd0;
  logic [23:0] snap_base = 24'd0;
  bit snap_rewalk = 1'b0;
  longint unsigned hdr_cycle = 0;
  longint unsigned hdr_offer_cycle = 0;
  int data_idx = 0;
  longint unsigned data_end_cycle = 0;
  int last_key = -1;
  bit content_bad = 1'b0;
  string content_msg = "";
  logic [511:0] exp_data [0:7];
  bit exp_side [0:7];
  int exp_cnt [0:7];
  int exp_block [0:7];
  int exp_n = 0;
  bit snap_end_valid = 1'b0;
  longint unsigned snap_end_cycle = 0;
  bit gap_reported = 1'b0;

  // stream handshake state
  bit prev_stalled = 1'b0;
  logic [520:0] prev_beat = '0;
  longint unsigned offer_cycle = 0;
  logic [31:0] offer_limit = 32'd0;
  int ready_low_run = 0;
  longint unsigned ready_low_cycle = 0;
  int hold_streak = 0;
  int snaps_done = 0;
  int aborts_done = 0;
  int snaps_hist [0:31];
  int aborts_hist [0:31];

  // walk schedule model
  bit reg_en = 1'b0;
  logic [6:0] reg_first = 7'd0;
  logic [6:0] reg_last = 7'd127;
  logic [6:0] reg_stride = 7'd1;
  logic [6:0] reg_pbi = 7'd0;
  logic [6:0] w_first = 7'd0;
  logic [6:0] w_last = 7'd127;
  logic [6:0] w_stride = 7'd1;
  int ptr = 0;
  bit ptr_valid = 1'b1;
  bit pend_v = 1'b0;
  logic [6:0] pend_first = 7'd0;
  logic [6:0] pend_last = 7'd0;
  logic [6:0] pend_stride = 7'd0;
  int pend_grace = 0;
  bit pend2_v = 1'b0;
  logic [6:0] pend2_first = 7'd0;
  logic [6:0] pend2_last = 7'd0;
  logic [6:0] pend2_stride = 7'd0;
  bit amb_first = 1'b0;
  bit resume_v = 1'b0;
  bit stop_active = 1'b1;
  int stop_grace = 0;
  // rewalks owed after aborts of normal walks; the first header after an abort may instead be
  // the scheduled walk that was already prepared, once for each owed rewalk
  int due_instr [$];
  bit due_passed [$];
  bit due_grace = 1'b0;
  bit after_v = 1'b0;
  int after_instr = 0;
  bit after_seen = 1'b0;
  bit oblig_soft = 1'b0;
  // owed rewalks by instrument: scheduled headers since the abort beat, and whether the rewalk itself was
  // aborted; while two or more are owed they are served in a free order
  bit owed [0:127];
  int owed_passed [0:127];
  bit owed_after [0:127];
  int owed_count = 0;

  // pass number: walks of first in their scheduled place since the core reset
  int pass_count = 0;
  int pass_starts = 0;
  // how sched_match placed the last header: 0 not the walk of first, 1 the walk of first, 2 either
  int sched_first = 0;

  // register access state
  bit aw_open = 1'b0;
  bit w_open = 1'b0;
  logic [11:0] aw_addr = 12'd0;
  logic [31:0] w_data = 32'd0;
  logic [3:0] w_strb = 4'd0;
  longint unsigned wr_issue_cycle = 0;
  bit wr_issued = 1'b0;
  bit wr_up_all = 1'b0;
  bit wr_down_all = 1'b0;
  longint unsigned wr_acc_start = 0;
  bit ar_open = 1'b0;
  logic [11:0] ar_addr = 12'd0;
  longint unsigned ar_cycle = 0;
  bit rd_up_all = 1'b0;
  bit rd_down_all = 1'b0;
  bit rd_core_reset = 1'b0;
  longint unsigned core_act_cycle = 0;
  int rd_snaps_min = 0;
  int rd_aborts_min = 0;
  bit b_stall = 1'b0;
  logic [1:0] b_prev = 2'd0;
  bit r_stall = 1'b0;
  logic [33:0] r_prev = '0;
  logic [31:0] reg_old [0:15];
  longint unsigned reg_change [0:15];
  bit en_dropped = 1'b0;
  longint unsigned en_off_cycle = 0;

  // walk timing: start of the walk last timed, and when its last beat was ready and presented
  bit timing_on = 1'b0;
  bit timing_first = 1'b0;
  longint unsigned timing_start = 0;
  int timing_instr = 0;
  longint unsigned timing_ready = 0;
  longint unsigned timing_shown = 0;
  longint unsigned accept_cycle = 0;
  longint unsigned b_offer_cycle = 0;

  // pass-through history
  logic [575:0] oe_h1 = '0;
  logic [575:0] oe_h2 = '0;
  int oe_fill = 0;

  initial begin
    for (int j = 0; j < 128; j++) begin
      head[j] = -1;
      tail[j] = -1;
      last_s[j] = 32'd0;
      last_acc[j] = 32'd0;
      acc_total[j] = 0;
      cnt_hdr[j] = 0;
      cnt_hdr_prev[j] = 0;
      pb_val[j] = 24'd0;
      pb_alt[j] = 24'd0;
      pb_known[j] = 1'b0;
      pb_alt_cnt[j] = 0;
      pb_ambig[j] = 1'b0;
      complete_pub[j] = 0;
      headers_pub[j] = 0;
      settled_from[j] = 0;
      owed[j] = 1'b0;
      owed_passed[j] = 0;
      owed_after[j] = 1'b0;
`ifdef SNAP_CYCLER_TRAILER
      drained_last[j] = 32'd0;
`endif
      last_s_pub[j] = 32'd0;
      last_acc_pub[j] = 32'd0;
    end
    for (int k = 0; k < 8192; k++)
      book[k] = 40'd0;
    for (int k = 0; k < 32; k++) begin
      snaps_hist[k] = 0;
      aborts_hist[k] = 0;
    end
    for (int k = 0; k < 16; k++) begin
      reg_old[k] = 32'd0;
      reg_change[k] = 0;
    end
    for (int k = 0; k < 8; k++) begin
      exp_data[k] = '0;
      exp_side[k] = 1'b0;
      exp_cnt[k] = 0;
      exp_block[k] = 0;
    end
  end

  // schedule arithmetic
  function automatic int sched_step(input int x, input logic [6:0] first, input logic [6:0] last,
                                    input logic [6:0] stride);
    int step;
    step = (stride == 7'd0) ? 1 : int'(stride);
    if (first > last)
      return int'(first);
    if (x + step > int'(last))
      return int'(first);
    return x + step;
  endfunction

  function automatic int grace_now();
    return (ready_low_cycle + 32 >= cycle) ? 16 : 2;
  endfunction

  // core reset takes effect
  task automatic core_reset_acts();
    core_state = 1;
    core_act_cycle = cycle;
    for (int j = 0; j < 128; j++) begin
      head[j] = -1;
      tail[j] = -1;
      last_s[j] = 32'd0;
      last_acc[j] = 32'd0;
      acc_total[j] = 0;
      cnt_hdr[j] = 0;
      cnt_hdr_prev[j] = 0;
      settled_from[j] = log_n;
`ifdef SNAP_CYCLER_TRAILER
      drained_last[j] = 32'd0;
`endif
    end
    for (int k = 0; k < 8192; k++)
      book[k] = 40'd0;
    owed_clear();
    in_snap = 1'b0;
    snap_end_valid = 1'b0;
    due_instr.delete();
    due_passed.delete();
    due_grace = 1'b0;
    after_v = 1'b0;
    snaps_done = 0;
    aborts_done = 0;
    acc_since_reset = 0;
    pass_count = 0;
    pass_starts = 0;
    pass_starts_pub <= 0;
    if (pend_v) begin
      w_first = pend_first;
      w_last = pend_last;
      w_stride = pend_stride;
      pend_v = 1'b0;
    end
    pend2_v = 1'b0;
    ptr = int'(w_first);
    ptr_valid = 1'b1;
    resume_v = 1'b0;
    stop_grace = 0;
    pub_dirty = 1'b1;
  endtask

  // register domain reset takes effect
  task automatic axi_reset_acts();
    axi_state = 1;
    if (reg_en) begin
      stop_active = 1'b1;
      stop_grace = grace_now();
      en_off_cycle = cycle;
    end
    reg_en = 1'b0;
    reg_first = 7'd0;
    reg_last = 7'd127;
    reg_stride = 7'd1;
    reg_pbi = 7'd0;
    pend_v = 1'b1;
    pend_first = 7'd0;
    pend_last = 7'd127;
    pend_stride = 7'd1;
    pend_grace = grace_now();
    oblig_soft = 1'b1;
    owed_clear();
    if (aw_open && w_open && aw_addr[11:2] == A_PB_DATA && pb_infl) begin
      // a price-base write cut by the reset completes or is dropped whole
      if (pb_infl_known) begin
        pb_alt[pb_infl_idx] = pb_infl_val;
        pb_ambig[pb_infl_idx] = 1'b1;
      end else
        pb_known[pb_infl_idx] = 1'b0;
    end
    pb_infl = 1'b0;
    aw_open = 1'b0;
    w_open = 1'b0;
    wr_issued = 1'b0;
    ar_open = 1'b0;
    b_stall = 1'b0;
    r_stall = 1'b0;
    for (int k = 0; k < 16; k++)
      reg_change[k] = cycle;
  endtask

  task automatic track_resets();
    if (rst_n !== 1'b1 || axi_rst_n !== 1'b1)
      timing_on = 1'b0;
    if (rst_n !== 1'b1) begin
      if (core_low == 0)
        core_assert_cycle = cycle;
      core_low++;
      core_rel = 0;
      if (core_low == RESET_ACT)
        core_reset_acts();
    end else begin
      if (core_low > 0) begin
        if (log_on)
          $display("LOG RST core %0d %0d", core_assert_cycle, cycle);
        core_low = 0;
        core_rel = 0;
      end
      if (core_state == 1) begin
        core_rel++;
        if (core_rel > SWEEP && upd_ready === 1'b1) begin
          core_state = 2;
          core_up_cycle = cycle;
        end else if (core_rel == SWEEP + 33) begin
          err("upd_ready still low 288 cycles after the core reset was released");
          core_state = 2;
          core_up_cycle = cycle;
        end
      end
    end
    core_quiet = (core_low >= RESET_ACT) || (core_state == 1 && core_rel <= SWEEP);

    if (axi_rst_n !== 1'b1) begin
      if (!axi_raw_low)
        axi_assert_cycle = cycle;
      axi_raw_low = 1'b1;
    end else if (axi_raw_low) begin
      axi_raw_low = 1'b0;
      if (log_on)
        $display("LOG RST axi %0d %0d", axi_assert_cycle, cycle);
    end
    if (axi_edge) begin
      if (axi_rst_n !== 1'b1) begin
        axi_low++;
        if (axi_low == RESET_ACT)
          axi_reset_acts();
      end else begin
        if (axi_low > 0 && axi_state == 1)
          axi_state = 3;
        else if (axi_state == 3)
          axi_state = 2;
        axi_low = 0;
      end
    end
  endtask

  // pass-through: two register stages, no reset
  task automatic check_pass();
    if (oe_fill >= 2 && oe_out !== oe_h2)
      err("oe_out differs from oe_in two cycles earlier");
    oe_h2 = oe_h1;
    oe_h1 = oe_in;
    if (oe_fill < 2)
      oe_fill++;
  endtask

  // accepted updates
  task automatic record_update(input logic [127:0] d);
    int j;
    int idx;
    j = int'(d[6:0]);
    if (log_n >= LOG_N) begin
      err("testbench update log is full");
      return;
    end
    idx = log_n;
    log_n++;
    log_seq[idx] = d[84:53];
    log_rec[idx] = {d[7], d[12:8], d[52:37], d[36:13]};
    log_instr[idx] = d[6:0];
    log_next[idx] = -1;
`ifdef SNAP_CYCLER_TRAILER
    log_cycle[idx] = cycle;
    log_left[idx] = 1'b0;
`endif
    if (tail[j] >= 0)
      log_next[tail[j]] = idx;
    else
      head[j] = idx;
    tail[j] = idx;
    if (acc_total[j] > 0 && d[84:53] <= last_acc[j])
      err($sformatf("testbench sent instrument %0d a sequence number that does not increase", j));
    last_acc[j] = d[84:53];
    acc_total[j]++;
    acc_since_reset++;
    acc_global++;
    global_last_seq = d[84:53];
    pub_dirty = 1'b1;
  endtask

  task automatic check_ingest();
    bit acc;
    acc = (upd_valid === 1'b1) && (upd_ready === 1'b1);
    if (core_state != 0 && core_quiet && upd_ready !== 1'b0)
      err("upd_ready is not low during the core reset or init sweep");
    if (core_state == 2 && core_low == 0 && $isunknown(upd_ready))
      err("upd_ready is unknown");
    if (meas_on) begin
      if (upd_valid === 1'b1)
        ingest_cycles++;
      if (acc)
        ingest_accepted++;
    end
    // a register of the core sees the synchronized reset at the third edge that samples rst_n low
    // at the earliest, so the port runs as before up to that edge
    if (exp_full_ingest && core_state == 2 && core_low <= 3 && upd_ready !== 1'b1)
      err("ingest held where the traffic allows no back-pressure");
    if (core_state == 2 && core_low == 0 && upd_valid === 1'b1 && upd_ready !== 1'b1)
      hold_streak++;
    else
      hold_streak = 0;
    if (hold_streak == hold_bound + 1)
      err($sformatf("ingest held for more than %0d cycles", hold_bound));
    if (hold_streak > hold_max)
      hold_max <= hold_streak;
    if (hold_streak == REWALK_HOLD + 1) begin
      if (!two_words_in_flight())
        err($sformatf("ingest held for more than %0d cycles, and no bank has updates of two words in flight",
                      REWALK_HOLD));
    end
    if (exp_stall_ingest && core_state == 2 && core_low == 0 && ready_low_run >= 4
        && upd_ready !== 1'b1)
      err("ingest held while the snapshot stream is stalled");
    if (acc) begin
      timing_on = 1'b0;
      accept_cycle = cycle;
    end
`ifdef SNAP_CYCLER_TRAILER
    // upd_ready high in the cycle after an acceptance shows that the port holds at most that
    // update, so every earlier one has left it
    if (left_index >= 0 && upd_ready === 1'b1)
      log_left[left_index] = 1'b1;
    left_index = -1;
`endif
    if (acc && core_state == 2) begin
      record_update(upd_data);
`ifdef SNAP_CYCLER_TRAILER
      left_index = log_n - 1;
`endif
      if (log_on)
        $display("LOG UPD %0d %032h", cycle, upd_data);
    end
  endtask

  // A pending queue fills only with entries of different words. Without one, only a rewalk holds ingest.
  function automatic bit two_words_in_flight();
    int word [0:15];
    int lo;
    int j;
    int side;
    int level;
    int bank;
    int address;
    for (int b = 0; b < 16; b++)
      word[b] = -1;
    lo = log_n;
    for (int n = 0; n < 128; n++)
      if (settled_from[n] < lo)
        lo = settled_from[n];
    for (int idx = log_n - 1; idx >= lo; idx--) begin
      j = int'(log_instr[idx]);
      if (idx >= settled_from[j]) begin
        side = int'(log_rec[idx][45]);
        level = int'(log_rec[idx][44:40]);
        bank = 4 * (j & 3) + ((((level >> 1) & 3) ^ (side << 1) ^ ((j >> 2) & 3)) & 3);
        address = ((j >> 2) << 3) | (side << 2) | ((level >> 3) & 3);
        if (word[bank] < 0)
          word[bank] = address;
        else if (word[bank] != address)
          return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // apply the updates of j up to s to its book
  task automatic fold(input int j, input logic [31:0] s, input logic [31:0] limit);
    bit applied;
    logic [31:0] last;
    int idx;
    logic [45:0] r;
    applied = 1'b0;
    last = 32'd0;
    if (s > limit && s != last_s[j])
      err($sformatf("header of %0d carries sequence %0d, which was not accepted before the header",
                    j, s));
    while (head[j] >= 0 && log_seq[head[j]] <= s) begin
      idx = head[j];
      r = log_rec[idx];
      book[(j << 6) | (int'(r[45]) << 5) | int'(r[44:40])] = r[39:0];
      applied = 1'b1;
      last = log_seq[idx];
      head[j] = log_next[idx];
    end
    if (head[j] < 0)
      tail[j] = -1;
    if (applied && last != s)
      err($sformatf("header of %0d carries sequence %0d, which is no accepted update of it (last below is %0d)",
                    j, s, last));
    if (!applied && s != last_s[j])
      err($sformatf("header of %0d carries sequence %0d, expected %0d (no update of it in between)",
                    j, s, last_s[j]));
    last_s[j] = s;
  endtask

  task automatic build_expected(input int j, input logic [23:0] base);
    logic [511:0] w;
    logic [39:0] e;
    logic [23:0] price;
    int n;
    int level;
    exp_n = 0;
    for (int s = 0; s < 2; s++) begin
      for (int b = 0; b < 4; b++) begin
        w = '0;
        n = 0;
        for (int o = 0; o < 8; o++) begin
          level = b * 8 + o;
          e = book[(j << 6) | (s << 5) | level];
          if (e[23:0] != 24'd0) begin
            price = (s == 1) ? base + 24'(level) + 24'd1 : base - 24'(level);
            w[64*n +: 64] = {e[39:24], e[23:0], price};
            n++;
          end
        end
        if (n > 0) begin
          exp_data[exp_n] = w;
          exp_side[exp_n] = (s == 1);
          exp_cnt[exp_n] = n;
          exp_block[exp_n] = s * 4 + b;
          exp_n++;
        end
      end
    end
  endtask

  function automatic bit base_allowed(input int j, input logic [23:0] b);
    if (b == pb_val[j])
      return 1'b1;
    if ((pb_alt_cnt[j] > 0 || pb_ambig[j]) && b == pb_alt[j])
      return 1'b1;
    if (pb_infl && pb_infl_known && pb_infl_idx == j && b == pb_infl_val)
      return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit base_read_allowed(input int j, input logic [23:0] b);
    if (b == pb_val[j])
      return 1'b1;
    if (pb_ambig[j] && b == pb_alt[j])
      return 1'b1;
    if (pb_infl && pb_infl_known && pb_infl_idx == j && b == pb_infl_val)
      return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit overflow_plausible(input int j);
    return (acc_total[j] - cnt_hdr_prev[j]) >= 9;
  endfunction

  // schedule place of a header
  task automatic sched_match(input int j);
    if (pend_v) begin
      if (j == int'(pend_first)) begin
        // an old walk of the same instrument, or the first walk of an intermediate schedule with the same
        // first, may still be ahead of the new first
        amb_first = (pend_grace > 0 && ptr_valid && j == ptr) || (pend2_v && j == int'(pend2_first));
        sched_first = (pend_grace > 0 && ptr_valid && j == ptr && j != int'(w_first)) ? 2 : 1;
        w_first = pend_first;
        w_last = pend_last;
        w_stride = pend_stride;
        pend_v = 1'b0;
        pend2_v = 1'b0;
        resume_v = 1'b0;
        ptr = sched_step(j, w_first, w_last, w_stride);
        ptr_valid = 1'b1;
        return;
      end
      if (pend2_v && j == int'(pend2_first)) begin
        sched_first = 1;
        w_first = pend2_first;
        w_last = pend2_last;
        w_stride = pend2_stride;
        pend2_v = 1'b0;
        ptr = sched_step(j, w_first, w_last, w_stride);
        ptr_valid = 1'b1;
        return;
      end
      if (pend_grace > 0 && ptr_valid && j == ptr) begin
        sched_first = (j == int'(w_first)) ? 1 : 0;
        pend_grace--;
        ptr = sched_step(j, w_first, w_last, w_stride);
        return;
      end
      err($sformatf("header of %0d: the rewritten schedule starts at %0d", j, pend_first));
      sched_first = 2;
      w_first = pend_first;
      w_last = pend_last;
      w_stride = pend_stride;
      pend_v = 1'b0;
      pend2_v = 1'b0;
      ptr = sched_step(j, w_first, w_last, w_stride);
      return;
    end
    if (resume_v) begin
      resume_v = 1'b0;
      if (j == int'(w_first) || (ptr_valid && j == ptr)) begin
        sched_first = (j == int'(w_first)) ? 1 : 0;
        ptr = sched_step(j, w_first, w_last, w_stride);
        ptr_valid = 1'b1;
        return;
      end
      err($sformatf("header of %0d after enable: expected %0d or %0d", j, w_first, ptr));
      sched_first = 2;
      ptr = sched_step(j, w_first, w_last, w_stride);
      return;
    end
    sched_first = (j == int'(w_first)) ? 1 : 0;
    if (!ptr_valid) begin
      ptr = sched_step(j, w_first, w_last, w_stride);
      ptr_valid = 1'b1;
      return;
    end
    if (amb_first) begin
      amb_first = 1'b0;
      if (j == int'(w_first) && j != ptr) begin
        ptr = sched_step(j, w_first, w_last, w_stride);
        return;
      end
    end
    if (j != ptr) begin
      err($sformatf("schedule order: header of %0d where %0d is next", j, ptr));
      sched_first = 2;
    end
    ptr = sched_step(j, w_first, w_last, w_stride);
  endtask

  task automatic check_schedule(input int j, input bit rw, input bit free);
    bit prepared;
    sched_first = 0;
    if (stop_active) begin
      if (stop_grace == 0)
        err($sformatf("header of %0d after walking was disabled", j));
      else
        stop_grace--;
    end
    if (exp_no_abort && rw)
      err($sformatf("rewalk of %0d where no overflow is expected", j));
    prepared = 1'b0;
    if (free) begin
      // several owed rewalks, or one that this model lost track of: check_owed judges their order
      due_instr.delete();
      due_passed.delete();
      due_grace = 1'b0;
      after_v = 1'b0;
      oblig_soft = 1'b1;
      if (rw && owed[j])
        return;
    end
    if (due_instr.size() != 0) begin
      for (int n = 0; n < due_instr.size(); n++) begin
        if (rw && j == due_instr[n]) begin
          due_instr.delete(n);
          due_passed.delete(n);
          due_grace = 1'b0;
          // one rewalk repeats every walk of j that is owed, also an aborted rewalk owed after another walk
          if (after_v && after_instr == j)
            after_v = 1'b0;
          return;
        end
      end
      if (due_grace && !(1'b1 inside {due_passed}) && !(after_v && after_seen)) begin
        prepared = 1'b1;
        foreach (due_passed[n])
          due_passed[n] = 1'b1;
      end else begin
        if (!oblig_soft) begin
          err($sformatf("header of %0d (rewalk %0d) follows the abort of %0d, whose rewalk must come next",
                        j, rw, due_instr[0]));
          sched_first = 2;
          due_instr.delete();
          due_passed.delete();
          due_grace = 1'b0;
          return;
        end
        due_instr.delete();
        due_passed.delete();
      end
      due_grace = 1'b0;
    end
    if (after_v && after_seen && !prepared) begin
      after_v = 1'b0;
      if (j == after_instr && rw)
        return;
      if (!oblig_soft) begin
        err($sformatf("header of %0d: the rewalk of %0d was due after one other snapshot",
                      j, after_instr));
        sched_first = 2;
        return;
      end
    end
    // buffered beats after a stall separate a header from its walk, so the count is only
    // judged with the stream running
    if (rw && !overflow_plausible(j) && ready_low_cycle + 128 < offer_cycle)
      err($sformatf("rewalk of %0d without nine updates of it since its earlier walk", j));
    sched_match(j);
    if (after_v) begin
      // the next scheduled walk may be that instrument itself, and its rewalk is still owed after it
      if (j == after_instr) begin
        if (rw)
          after_v = 1'b0;
        else
          after_seen = 1'b1;
      end else
        after_seen = 1'b1;
    end
  endtask

  task automatic owed_clear();
    for (int n = 0; n < 128; n++)
      owed[n] = 1'b0;
    owed_count = 0;
  endtask

  // Several owed rewalks are served in a free order. Before each, at most one scheduled walk starts after
  // its abort beat, and after an aborted rewalk at least one does.
  task automatic check_owed(input int j, input bit rw);
    if (rw) begin
      if (owed[j]) begin
        if (owed_after[j] && owed_passed[j] == 0)
          err($sformatf("rewalk of %0d follows its aborted rewalk with no scheduled walk between", j));
        owed[j] = 1'b0;
        owed_count--;
      end
      return;
    end
    for (int n = 0; n < 128; n++)
      if (owed[n]) begin
        owed_passed[n]++;
        if (owed_passed[n] == 2)
          err($sformatf("header of %0d is the second scheduled walk since the abort beat of %0d, whose rewalk is still owed",
                        j, n));
      end
  endtask

  task automatic owe_rewalk(input int j, input bit rw);
    if (owed[j])
      return;
    owed[j] = 1'b1;
    owed_passed[j] = 0;
    owed_after[j] = rw;
    owed_count++;
    if (owed_count > owed_max_pub)
      owed_max_pub <= owed_count;
  endtask

  // an abort beat of j waits for its rewalk
  function automatic bit abort_waiting(input int j);
    foreach (due_instr[n])
      if (due_instr[n] == j)
        return 1'b1;
    return after_v && after_instr == j;
  endfunction

  // A header starts a pass when it is the walk of first in its scheduled place. A rewalk that repeats an
  // aborted walk never does. Where the ports leave open whether an old walk or the new first came, the
  // header's own number decides, and only these two values pass.
  task automatic check_pass_number(input int j, input bit rw, input bit out_of_turn, input int seen);
    int start;
    int next;
    start = out_of_turn ? 0 : sched_first;
    next = (pass_count + 1) % 256;
    if (start == 2) begin
      if (seen == next)
        start = 1;
      else if (seen == pass_count)
        start = 0;
      else begin
        err($sformatf("header of %0d carries pass %0d, expected %0d or %0d", j, seen, pass_count, next));
        start = 1;
      end
      if (start == 1)
        amb_first = 1'b0;
    end else if (seen != (start == 1 ? next : pass_count))
      err($sformatf("header of %0d (rewalk %0d) carries pass %0d, expected %0d", j, rw, seen,
                    start == 1 ? next : pass_count));
    if (start == 1) begin
      pass_count = next;
      pass_starts++;
      pass_starts_pub <= pass_starts;
      if (next == 0)
        pass_wraps_pub <= pass_wraps_pub + 1;
      if (rw)
        first_cut_pub <= first_cut_pub + 1;
    end else if (out_of_turn && j == int'(w_first))
      first_turn_pub <= first_turn_pub + 1;
    hdr_pass_pub <= seen;
  endtask

  // a beat is ready a fixed number of cycles after its walk starts, and it is presented when it is
  // ready or in the cycle after the beat before it, whichever is later
  task automatic time_beat(input string what, input longint unsigned ready);
    longint unsigned due;
    due = ready;
    if (!timing_first && timing_shown + 1 > due)
      due = timing_shown + 1;
    if (cycle != due) begin
      err($sformatf("%s of %0d presented in cycle %0d, expected in cycle %0d", what, snap_instr, cycle, due));
      timing_on = 1'b0;
    end
`ifdef SNAP_CYCLER_TRAILER
    // the walker runs ahead by a few beats only, so the timing is followed while the stream keeps up
    if (cycle > ready + 1)
      timing_on = 1'b0;
`endif
    timing_ready = ready;
    timing_shown = cycle;
    timing_first = 1'b0;
  endtask

  task automatic time_header(input int j, input bit rw);
    longint unsigned start;
    if (rw) begin
      timing_on = 1'b0;
      return;
    end
    if (timing_first) begin
      start = timing_start;
      timed_enable++;
    end else if (j == timing_instr) begin
      start = timing_start + SAME_START;
      timed_same++;
    end else begin
      start = timing_start + NEXT_START;
      timed_other++;
    end
    timing_start = start;
    timing_instr = j;
    time_beat("header", start + longint'((exp_n > 0) ? exp_block[0] : 7));
  endtask

  // a data beat is ready when the next block with a level is read, or at the end of the walk
  task automatic time_data();
    int next;
    if (content_bad || data_idx >= exp_n) begin
      timing_on = 1'b0;
      return;
    end
    if (data_idx + 1 < exp_n)
      next = exp_block[data_idx + 1];
    else
      next = (exp_block[data_idx] == 7) ? 8 : 7;
    time_beat("data beat", timing_start + longint'(next));
  endtask

  // beats
  task automatic process_header();
    int j;
    logic [31:0] s;
    logic [23:0] b;
    bit rw;
    bit out_of_turn;
    j = int'(snap_data[6:0]);
    s = snap_data[39:8];
    b = snap_data[63:40];
    rw = snap_data[64];
    if (in_snap)
      err($sformatf("header of %0d while the snapshot of %0d has not ended", j, snap_instr));
    if (snap_data[511:73] != '0 || snap_data[7] != 1'b0 || snap_side != 1'b0 || snap_count != 4'd0)
      err($sformatf("header of %0d has nonzero reserved fields", j));
    out_of_turn = rw && (abort_waiting(j) || owed[j]);
    check_schedule(j, rw, owed_count >= 2 || (rw && owed[j] && !abort_waiting(j)));
    check_owed(j, rw);
    check_pass_number(j, rw, out_of_turn, int'(snap_data[72:65]));
    if (!pb_known[j])
      err($sformatf("instrument %0d walked before its price base was written", j));
    else if (!base_allowed(j, b))
      err($sformatf("header of %0d carries price base %06h, written %06h", j, b, pb_val[j]));
    if (pb_alt_cnt[j] > 0)
      pb_alt_cnt[j]--;
`ifdef SNAP_CYCLER_TRAILER
    if (s < drained_last[j])
      err($sformatf("header of %0d carries sequence %0d, below %0d that its last trailer gave as drained",
                    j, s, drained_last[j]));
`endif
    fold(j, s, offer_limit);
    snap_settle = (head[j] >= 0) ? head[j] : log_n;
    build_expected(j, b);
    cnt_hdr_prev[j] = cnt_hdr[j];
    cnt_hdr[j] = acc_total[j];
    in_snap = 1'b1;
    snap_instr = j;
    snap_seq = s;
    snap_base = b;
    snap_rewalk = rw;
    hdr_cycle = cycle;
    hdr_offer_cycle = offer_cycle;
    data_idx = 0;
    data_end_cycle = cycle;
    last_key = -1;
    content_bad = 1'b0;
    content_msg = "";
    if (timing_on)
      time_header(j, rw);
    hdr_count_pub <= hdr_count_pub + 1;
    hdr_instr_pub <= j;
    hdr_rewalk_pub <= rw;
    if (rw)
      rewalks_pub <= rewalks_pub + 1;
    headers_pub[j] <= headers_pub[j] + 1;
    pub_dirty = 1'b1;
`ifdef SNAP_CYCLER_TRAILER
    if (snap_last)
      err($sformatf("header of %0d marked last, where the trailer ends every complete snapshot", j));
`else
    if (snap_last)
      finish_snapshot(1'b1);
`endif
  endtask

  task automatic finish_snapshot(input bit complete);
    int cycles;
    if (complete) begin
      settled_from[snap_instr] = snap_settle;
      // snapshot length while the stream accepts
      if (data_idx > 0 && ready_low_cycle < hdr_offer_cycle) begin
        cycles = int'(data_end_cycle - hdr_cycle) + 1;
        span_count <= span_count + 1;
        if (cycles > span_max)
          span_max <= cycles;
        if (cycles > SPAN_BOUND)
          err($sformatf("snapshot of %0d took %0d cycles from header to last data beat with the stream accepting, more than %0d",
                        snap_instr, cycles, SPAN_BOUND));
      end
      if (content_bad)
        err($sformatf("snapshot of %0d (sequence %0d): %s", snap_instr, snap_seq, content_msg));
      else if (data_idx != exp_n)
        err($sformatf("snapshot of %0d (sequence %0d) ended after %0d of %0d data beats",
                      snap_instr, snap_seq, data_idx, exp_n));
      snaps_done++;
      complete_pub[snap_instr] <= complete_pub[snap_instr] + 1;
      if (exp_n == 8 && data_idx == 8 && !content_bad) begin
        cycles = int'(data_end_cycle - hdr_cycle) + 1;
        full_count++;
        if (cycles > full_max)
          full_max = cycles;
        if (meas_on) begin
          phase_full_count[meas_phase]++;
          if (cycles > 9)
            phase_full_long[meas_phase]++;
          if (cycles > phase_full_max[meas_phase])
            phase_full_max[meas_phase] = cycles;
        end
        cycles = int'(cycle - hdr_cycle) + 1;
        if (cycles > full_trailer_max)
          full_trailer_max = cycles;
        if (meas_on && cycles > phase_trailer_max[meas_phase])
          phase_trailer_max[meas_phase] = cycles;
      end
    end
    in_snap = 1'b0;
    snap_end_valid = 1'b1;
    snap_end_cycle = cycle;
    gap_reported = 1'b0;
  endtask

  function automatic string record_text(input logic [63:0] r);
    return $sformatf("{orders %0d, quantity %0d, price %06h}", r[63:48], r[47:24], r[23:0]);
  endfunction

  task automatic process_data();
    int cnt;
    int blk;
    int prev_level;
    int key;
    logic [63:0] rec;
    logic [23:0] diff;
    int level;
    if (!in_snap) begin
      err("data beat outside a snapshot");
      return;
    end
    cnt = int'(snap_count);
    if (cnt < 1 || cnt > 8)
      err($sformatf("data beat of %0d with count %0d", snap_instr, cnt));
    blk = -1;
    prev_level = -1;
    for (int r = 0; r < 8; r++) begin
      rec = snap_data[64*r +: 64];
      if (r >= cnt) begin
        if (rec != 64'd0)
          err($sformatf("data beat of %0d: record %0d above the count is not zero", snap_instr, r));
      end else begin
        if (rec[47:24] == 24'd0)
          err($sformatf("data beat of %0d: record %0d has quantity 0", snap_instr, r));
        diff = snap_side ? rec[23:0] - snap_base - 24'd1 : snap_base - rec[23:0];
        if (diff > 24'd31)
          err($sformatf("data beat of %0d: price %06h is no level of base %06h", snap_instr,
                        rec[23:0], snap_base));
        else begin
          level = int'(diff);
          if (blk < 0)
            blk = level / 8;
          else if (level / 8 != blk)
            err($sformatf("data beat of %0d holds levels of two blocks", snap_instr));
          if (level <= prev_level)
            err($sformatf("data beat of %0d: levels not in ascending order", snap_instr));
          prev_level = level;
        end
      end
    end
    if (blk >= 0) begin
      key = int'(snap_side) * 4 + blk;
      if (key <= last_key)
        err($sformatf("data beat of %0d (side %0d, block %0d) out of order", snap_instr, snap_side, blk));
      last_key = key;
    end
    if (!content_bad) begin
      if (data_idx >= exp_n) begin
        content_bad = 1'b1;
        content_msg = $sformatf("data beat %0d where the book gives %0d", data_idx + 1, exp_n);
      end else if (snap_side != exp_side[data_idx] || cnt != exp_cnt[data_idx]
                   || snap_data != exp_data[data_idx]) begin
        content_bad = 1'b1;
        content_msg = $sformatf("data beat %0d: side %0d count %0d, expected side %0d count %0d",
                                data_idx + 1, snap_side, cnt, exp_side[data_idx], exp_cnt[data_idx]);
        for (int r = 0; r < 8; r++) begin
          if (snap_data[64*r +: 64] != exp_data[data_idx][64*r +: 64]) begin
            content_msg = {content_msg, $sformatf("; record %0d is %s, expected %s", r,
                           record_text(snap_data[64*r +: 64]),
                           record_text(exp_data[data_idx][64*r +: 64]))};
            break;
          end
        end
      end
    end
    if (timing_on)
      time_data();
    data_idx++;
    data_end_cycle = cycle;
`ifdef SNAP_CYCLER_TRAILER
    if (snap_last)
      err($sformatf("data beat of %0d marked last, where the trailer ends every complete snapshot", snap_instr));
`else
    if (snap_last)
      finish_snapshot(1'b1);
`endif
  endtask

`ifdef SNAP_CYCLER_TRAILER
  // an update accepted after cycle after, and no later than cycle limit, was followed by
  // upd_ready high
  function automatic bit port_passed(input longint unsigned after, input longint unsigned limit);
    for (int idx = log_n - 1; idx >= 0 && log_cycle[idx] > after; idx--)
      if (log_cycle[idx] <= limit && log_left[idx])
        return 1'b1;
    return 1'b0;
  endfunction

  // The range holds updates of the instrument after its header sequence, in arrival order from
  // the first, each accepted at least five cycles before the trailer was first offered. A trailer
  // first offered two or more cycles after the last data beat waited for the drain, and then the
  // range holds every such update that had left the ingest port four cycles before the offer.
  task automatic process_trailer();
    int j;
    int idx;
    int bound_last;
    int bound_n;
    bit waited;
    logic [39:0] e;
    logic [31:0] quantity [0:1];
    int levels [0:1];
    logic [31:0] first_seq;
    logic [31:0] last_seq;
    if (!in_snap) begin
      err("trailer beat without a snapshot in progress");
      return;
    end
    j = snap_instr;
    if (!snap_last || snap_count != 4'd0 || snap_side != 1'b0 || snap_data[511:145] != '0)
      err($sformatf("trailer of %0d has wrong qualifiers or nonzero reserved bits", j));

    // side totals of the book at the header sequence
    for (int s = 0; s < 2; s++) begin
      quantity[s] = 32'd0;
      levels[s] = 0;
      for (int level = 0; level < 32; level++) begin
        e = book[(j << 6) | (s << 5) | level];
        if (e[23:0] != 24'd0) begin
          quantity[s] += 32'(e[23:0]);
          levels[s]++;
        end
      end
    end
    if (snap_data[31:0] != quantity[0] || snap_data[63:32] != quantity[1])
      err($sformatf("trailer of %0d gives quantities %0d and %0d, the book %0d and %0d", j, snap_data[31:0],
                    snap_data[63:32], quantity[0], quantity[1]));
    if (int'(snap_data[71:64]) != levels[0] || int'(snap_data[79:72]) != levels[1])
      err($sformatf("trailer of %0d gives %0d and %0d levels, the book %0d and %0d", j, snap_data[71:64],
                    snap_data[79:72], levels[0], levels[1]));

    // updates that the drain range may hold
    first_seq = snap_data[111:80];
    last_seq = snap_data[143:112];
    bound_n = 0;
    bound_last = -1;
    idx = head[j];
    while (idx >= 0 && log_cycle[idx] + 5 <= offer_cycle) begin
      bound_last = idx;
      bound_n++;
      idx = log_next[idx];
    end
    if (snap_data[144]) begin
      if (first_seq != 32'd0 || last_seq != 32'd0)
        err($sformatf("trailer of %0d with none_queued gives sequences %0d and %0d", j, first_seq, last_seq));
    end else if (bound_n == 0)
      err($sformatf("trailer of %0d gives a drain from %0d, but no update of it after sequence %0d was accepted five cycles before the trailer",
                    j, first_seq, snap_seq));
    else if (log_seq[head[j]] != first_seq)
      err($sformatf("trailer of %0d gives first_sequence %0d, the first update after sequence %0d is %0d",
                    j, first_seq, snap_seq, log_seq[head[j]]));
    else begin
      idx = head[j];
      while (idx != bound_last && log_seq[idx] != last_seq)
        idx = log_next[idx];
      if (log_seq[idx] != last_seq)
        err($sformatf("trailer of %0d gives last_sequence %0d, no update of it from %0d accepted five cycles before the trailer",
                      j, last_seq, first_seq));
      else
        drained_last[j] = last_seq;
    end
    if (timing_on && !content_bad && data_idx == exp_n)
      time_beat("trailer", timing_ready + 1);
    else
      timing_on = 1'b0;

    // exact range
    waited = offer_cycle >= data_end_cycle + 2;
    if (waited && bound_n > 0 && port_passed(log_cycle[bound_last], offer_cycle - 4)) begin
      if (snap_data[144])
        err($sformatf("trailer of %0d gives none_queued after waiting for the drain, which holds %0d to %0d",
                      j, log_seq[head[j]], log_seq[bound_last]));
      else if (first_seq == log_seq[head[j]] && last_seq != log_seq[bound_last])
        err($sformatf("trailer of %0d gives last_sequence %0d after waiting for the drain, which ends at %0d",
                      j, last_seq, log_seq[bound_last]));
    end
    finish_snapshot(1'b1);
  endtask
`endif

  task automatic process_abort();
    if (!in_snap) begin
      err($sformatf("abort beat of %0d without a snapshot in progress", int'(snap_data[6:0])));
      return;
    end
    if (int'(snap_data[6:0]) != snap_instr || snap_data[511:7] != '0 || snap_count != 4'd0
        || snap_side != 1'b0)
      err($sformatf("abort beat in the snapshot of %0d has wrong fields", snap_instr));
    if (!snap_last)
      err($sformatf("abort beat of %0d without snap_last", snap_instr));
    if (exp_no_abort)
      err($sformatf("abort of %0d where no overflow is expected", snap_instr));
    timing_on = 1'b0;
    aborts_done++;
    owe_rewalk(snap_instr, snap_rewalk);
    if (!snap_rewalk) begin
      due_instr.push_back(snap_instr);
      due_passed.push_back(1'b0);
      due_grace = 1'b1;
    end else begin
      after_v = 1'b1;
      after_instr = snap_instr;
      after_seen = 1'b0;
    end
    oblig_soft = 1'b0;
    finish_snapshot(1'b0);
  endtask

  task automatic process_beat();
    if ($isunknown({snap_kind, snap_side, snap_count, snap_last}) || $isunknown(snap_data)) begin
      err("snapshot beat with unknown bits");
      return;
    end
    if (log_on)
      $display("LOG BEAT %0d %0d %0d %0d %0d %0128h", cycle, snap_kind, snap_side, snap_count,
               snap_last, snap_data);
    case (snap_kind)
      2'd0: process_header();
      2'd1: process_data();
      2'd3: process_abort();
`ifdef SNAP_CYCLER_TRAILER
      2'd2: process_trailer();
`else
      default: err("trailer beat from the base revision");
`endif
    endcase
  endtask

  task automatic check_stream();
    bit first_offer;
    logic [520:0] beat;
    beat = {snap_data, snap_kind, snap_side, snap_count, snap_last};
    if (prev_stalled && core_low <= 3 && core_state == 2) begin
      if (snap_valid !== 1'b1)
        err("snap_valid dropped before the beat was taken");
      else if (beat !== prev_beat)
        err("snapshot beat changed while snap_ready was low");
    end
    if (core_state != 0 && core_quiet && snap_valid !== 1'b0)
      err("snap_valid is not low during the core reset or init sweep");
    if (core_state == 2 && core_low == 0 && $isunknown(snap_valid))
      err("snap_valid is unknown");
    first_offer = (snap_valid === 1'b1) && !prev_stalled;
    if (first_offer) begin
      offer_cycle = cycle;
      offer_limit = global_last_seq;
      if (!in_snap && gap_bound > 0 && snap_end_valid && ready_low_cycle < snap_end_cycle
          && cycle - snap_end_cycle > longint'(gap_bound) && core_state == 2 && !gap_reported)
        err($sformatf("next snapshot began %0d cycles after the last one ended", cycle - snap_end_cycle));
    end
    if (gap_bound > 0 && !in_snap && snap_valid !== 1'b1 && snap_end_valid && core_state == 2
        && core_low == 0 && reg_en && !stop_active && ready_low_cycle < snap_end_cycle
        && cycle - snap_end_cycle > longint'(gap_bound) && !gap_reported) begin
      err($sformatf("no snapshot within %0d cycles of the last one", gap_bound));
      gap_reported = 1'b1;
    end
    if (snap_valid === 1'b1 && snap_ready === 1'b1 && core_state == 2)
      process_beat();
    prev_stalled = (snap_valid === 1'b1) && (snap_ready !== 1'b1);
    prev_beat = beat;
    if (snap_ready !== 1'b1) begin
      timing_on = 1'b0;
      ready_low_run++;
      ready_low_cycle = cycle;
    end else
      ready_low_run = 0;
  endtask

  // registers
  function automatic logic [31:0] reg_value(input logic [9:0] word);
    case (word)
      A_CTRL: return {31'd0, reg_en};
      A_SCHEDULE: return {9'd0, reg_stride, 1'b0, reg_last, 1'b0, reg_first};
      A_PB_INDEX: return {25'd0, reg_pbi};
      default: return 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] d,
                                        input logic [3:0] strb);
    logic [31:0] r;
    r = old;
    for (int k = 0; k < 4; k++)
      if (strb[k])
        r[8*k +: 8] = d[8*k +: 8];
    return r;
  endfunction

  task automatic note_change(input logic [9:0] word, input logic [31:0] old);
    reg_old[word[3:0]] = old;
    reg_change[word[3:0]] = cycle;
  endtask

  function automatic bit quiet_since(input longint unsigned at);
    return core_state == 2 && core_low == 0 && axi_state == 2 && axi_low == 0 && !axi_raw_low
           && core_up_cycle + QUIET <= at && accept_cycle + QUIET <= at && ready_low_cycle + QUIET <= at
           && !in_snap && (!snap_end_valid || snap_end_cycle + QUIET <= at);
  endfunction

  task automatic apply_write(input logic [1:0] resp);
    logic [9:0] word;
    logic [31:0] v;
    bit new_en;
    word = aw_addr[11:2];
    if (resp != 2'b00 && resp != 2'b10)
      err($sformatf("write to %03h answered with response %0d", aw_addr, resp));
    if (word != A_PB_DATA && resp != 2'b00)
      err($sformatf("write to %03h answered with SLVERR", aw_addr));
    case (word)
      A_CTRL: begin
        note_change(word, reg_value(word));
        new_en = w_strb[0] ? w_data[0] : reg_en;
        if (reg_en && !new_en) begin
          stop_active = 1'b1;
          stop_grace = grace_now();
              en_off_cycle = cycle;
        end
        if (!reg_en && new_en) begin
          stop_active = 1'b0;
          resume_v = 1'b1;
          oblig_soft = 1'b1;
          owed_clear();
          // the first walk is timed from a response taken at once after the block has been idle
          if (cycle == b_offer_cycle && quiet_since(b_offer_cycle) && en_off_cycle + QUIET <= b_offer_cycle
              && due_instr.size() == 0 && !after_v) begin
            timing_on = 1'b1;
            timing_first = 1'b1;
            timing_start = b_offer_cycle + START_LATENCY;
          end
        end
        reg_en = new_en;
      end
      A_SCHEDULE: begin
        note_change(word, reg_value(word));
        v = merge(reg_value(word), w_data, w_strb);
        reg_first = v[6:0];
        reg_last = v[14:8];
        reg_stride = v[22:16];
        // a walk may start under a schedule that is rewritten before it shows
        pend2_v = pend_v;
        pend2_first = pend_first;
        pend2_last = pend_last;
        pend2_stride = pend_stride;
        pend_v = 1'b1;
        pend_first = reg_first;
        pend_last = reg_last;
        pend_stride = reg_stride;
        pend_grace = reg_en ? grace_now() : 0;
        oblig_soft = 1'b1;
        owed_clear();
      end
      A_PB_INDEX: begin
        note_change(word, reg_value(word));
        v = merge(reg_value(word), w_data, w_strb);
        reg_pbi = v[6:0];
      end
      A_PB_DATA: begin
        if (resp == 2'b00) begin
          if (wr_down_all)
            err("price-base write answered OKAY while the core was in reset");
          if (pb_infl_known) begin
            pb_alt[pb_infl_idx] = pb_val[pb_infl_idx];
            pb_alt_cnt[pb_infl_idx] = pb_known[pb_infl_idx] ? 2 : 0;
            pb_val[pb_infl_idx] = pb_infl_val;
            pb_known[pb_infl_idx] = 1'b1;
            pb_ambig[pb_infl_idx] = 1'b0;
          end else
            pb_known[pb_infl_idx] = 1'b0;
        end else if (resp == 2'b10) begin
          if (wr_up_all && !(cycle - wr_issue_cycle >= PB_TIMEOUT
                                 && acc_global - wr_acc_start + 8 >= cycle - wr_issue_cycle))
            err("price-base write answered SLVERR with the core running and its port free");
        end
        pb_infl = 1'b0;
      end
      default: ;
    endcase
    if (log_on)
      $display("LOG AXIW %0d %03h %08h %01h %0d", cycle, aw_addr, w_data, w_strb, resp);
  endtask

  function automatic bit changed_near(input logic [9:0] word);
    return reg_change[word[3:0]] >= ar_cycle;
  endfunction

  task automatic check_read(input logic [31:0] d, input logic [1:0] resp);
    logic [9:0] word;
    logic [31:0] cur;
    bit pending_same;
    word = ar_addr[11:2];
    if (resp != 2'b00 && resp != 2'b10)
      err($sformatf("read of %03h answered with response %0d", ar_addr, resp));
    if (word != A_PB_DATA && resp != 2'b00)
      err($sformatf("read of %03h answered with SLVERR", ar_addr));
    pending_same = aw_open && w_open && aw_addr[11:2] == word;
    case (word)
      A_ID:
        if (d != ID_VALUE)
          err($sformatf("ID reads %08h, expected %08h", d, ID_VALUE));
      A_METAL_ID: begin
        if (d != METAL_ID_VALUE)
          err($sformatf("METAL_ID reads %08h, expected %08h", d, METAL_ID_VALUE));
        metal_reads_pub <= metal_reads_pub + 1;
      end
      A_CTRL, A_SCHEDULE, A_PB_INDEX: begin
        cur = reg_value(word);
        if (d != cur && !(changed_near(word) && d == reg_old[word[3:0]])
            && !(pending_same && d == (merge(cur, w_data, w_strb) & reg_mask(word))))
          err($sformatf("register %03h reads %08h, expected %08h", ar_addr, d, cur));
      end
      A_STATUS: begin
        if (d[31:2] != 30'd0)
          err($sformatf("STATUS reads %08h with unlisted bits set", d));
        if (rd_down_all && d[0] != 1'b0)
          err("STATUS.core_ready is 1 during the core reset or init sweep");
        if (rd_up_all && d[0] != 1'b1)
          err("STATUS.core_ready is 0 with the core running");
        if (!reg_en && en_dropped && en_off_cycle + 200 < ar_cycle && !in_snap
            && snap_end_cycle + 100 < ar_cycle && d[1] != 1'b0)
          err("STATUS.walking is 1 long after walking was disabled");
      end
      A_SNAPSHOTS:
        if (!rd_core_reset && (int'(d) < rd_snaps_min || int'(d) > snaps_done))
          err($sformatf("SNAPSHOTS reads %0d, the stream gave %0d to %0d", d, rd_snaps_min, snaps_done));
      A_ABORTS:
        if (!rd_core_reset && (int'(d) < rd_aborts_min || int'(d) > aborts_done))
          err($sformatf("ABORTS reads %0d, the stream gave %0d to %0d", d, rd_aborts_min, aborts_done));
      A_OVERFLOWS:
        if (!rd_core_reset && (longint'(d) < longint'(rd_aborts_min) || longint'(d) > longint'(acc_since_reset)))
          err($sformatf("OVERFLOWS reads %0d with %0d aborts and %0d updates", d, rd_aborts_min,
                        acc_since_reset));
      A_PB_DATA: begin
        if (resp == 2'b10) begin
          if (d != 32'd0)
            err("price-base read answered SLVERR with nonzero data");
          if (rd_up_all)
            err("price-base read answered SLVERR with the core running");
        end else begin
          if (rd_down_all)
            err("price-base read answered OKAY while the core was in reset");
          if (d[31:24] != 8'd0)
            err($sformatf("PB_DATA reads %08h with unlisted bits set", d));
          if (pb_known[reg_pbi] && !rd_core_reset) begin
            if (!base_read_allowed(int'(reg_pbi), d[23:0])) begin
              err($sformatf("PB_DATA of %0d reads %06h, written %06h", reg_pbi, d[23:0], pb_val[reg_pbi]));
              pb_val[reg_pbi] = d[23:0];
            end else if (pb_ambig[reg_pbi]) begin
              pb_val[reg_pbi] = d[23:0];
              pb_ambig[reg_pbi] = 1'b0;
              pb_alt_cnt[reg_pbi] = 2;
            end
          end
        end
      end
      default:
        if (d != 32'd0)
          err($sformatf("unmapped address %03h reads %08h", ar_addr, d));
    endcase
    if (log_on)
      $display("LOG AXIR %0d %03h %08h %0d", cycle, ar_addr, d, resp);
  endtask

  function automatic logic [31:0] reg_mask(input logic [9:0] word);
    case (word)
      A_CTRL: return 32'h0000_0001;
      A_SCHEDULE: return 32'h007F_7F7F;
      A_PB_INDEX: return 32'h0000_007F;
      default: return 32'd0;
    endcase
  endfunction

  task automatic check_axi();
    bit core_up;
    bit up_margin;
    bit down_margin;
    core_up = (core_state == 2 && core_low == 0);
    up_margin = core_up && (cycle - core_up_cycle > 8);
    down_margin = core_quiet && !(core_state == 1 && core_rel > SWEEP - 8);
    if (axi_low >= AXI_QUIET) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_bvalid !== 1'b0
          || s_axi_arready !== 1'b0 || s_axi_rvalid !== 1'b0)
        err("AXI ready or valid output is not low during the register reset");
      return;
    end
    if (axi_state == 0 || axi_state == 1)
      return;
    if (axi_low == 0
        && $isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
      err("AXI ready or valid output is unknown");
    if (axi_low == 0 && b_stall && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_prev))
      err("write response changed before it was taken");
    if (axi_low == 0 && r_stall && (s_axi_rvalid !== 1'b1 || {s_axi_rdata, s_axi_rresp} !== r_prev))
      err("read response changed before it was taken");

    if (wr_issued) begin
      wr_up_all = wr_up_all && up_margin;
      wr_down_all = wr_down_all && down_margin;
    end
    if (ar_open) begin
      rd_up_all = rd_up_all && up_margin;
      rd_down_all = rd_down_all && down_margin;
      if (core_low > 0 || core_state == 1)
        rd_core_reset = 1'b1;
    end

    // every register write ends the timed stretch where its response is first offered
    if (s_axi_bvalid === 1'b1 && !b_stall) begin
      b_offer_cycle = cycle;
      timing_on = 1'b0;
    end
    if (s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1) begin
      if (!(aw_open && w_open))
        err("write response without a complete write");
      else
        apply_write(s_axi_bresp);
      aw_open = 1'b0;
      w_open = 1'b0;
      wr_issued = 1'b0;
    end
    if (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1) begin
      if (!ar_open)
        err("read response without a read");
      else
        check_read(s_axi_rdata, s_axi_rresp);
      ar_open = 1'b0;
    end

    if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1) begin
      if (aw_open)
        err("second write address accepted before the first write was answered");
      aw_open = 1'b1;
      aw_addr = s_axi_awaddr;
    end
    if (s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1) begin
      if (w_open)
        err("second write data accepted before the first write was answered");
      w_open = 1'b1;
      w_data = s_axi_wdata;
      w_strb = s_axi_wstrb;
    end
    if (aw_open && w_open && !wr_issued) begin
      wr_issued = 1'b1;
      wr_issue_cycle = cycle;
      wr_up_all = up_margin;
      wr_down_all = down_margin;
      wr_acc_start = acc_global;
      if (aw_addr[11:2] == A_PB_DATA) begin
        pb_infl = 1'b1;
        pb_infl_idx = int'(reg_pbi);
        pb_infl_known = pb_known[reg_pbi] || w_strb[2:0] == 3'b111;
        pb_infl_val = merge({8'd0, pb_val[reg_pbi]}, w_data, w_strb) & 32'h00FF_FFFF;
      end
    end
    if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1) begin
      if (ar_open)
        err("second read address accepted before the first read was answered");
      ar_open = 1'b1;
      ar_addr = s_axi_araddr;
      ar_cycle = cycle;
      rd_up_all = up_margin;
      rd_down_all = down_margin;
      rd_core_reset = (core_state == 1 || core_low > 0 || cycle - core_act_cycle < 40);
      rd_snaps_min = snaps_hist[(cycle - 8) % 32];
      rd_aborts_min = aborts_hist[(cycle - 8) % 32];
    end
    if (wr_issued && cycle - wr_issue_cycle == AXI_BOUND)
      err($sformatf("write to %03h not answered within %0d cycles", aw_addr, AXI_BOUND));
    if (ar_open && cycle - ar_cycle == AXI_BOUND)
      err($sformatf("read of %03h not answered within %0d cycles", ar_addr, AXI_BOUND));

    b_stall = (s_axi_bvalid === 1'b1) && (s_axi_bready !== 1'b1);
    b_prev = s_axi_bresp;
    r_stall = (s_axi_rvalid === 1'b1) && (s_axi_rready !== 1'b1);
    r_prev = {s_axi_rdata, s_axi_rresp};
  endtask

  always @(posedge clk) begin
    cycle++;
    axi_edge = (axi_clk === 1'b1);
    track_resets();
    check_pass();
    check_stream();
    check_ingest();
    if (axi_edge)
      check_axi();
    if (!reg_en && en_off_cycle != 0)
      en_dropped = 1'b1;
    else if (reg_en)
      en_dropped = 1'b0;
    snaps_hist[cycle % 32] = snaps_done;
    aborts_hist[cycle % 32] = aborts_done;
    aborts_pub <= aborts_done;
    snaps_pub <= snaps_done;
    core_up_pub <= (core_state == 2 && core_low == 0);
    if (pub_dirty) begin
      for (int j = 0; j < 128; j++) begin
        last_s_pub[j] <= last_s[j];
        last_acc_pub[j] <= last_acc[j];
      end
      pub_dirty = 1'b0;
    end
  end

endmodule
