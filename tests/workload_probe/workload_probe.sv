// reads the design's internal state by hierarchical reference, so it stays out of the sign-off bench
module workload_probe_top;
  snap_cycler_tb tb ();
  workload_probe probe ();
endmodule

module workload_probe;

  // bank engines
  logic [15:0][2:0] count;
  logic [15:0][2:0] free;
  logic [15:0] writing;
  logic [15:0] complete;
  logic [15:0] start_read;
  logic [15:0] write_only;
  logic [15:0] drain_inputs;
  logic [15:0] drain_room;
  logic [15:0] ingest_accept;
  logic [15:0] c_new;
  logic [15:0] request;
  logic [15:0][1:0] head;
  logic [15:0][3:0] entry_valid;
  logic [15:0][3:0][7:0] entry_address;
  logic [15:0][3:0][1:0] entry_halves;
  logic [15:0] drain_blocked;

  for (genvar e = 0; e < 16; e++) begin : g_engine
    assign count[e] = tb.dut.g_engine[e].u_engine.count;
    assign free[e] = tb.dut.g_engine[e].u_engine.free;
    assign writing[e] = tb.dut.g_engine[e].u_engine.writing;
    assign complete[e] = tb.dut.g_engine[e].u_engine.complete;
    assign start_read[e] = tb.dut.g_engine[e].u_engine.start_read;
    assign write_only[e] = tb.dut.g_engine[e].u_engine.write_only;
    assign drain_inputs[e] = tb.dut.g_engine[e].u_engine.drain_inputs;
    assign drain_room[e] = tb.dut.g_engine[e].u_engine.drain_room;
    assign ingest_accept[e] = tb.dut.g_engine[e].u_engine.ingest_accept;
    assign c_new[e] = tb.dut.g_engine[e].u_engine.c_new;
    assign request[e] = tb.dut.g_engine[e].u_engine.request;
    assign head[e] = tb.dut.g_engine[e].u_engine.head;
    assign entry_valid[e] = tb.dut.g_engine[e].u_engine.entry_valid;
    assign entry_address[e] = tb.dut.g_engine[e].u_engine.entry_address;
    assign entry_halves[e] = tb.dut.g_engine[e].u_engine.entry_halves;
    assign drain_blocked[e] = tb.dut.drain_blocked[e];
  end

  // cycle trace of one engine: +probe_engine=E +probe_from=N +probe_to=M
  longint unsigned cycle = 0;
  longint unsigned trace_from = 0;
  longint unsigned trace_to = 0;
  int trace_engine = -1;

  initial begin
    void'($value$plusargs("probe_from=%d", trace_from));
    void'($value$plusargs("probe_to=%d", trace_to));
    void'($value$plusargs("probe_engine=%d", trace_engine));
  end

  int hold_cycles = 0;
  int full_snapshots = 0;
  int long_snapshots = 0;
  int long_trailers = 0;
  int repeat_entries = 0;
  int full_queues = 0;
  int deepest = 0;
  int longest = 0;
  int longest_trailer = 0;
  int hold_classes [string];
  bit measuring = 1'b0;
  string stall_reason = "";
  string stall_before = "";
  string refusal = "";
  string history [0:15];

  // word of engine e: instrument, side and block of eight levels
  function automatic string word_name(input int e, input logic [7:0] address);
    return $sformatf("i%0d.%s%0d", {address[7:3], 2'(e / 4)}, address[2] ? "a" : "b", address[1:0]);
  endfunction

  function automatic int distinct_words(input int e);
    int n;
    n = 0;
    for (int i = 0; i < 4; i++) begin
      bit seen;
      seen = 1'b0;
      for (int k = 0; k < i; k++)
        if (entry_valid[e][k] && entry_address[e][k] == entry_address[e][i])
          seen = 1'b1;
      if (entry_valid[e][i] && !seen)
        n++;
    end
    return n;
  endfunction

  function automatic bit word_queued(input int e, input logic [7:0] address);
    for (int i = 0; i < 4; i++)
      if (entry_valid[e][i] && entry_address[e][i] == address)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic string engine_state(input int e);
    string s;
    string write;
    string walker;
    write = "no write";
    if (write_only[e])
      write = "head written without a read";
    else if (writing[e])
      write = "head written after its read";
    walker = "elsewhere";
    if (tb.dut.walk_hold[e / 4])
      walker = "holds the group";
    s = $sformatf("engine %0d: count %0d, %0d distinct words, free %0d, %s, walker %s, entries", e, count[e],
                  distinct_words(e), free[e], write, walker);
    for (int n = 0; n < 4; n++) begin
      int i;
      i = (int'(head[e]) + n) % 4;
      if (entry_valid[e][i]) begin
        s = {s, " ", word_name(e, entry_address[e][i])};
        if (entry_halves[e][i] == 2'b11)
          s = {s, "(both)"};
      end
    end
    return {s, ", last cycles ", history[e]};
  endfunction

  // the drain's first stage and the engines that have no room for it
  function automatic string drain_state();
    string s;
    s = "drain stage 0";
    for (int n = 0; n < 2; n++) begin
      if (tb.dut.u_drain.stage0_valid[n]) begin
        int e;
        e = {tb.dut.u_drain.stage0_instrument[1:0], tb.dut.u_drain.stage0_position[n]};
        s = {s, $sformatf(" i%0d->e%0d", tb.dut.u_drain.stage0_instrument, e)};
        if (!tb.dut.u_drain.engine_room[e])
          s = {s, "(no room)"};
      end
    end
    for (int e = 0; e < 16; e++)
      if (drain_inputs[e] && !drain_room[e])
        s = {s, "; ", engine_state(e)};
    return s;
  endfunction

  // why the dispatch head is refused in this cycle
  function automatic string refusal_reason();
    int e;
    e = tb.dut.dispatch_engine;
    if (drain_blocked[e])
      return $sformatf("DRAIN-ORDER engine %0d waits behind a drained delta in drain stage 1; %s", e, drain_state());
    if (drain_inputs[e] && !drain_room[e])
      return $sformatf("DRAIN-ROOM drained deltas find no room; %s", engine_state(e));
    if (c_new[e] && free[e] == 3'd0 && word_queued(e, tb.dut.dispatch_address))
      return $sformatf("QUEUED-WORD word %s is queued but takes no merge; %s", word_name(e, tb.dut.dispatch_address),
                       engine_state(e));
    if (c_new[e] && free[e] == 3'd0 && distinct_words(e) < 4)
      return $sformatf("FULL-REPEAT new word %s, queue full with a word in two entries; %s",
                       word_name(e, tb.dut.dispatch_address), engine_state(e));
    if (c_new[e] && free[e] == 3'd0)
      return $sformatf("FULL new word %s; %s", word_name(e, tb.dut.dispatch_address), engine_state(e));
    if (c_new[e])
      return $sformatf("DRAIN-TOOK new word %s, the drained deltas take the free entries; %s",
                       word_name(e, tb.dut.dispatch_address), engine_state(e));
    return $sformatf("OTHER engine %0d refuses; %s", e, engine_state(e));
  endfunction

  function automatic string queue_stall_reason();
    if (tb.dut.u_steer.rewalk_hold)
      return $sformatf("REWALK update of i%0d would overflow during its rewalk", tb.dut.u_steer.instrument);
    if (tb.dut.u_steer.draining && tb.dut.drain_stalled)
      return $sformatf("DRAIN-STALL update of draining i%0d while the drain is stalled; %s",
                       tb.dut.u_steer.instrument, drain_state());
    return $sformatf("QUEUE update of i%0d finds its queue and spill full", tb.dut.u_steer.instrument);
  endfunction

  // walks: gaps between the header and the last read, with their reasons
  typedef struct {
    int instrument;
    longint unsigned header;
    longint unsigned last;
    string gaps;
  } walk_t;

  walk_t walks [$];
  bit walk_open = 1'b0;
  walk_t walk_now;

  function automatic string read_gap_reason();
    int g;
    string s;
    g = tb.dut.u_walk_ctrl.current_group;
    if (!tb.dut.u_walk_ctrl.current_checked)
      return $sformatf("check(dispatch %0d, drain %0d, engines %04b)", tb.dut.u_walk_ctrl.dispatch_holds,
                       tb.dut.u_walk_ctrl.drain_holds, tb.dut.u_walk_ctrl.engine_holds[4*g +: 4]);
    if (!tb.dut.u_walk_ctrl.pack_ready)
      return "packer";
    if (!tb.dut.walk_hold[g]) begin
      s = "yield";
      for (int k = 0; k < 4; k++)
        if (request[4*g + k] || count[4*g + k] == 3'd4)
          s = {s, $sformatf("(e%0d count %0d words %0d)", 4*g + k, count[4*g + k], distinct_words(4*g + k))};
      return s;
    end
    if (|tb.dut.engine_busy[4*g +: 4])
      return $sformatf("engine busy %04b", tb.dut.engine_busy[4*g +: 4]);
    return "other";
  endfunction

  // snapshots at the port
  int snap_instrument = 0;
  int snap_beats = 0;
  longint unsigned snap_header = 0;
  longint unsigned snap_data_end = 0;

  function automatic string walk_of(input int j);
    for (int n = walks.size() - 1; n >= 0; n--)
      if (walks[n].instrument == j) begin
        if (walks[n].gaps == "")
          return $sformatf("walk header %0d, last read %0d, no gaps", walks[n].header, walks[n].last);
        return $sformatf("walk header %0d, last read %0d, gaps:%s", walks[n].header, walks[n].last, walks[n].gaps);
      end
    return "walk not found";
  endfunction

  task automatic snapshot_end(input longint unsigned trailer_cycle);
    int length;
    int with_trailer;
    string tail;
    if (snap_beats != 8)
      return;
    full_snapshots++;
    length = int'(snap_data_end - snap_header) + 1;
    with_trailer = int'(trailer_cycle - snap_header) + 1;
    if (length > 9 || (trailer_cycle != 0 && with_trailer > 10)) begin
      if (length > 9)
        long_snapshots++;
      if (trailer_cycle != 0 && with_trailer > 10)
        long_trailers++;
      if (length > longest)
        longest = length;
      if (trailer_cycle != 0 && with_trailer > longest_trailer)
        longest_trailer = with_trailer;
      tail = "";
      if (trailer_cycle != 0)
        tail = $sformatf(", %0d to the trailer", with_trailer);
      $display("PROBE LONG cycle %0d load %0d: i%0d header %0d, %0d cycles to the last data beat%s; %s", cycle,
               tb.chk.meas_on, snap_instrument, snap_header, length, tail, walk_of(snap_instrument));
    end
  endtask

  always @(posedge tb.clk) begin
    bit core_up;
    int g;
    string reason;
    string kind;
    cycle++;
    core_up = tb.dut.core_ready && !tb.dut.core_reset;

    // engine cycles with a full pending queue
    if (tb.chk.meas_on)
      for (int e = 0; e < 16; e++)
        begin
          if (count[e] == 3'd4)
            full_queues++;
          if (count[e] > deepest)
            deepest = count[e];
        end

    // an update that takes a second entry of a word already queued
    for (int e = 0; e < 16; e++)
      if (ingest_accept[e] && c_new[e] && word_queued(e, tb.dut.dispatch_address)) begin
        repeat_entries++;
        $display("PROBE REPEAT cycle %0d load %0d: word %s takes a second entry; %s", cycle, tb.chk.meas_on,
                 word_name(e, tb.dut.dispatch_address), engine_state(e));
      end

    // engine history: N new word, m merge, D drained entry, w write, r read, _ held by the walker,
    // upper case where the walker reads
    for (int e = 0; e < 16; e++) begin
      string c;
      g = e / 4;
      c = ".";
      if (complete[e])
        c = "w";
      else if (start_read[e])
        c = "r";
      if (ingest_accept[e] && c_new[e])
        c = "N";
      else if (ingest_accept[e])
        c = "m";
      else if (drain_inputs[e] && drain_room[e])
        c = "D";
      if (tb.dut.walk_read[g])
        c = c.toupper();
      if (c == "." && tb.dut.walk_hold[g])
        c = "_";
      history[e] = {history[e], c};
      if (history[e].len() > 16)
        history[e] = history[e].substr(history[e].len() - 16, history[e].len() - 1);
    end

    if (trace_engine >= 0 && cycle >= trace_from && cycle <= trace_to)
      $display("PROBE TRACE cycle %0d: port %0d/%0d take %0d, head %0d e%0d %s accept %0d; %s; write_only %0d writing %0d walk_read %0d",
               cycle, tb.upd_valid, tb.upd_ready, tb.dut.port_take, tb.dut.u_steer.head_valid, tb.dut.dispatch_engine,
               word_name(tb.dut.dispatch_engine, tb.dut.dispatch_address), tb.dut.dispatch_accept,
               engine_state(trace_engine), write_only[trace_engine], writing[trace_engine],
               tb.dut.walk_read[trace_engine / 4]);

    // a held cycle follows a stall of the port in the cycle before
    if (core_up && tb.upd_ready !== 1'b1 && (tb.upd_valid === 1'b1 || tb.chk.exp_full_ingest)) begin
      hold_cycles++;
      reason = stall_reason;
      if (reason == "")
        reason = stall_before;
      kind = reason;
      for (int n = reason.len() - 1; n > 0; n--)
        if (reason[n] == " ")
          kind = reason.substr(0, n - 1);
      if (kind == "")
        kind = "UNKNOWN";
      if (hold_classes.exists(kind))
        hold_classes[kind]++;
      else
        hold_classes[kind] = 1;
      $display("PROBE HOLD cycle %0d load %0d valid %0d: %s", cycle, tb.chk.meas_on, tb.upd_valid, reason);
    end

    stall_before = stall_reason;
    stall_reason = "";
    if (tb.dut.u_steer.head_valid && !tb.dut.dispatch_accept)
      refusal = refusal_reason();
    if (tb.dut.port_valid && !tb.dut.port_take) begin
      if (tb.dut.u_steer.skid_valid)
        stall_reason = refusal;
      else if (tb.dut.u_steer.queue_stall)
        stall_reason = queue_stall_reason();
      else
        stall_reason = "OTHER port stalled";
    end

    // walks
    if (tb.dut.u_walk_ctrl.header_go) begin
      walk_now.instrument = tb.dut.u_walk_ctrl.next_instrument;
      walk_now.header = cycle;
      walk_now.gaps = "";
      walk_open = 1'b1;
    end else if (walk_open && tb.dut.u_walk_ctrl.current_valid) begin
      if (tb.dut.u_walk_ctrl.abort_pending)
        walk_open = 1'b0;
      else if (tb.dut.u_walk_ctrl.read_go) begin
        if (tb.dut.u_walk_ctrl.last_read) begin
          walk_now.last = cycle;
          walks.push_back(walk_now);
          if (walks.size() > 64)
            void'(walks.pop_front());
          walk_open = 1'b0;
        end
      end else
        walk_now.gaps = {walk_now.gaps, $sformatf(" %0d:%s", cycle - walk_now.header, read_gap_reason())};
    end

    // snapshots at the port
    if (core_up && tb.snap_valid === 1'b1 && tb.snap_ready === 1'b1) begin
      case (tb.snap_kind)
        2'd0: begin
          snap_instrument = tb.snap_data[6:0];
          snap_beats = 0;
          snap_header = cycle;
        end
        2'd1: begin
          snap_beats++;
          snap_data_end = cycle;
          if (tb.snap_last)
            snapshot_end(0);
        end
        2'd2: snapshot_end(cycle);
        default: snap_beats = 0;
      endcase
    end
  end

  // summary of each load phase, of the load as a whole, and at the end of a run that passes
  int phase_seed = 0;
  int total_held = 0;
  int total_full = 0;
  int total_long = 0;
  int total_longest = 0;

  function automatic string summary();
    string s;
    s = $sformatf("held %0d", hold_cycles);
    foreach (hold_classes[k])
      s = {s, $sformatf(" %s %0d", k, hold_classes[k])};
    return {s, $sformatf(", full books %0d, long %0d (longest %0d), long with the trailer %0d (longest %0d), second entries %0d, engine cycles with a full queue %0d, deepest queue %0d",
                         full_snapshots, long_snapshots, longest, long_trailers, longest_trailer, repeat_entries,
                         full_queues, deepest)};
  endfunction

  task automatic phase_end();
    $display("PROBE PHASE seed %0d: %s", phase_seed, summary());
    total_held += hold_cycles;
    total_full += full_snapshots;
    total_long += long_snapshots;
    if (longest > total_longest)
      total_longest = longest;
    hold_cycles = 0;
    hold_classes.delete();
    full_snapshots = 0;
    long_snapshots = 0;
    long_trailers = 0;
    longest = 0;
    longest_trailer = 0;
    repeat_entries = 0;
    full_queues = 0;
    deepest = 0;
  endtask

  always @(posedge tb.clk) begin
    int now;
    now = (tb.tr_reseeded != 0) ? tb.tr_reseeded : tb.seed;
    if (measuring && (!tb.chk.meas_on || now != phase_seed))
      phase_end();
    if (measuring && !tb.chk.meas_on)
      $display("PROBE LOAD held %0d, full books %0d, long %0d (longest %0d)", total_held, total_full, total_long,
               total_longest);
    measuring = tb.chk.meas_on;
    phase_seed = now;
  end

  final
    $display("PROBE END %s", summary());

endmodule
