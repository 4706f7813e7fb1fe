module core_events;

    int spill_push = 0;
    int spill_pop = 0;
    int park_for_read = 0;
    int parked_superseded = 0;
    int parked_written = 0;
    int base_timeout = 0;
    int forward_staged = 0;
    int forward_last = 0;
    int book_behind_drain = 0;
    int stage1_used = 0;
    int drain_refused = 0;
    int yields = 0;
    int cancel_before_header = 0;
    int abort_in_walk = 0;
    int orphaned = 0;
    int rewalk_deferred = 0;
    int check_waits = 0;
    int engine_merges = 0;
    int order_waits = 0;
    int drain_start [3];
    int drain_longest = 0;
    int settle_longest = 0;
    int settle_instrument = -1;
    int settle_start = 0;

    always @(posedge core_tb.clk) begin
        if (!core_tb.dut.core_reset) begin
            spill_push += core_tb.dut.push_valid && core_tb.dut.push_spill;
            spill_pop += core_tb.dut.pop_valid && core_tb.dut.pop_spill;
            park_for_read += core_tb.dut.u_seq_base_mem.park && core_tb.dut.u_seq_base_mem.sequence_blocked;
            parked_superseded += core_tb.dut.u_seq_base_mem.parked_valid && !core_tb.dut.u_seq_base_mem.parked_live;
            parked_written += core_tb.dut.u_seq_base_mem.write_parked;
            base_timeout += core_tb.dut.u_seq_base_mem.access_done && core_tb.dut.u_seq_base_mem.access_failed;
            for (int n = 0; n < 2; n++) begin
                if (core_tb.dut.pop_valid && n < core_tb.dut.pop_count && !core_tb.dut.u_drain.spill_hit[n]) begin
                    logic [2:0] memory;
                    memory = (n == 0) ? core_tb.dut.u_drain.first_position[2:0] : core_tb.dut.u_drain.second_position[2:0];
                    if (core_tb.dut.staged_valid && core_tb.dut.staged_memory == memory && core_tb.dut.staged_instrument == core_tb.dut.u_drain.instrument) begin
                        forward_staged++;
                    end else if (core_tb.dut.last_valid && core_tb.dut.last_memory == memory && core_tb.dut.last_instrument == core_tb.dut.u_drain.instrument) begin
                        forward_last++;
                    end
                end
            end
            book_behind_drain += core_tb.dut.port_take && core_tb.dut.u_steer.frozen && core_tb.dut.u_steer.to_book;
            stage1_used += |core_tb.dut.u_drain.stage1_valid;
            drain_refused += core_tb.dut.u_drain.stage0_left != 2'b00;
            yields += $countones(core_tb.dut.u_walk_ctrl.yield_start);
            cancel_before_header += core_tb.dut.u_walk_ctrl.cancel_next;
            abort_in_walk += core_tb.dut.u_walk_ctrl.current_overflow && !core_tb.dut.u_walk_ctrl.last_read;
            orphaned += core_tb.dut.u_walk_ctrl.next_phase == 2'd3 && core_tb.dut.u_walk_ctrl.orphan_next;
            rewalk_deferred += core_tb.dut.u_walk_ctrl.queue_back;
            check_waits += core_tb.dut.u_walk_ctrl.check_active && !core_tb.dut.u_walk_ctrl.check_pass;
            for (int t = 0; t < 3; t++) begin
                if (core_tb.dut.slot_state[t] != 2'd3) begin
                    drain_start[t] = core_tb.cycle + 1;
                end else if (core_tb.dut.retire[t]) begin
                    if (core_tb.cycle - drain_start[t] + 1 > drain_longest) begin
                        drain_longest = core_tb.cycle - drain_start[t] + 1;
                    end
                    if (settle_instrument < 0) begin
                        settle_instrument = core_tb.dut.slot_instrument[t];
                        settle_start = drain_start[t];
                    end
                end
            end
            // the last delta of a retired slot is inside its engine once the drain buffer holds none
            if (settle_instrument >= 0) begin
                if (!(|core_tb.dut.u_drain.stage0_valid && core_tb.dut.u_drain.stage0_instrument == settle_instrument)
                    && !(|core_tb.dut.u_drain.stage1_valid && core_tb.dut.u_drain.stage1_instrument == settle_instrument)) begin
                    if (core_tb.cycle - settle_start > settle_longest) begin
                        settle_longest = core_tb.cycle - settle_start;
                    end
                    settle_instrument = -1;
                end
            end
            order_waits += core_tb.dut.u_drain.order_wait && core_tb.dut.u_drain.current_valid && core_tb.dut.u_drain.current_state == 2'd3;
            engine_merges += $countones(core_tb.dut.ingest_accept) != 0 && core_tb.dut.g_engine[0].u_engine.c_hit;
        end
    end

    final begin
        $display("EVENTS spill_push %0d spill_pop %0d park_for_read %0d parked_superseded %0d parked_written %0d base_timeout %0d",
                 spill_push, spill_pop, park_for_read, parked_superseded, parked_written, base_timeout);
        $display("EVENTS forward_staged %0d forward_last %0d book_behind_drain %0d stage1_used %0d drain_refused %0d yields %0d",
                 forward_staged, forward_last, book_behind_drain, stage1_used, drain_refused, yields);
        $display("EVENTS cancel_before_header %0d abort_in_walk %0d orphaned %0d rewalk_deferred %0d check_waits %0d engine0_merges %0d",
                 cancel_before_header, abort_in_walk, orphaned, rewalk_deferred, check_waits, engine_merges);
        $display("EVENTS drain_longest %0d last_delta_in_engine %0d order_waits %0d", drain_longest, settle_longest, order_waits);
    end

endmodule
