module drain (
    input  logic                clk,
    input  logic                reset,

    input  logic [2:0][1:0]     slot_state,
    input  logic [2:0][6:0]     slot_instrument,

    input  logic [2:0][3:0]     queue_count,
    input  logic [2:0][3:0]     read_position,
    input  logic [2:0]          spill_valid,
    input  logic [2:0][3:0]     spill_position,
    input  logic [2:0][45:0]    spill_delta,
    input  logic                staged_valid,
    input  logic [2:0]          staged_memory,
    input  logic [6:0]          staged_instrument,
    input  logic [45:0]         staged_delta,
    input  logic                last_valid,
    input  logic [2:0]          last_memory,
    input  logic [6:0]          last_instrument,
    input  logic [45:0]         last_delta,

    output logic [7:0]          queue_read_enable,
    output logic [6:0]          queue_read_address,
    input  logic [7:0][63:0]    queue_read_data,

    input  logic                port_valid,
    input  logic [6:0]          port_instrument,

    output logic                pop_valid,
    output logic [1:0]          pop_slot,
    output logic [1:0]          pop_count,
    output logic                pop_spill,
    output logic [2:0]          retire,
    output logic                drain_stalled,

    output logic [15:0]         engine_a_valid,
    output logic [7:0]          engine_a_address,
    output logic [1:0]          engine_a_halves,
    output logic [79:0]         engine_a_data,
    output logic [15:0]         engine_b_valid,
    output logic [7:0]          engine_b_address,
    output logic [1:0]          engine_b_halves,
    output logic [79:0]         engine_b_data,
    input  logic [15:0]         engine_room,
    output logic [15:0]         engine_blocked,

    input  logic [6:0]          check_instrument,
    output logic                drain_holds,
    output logic [6:0]          order_instrument,
    input  logic                dispatch_holds_order
);

    localparam logic [1:0] FREE = 2'd0;
    localparam logic [1:0] DRAIN = 2'd3;

    // slot popped in this cycle, chosen and prefetched in the cycle before
    logic       current_valid;
    logic [1:0] current_slot;
    logic [6:0] instrument;
    logic [3:0] first_position;
    logic [3:0] second_position;
    logic [3:0] available;


    assign first_position = (current_slot[1] ? read_position[2] : (current_slot[0] ? read_position[1] : read_position[0]));
    assign second_position = first_position + 4'd1;
    assign available = (current_slot[1] ? queue_count[2] : (current_slot[0] ? queue_count[1] : queue_count[0]));

    // output buffer: stage 0 goes to the engines, stage 1 takes pops while stage 0 waits;
    // bank position and word address are decoded as a stage is loaded
    logic [1:0]       stage0_valid;
    logic [1:0][45:0] stage0_delta;
    logic [1:0][1:0]  stage0_position;
    logic [1:0][7:0]  stage0_address;
    logic             stage0_same;
    logic [6:0]       stage0_instrument;
    logic [1:0]       stage1_valid;
    logic [1:0][45:0] stage1_delta;
    logic [1:0][1:0]  stage1_position;
    logic [1:0][7:0]  stage1_address;
    logic             stage1_same;
    logic [6:0]       stage1_instrument;

    logic        can_pop;
    logic        order_wait;
    logic [1:0]  current_state;
    logic        current_spill;
    logic [3:0]  current_spill_position;
    logic [45:0] current_spill_delta;

    assign current_state = (current_slot[1] ? slot_state[2] : (current_slot[0] ? slot_state[1] : slot_state[0]));
    assign current_spill = (current_slot[1] ? spill_valid[2] : (current_slot[0] ? spill_valid[1] : spill_valid[0]));
    assign current_spill_position = (current_slot[1] ? spill_position[2] : (current_slot[0] ? spill_position[1] : spill_position[0]));
    assign current_spill_delta = (current_slot[1] ? spill_delta[2] : (current_slot[0] ? spill_delta[1] : spill_delta[0]));
    assign can_pop = current_valid && current_state == DRAIN && !(|stage1_valid) && !order_wait;
    assign drain_stalled = |stage1_valid;
    assign pop_count = !can_pop ? 2'd0 : (available >= 4'd2 ? 2'd2 : available[1:0]);
    assign pop_valid = pop_count != 2'd0;
    assign pop_slot = current_slot;

    // delta at a position: spill register, write stage, last write, or the memory
    logic [1:0][45:0] popped;
    logic [1:0]       spill_hit;

    always_comb begin
        for (int n = 0; n < 2; n++) begin
            logic [3:0] position;
            logic [2:0] memory;
            position = (n == 0) ? first_position : second_position;
            memory = position[2:0];
            spill_hit[n] = current_spill && current_spill_position == position;
            if (spill_hit[n]) begin
                popped[n] = current_spill_delta;
            end else if (staged_valid && staged_memory == memory && staged_instrument == instrument) begin
                popped[n] = staged_delta;
            end else if (last_valid && last_memory == memory && last_instrument == instrument) begin
                popped[n] = last_delta;
            end else begin
                popped[n] = queue_read_data[memory][45:0];
            end
        end
    end

    assign pop_spill = (pop_count != 2'd0 && spill_hit[0]) || (pop_count == 2'd2 && spill_hit[1]);

    // unfreeze once the last delta has left the queue; later updates follow it to the book
    logic [2:0][3:0] count_after;

    always_comb begin
        for (int t = 0; t < 3; t++) begin
            count_after[t] = queue_count[t] - ((pop_slot == 2'(t)) ? 4'(pop_count) : 4'd0);
            retire[t] = slot_state[t] == DRAIN && count_after[t] == 4'd0;
        end
    end

    // next slot: a full one, the current one, the lowest, and only when no slot drains one about to
    // overflow, so that a held overflow never keeps a draining slot from its pops
    logic [2:0] likely;
    logic [2:0] eligible;
    logic [2:0] full;
    logic       next_valid;
    logic [1:0] next_slot;

    always_comb begin
        for (int t = 0; t < 3; t++) begin
            likely[t] = slot_state[t] != FREE && slot_state[t] != DRAIN && queue_count[t] == 4'd8
                     && !spill_valid[t] && port_valid && port_instrument == slot_instrument[t];
            eligible[t] = slot_state[t] == DRAIN && count_after[t] != 4'd0;
            full[t] = eligible[t] && count_after[t] >= 4'd8;
        end
    end

    always_comb begin
        next_valid = 1'b1;
        next_slot = current_slot;
        if (|full) begin
            next_slot = full[0] ? 2'd0 : (full[1] ? 2'd1 : 2'd2);
        end else if (current_valid && (current_slot[1] ? eligible[2] : (current_slot[0] ? eligible[1] : eligible[0]))) begin
            next_slot = current_slot;
        end else if (|eligible) begin
            next_slot = eligible[0] ? 2'd0 : (eligible[1] ? 2'd1 : 2'd2);
        end else if (|likely) begin
            next_slot = likely[0] ? 2'd0 : (likely[1] ? 2'd1 : 2'd2);
        end else begin
            next_valid = 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            current_valid <= 1'b0;
            current_slot <= 2'd0;
            order_wait <= 1'b0;
        end else begin
            current_valid <= next_valid;
            current_slot <= next_slot;
            order_wait <= dispatch_holds_order;
        end
    end

    // prefetch of the next two positions; a read of the word being written is left out
    logic [2:0] next_memory;
    logic [6:0] next_instrument;

    logic [2:0] next_read_position;

    assign next_read_position = next_slot[1] ? read_position[2][2:0] : (next_slot[0] ? read_position[1][2:0] : read_position[0][2:0]);
    assign next_memory = next_read_position + ((next_slot == current_slot) ? 3'(pop_count) : 3'd0);
    assign next_instrument = (next_slot[1] ? slot_instrument[2] : (next_slot[0] ? slot_instrument[1] : slot_instrument[0]));
    assign queue_read_address = next_instrument;

    // a walk dropped or aborted before its reads drains at once, so an older book-bound
    // update of the instrument may still wait ahead of its engine; no new one can join it
    // while the instrument is frozen, so a check one cycle ahead is enough
    assign order_instrument = next_instrument;

    // the slot's instrument cannot change while it is served, so it is kept from the prefetch
    always_ff @(posedge clk) begin
        instrument <= next_instrument;
    end

    always_comb begin
        for (int m = 0; m < 8; m++) begin
            queue_read_enable[m] = next_valid && (3'(m) == next_memory || 3'(m) == next_memory + 3'd1)
                                && !(staged_valid && staged_memory == 3'(m) && staged_instrument == next_instrument);
        end
    end

    // decode of the popped pair; a pair on one word becomes one entry
    logic [1:0][1:0] popped_position;
    logic [1:0][7:0] popped_address;
    logic            popped_same;

    always_comb begin
        for (int n = 0; n < 2; n++) begin
            popped_position[n] = popped[n][43:42] ^ {popped[n][40], 1'b0} ^ instrument[3:2];
            popped_address[n] = {instrument[6:2], popped[n][40], popped[n][45:44]};
        end
    end

    assign popped_same = pop_count == 2'd2 && popped_position[0] == popped_position[1] && popped_address[0] == popped_address[1];

    // each engine takes its part when it has room, and the rest waits in stage 0
    logic [3:0] a_engine;
    logic [3:0] b_engine;
    logic       a_delivered;
    logic       b_delivered;
    logic [1:0] stage0_left;
    logic       stage0_free;

    assign a_engine = {stage0_instrument[1:0], stage0_position[0]};
    assign b_engine = {stage0_instrument[1:0], stage0_position[1]};
    assign a_delivered = stage0_valid[0] && engine_room[a_engine];
    assign b_delivered = stage0_valid[1] && (stage0_same ? engine_room[a_engine] : engine_room[b_engine]);
    assign stage0_left = stage0_valid & ~{b_delivered, a_delivered};
    assign stage0_free = stage0_left == 2'b00;

    always_ff @(posedge clk) begin
        if (reset) begin
            stage0_valid <= 2'b00;
            stage1_valid <= 2'b00;
        end else if (stage0_free) begin
            stage0_valid <= (|stage1_valid) ? stage1_valid : {pop_count == 2'd2, pop_valid};
            stage1_valid <= (|stage1_valid) ? {pop_count == 2'd2, pop_valid} : 2'b00;
        end else begin
            stage0_valid <= stage0_left;
            if (pop_valid) begin
                stage1_valid <= {pop_count == 2'd2, 1'b1};
            end
        end
    end

    always_ff @(posedge clk) begin
        if (stage0_free && |stage1_valid) begin
            stage0_delta <= stage1_delta;
            stage0_position <= stage1_position;
            stage0_address <= stage1_address;
            stage0_same <= stage1_same;
            stage0_instrument <= stage1_instrument;
        end else if (stage0_free) begin
            stage0_delta <= popped;
            stage0_position <= popped_position;
            stage0_address <= popped_address;
            stage0_same <= popped_same;
            stage0_instrument <= instrument;
        end
        if (pop_valid && !(stage0_free && !(|stage1_valid))) begin
            stage1_delta <= popped;
            stage1_position <= popped_position;
            stage1_address <= popped_address;
            stage1_same <= popped_same;
            stage1_instrument <= instrument;
        end
    end

    // engine entries of stage 0
    logic a_half;
    logic b_half;

    assign a_half = stage0_delta[0][41];
    assign b_half = stage0_delta[1][41];

    always_comb begin
        engine_a_address = stage0_address[0];
        engine_a_halves = a_half ? 2'b10 : 2'b01;
        engine_a_data = {2{stage0_delta[0][39:0]}};
        if (stage0_same && stage0_valid[1]) begin
            engine_a_halves = engine_a_halves | (b_half ? 2'b10 : 2'b01);
            if (b_half)
                engine_a_data[79:40] = stage0_delta[1][39:0];
            else
                engine_a_data[39:0] = stage0_delta[1][39:0];
        end
        engine_b_address = stage0_address[1];
        engine_b_halves = b_half ? 2'b10 : 2'b01;
        engine_b_data = {2{stage0_delta[1][39:0]}};
    end

    always_comb begin
        for (int e = 0; e < 16; e++) begin
            engine_a_valid[e] = stage0_valid[0] && a_engine == 4'(e);
            engine_b_valid[e] = stage0_valid[1] && !stage0_same && b_engine == 4'(e);
        end
    end

    // ingest waits behind deltas still in stage 1
    always_comb begin
        for (int e = 0; e < 16; e++) begin
            engine_blocked[e] = (stage1_valid[0] && {stage1_instrument[1:0], stage1_position[0]} == 4'(e))
                             || (stage1_valid[1] && {stage1_instrument[1:0], stage1_position[1]} == 4'(e));
        end
    end

    assign drain_holds = (|stage0_valid && stage0_instrument == check_instrument)
                      || (|stage1_valid && stage1_instrument == check_instrument);

endmodule
