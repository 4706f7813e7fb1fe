module bank_engine (
    input  logic         clk,
    input  logic         reset,

    input  logic         sweep_active,
    input  logic [7:0]   sweep_address,

    input  logic         walk_hold,
    input  logic         walk_yield_end,
    input  logic         walk_read,
    input  logic [7:0]   walk_address,

    input  logic         drain_a_valid,
    input  logic [7:0]   drain_a_address,
    input  logic [1:0]   drain_a_halves,
    input  logic [79:0]  drain_a_data,
    input  logic         drain_b_valid,
    input  logic [7:0]   drain_b_address,
    input  logic [1:0]   drain_b_halves,
    input  logic [79:0]  drain_b_data,
    output logic         drain_room,

    input  logic         ingest_valid,
    input  logic [7:0]   ingest_address,
    input  logic         ingest_half,
    input  logic [39:0]  ingest_data,
    output logic         ingest_accept,

    input  logic [4:0]   check_instrument,
    output logic         holds_instrument,
    output logic         request,
    output logic         busy,

    output logic         bank_enable,
    output logic         bank_write,
    output logic [7:0]   bank_address,
    output logic [127:0] bank_write_data,
    input  logic [127:0] bank_read_data
);

    localparam int DEPTH = 4;

    logic [DEPTH-1:0]      entry_valid;
    logic [DEPTH-1:0][7:0] entry_address;
    logic [DEPTH-1:0][1:0] entry_halves;
    logic [DEPTH-1:0][1:0][39:0] entry_data;
    logic [1:0]            head;
    logic [2:0]            count;
    logic                  writing;

    // head entry and bank access
    logic       head_valid;
    logic       head_full;
    logic       write_only;
    logic       start_read;
    logic       complete;

    assign head_valid = entry_valid[head];
    assign head_full = entry_halves[head] == 2'b11;
    // A full head is written alone only while the walker leaves the bank, so that whether the head is written,
    // which decides its merges and the engine's room, follows from registers. A read-modify-write starts only
    // where the next cycle is free too.
    assign write_only = !sweep_active && !writing && head_valid && head_full && !walk_hold;
    assign start_read = !sweep_active && !writing && head_valid && !head_full && !walk_hold && !walk_yield_end;
    assign complete = writing || write_only;
    assign busy = writing;

    // the head takes no merge in the cycle it is written; held by the walker, it merges like any entry
    logic [DEPTH-1:0] mergeable;

    always_comb begin
        for (int i = 0; i < DEPTH; i++) begin
            mergeable[i] = entry_valid[i] && !(2'(i) == head && complete);
        end
    end

    // word matches of the three inputs
    logic [DEPTH-1:0] a_match;
    logic [DEPTH-1:0] b_match;
    logic [DEPTH-1:0] c_match;

    always_comb begin
        for (int i = 0; i < DEPTH; i++) begin
            a_match[i] = drain_a_valid && mergeable[i] && entry_address[i] == drain_a_address;
            b_match[i] = drain_b_valid && mergeable[i] && entry_address[i] == drain_b_address;
            c_match[i] = ingest_valid && mergeable[i] && entry_address[i] == ingest_address;
        end
    end

    logic a_hit;
    logic b_hit;
    logic c_hit;
    logic a_new;
    logic b_new;
    logic c_with_a;
    logic c_with_b;
    logic c_new;

    assign a_hit = |a_match;
    assign b_hit = |b_match;
    assign c_hit = |c_match;
    assign a_new = drain_a_valid && !a_hit;
    assign b_new = drain_b_valid && !b_hit;
    assign c_with_a = drain_a_valid && ingest_address == drain_a_address;
    assign c_with_b = drain_b_valid && ingest_address == drain_b_address;
    assign c_new = ingest_valid && !c_hit && !c_with_a && !c_with_b;

    // room, drained deltas first; the engine takes the drain's part alone, without
    // waiting for the other engines
    logic [2:0] free;
    logic [2:0] drain_needed;
    logic       drain_inputs;
    logic       drain_apply;
    logic [2:0] total_needed;

    // The head being written leaves the queue in this cycle, after a read or alone, so its entry counts as free:
    // the new word takes the slot that the head clears, and the engine does not refuse a word in that cycle.
    assign free = 3'(DEPTH) - count + 3'(complete);
    assign drain_needed = 3'(a_new) + 3'(b_new);
    assign drain_inputs = drain_a_valid || drain_b_valid;
    assign drain_room = drain_needed <= free;
    assign drain_apply = drain_inputs && drain_room;
    assign total_needed = (drain_apply ? drain_needed : 3'd0) + 3'(c_new);
    assign ingest_accept = ingest_valid && (!drain_inputs || drain_room) && total_needed <= free;

    // entry positions of new allocations
    logic [1:0] tail;
    logic [1:0] a_slot;
    logic [1:0] b_slot;
    logic [1:0] c_slot;

    assign tail = head + count[1:0];
    assign a_slot = tail;
    assign b_slot = tail + 2'(a_new);
    assign c_slot = tail + 2'(a_new) + 2'(b_new);

    logic [DEPTH-1:0] a_to;
    logic [DEPTH-1:0] b_to;
    logic [DEPTH-1:0] c_to;
    logic [DEPTH-1:0] allocate;

    always_comb begin
        for (int i = 0; i < DEPTH; i++) begin
            a_to[i] = drain_apply && drain_a_valid && (a_hit ? a_match[i] : a_slot == 2'(i));
            b_to[i] = drain_apply && drain_b_valid && (b_hit ? b_match[i] : b_slot == 2'(i));
            if (c_hit) begin
                c_to[i] = ingest_accept && c_match[i];
            end else if (c_with_a) begin
                c_to[i] = ingest_accept && a_to[i];
            end else if (c_with_b) begin
                c_to[i] = ingest_accept && b_to[i];
            end else begin
                c_to[i] = ingest_accept && c_slot == 2'(i);
            end
            allocate[i] = (a_to[i] && a_new) || (b_to[i] && b_new) || (c_to[i] && c_new);
        end
    end

    // entry update
    logic [DEPTH-1:0][1:0] next_halves;
    logic [DEPTH-1:0][1:0][39:0] next_data;
    logic [DEPTH-1:0][7:0] next_address;
    logic [1:0] ingest_halves;

    assign ingest_halves = ingest_half ? 2'b10 : 2'b01;

    always_comb begin
        for (int i = 0; i < DEPTH; i++) begin
            next_halves[i] = allocate[i] ? 2'b00 : entry_halves[i];
            next_data[i] = entry_data[i];
            next_address[i] = entry_address[i];
            if (a_to[i]) begin
                next_halves[i] = next_halves[i] | drain_a_halves;
                next_address[i] = drain_a_address;
                for (int h = 0; h < 2; h++) begin
                    if (drain_a_halves[h]) begin
                        next_data[i][h] = drain_a_data[40*h +: 40];
                    end
                end
            end
            if (b_to[i]) begin
                next_halves[i] = next_halves[i] | drain_b_halves;
                next_address[i] = drain_b_address;
                for (int h = 0; h < 2; h++) begin
                    if (drain_b_halves[h]) begin
                        next_data[i][h] = drain_b_data[40*h +: 40];
                    end
                end
            end
            if (c_to[i]) begin
                next_halves[i] = next_halves[i] | ingest_halves;
                next_address[i] = ingest_address;
                next_data[i][ingest_half] = ingest_data;
            end
        end
    end

    logic [2:0] allocations;

    always_comb begin
        allocations = 3'd0;
        for (int i = 0; i < DEPTH; i++) begin
            allocations = allocations + 3'(allocate[i]);
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            entry_valid <= '0;
            head <= 2'd0;
            count <= 3'd0;
            writing <= 1'b0;
            request <= 1'b0;
        end else begin
            for (int i = 0; i < DEPTH; i++) begin
                if (allocate[i]) begin
                    entry_valid[i] <= 1'b1;
                end else if (complete && head == 2'(i)) begin
                    entry_valid[i] <= 1'b0;
                end
            end
            head <= head + 2'(complete);
            count <= count - 3'(complete) + allocations;
            writing <= start_read;
            request <= count == 3'(DEPTH) || (drain_inputs && !drain_room) || (ingest_valid && !ingest_accept);
        end
    end

    always_ff @(posedge clk) begin
        entry_halves <= next_halves;
        entry_data <= next_data;
        entry_address <= next_address;
    end

    // bank port: sweep, walker read, then the engine's own access
    logic [127:0] merged;

    always_comb begin
        for (int h = 0; h < 2; h++) begin
            if (entry_halves[head][h]) begin
                merged[64*h +: 64] = {24'b0, entry_data[head][h]};
            end else begin
                merged[64*h +: 64] = bank_read_data[64*h +: 64];
            end
        end
    end

    always_comb begin
        bank_enable = 1'b0;
        bank_write = 1'b0;
        bank_address = entry_address[head];
        bank_write_data = merged;
        if (sweep_active) begin
            bank_enable = 1'b1;
            bank_write = 1'b1;
            bank_address = sweep_address;
            bank_write_data = '0;
        end else if (walk_read) begin
            bank_enable = 1'b1;
            bank_address = walk_address;
        end else if (complete) begin
            bank_enable = 1'b1;
            bank_write = 1'b1;
        end else if (start_read) begin
            bank_enable = 1'b1;
        end
    end

    // walker check: entries of one instrument, the one in its write cycle included
    always_comb begin
        holds_instrument = 1'b0;
        for (int i = 0; i < DEPTH; i++) begin
            if (entry_valid[i] && entry_address[i][7:3] == check_instrument) begin
                holds_instrument = 1'b1;
            end
        end
    end

    // an update that finds the engine empty and the walker elsewhere is written within
    // two cycles, which with the three stages ahead of the engine bounds acceptance to write
    logic alone;
    logic alone_before;
    logic waiting;

    assign alone = ingest_accept && count == 3'd0 && !drain_inputs && !sweep_active;

    always_ff @(posedge clk) begin
        if (reset) begin
            alone_before <= 1'b0;
            waiting <= 1'b0;
        end else begin
            alone_before <= alone;
            waiting <= alone_before && !walk_hold && !walk_yield_end && !complete;
        end
    end

    assert property (@(posedge clk) disable iff (reset) alone_before && !walk_hold && !walk_yield_end
                     |-> start_read || write_only);
    assert property (@(posedge clk) disable iff (reset) waiting |-> complete);

endmodule
