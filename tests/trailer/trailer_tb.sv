module trailer_tb (
    input  logic         clk,
    input  logic         axi_clk,
    output logic         rst_n,
    output logic         axi_rst_n,
    output logic         upd_valid,
    input  logic         upd_ready,
    output logic [127:0] upd_data,
    output logic [11:0]  s_axi_awaddr,
    output logic         s_axi_awvalid,
    input  logic         s_axi_awready,
    output logic [31:0]  s_axi_wdata,
    output logic [3:0]   s_axi_wstrb,
    output logic         s_axi_wvalid,
    input  logic         s_axi_wready,
    input  logic [1:0]   s_axi_bresp,
    input  logic         s_axi_bvalid,
    output logic         s_axi_bready,
    output logic [11:0]  s_axi_araddr,
    output logic         s_axi_arvalid,
    input  logic         s_axi_arready,
    input  logic [31:0]  s_axi_rdata,
    input  logic [1:0]   s_axi_rresp,
    input  logic         s_axi_rvalid,
    output logic         s_axi_rready,
    input  logic         snap_valid,
    output logic         snap_ready,
    input  logic [511:0] snap_data,
    input  logic [1:0]   snap_kind,
    input  logic         snap_side,
    input  logic [3:0]   snap_count,
    input  logic         snap_last
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [11:0] R_ID = 12'h000;
  localparam logic [11:0] R_CTRL = 12'h004;
  localparam logic [11:0] R_SCHEDULE = 12'h008;
  localparam logic [11:0] R_STATUS = 12'h00C;
  localparam logic [11:0] R_SNAPSHOTS = 12'h010;
  localparam logic [11:0] R_ABORTS = 12'h014;
  localparam logic [11:0] R_OVERFLOWS = 12'h018;
  localparam logic [11:0] R_PB_INDEX = 12'h020;
  localparam logic [11:0] R_PB_DATA = 12'h024;
  localparam int MAX_UPDATES = 40000;

  // outputs stay idle until run starts a test
  bit active = 1'b0;
  bit finished = 1'b0;
  int cycle = 0;

  initial begin
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    upd_valid = 1'b0;
    upd_data = '0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    snap_ready = 1'b0;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // random numbers
  logic [63:0] rng_traffic = 64'h1357_9BDF_0246_8ACE;
  logic [63:0] rng_ready = 64'h0F1E_2D3C_4B5A_6978;

  function automatic logic [63:0] xs_next(input logic [63:0] s);
    logic [63:0] x;
    x = s ^ (s << 13);
    x = x ^ (x >> 7);
    return x ^ (x << 17);
  endfunction

  function automatic int unsigned trand(input int unsigned n);
    rng_traffic = xs_next(rng_traffic);
    return (n == 0) ? 0 : int'(rng_traffic[63:32] % n);
  endfunction

  int errors = 0;

  task automatic fail(input string msg);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, msg);
  endtask

  // register access, one at a time, driven at the falling clk edge and sampled at the rising axi_clk edge
  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data);
    bit address_done;
    bit data_done;
    @(negedge clk);
    s_axi_awaddr = addr;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    while (!(address_done && data_done)) begin
      @(posedge axi_clk);
      if (s_axi_awvalid && s_axi_awready)
        address_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready)
        data_done = 1'b1;
      @(negedge clk);
      if (address_done)
        s_axi_awvalid = 1'b0;
      if (data_done)
        s_axi_wvalid = 1'b0;
    end
    do @(posedge axi_clk); while (!s_axi_bvalid);
    if (s_axi_bresp != 2'b00)
      fail($sformatf("write of %03h answered %0d", addr, s_axi_bresp));
    @(negedge clk);
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data);
    @(negedge clk);
    s_axi_araddr = addr;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    do @(posedge axi_clk); while (!s_axi_arready);
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    do @(posedge axi_clk); while (!s_axi_rvalid);
    data = s_axi_rdata;
    @(negedge clk);
    s_axi_rready = 1'b0;
  endtask

  // stream consumer: ready_pct percent of cycles
  int ready_pct = 100;

  always @(posedge clk) begin
    if (active) begin
      rng_ready = xs_next(rng_ready);
      snap_ready <= (rng_ready[63:32] % 100) < ready_pct;
    end
  end

  // traffic: rate percent of cycles, hot_pct of them on the hot instrument
  bit traffic_on = 1'b0;
  int rate = 60;
  int hot = -1;
  int hot_pct = 0;
  int hot_bank = 0;
  int hot_best = 0;
  int first_instrument = 0;
  int last_instrument = 15;
  int zero_pct = 10;
  int skip_group = -1;
  int burst_left = 0;
  logic [31:0] sequence_next = 32'd1;

  int u_count = 0;
  int u_instrument [MAX_UPDATES];
  int u_side [MAX_UPDATES];
  int u_level [MAX_UPDATES];
  logic [23:0] u_quantity [MAX_UPDATES];
  logic [15:0] u_orders [MAX_UPDATES];
  logic [31:0] u_sequence [MAX_UPDATES];
  int u_cycle [MAX_UPDATES];
  bit u_left [MAX_UPDATES];
  int by_instrument [128][$];

  function automatic logic [127:0] update_word(input int instrument, input int side, input int level,
                                               input logic [23:0] quantity, input logic [15:0] orders,
                                               input logic [31:0] sequence_number);
    return {43'd0, sequence_number, orders, quantity, 5'(level), 1'(side), 7'(instrument)};
  endfunction

  function automatic logic [127:0] random_update();
    int instrument;
    int side;
    int level;
    logic [23:0] quantity;
    if (hot >= 0 && (burst_left > 0 || trand(100) < hot_pct)) begin
      instrument = hot;
      if (burst_left > 0)
        burst_left--;
    end else begin
      instrument = first_instrument + trand(last_instrument - first_instrument + 1);
      if (skip_group >= 0 && instrument % 4 == skip_group)
        instrument = instrument ^ 1;
    end
    side = trand(2);
    level = trand(32);
    // hot_bank: the eight words of bank position 0 of the hot instrument
    if (instrument == hot && hot_best != 0)
      level = trand(4);
    if (instrument == hot && hot_bank != 0) begin
      level = 8 * trand(4) + 2 * ((side != 0 ? 2 : 0) ^ ((instrument >> 2) & 3)) + trand(2);
    end
    quantity = (trand(100) < zero_pct) ? 24'd0 : 24'(1 + trand(24'hFFFFFE));
    return update_word(instrument, side, level, quantity, 16'(trand(65536)), sequence_next);
  endfunction

  // acceptance log, sampled before the edge's updates; upd_ready high in the next cycle shows
  // that the update before it has left the ingest port
  bit accepted_before = 1'b0;

  always @(posedge clk) begin
    if (accepted_before && upd_ready)
      u_left[u_count - 1] = 1'b1;
    accepted_before = upd_valid && upd_ready;
    if (upd_valid && upd_ready) begin
      u_left[u_count] = 1'b0;
      u_instrument[u_count] = int'(upd_data[6:0]);
      u_side[u_count] = int'(upd_data[7]);
      u_level[u_count] = int'(upd_data[12:8]);
      u_quantity[u_count] = upd_data[36:13];
      u_orders[u_count] = upd_data[52:37];
      u_sequence[u_count] = upd_data[84:53];
      u_cycle[u_count] = cycle;
      by_instrument[upd_data[6:0]].push_back(u_count);
      u_count++;
    end
  end

  // offered and accepted cycles while the traffic runs
  int ingest_cycles = 0;
  int ingest_accepted = 0;

  always @(posedge clk) begin
    if (traffic_on && fill_count >= fill_total && upd_valid) begin
      ingest_cycles++;
      if (upd_ready)
        ingest_accepted++;
    end
  end

  // fill_total updates first fill every level of instruments 0 upward, then directed updates
  // from the cycle they are due, then random traffic
  int fill_total = 0;
  int fill_count = 0;
  int directed_due [$];
  int directed_instrument [$];
  int directed_level [$];
  logic [23:0] directed_quantity [$];

  task automatic send_at(input int due, input int instrument, input int level, input logic [23:0] quantity);
    int k;
    k = directed_due.size();
    while (k > 0 && directed_due[k - 1] > due)
      k--;
    directed_due.insert(k, due);
    directed_instrument.insert(k, instrument);
    directed_level.insert(k, level);
    directed_quantity.insert(k, quantity);
  endtask

  always @(posedge clk) begin
    if (upd_valid && upd_ready)
      sequence_next = sequence_next + 1;
    if (!upd_valid || upd_ready) begin
      upd_valid <= 1'b0;
      if (fill_count < fill_total) begin
        upd_data <= update_word(fill_count / 64, (fill_count / 32) % 2, fill_count % 32,
                                24'(1 + trand(24'hFFFFFE)), 16'(trand(65536)), sequence_next);
        upd_valid <= 1'b1;
        fill_count++;
      end else if (directed_due.size() != 0 && directed_due[0] <= cycle) begin
        upd_data <= update_word(directed_instrument.pop_front(), 0, directed_level.pop_front(),
                                directed_quantity.pop_front(), 16'd1, sequence_next);
        upd_valid <= 1'b1;
        void'(directed_due.pop_front());
      end else if (traffic_on && u_count < MAX_UPDATES - 2 && trand(100) < rate) begin
        upd_data <= random_update();
        upd_valid <= 1'b1;
      end
    end
  end

  // price bases
  logic [23:0] price_base [128];

  // expected content of one snapshot
  logic [23:0] level_quantity [2][32];
  logic [15:0] level_orders [2][32];

  task automatic book_at(input int instrument, input logic [31:0] limit);
    for (int side = 0; side < 2; side++)
      for (int level = 0; level < 32; level++) begin
        level_quantity[side][level] = '0;
        level_orders[side][level] = '0;
      end
    foreach (by_instrument[instrument][k]) begin
      int u;
      u = by_instrument[instrument][k];
      if (u_sequence[u] <= limit) begin
        level_quantity[u_side[u]][u_level[u]] = u_quantity[u];
        level_orders[u_side[u]][u_level[u]] = u_orders[u];
      end
    end
  endtask

  // walk schedule as the registers hold it ([0] first, [1] last, [2] stride), and the one
  // before the last CTRL or SCHEDULE write; an instrument of -1 is none
  int schedule_now [3] = '{0, 127, 1};
  int schedule_before [3] = '{0, 127, 1};
  int next_scheduled = -1;
  int late_scheduled = -1;
  bit owes_rewalk [128];
  int scheduled_headers = 0;
  int late_headers = 0;
  int owed_rewalks = 0;

  function automatic int schedule_after(input int instrument, input int schedule [3]);
    int stepped;
    stepped = instrument + (schedule[2] == 0 ? 1 : schedule[2]);
    return stepped > schedule[1] ? schedule[0] : stepped;
  endfunction

  // A rewalk owed after an abort beat takes no scheduled place. Any other header is the next
  // scheduled instrument. After a CTRL or SCHEDULE write, walks that had already started may
  // still leave the packer in the order of the schedule before it, up to the first header of
  // the new one.
  task automatic check_schedule(input int instrument, input bit rewalk);
    if (rewalk && owes_rewalk[instrument]) begin
      owes_rewalk[instrument] = 1'b0;
      owed_rewalks++;
    end else if (next_scheduled >= 0 && instrument == next_scheduled) begin
      next_scheduled = schedule_after(instrument, schedule_now);
      late_scheduled = -1;
      scheduled_headers++;
    end else if (late_scheduled >= 0 && instrument == late_scheduled) begin
      late_scheduled = schedule_after(instrument, schedule_before);
      late_headers++;
    end else begin
      fail($sformatf("header of %0d (rewalk %0d) where the schedule gives %0d", instrument, rewalk, next_scheduled));
    end
  endtask

  // CTRL and SCHEDULE writes, with the schedule model taken over at the answer
  task automatic write_schedule(input int first, input int last, input int stride);
    axi_write(R_SCHEDULE, {9'd0, 7'(stride), 1'b0, 7'(last), 1'b0, 7'(first)});
    schedule_before = schedule_now;
    schedule_now = '{first, last, stride};
    if (next_scheduled >= 0) begin
      late_scheduled = next_scheduled;
      next_scheduled = first;
    end
  endtask

  task automatic write_enable(input bit enable);
    axi_write(R_CTRL, {31'd0, enable});
    schedule_before = schedule_now;
    if (!enable && next_scheduled >= 0) begin
      late_scheduled = next_scheduled;
      next_scheduled = -1;
    end else if (enable && next_scheduled < 0) begin
      next_scheduled = schedule_now[0];
      late_scheduled = -1;
    end
  endtask

  // snapshot checker
  bit in_snapshot = 1'b0;
  int snap_instrument;
  logic [31:0] snap_sequence;
  int header_cycle;
  int last_data_cycle;
  int expect_side [$];
  int expect_block [$];
  int data_index;
  logic [31:0] expect_bid_quantity;
  logic [31:0] expect_ask_quantity;
  int expect_bid_levels;
  int expect_ask_levels;

  int headers = 0;
  int trailers = 0;
  int aborts = 0;
  int empty_books = 0;
  int queued_walk = 0;
  int queued_drain = 0;
  int none_queued = 0;
  int previous_header_cycle = -1;
  int period_sum = 0;
  int period_count = 0;
  int period_max = 0;
  int full_books = 0;
  int trailer_wait_max = 0;
  int header_number [128];
  int header_at [128];
  int trailer_number [128];
  int trailer_at [128];

  // drain end sweep: the swept update is the last update of the instrument on bid level 0
  int sweep_instrument = -1;
  int sweep_partner = -1;
  int swept_in = 0;
  int swept_out = 0;
  bit [15:0] swept_lead = '0;

  task automatic check_header();
    if (in_snapshot)
      fail("header inside a snapshot");
    snap_instrument = int'(snap_data[6:0]);
    snap_sequence = snap_data[39:8];
    if (snap_data[63:40] != price_base[snap_instrument])
      fail($sformatf("header of %0d carries price base %h", snap_instrument, snap_data[63:40]));
    if (snap_data[511:73] != '0 || snap_count != 0 || snap_side != 0)
      fail("header with stray bits");
    if (snap_last)
      fail("header marked last in the trailer revision");
    check_schedule(snap_instrument, snap_data[64]);
    book_at(snap_instrument, snap_sequence);
    expect_side.delete();
    expect_block.delete();
    expect_bid_quantity = '0;
    expect_ask_quantity = '0;
    expect_bid_levels = 0;
    expect_ask_levels = 0;
    for (int side = 0; side < 2; side++)
      for (int block = 0; block < 4; block++) begin
        bit any;
        any = 1'b0;
        for (int level = 8 * block; level < 8 * block + 8; level++)
          if (level_quantity[side][level] != 0) begin
            any = 1'b1;
            if (side == 0) begin
              expect_bid_quantity += 32'(level_quantity[side][level]);
              expect_bid_levels++;
            end else begin
              expect_ask_quantity += 32'(level_quantity[side][level]);
              expect_ask_levels++;
            end
          end
        if (any) begin
          expect_side.push_back(side);
          expect_block.push_back(block);
        end
      end
    if (expect_side.size() == 0)
      empty_books++;
    if (expect_side.size() == 8) begin
      if (previous_header_cycle >= 0 && full_books > 0) begin
        period_sum += cycle - previous_header_cycle;
        period_count++;
        if (cycle - previous_header_cycle > period_max)
          period_max = cycle - previous_header_cycle;
      end
      full_books++;
      previous_header_cycle = cycle;
    end else begin
      previous_header_cycle = -1;
    end
    data_index = 0;
    header_cycle = cycle;
    last_data_cycle = cycle;
    in_snapshot = 1'b1;
    headers++;
    header_number[snap_instrument]++;
    header_at[snap_instrument] = cycle;
  endtask

  task automatic check_data();
    int side;
    int block;
    int slot;
    if (!in_snapshot || data_index >= expect_side.size()) begin
      fail($sformatf("unexpected data beat of %0d", snap_instrument));
      return;
    end
    side = expect_side[data_index];
    block = expect_block[data_index];
    if (snap_side != 1'(side))
      fail($sformatf("data beat %0d of %0d on side %0d", data_index, snap_instrument, snap_side));
    if (snap_last)
      fail("data beat marked last in the trailer revision");
    slot = 0;
    for (int level = 8 * block; level < 8 * block + 8; level++)
      if (level_quantity[side][level] != 0) begin
        logic [23:0] price;
        price = side == 0 ? price_base[snap_instrument] - 24'(level) : price_base[snap_instrument] + 24'(level) + 24'd1;
        if (snap_data[64 * slot +: 64] != {level_orders[side][level], level_quantity[side][level], price})
          fail($sformatf("instrument %0d side %0d level %0d: record %h", snap_instrument, side, level,
                         snap_data[64 * slot +: 64]));
        slot++;
      end
    if (int'(snap_count) != slot)
      fail($sformatf("data beat of %0d counts %0d, expected %0d", snap_instrument, snap_count, slot));
    for (int r = slot; r < 8; r++)
      if (snap_data[64 * r +: 64] != '0)
        fail("record slot above the count is not zero");
    data_index++;
    last_data_cycle = cycle;
  endtask

  task automatic check_trailer();
    logic [31:0] first_sequence;
    logic [31:0] last_sequence;
    bit none;
    int later [$];
    int first_k;
    int last_k;
    if (!in_snapshot) begin
      fail("trailer outside a snapshot");
      return;
    end
    in_snapshot = 1'b0;
    trailers++;
    trailer_number[snap_instrument]++;
    trailer_at[snap_instrument] = cycle;
    if (cycle - last_data_cycle > trailer_wait_max)
      trailer_wait_max = cycle - last_data_cycle;
    if (data_index != expect_side.size())
      fail($sformatf("trailer of %0d after %0d of %0d data beats", snap_instrument, data_index, expect_side.size()));
    if (!snap_last || snap_count != 0 || snap_side != 0 || snap_data[511:145] != '0)
      fail("trailer qualifiers or reserved bits wrong");
    if (snap_data[31:0] != expect_bid_quantity || snap_data[63:32] != expect_ask_quantity)
      fail($sformatf("trailer of %0d: quantities %0d %0d, expected %0d %0d", snap_instrument,
                     snap_data[31:0], snap_data[63:32], expect_bid_quantity, expect_ask_quantity));
    if (int'(snap_data[71:64]) != expect_bid_levels || int'(snap_data[79:72]) != expect_ask_levels)
      fail($sformatf("trailer of %0d: levels %0d %0d, expected %0d %0d", snap_instrument,
                     snap_data[71:64], snap_data[79:72], expect_bid_levels, expect_ask_levels));
    first_sequence = snap_data[111:80];
    last_sequence = snap_data[143:112];
    none = snap_data[144];

    // updates of the instrument after the header's sequence, in arrival order
    foreach (by_instrument[snap_instrument][k])
      if (u_sequence[by_instrument[snap_instrument][k]] > snap_sequence)
        later.push_back(by_instrument[snap_instrument][k]);
    if (snap_instrument == sweep_instrument)
      check_swept(later, none, first_sequence, last_sequence);

    // The range is checked here for order, and exactly by the checker and, for the swept
    // update, by check_swept. A header can wait in the packer until its snapshot ends, so a
    // delta counts as pushed during the drain only when the last data beat comes from the walk's
    // last read (ask block 3) and the delta was accepted no earlier than that beat, which leaves
    // the port at least five cycles after the read.
    if (none) begin
      none_queued++;
      if (first_sequence != 0 || last_sequence != 0)
        fail("none_queued with a sequence");
      return;
    end
    first_k = -1;
    last_k = -1;
    foreach (later[k]) begin
      if (u_sequence[later[k]] == first_sequence)
        first_k = k;
      if (u_sequence[later[k]] == last_sequence)
        last_k = k;
    end
    if (first_k != 0)
      fail($sformatf("trailer of %0d: first %0d is not the first update after %0d", snap_instrument,
                     first_sequence, snap_sequence));
    if (last_k < 0 || last_k < first_k) begin
      fail($sformatf("trailer of %0d: last %0d is no later update", snap_instrument, last_sequence));
      return;
    end
    if (u_cycle[later[last_k]] >= cycle)
      fail("trailer names an update accepted after it");
    if (u_cycle[later[0]] < last_data_cycle)
      queued_walk++;
    if (expect_side.size() > 0 && expect_side[expect_side.size() - 1] == 1 && expect_block[expect_block.size() - 1] == 3
        && u_cycle[later[last_k]] >= last_data_cycle)
      queued_drain++;
  endtask

  // With the stream ready every trailer is taken in the cycle it is offered. An update accepted
  // in the last four cycles before it is never in its range. One accepted earlier is in the
  // range when the trailer waited for the drain and a later update, accepted four or more cycles
  // before the trailer, was followed by upd_ready high.
  task automatic check_swept(input int later [$], input bit none, input logic [31:0] first_sequence,
                             input logic [31:0] last_sequence);
    int swept;
    int lead;
    bit in_range;
    bit passed;
    swept = -1;
    foreach (later[k])
      if (u_side[later[k]] == 0 && u_level[later[k]] == 0)
        swept = later[k];
    if (swept < 0)
      return;
    lead = cycle - u_cycle[swept];
    in_range = !none && u_sequence[swept] >= first_sequence && u_sequence[swept] <= last_sequence;
    passed = 1'b0;
    for (int v = swept + 1; v < u_count; v++)
      if (u_cycle[v] + 4 <= cycle && u_left[v])
        passed = 1'b1;
    if (lead <= 4) begin
      if (in_range)
        fail($sformatf("trailer of %0d holds the update accepted %0d cycles before it", snap_instrument, lead));
      swept_out++;
    end else if (cycle >= last_data_cycle + 2 && passed) begin
      if (!in_range)
        fail($sformatf("trailer of %0d leaves out the update accepted %0d cycles before it", snap_instrument, lead));
      swept_in++;
    end
    if (lead < 16)
      swept_lead[lead] = 1'b1;
  endtask

  task automatic check_abort();
    if (!in_snapshot)
      fail("abort outside a snapshot");
    if (int'(snap_data[6:0]) != snap_instrument || snap_data[511:7] != '0 || !snap_last)
      fail("abort beat fields wrong");
    owes_rewalk[snap_instrument] = 1'b1;
    in_snapshot = 1'b0;
    previous_header_cycle = -1;
    aborts++;
  endtask

  always @(posedge clk) begin
    if (active && rst_n && snap_valid && snap_ready) begin
      if ($isunknown({snap_kind, snap_side, snap_count, snap_last, snap_data}))
        fail("beat with unknown bits");
      else
        case (snap_kind)
          2'd0: check_header();
          2'd1: check_data();
          2'd2: check_trailer();
          default: check_abort();
        endcase
    end
  end

  // beat held while not taken
  logic [520:0] held_beat;
  logic held_pending = 1'b0;

  always @(posedge clk) begin
    if (active && held_pending && (snap_valid !== 1'b1 || {snap_data, snap_kind, snap_side, snap_count, snap_last} !== held_beat))
      fail("beat changed before it was taken");
    held_pending <= active && snap_valid && !snap_ready;
    held_beat <= {snap_data, snap_kind, snap_side, snap_count, snap_last};
  end

  // test settings
  string test = "mixed";
  int target = 60;
  int min_queued_drain = 1;
  int min_queued_walk = 1;
  int min_none = 0;
  int min_empty = 0;
  int min_aborts = 0;
  int min_full = 0;
  int max_period = 0;
  int schedule_first = 0;
  int schedule_last = 15;
  int schedule_stride = 1;
  bit rewrite_schedule = 1'b0;

  // Each round sends the base deltas and one update of bid level 0 after the header of the
  // other instrument, so that they are queued in the walk of the swept instrument that follows.
  // The first two rounds of each set of base deltas send the update at once, and the second,
  // whose book the set no longer changes, finds the lead of the swept instrument's trailer over
  // that header. The rounds after them move the update by one cycle from nine cycles before that
  // trailer to one cycle before it.
  task automatic sweep_drain_end();
    int base_levels [3][7] = '{'{0, 0, 0, 0, 0, 0, 0}, '{8, 16, 24, 0, 0, 0, 0}, '{1, 2, 3, 4, 5, 6, 7}};
    int base_count [3] = '{0, 3, 7};
    int j;
    int seen;
    int h;
    int lead;
    j = sweep_instrument;
    lead = 0;
    for (int set = 0; set < 3; set++) begin
      for (int round = 0; round < 11; round++) begin
        seen = header_number[sweep_partner];
        while (header_number[sweep_partner] == seen)
          @(posedge clk);
        h = header_at[sweep_partner];
        for (int k = 0; k < base_count[set]; k++)
          send_at(h + 2 + k, j, base_levels[set][k], 24'(256 + base_levels[set][k]));
        seen = trailer_number[j];
        send_at(round < 2 ? h + 2 + base_count[set] : h + lead + round - 12, j, 0, 24'd256);
        while (trailer_number[j] == seen)
          @(posedge clk);
        if (round == 1)
          lead = trailer_at[j] - h;
      end
    end
  endtask

  task automatic run(input string name, input int seed);
    logic [31:0] data;
    test = name;
    rng_traffic = rng_traffic ^ (64'(seed) << 17);
    rng_ready = rng_ready ^ (64'(seed) << 29);
    case (test)
      "full": begin
        // full books, ready stream, light traffic that empties nothing
        rate = 15;
        zero_pct = 0;
        hot = 3;
        hot_pct = 30;
        min_full = 40;
        max_period = 10;
        min_queued_drain = 0;
      end
      "workload": begin
        // an update offered in every cycle, a third on one instrument's best levels
        rate = 100;
        hot = 3;
        hot_pct = 33;
        hot_best = 1;
        min_queued_drain = 0;
      end
      "fulldrain": begin
        // full books and deltas of a hot instrument spread over its levels, so drains run with room
        rate = 100;
        zero_pct = 0;
        hot = 7;
        hot_pct = 40;
        min_full = 30;
        max_period = 10;
        min_queued_drain = 0;
      end
      "hot": begin
        // one instrument takes half the traffic
        rate = 90;
        hot = 5;
        hot_pct = 50;
        ready_pct = 85;
        min_queued_drain = 0;
      end
      "single": begin
        // one instrument walked over and over takes every update, so its queue fills during
        // the walk and takes more deltas while it drains
        rate = 100;
        hot = 9;
        hot_pct = 100;
        schedule_first = 9;
        schedule_last = 9;
      end
      "empty": begin
        // eight instruments never get an update; the schedule is rewritten while walking, each
        // new first outside the schedule before it, and enable is cleared and set again
        first_instrument = 0;
        last_instrument = 7;
        schedule_first = 8;
        rewrite_schedule = 1'b1;
        rate = 30;
        min_empty = 8;
        min_none = 4;
        min_queued_drain = 0;
        min_queued_walk = 0;
      end
      "stalls": begin
        ready_pct = 40;
        hot = 2;
        hot_pct = 40;
        rate = 80;
        min_queued_drain = 0;
      end
      "overflow": begin
        rate = 100;
        hot = 6;
        hot_pct = 90;
        min_aborts = 1;
        min_queued_drain = 0;
      end
      "drain_end": begin
        // instrument 4 walked in turn with the empty book of 8, one update a cycle of other groups
        rate = 100;
        first_instrument = 16;
        last_instrument = 127;
        skip_group = 0;
        sweep_instrument = 4;
        sweep_partner = 8;
        schedule_first = 4;
        schedule_last = 8;
        schedule_stride = 4;
        min_queued_drain = 0;
      end
      "onebank": begin
        // the hot instrument's deltas fall on the eight words of one bank position
        rate = 90;
        hot = 4;
        hot_pct = 60;
        hot_bank = 1;
        ready_pct = 90;
        min_queued_drain = 0;
      end
      default:
        fail($sformatf("unknown trailer run %s", test));
    endcase

    fork
      begin
        repeat (40000) @(posedge clk);
        if (!finished) begin
          fail($sformatf("watchdog: %0d headers, %0d trailers, %0d aborts, %0d updates", headers, trailers,
                         aborts, u_count));
          $display("BENCH FAIL");
          $finish;
        end
      end
    join_none

    // both resets at their minimum length, from the state that the run before left
    active = 1'b1;
    repeat (16) @(posedge clk);
    rst_n <= 1'b1;
    axi_rst_n <= 1'b1;
    do begin
      repeat (32) @(posedge clk);
      axi_read(R_STATUS, data);
    end while (!data[0]);

    axi_read(R_ID, data);
    if (data != 32'h5343_0801)
      fail($sformatf("ID reads %h", data));

    for (int i = 0; i < 16; i++) begin
      price_base[i] = 24'(24'h100000 + 24'h1111 * i);
      axi_write(R_PB_INDEX, 32'(i));
      axi_write(R_PB_DATA, 32'(price_base[i]));
    end
    if (test == "full" || test == "fulldrain") begin
      fill_total = 16 * 64;
      while (fill_count < fill_total || upd_valid)
        @(posedge clk);
    end

    write_schedule(schedule_first, schedule_last, schedule_stride);
    write_enable(1'b1);
    traffic_on = 1'b1;
    if (rewrite_schedule) begin
      int schedules [8][3] = '{'{0, 15, 3}, '{1, 14, 4}, '{2, 15, 0}, '{1, 0, 2}, '{4, 15, 4}, '{0, 15, 15},
                               '{3, 15, 127}, '{5, 14, 3}};
      foreach (schedules[k]) begin
        repeat (100 + trand(200)) @(posedge clk);
        write_schedule(schedules[k][0], schedules[k][1], schedules[k][2]);
        if (k % 3 == 2) begin
          repeat (20 + trand(60)) @(posedge clk);
          write_enable(1'b0);
          repeat (40 + trand(40)) @(posedge clk);
          write_enable(1'b1);
        end
      end
      repeat (300) @(posedge clk);
    end
    if (sweep_instrument >= 0)
      sweep_drain_end();
    while (sweep_instrument < 0 && trailers + aborts < target) begin
      @(posedge clk);
      if (test == "hot" && trand(400) == 0)
        burst_left = 6;
    end
    traffic_on = 1'b0;
    write_enable(1'b0);
    repeat (200) @(posedge clk);
    ready_pct = 100;
    repeat (100) @(posedge clk);
    if (in_snapshot)
      fail("a snapshot did not end");

    axi_read(R_SNAPSHOTS, data);
    if (data != 32'(trailers))
      fail($sformatf("SNAPSHOTS reads %0d after %0d trailers", data, trailers));
    axi_read(R_ABORTS, data);
    if (data != 32'(aborts))
      fail($sformatf("ABORTS reads %0d after %0d abort beats", data, aborts));
    axi_read(R_OVERFLOWS, data);
    if (data < 32'(aborts) || data > 32'(u_count))
      fail($sformatf("OVERFLOWS reads %0d after %0d abort beats and %0d updates", data, aborts, u_count));

    $display("FIGURE trailer_ingest_cycles %0d", ingest_cycles);
    $display("FIGURE trailer_ingest_accepted %0d", ingest_accepted);
    $display("FIGURE trailers %0d", trailers);
    $display("FIGURE aborts %0d", aborts);
    $display("FIGURE empty_books %0d", empty_books);
    $display("FIGURE none_queued %0d", none_queued);
    $display("FIGURE queued_during_walk %0d", queued_walk);
    $display("FIGURE queued_during_drain %0d", queued_drain);
    $display("FIGURE trailer_wait_max %0d", trailer_wait_max);
    $display("FIGURE scheduled_headers %0d", scheduled_headers);
    $display("FIGURE late_headers %0d", late_headers);
    $display("FIGURE owed_rewalks %0d", owed_rewalks);
    if (period_count > 0)
    begin
      $display("FIGURE full_book_period_x100 %0d", period_sum * 100 / period_count);
      $display("FIGURE full_book_period_max %0d", period_max);
    end
    // full books with the stream ready: header, eight data beats and the trailer
    if (max_period > 0 && period_max > max_period)
      fail($sformatf("full books every %0d cycles at most, expected %0d", period_max, max_period));
    if (sweep_instrument >= 0) begin
      $display("FIGURE drain_end_in %0d", swept_in);
      $display("FIGURE drain_end_out %0d", swept_out);
      if (swept_in < 3 || swept_out < 3 || !swept_lead[4] || !swept_lead[5])
        fail($sformatf("the sweep put %0d updates in a range and %0d after it, leads %b", swept_in, swept_out,
                       swept_lead));
    end
    if (queued_drain < min_queued_drain || queued_walk < min_queued_walk || none_queued < min_none
        || empty_books < min_empty || aborts < min_aborts || full_books < min_full)
      fail("the run did not reach the cases it is for");
    finished = 1'b1;
  endtask

endmodule
