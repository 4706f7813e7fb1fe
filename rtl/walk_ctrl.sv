module walk_ctrl (
    input  logic             clk,
    input  logic             reset,
    input  logic             core_ready,

    input  logic             cfg_enable,
    input  logic [6:0]       cfg_first,
    input  logic [6:0]       cfg_last,
    input  logic [6:0]       cfg_stride,
    input  logic             cfg_generation,

    input  logic             pack_ready,

    output logic [2:0][1:0]  slot_state,
    output logic [2:0][6:0]  slot_instrument,
    output logic [2:0]       slot_rewalk,
    output logic [2:0]       slot_header,
    output logic             freeze_pulse,
    output logic [1:0]       freeze_slot,
    output logic [6:0]       freeze_instrument,
    input  logic [2:0]       overflow,
    input  logic             ingest_held,
    input  logic [2:0]       retire,

    output logic             sequence_read,
    output logic [6:0]       sequence_read_instrument,
    input  logic [31:0]      read_sequence,
    input  logic [23:0]      read_base,
    input  logic             parked_hit,
    input  logic [31:0]      parked_sequence,
    input  logic             staged_write,
    input  logic [6:0]       staged_instrument,
    input  logic [31:0]      staged_sequence,

    output logic [6:0]       check_instrument,
    input  logic             dispatch_holds,
    input  logic             drain_holds,
    input  logic [15:0]      engine_holds,
    input  logic [15:0]      engine_request,
    input  logic [15:0]      engine_busy,

    output logic [3:0]       walk_hold,
    output logic [3:0]       walk_yield_end,
    output logic [3:0]       walk_read,
    output logic [7:0]       walk_address,

    output logic             desc_valid,
    output logic [1:0]       desc_kind,
    output logic [6:0]       desc_instrument,
    output logic [31:0]      desc_sequence,
    output logic [23:0]      desc_price_base,
    output logic             desc_rewalk,
    output logic             desc_side,
    output logic [1:0]       desc_block,
    output logic             desc_last,
    output logic [1:0]       desc_rotation,
    output logic [7:0]       pass_count,

    output logic             walking
);

    localparam logic [1:0] FREE = 2'd0;
    localparam logic [1:0] FROZEN = 2'd1;
    localparam logic [1:0] WALKING = 2'd2;
    localparam logic [1:0] DRAIN = 2'd3;

    localparam logic [2:0] NEXT_NONE = 3'd0;
    localparam logic [2:0] NEXT_READ = 3'd1;
    localparam logic [2:0] NEXT_FIRST = 3'd2;
    localparam logic [2:0] NEXT_SNOOP = 3'd3;
    localparam logic [2:0] NEXT_FROZEN = 3'd4;

    localparam logic [1:0] KIND_HEADER = 2'd0;
    localparam logic [1:0] KIND_READ = 2'd1;
    localparam logic [1:0] KIND_ABORT = 2'd3;

    // schedule
    logic [6:0] pointer;
    logic       generation_seen;
    logic       restart;
    logic       run;
    logic [6:0] stride;
    logic [7:0] stepped;
    logic [6:0] successor;

`ifdef SNAP_CYCLER_TRAILER
    // the schedule registers are taken into this domain first, so that the restart and the
    // pointer arithmetic have a whole clk cycle; a CTRL or SCHEDULE write reaches the walker
    // one cycle later than in the base revision
    logic       schedule_enable;
    logic [6:0] schedule_first;
    logic [6:0] schedule_last;
    logic [6:0] schedule_stride;
    logic       schedule_generation;

    always_ff @(posedge clk) begin
        schedule_enable <= cfg_enable;
        schedule_first <= cfg_first;
        schedule_last <= cfg_last;
        schedule_stride <= (cfg_stride == 7'd0) ? 7'd1 : cfg_stride;
        schedule_generation <= cfg_generation;
    end

    assign run = schedule_enable && core_ready;
    assign restart = !schedule_enable || schedule_generation != generation_seen;
    assign stride = schedule_stride;
    assign stepped = {1'b0, pointer} + {1'b0, stride};
    assign successor = (stepped > {1'b0, schedule_last}) ? schedule_first : stepped[6:0];
`else
    assign run = cfg_enable && core_ready;
    assign restart = !cfg_enable || cfg_generation != generation_seen;
    assign stride = (cfg_stride == 7'd0) ? 7'd1 : cfg_stride;
    assign stepped = {1'b0, pointer} + {1'b0, stride};
    assign successor = (stepped > {1'b0, cfg_last}) ? cfg_first : stepped[6:0];
`endif

    // owed rewalks, one bit an instrument; a deferred one waits for a walk without rewalk
    logic [127:0] owed;
    logic [127:0] owed_defer;
    logic         owed_found;
    logic [6:0]   owed_first;
    logic         list_settling;

    // scheduled walk cut before its header, walked again in its place
    logic       retry_valid;
    logic [6:0] retry_instrument;

    logic       op_valid;
    logic       candidate_rewalk;
    logic [6:0] candidate;
    logic       candidate_sched;

    assign candidate_rewalk = owed_found || retry_valid;
    assign candidate = owed_found ? owed_first : (retry_valid ? retry_instrument : pointer);
    assign candidate_sched = !owed_found;

    // walk being set up or frozen ahead of its header
    logic [2:0]  next_phase;
    logic [6:0]  next_instrument;
    logic        next_rewalk;
    logic        next_sched;
    logic [1:0]  next_slot;
    logic [31:0] next_sequence;
    logic [23:0] next_base;
    logic        next_checked;
    logic        snoop_hit;
    logic [31:0] snoop_sequence;

    // walk whose header has been issued
    logic        current_valid;
    logic [1:0]  current_slot;
    logic [6:0]  current_instrument;
    logic        current_rewalk;
    logic [31:0] current_sequence;
    logic [23:0] current_base;
    logic [3:0]  current_index;
    logic        current_checked;
    logic        abort_pending;

    // slots
    logic [2:0] slot_busy;
    logic       free_found;
    logic [1:0] free_slot;
    logic       candidate_busy;

    always_comb begin
        for (int t = 0; t < 3; t++) begin
            slot_busy[t] = slot_state[t] != FREE || (freeze_pulse && freeze_slot == 2'(t));
        end
        free_found = !(&slot_busy);
        free_slot = !slot_busy[0] ? 2'd0 : (!slot_busy[1] ? 2'd1 : 2'd2);
        candidate_busy = freeze_pulse && freeze_instrument == candidate;
        for (int t = 0; t < 3; t++) begin
            if (slot_state[t] != FREE && slot_instrument[t] == candidate) begin
                candidate_busy = 1'b1;
            end
        end
    end

    // checks before the first read: no book-bound update of the walked instrument
    // left in the dispatch stage, the drain buffer or its group's engines
    logic       check_current;
    logic       check_active;
    logic [1:0] check_group;
    logic       check_pass;

    assign check_current = current_valid && !current_checked;
    assign check_instrument = check_current ? current_instrument : next_instrument;
    assign check_group = check_instrument[1:0];
    assign check_active = check_current || (next_phase == NEXT_FROZEN && !freeze_pulse && !next_checked);
    assign check_pass = check_active && !dispatch_holds && !drain_holds && !(|engine_holds[4*check_group +: 4]);

    // descriptor issue
    logic [1:0] current_group;
    logic       header_go;
    logic       read_go;
    logic       abort_go;
    logic       last_read;

    assign current_group = current_instrument[1:0];
    assign header_go = next_phase == NEXT_FROZEN && !freeze_pulse && !current_valid && pack_ready && run && !restart;
    // an engine that started a read-modify-write before the hold writes in this cycle
    assign read_go = current_valid && !abort_pending && current_index < 4'd8 && current_checked
                  && walk_hold[current_group] && !(|engine_busy[4*current_group +: 4]) && pack_ready;
    assign abort_go = current_valid && abort_pending && pack_ready;
    assign last_read = read_go && current_index == 4'd7;

    assign slot_header = header_go ? (3'b001 << next_slot) : 3'b000;
    assign desc_valid = header_go || read_go || abort_go;
    assign desc_kind = header_go ? KIND_HEADER : (abort_go ? KIND_ABORT : KIND_READ);
    assign desc_instrument = header_go ? next_instrument : current_instrument;
    assign desc_sequence = header_go ? next_sequence : current_sequence;
    assign desc_price_base = header_go ? next_base : current_base;
    assign desc_rewalk = header_go ? next_rewalk : current_rewalk;
    assign desc_side = read_go && current_index[2];
    assign desc_block = read_go ? current_index[1:0] : 2'd0;
    assign desc_last = last_read;
    assign desc_rotation = desc_instrument[3:2];

    always_comb begin
        for (int g = 0; g < 4; g++) begin
            walk_read[g] = read_go && current_group == 2'(g);
        end
    end

    assign walk_address = {current_instrument[6:2], current_index[2:0]};

    // overflow of the walk ahead of its header, or of the walk being read
    logic next_overflow;
    logic current_overflow;
    logic abort_now;
    logic cancel_next;
    logic orphan_next;

    assign next_overflow = next_phase == NEXT_FROZEN && !freeze_pulse && |(overflow & (3'b001 << next_slot));
    assign current_overflow = current_valid && !abort_pending && |(overflow & (3'b001 << current_slot));
    assign abort_now = (current_overflow && !last_read) || (next_overflow && header_go);
    assign cancel_next = next_overflow && !header_go;
    assign orphan_next = restart || (current_overflow && !last_read && !current_rewalk);

    // setup of the next walk: sequence read, snoop, freeze
    logic setup_start;
    logic freeze_go;

    assign setup_start = next_phase == NEXT_NONE && run && !restart && !op_valid && !list_settling && free_found && !candidate_busy && pack_ready
                      && (!current_valid || (!abort_pending && current_index >= 4'd1));
    assign freeze_go = (next_phase == NEXT_FIRST || next_phase == NEXT_SNOOP) && run && !restart && pack_ready
                    && free_found && !orphan_next;
    assign sequence_read = next_phase == NEXT_READ;
    assign sequence_read_instrument = next_instrument;

    // the sequence write stage holds the update steered in the cycle before, so the
    // snoop runs from the read up to the freeze cycle itself
    logic snoop_now;

    assign snoop_now = staged_write && staged_instrument == next_instrument;

    always_ff @(posedge clk) begin
        if (setup_start) begin
            next_instrument <= candidate;
            next_rewalk <= candidate_rewalk;
            next_sched <= candidate_sched;
        end
        if (next_phase == NEXT_READ) begin
            snoop_hit <= snoop_now || parked_hit;
            snoop_sequence <= snoop_now ? staged_sequence : parked_sequence;
        end
        if (next_phase == NEXT_FIRST) begin
            next_base <= read_base;
            if (snoop_now) begin
                next_sequence <= staged_sequence;
            end else if (snoop_hit) begin
                next_sequence <= snoop_sequence;
            end else begin
                next_sequence <= read_sequence;
            end
        end else if ((next_phase == NEXT_SNOOP || freeze_pulse) && snoop_now) begin
            next_sequence <= staged_sequence;
        end
        if (freeze_go) begin
            next_slot <= free_slot;
            freeze_slot <= free_slot;
            freeze_instrument <= next_instrument;
        end
        if (header_go) begin
            current_slot <= next_slot;
            current_instrument <= next_instrument;
            current_rewalk <= next_rewalk;
            current_sequence <= next_sequence;
            current_base <= next_base;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            next_phase <= NEXT_NONE;
            next_checked <= 1'b0;
            freeze_pulse <= 1'b0;
        end else begin
            freeze_pulse <= freeze_go;
            if (header_go) begin
                next_phase <= NEXT_NONE;
            end else if (cancel_next || orphan_next) begin
                next_phase <= NEXT_NONE;
            end else if (setup_start) begin
                next_phase <= NEXT_READ;
            end else if (next_phase == NEXT_READ) begin
                next_phase <= NEXT_FIRST;
            end else if (freeze_go) begin
                next_phase <= NEXT_FROZEN;
            end else if (next_phase == NEXT_FIRST) begin
                next_phase <= NEXT_SNOOP;
            end
            if (freeze_go) begin
                next_checked <= 1'b0;
            end else if (check_pass && !check_current) begin
                next_checked <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            current_valid <= 1'b0;
            current_index <= 4'd0;
            current_checked <= 1'b0;
            abort_pending <= 1'b0;
        end else begin
            if (header_go) begin
                current_valid <= 1'b1;
                current_index <= 4'd0;
                current_checked <= next_checked || check_pass;
                abort_pending <= next_overflow;
            end else begin
                if (last_read || abort_go) begin
                    current_valid <= 1'b0;
                end
                if (read_go) begin
                    current_index <= current_index + 4'd1;
                end
                if (check_pass && check_current) begin
                    current_checked <= 1'b1;
                end
                if (abort_go) begin
                    abort_pending <= 1'b0;
                end else if (abort_now) begin
                    abort_pending <= 1'b1;
                end
            end
        end
    end

    // slot states
    always_ff @(posedge clk) begin
        if (reset) begin
            slot_state <= '0;
            slot_rewalk <= '0;
        end else begin
            for (int t = 0; t < 3; t++) begin
                if (retire[t]) begin
                    slot_state[t] <= FREE;
                end
            end
            if (freeze_pulse) begin
                slot_state[freeze_slot] <= (cancel_next || orphan_next) ? DRAIN : FROZEN;
                slot_rewalk[freeze_slot] <= next_rewalk;
            end else if (next_phase == NEXT_FROZEN && !header_go && (cancel_next || orphan_next)) begin
                slot_state[next_slot] <= DRAIN;
            end else if (header_go) begin
                slot_state[next_slot] <= abort_now ? DRAIN : WALKING;
            end
            if (current_valid && (last_read || abort_now)) begin
                slot_state[current_slot] <= DRAIN;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (freeze_pulse) begin
            slot_instrument[freeze_slot] <= freeze_instrument;
        end
    end

    // schedule pointer and owed rewalks
    // An abort beat owes a rewalk, which is served before the next scheduled walk, or after at least one walk
    // without rewalk when the aborted walk was a rewalk itself. A walk cancelled before its header was never
    // seen outside, so a cancelled rewalk stays owed and a cancelled scheduled walk is walked again in its
    // place, unless its instrument owes a rewalk already. A cancel made in a restart's cycle is dropped with
    // the scheduled place that the restart moves.
    logic       owe_now;
    logic [6:0] owe_instrument;
    logic       owe_defer;
    logic       retry_now;

    always_comb begin
        owe_now = 1'b0;
        owe_instrument = next_instrument;
        owe_defer = next_rewalk;
        if (header_go && next_overflow) begin
            owe_now = 1'b1;
        end else if (current_overflow && !last_read) begin
            owe_now = 1'b1;
            owe_instrument = current_instrument;
            owe_defer = current_rewalk;
        end
    end

    assign retry_now = cancel_next && !next_rewalk && !restart;

    // the lists take an operation in the next cycle, and no setup starts until the choice has followed
    logic       op_owe;
    logic [6:0] op_owe_instrument;
    logic       op_owe_defer;
    logic       op_retry;
    logic [6:0] op_retry_instrument;

    always_ff @(posedge clk) begin
        if (reset) begin
            op_owe <= 1'b0;
            op_retry <= 1'b0;
        end else begin
            op_owe <= owe_now;
            op_retry <= retry_now;
        end
    end

    always_ff @(posedge clk) begin
        op_owe_instrument <= owe_instrument;
        op_owe_defer <= owe_defer;
        op_retry_instrument <= next_instrument;
    end

    assign op_valid = op_owe || op_retry;

    logic         pop_owed;
    logic         pop_retry;
    logic         clear_defer;
    logic [127:0] owed_after;
    logic [127:0] defer_after;

    assign pop_owed = header_go && next_rewalk && !next_sched;
    assign pop_retry = header_go && next_rewalk && next_sched;
    assign clear_defer = header_go && !next_rewalk;

    // one rewalk serves every owed walk of an instrument, and an abort of a walk out of deferral brings the
    // rewalk forward
    always_comb begin
        owed_after = owed;
        defer_after = clear_defer ? '0 : owed_defer;
        if (pop_owed) begin
            owed_after[next_instrument] = 1'b0;
            defer_after[next_instrument] = 1'b0;
        end
        if (op_owe && !(op_owe_defer && owed_after[op_owe_instrument])) begin
            owed_after[op_owe_instrument] = 1'b1;
            defer_after[op_owe_instrument] = op_owe_defer;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            owed <= '0;
            owed_defer <= '0;
        end else begin
            owed <= owed_after;
            owed_defer <= defer_after;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            retry_valid <= 1'b0;
        end else if (restart || pop_retry) begin
            retry_valid <= 1'b0;
        end else if (op_retry && !owed[op_retry_instrument]) begin
            retry_valid <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (op_retry && !retry_valid) begin
            retry_instrument <= op_retry_instrument;
        end
    end

    // lowest owed instrument not deferred, registered
    logic [127:0] owed_ready;
    logic [6:0]   owed_pick;

    assign owed_ready = owed & ~owed_defer;

    always_comb begin
        owed_pick = 7'd0;
        for (int i = 127; i >= 0; i--) begin
            if (owed_ready[i]) begin
                owed_pick = 7'(i);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            owed_found <= 1'b0;
            list_settling <= 1'b0;
        end else begin
            owed_found <= |owed_ready;
            list_settling <= op_valid || header_go;
        end
    end

    always_ff @(posedge clk) begin
        owed_first <= owed_pick;
    end

`ifdef SNAP_CYCLER_TRAILER
    always_ff @(posedge clk) begin
        if (reset) begin
            pointer <= schedule_first;
            generation_seen <= schedule_generation;
        end else begin
            generation_seen <= schedule_generation;
            if (restart) begin
                pointer <= schedule_first;
            end else if (header_go && next_sched) begin
                pointer <= successor;
            end
        end
    end
`else
    always_ff @(posedge clk) begin
        if (reset) begin
            pointer <= cfg_first;
            generation_seen <= cfg_generation;
        end else begin
            generation_seen <= cfg_generation;
            if (restart) begin
                pointer <= cfg_first;
            end else if (header_go && next_sched) begin
                pointer <= successor;
            end
        end
    end
`endif

    // pass number
    // A pass starts with the header of a walk of first in its scheduled place, which a
    // rewalk of a walk cut before its header can take. The count changes with that
    // header's issue, so it is in step with the header in the datapath's select stage.
    logic pass_start;

`ifdef SNAP_CYCLER_TRAILER
    assign pass_start = header_go && next_sched && next_instrument == schedule_first;
`else
    assign pass_start = header_go && next_sched && next_instrument == cfg_first;
`endif

    always_ff @(posedge clk) begin
        if (reset) begin
            pass_count <= 8'd0;
        end else if (pass_start) begin
            pass_count <= pass_count + 8'd1;
        end
    end

    // group holds: the walker owns a group from one cycle before its first read and
    // lets it go while the packer is full, so that a stalled stream never stops the
    // engines; it gives an engine with a full queue two cycles after each read, so
    // that a full engine retires an entry every three cycles, but none while ingest
    // waits for a rewalk's last read
    // The second cycle of a yield is flagged to the engines, which start no read-modify-write in it: its write
    // would fall in the cycle that the walker reads again.
    logic [3:0] hold_want;
    logic [3:0] yield_start;
    logic [3:0] yield_second;
    logic [3:0] yield_recent;
    logic [3:0] group_request;
    logic       current_needs;
    logic       next_needs;

    assign current_needs = current_valid && !abort_pending && !abort_now && (current_checked || (check_pass && check_current))
                        && (current_index + 4'(read_go)) < 4'd8;
    assign next_needs = next_phase == NEXT_FROZEN && !freeze_pulse && (next_checked || (check_pass && !check_current))
                     && !current_needs && !cancel_next && !orphan_next;

    always_comb begin
        for (int g = 0; g < 4; g++) begin
            group_request[g] = |engine_request[4*g +: 4];
            hold_want[g] = (current_needs && current_group == 2'(g)) || (next_needs && next_instrument[1:0] == 2'(g));
            yield_start[g] = walk_hold[g] && group_request[g] && (!yield_recent[g] || walk_read[g]) && !yield_second[g] && !ingest_held;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            walk_hold <= '0;
            walk_yield_end <= '0;
            yield_second <= '0;
            yield_recent <= '0;
        end else begin
            for (int g = 0; g < 4; g++) begin
                walk_hold[g] <= hold_want[g] && pack_ready && !yield_start[g] && !yield_second[g];
                yield_second[g] <= yield_start[g];
                walk_yield_end[g] <= yield_second[g];
                if (yield_start[g]) begin
                    yield_recent[g] <= 1'b1;
                end else if (walk_read[g] || !hold_want[g]) begin
                    yield_recent[g] <= 1'b0;
                end
            end
        end
    end

    assign walking = current_valid || next_phase == NEXT_FROZEN;

endmodule
