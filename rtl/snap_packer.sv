module snap_packer #(
    parameter int LANES = 8,
    parameter int REVISION = 0
) (
    input  logic                        clk,
    input  logic                        reset,
    input  logic                        scan_en,

    input  logic                        desc_valid,

    input  logic                        pipe_valid,
    input  logic [1:0]                  pipe_kind,
    input  logic [6:0]                  pipe_instrument,
    input  logic [31:0]                 pipe_sequence,
    input  logic [23:0]                 pipe_price_base,
    input  logic                        pipe_rewalk,
    input  logic                        pipe_side,
    input  logic                        pipe_last,
    input  logic [1:0]                  pipe_rotation,
    input  logic [7:0]                  pipe_pass,
    input  logic [LANES-1:0][63:0]      lane_record,
    input  logic [LANES-1:0]            lane_nonempty,

    output logic                        pack_ready,

    output logic                        snap_valid,
    input  logic                        snap_ready,
    output logic [511:0]                snap_data,
    output logic [1:0]                  snap_kind,
    output logic                        snap_side,
    output logic [3:0]                  snap_count,
    output logic                        snap_last,

    output logic                        stream_stalled,
    output logic                        snap_done,
    output logic                        abort_sent,

    input  logic [26:0]                 lane_quantity,
    output logic                        snapshot_end,
    input  logic                        range_ready,
    input  logic                        range_none,
    input  logic [31:0]                 range_first,
    input  logic [31:0]                 range_last
);

    localparam logic [1:0] KIND_HEADER = 2'd0;
    localparam logic [1:0] KIND_DATA = 2'd1;
    localparam logic [1:0] KIND_TRAILER = 2'd2;
    localparam logic [1:0] KIND_ABORT = 2'd3;

    // A descriptor holds a credit from its issue until its beat leaves the
    // port. Six cover the round trip through the three pipeline stages, the
    // held beat and the output register, so a ready consumer sees no bubble.
    // A trailer holds no credit but can keep the output register, so its store
    // takes one beat more, and TRAILER_BUFFER more credits let the walker run
    // on while a trailer waits for its drain.
    localparam int TRAILER_BUFFER = 4;
    localparam int CREDITS = REVISION == 0 ? 6 : 6 + TRAILER_BUFFER;
    localparam int STORE_DEPTH = REVISION == 0 ? CREDITS - 2 : CREDITS - 1;
    localparam int POINTER_BITS = $clog2(STORE_DEPTH);
    localparam int COUNT_BITS = $clog2(STORE_DEPTH + 1);
    localparam int CREDIT_BITS = $clog2(CREDITS + 1);

    typedef struct packed {
        logic [1:0]   kind;
        logic         side;
        logic [3:0]   count;
        logic [511:0] data;
    } beat_t;

    // level order: level o of the block sits in lane 2 * (o[2:1] ^ swap) + o[0]
    logic [1:0] swap;

    assign swap = {pipe_side, 1'b0} ^ pipe_rotation;

    // Slot r takes the r-th non-empty level, picked straight from its lane.
    // The picks are formed for all four swaps from the empty flags alone and
    // the swap selects one set last, so the counting never waits for it.
    logic [3:0][7:0][7:0] pick_by_swap;
    logic [7:0][7:0]      pick;
    logic [3:0]           record_count;

    always_comb begin
        for (int variant = 0; variant < 4; variant++) begin
            logic [7:0]      level_nonempty;
            logic [7:0][7:0] slot_before;
            logic [7:0]      running;
            for (int level = 0; level < 8; level++) begin
                level_nonempty[level] = lane_nonempty[{2'(level / 2) ^ 2'(variant), 1'(level % 2)}];
            end
            // one-hot slot of each level, shifted past every non-empty level below it
            running = 8'd1;
            for (int level = 0; level < 8; level++) begin
                slot_before[level] = running;
                running = level_nonempty[level] ? running << 1 : running;
            end
            for (int slot = 0; slot < 8; slot++) begin
                for (int lane = 0; lane < 8; lane++) begin
                    pick_by_swap[variant][slot][lane] = lane_nonempty[lane]
                        && slot_before[{2'(lane / 2) ^ 2'(variant), 1'(lane % 2)}][slot];
                end
            end
        end
    end

    assign pick = pick_by_swap[swap];

    always_comb begin
        record_count = 4'd0;
        for (int lane = 0; lane < 8; lane++) begin
            record_count = record_count + 4'(lane_nonempty[lane]);
        end
    end

    // The held beat keeps the lane records as they came with their pick
    // matrix, and is compacted on its way to the output store. That keeps
    // the wide select out of the stage that counts the non-empty levels.
    typedef struct packed {
        logic [1:0]       kind;
        logic [3:0]       count;
        logic             side;
        logic [7:0][7:0]  pick;
        logic [511:0]     data;
    } held_t;

    // beat built from the descriptor at the packer input
    logic  is_header;
    logic  is_read;
    logic  is_abort;
    logic  has_data;
    logic  new_beat;
    logic  read_ends_empty;
    logic  new_beat_final;
    held_t incoming;

    assign is_header = pipe_valid && pipe_kind == KIND_HEADER;
    assign is_read = pipe_valid && pipe_kind == KIND_DATA;
    assign is_abort = pipe_valid && pipe_kind == KIND_ABORT;
    assign has_data = |lane_nonempty;
    assign new_beat = is_header || is_abort || (is_read && has_data);
    assign read_ends_empty = is_read && pipe_last && !has_data;
    assign new_beat_final = is_abort || (is_read && pipe_last);

    always_comb begin
        incoming.kind = pipe_kind;
        incoming.side = 1'b0;
        incoming.count = 4'd0;
        incoming.data = '0;
        for (int slot = 0; slot < 8; slot++) begin
            incoming.pick[slot] = 8'(1) << slot;
        end
        if (is_read) begin
            incoming.side = pipe_side;
            incoming.count = record_count;
            incoming.pick = pick;
            incoming.data = lane_record;
        end else if (is_abort) begin
            incoming.data[6:0] = pipe_instrument;
        end else begin
            incoming.data[6:0] = pipe_instrument;
            incoming.data[39:8] = pipe_sequence;
            incoming.data[63:40] = pipe_price_base;
            incoming.data[64] = pipe_rewalk;
            incoming.data[72:65] = pipe_pass;
        end
    end

    // The newest beat is held until the next beat or the end of its
    // snapshot shows whether it is the last one.
    logic  held_valid;
    logic  held_final;
    held_t held;
    logic  push;
    logic  push_last;
    logic  output_full;

    assign push = held_valid && (new_beat || read_ends_empty || (held_final && !output_full));
    assign push_last = held_final || read_ends_empty;

    always_ff @(posedge clk) begin
        if (reset) begin
            held_valid <= 1'b0;
            held_final <= 1'b0;
        end else if (new_beat) begin
            held_valid <= 1'b1;
            held_final <= new_beat_final;
        end else if (push) begin
            held_valid <= 1'b0;
            held_final <= 1'b0;
        end
    end

    logic held_clk;

    clock_gate u_held_gate (
        .clk       (clk),
        .enable    (new_beat),
        .scan_en   (scan_en),
        .gated_clk (held_clk)
    );

    always_ff @(posedge held_clk) begin
        held <= incoming;
    end

    // compaction: slot r takes the lane that its pick row names, or zero
    beat_t compacted;

    always_comb begin
        compacted.kind = held.kind;
        compacted.side = held.side;
        compacted.count = held.count;
        compacted.data = '0;
        for (int slot = 0; slot < 8; slot++) begin
            for (int lane = 0; lane < 8; lane++) begin
                compacted.data[64 * slot +: 64] = compacted.data[64 * slot +: 64]
                                                  | ({64{held.pick[slot][lane]}} & held.data[64 * lane +: 64]);
            end
        end
    end

    // output register in front of a small circular store
    logic                            out_valid;
    logic [1:0]                      out_kind;
    logic                            out_side;
    logic [3:0]                      out_count;
    logic                            out_last;
    logic [511:0]                    out_data;
    beat_t                           out_next;
    logic                            out_next_last;
    logic [STORE_DEPTH-1:0]          store_last;
    beat_t [STORE_DEPTH-1:0]         store;
    logic [POINTER_BITS-1:0]         store_head;
    logic [POINTER_BITS-1:0]         store_tail;
    logic [COUNT_BITS-1:0]           store_count;
    logic                            store_empty;
    logic                            pop;
    logic                            out_free;
    logic                            beat_free;
    logic                            beat_load;
    logic                            out_load;
    logic                            store_write;
    logic                            store_read;

    // trailer revision: a trailer follows the beat that ends a complete snapshot
    logic                            trailer_due;
    logic                            trailer_load;
    logic                            out_trailer;
    logic [511:0]                    trailer_data;
    logic [26:0]                     held_quantity;
    logic [STORE_DEPTH-1:0][26:0]    store_quantity;

    function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
        return pointer == POINTER_BITS'(STORE_DEPTH - 1) ? '0 : pointer + POINTER_BITS'(1);
    endfunction

    assign snap_valid = out_valid && !reset;
    assign pop = snap_valid && snap_ready;
    assign store_empty = store_count == '0;
    assign output_full = out_valid && store_count == COUNT_BITS'(STORE_DEPTH);
    assign out_free = !out_valid || pop;
    assign beat_free = out_free && !trailer_due;
    assign beat_load = beat_free && (!store_empty || push);
    assign out_load = beat_load || trailer_load;
    assign store_read = beat_free && !store_empty;
    assign store_write = push && !(beat_free && store_empty);

    // next count for a beat taken or not, so that snap_ready only selects
    logic [1:0][COUNT_BITS-1:0] count_after;

    always_comb begin
        for (int taken = 0; taken < 2; taken++) begin
            logic free;
            logic read;
            logic write;
            free = (!out_valid || taken != 0) && !trailer_due;
            read = free && !store_empty;
            write = push && !(free && store_empty);
            count_after[taken] = store_count;
            if (write && !read) begin
                count_after[taken] = store_count + COUNT_BITS'(1);
            end else if (read && !write) begin
                count_after[taken] = store_count - COUNT_BITS'(1);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            out_valid <= 1'b0;
        end else if (out_load) begin
            out_valid <= 1'b1;
        end else if (pop) begin
            out_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            store_head <= '0;
            store_tail <= '0;
            store_count <= '0;
        end else begin
            if (store_read) begin
                store_head <= advance(store_head);
            end
            if (store_write) begin
                store_tail <= advance(store_tail);
            end
            store_count <= count_after[pop];
        end
    end

    // last flags travel beside the gated payload registers
    always_ff @(posedge clk) begin
        if (store_write) begin
            store_last[store_tail] <= push_last;
        end
    end

    assign out_next = store_empty ? compacted : store[store_head];
    assign out_next_last = store_empty ? push_last : store_last[store_head];

    // beat qualifiers are reset so that they are never unknown at the port
    always_ff @(posedge clk) begin
        if (reset) begin
            out_kind <= KIND_HEADER;
            out_side <= 1'b0;
            out_count <= 4'd0;
            out_last <= 1'b0;
        end else if (out_load && trailer_due) begin
            out_kind <= KIND_TRAILER;
            out_side <= 1'b0;
            out_count <= 4'd0;
            out_last <= 1'b1;
        end else if (out_load) begin
            out_kind <= out_next.kind;
            out_side <= out_next.side;
            out_count <= out_next.count;
            out_last <= out_next_last && (REVISION == 0 || out_next.kind == KIND_ABORT);
        end
    end

    // The gates open on what could load and snap_ready only selects the data. A gate enable behind snap_ready
    // would meet the early clock of the gate cell and miss setup by about 50 ps.
    logic out_clk;
    logic out_gate_enable;

    assign out_gate_enable = !store_empty || push || trailer_due;

    clock_gate u_out_gate (
        .clk       (clk),
        .enable    (out_gate_enable),
        .scan_en   (scan_en),
        .gated_clk (out_clk)
    );

    always_ff @(posedge out_clk) begin
        if (out_load) begin
            out_data <= trailer_due ? trailer_data : out_next.data;
        end
    end

    for (genvar entry = 0; entry < STORE_DEPTH; entry++) begin : g_store
        logic entry_clk;
        logic entry_write;

        // a beat that goes straight to the output is also written to the free tail entry, which nothing reads
        assign entry_write = push && store_tail == POINTER_BITS'(entry);

        clock_gate u_entry_gate (
            .clk       (clk),
            .enable    (entry_write),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        beat_t payload;

        always_ff @(posedge entry_clk) begin
            payload <= compacted;
        end

        assign store[entry] = payload;

        // trailer revision: the sum of the beat's quantities
        if (REVISION == 0) begin : g_no_quantity
            assign store_quantity[entry] = '0;
        end else begin : g_quantity
            logic [26:0] quantity;

            always_ff @(posedge entry_clk) begin
                quantity <= held_quantity;
            end

            assign store_quantity[entry] = quantity;
        end
    end

    assign snap_data = out_data;
    assign snap_kind = out_kind;
    assign snap_side = out_side;
    assign snap_count = out_count;
    assign snap_last = out_last;

    if (REVISION == 0) begin : g_no_trailer
        assign trailer_due = 1'b0;
        assign trailer_load = 1'b0;
        assign out_trailer = 1'b0;
        assign trailer_data = '0;
        assign snapshot_end = 1'b0;
        assign held_quantity = '0;
    end else begin : g_trailer
        // each beat carries the sum of its lanes' quantities beside its payload
        logic [26:0] out_next_quantity;

        always_ff @(posedge held_clk) begin
            held_quantity <= is_read ? lane_quantity : 27'd0;
        end

        assign out_next_quantity = store_empty ? held_quantity : store_quantity[store_head];

        // side totals over the data beats sent, cleared by the header
        logic [31:0] bid_quantity;
        logic [31:0] ask_quantity;
        logic [7:0]  bid_levels;
        logic [7:0]  ask_levels;

        always_ff @(posedge clk) begin
            if (reset) begin
                bid_quantity <= '0;
                ask_quantity <= '0;
                bid_levels <= '0;
                ask_levels <= '0;
            end else if (beat_load && out_next.kind == KIND_HEADER) begin
                bid_quantity <= '0;
                ask_quantity <= '0;
                bid_levels <= '0;
                ask_levels <= '0;
            end else if (beat_load && out_next.kind == KIND_DATA) begin
                if (out_next.side) begin
                    ask_quantity <= ask_quantity + 32'(out_next_quantity);
                    ask_levels <= ask_levels + 8'(out_next.count);
                end else begin
                    bid_quantity <= bid_quantity + 32'(out_next_quantity);
                    bid_levels <= bid_levels + 8'(out_next.count);
                end
            end
        end

        // The trailer waits in trailer_due until the drain of its snapshot has ended.
        // While it waits only the trailer can load, so trailer_due selects the
        // output data and snap_ready stays on the load enables alone.
        always_ff @(posedge clk) begin
            if (reset) begin
                trailer_due <= 1'b0;
                out_trailer <= 1'b0;
                snapshot_end <= 1'b0;
            end else begin
                if (trailer_load) begin
                    trailer_due <= 1'b0;
                end else if (beat_load && out_next_last && out_next.kind != KIND_ABORT) begin
                    trailer_due <= 1'b1;
                end
                if (out_load) begin
                    out_trailer <= trailer_due;
                end
                snapshot_end <= trailer_load || (beat_load && out_next.kind == KIND_ABORT);
            end
        end

        assign trailer_load = trailer_due && out_free && range_ready;

        always_comb begin
            trailer_data = '0;
            trailer_data[31:0] = bid_quantity;
            trailer_data[63:32] = ask_quantity;
            trailer_data[71:64] = bid_levels;
            trailer_data[79:72] = ask_levels;
            trailer_data[111:80] = range_first;
            trailer_data[143:112] = range_last;
            trailer_data[144] = range_none;
        end
    end

    // credits: a descriptor without a beat returns its own at once
    // and a beat taken at the port returns one late in the cycle
    logic [CREDIT_BITS-1:0] credits_used;
    logic [CREDIT_BITS-1:0] credits_held;
    logic                   read_without_beat;
    logic                   credit_back;

    assign read_without_beat = is_read && !has_data;
    assign credits_held = credits_used + CREDIT_BITS'(desc_valid) - CREDIT_BITS'(read_without_beat);
    assign credit_back = pop && !out_trailer;

    always_ff @(posedge clk) begin
        if (reset) begin
            credits_used <= '0;
            pack_ready <= 1'b0;
        end else if (credit_back) begin
            credits_used <= credits_held - CREDIT_BITS'(1);
            pack_ready <= credits_held <= CREDIT_BITS'(CREDITS);
        end else begin
            credits_used <= credits_held;
            pack_ready <= credits_held < CREDIT_BITS'(CREDITS);
        end
    end

    // status for the walker and the counters
    always_ff @(posedge clk) begin
        if (reset) begin
            stream_stalled <= 1'b0;
            snap_done <= 1'b0;
            abort_sent <= 1'b0;
        end else begin
            stream_stalled <= snap_valid && !snap_ready;
            snap_done <= pop && out_last && out_kind != KIND_ABORT;
            abort_sent <= pop && out_kind == KIND_ABORT;
        end
    end

    // checks are off until the synchronized reset is known, which takes its first edges
    assert property (@(posedge clk) disable iff (reset !== 1'b0) desc_valid |-> pack_ready);
    assert property (@(posedge clk) disable iff (reset !== 1'b0) !(store_write && store_count == COUNT_BITS'(STORE_DEPTH)));
    assert property (@(posedge clk) disable iff (reset !== 1'b0) read_ends_empty |-> held_valid);

endmodule
