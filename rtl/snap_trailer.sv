module snap_trailer #(
    parameter int LANES = 8,
    parameter int RECORDS = 4
) (
    input  logic                   clk,
    input  logic                   reset,

    input  logic                   freeze_pulse,
    input  logic [1:0]             freeze_slot,
    input  logic                   push_valid,
    input  logic [1:0]             push_slot,
    input  logic [31:0]            push_sequence,
    input  logic [2:0][1:0]        slot_state,
    input  logic [2:0][6:0]        slot_instrument,

    input  logic                   desc_valid,
    input  logic [1:0]             desc_kind,
    input  logic                   pack_ready,
    output logic                   walk_ready,

    input  logic                   pipe_valid,
    input  logic [1:0]             pipe_kind,
    input  logic [6:0]             pipe_instrument,
    input  logic [LANES-1:0][63:0] lane_record,
    output logic [26:0]            lane_quantity,

    input  logic                   snapshot_end,
    output logic                   range_ready,
    output logic                   range_none,
    output logic [31:0]            range_first,
    output logic [31:0]            range_last
);

    localparam logic [1:0] FREE = 2'd0;
    localparam logic [1:0] KIND_HEADER = 2'd0;
    localparam int POINTER_BITS = $clog2(RECORDS);
    localparam int COUNT_BITS = $clog2(RECORDS + 1);

    // adder tree over the lanes' quantities; an empty lane holds quantity 0
    always_comb begin
        lane_quantity = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            lane_quantity = lane_quantity + 27'(lane_record[lane][47:24]);
        end
    end

    // first and last queued sequence of each slot since its freeze
    logic [2:0]        queued_any;
    logic [2:0][31:0]  queued_first;
    logic [2:0][31:0]  queued_last;

    always_ff @(posedge clk) begin
        if (reset) begin
            queued_any <= '0;
        end else begin
            for (int t = 0; t < 3; t++) begin
                if (freeze_pulse && freeze_slot == 2'(t)) begin
                    queued_any[t] <= push_valid && push_slot == 2'(t);
                end else if (push_valid && push_slot == 2'(t)) begin
                    queued_any[t] <= 1'b1;
                end
            end
        end
    end

    // a push in the freeze cycle is the first of the new walk
    always_ff @(posedge clk) begin
        for (int t = 0; t < 3; t++) begin
            if (push_valid && push_slot == 2'(t)) begin
                if (!queued_any[t] || (freeze_pulse && freeze_slot == 2'(t))) begin
                    queued_first[t] <= push_sequence;
                end
                queued_last[t] <= push_sequence;
            end
        end
    end

    // Each snapshot takes a record at its header and gives it back when its
    // trailer or abort beat reaches the output. The walker stops while every
    // record is taken, so headers in the read pipeline always find one.
    logic [COUNT_BITS-1:0] reserved;
    logic                  header_issued;
    logic [COUNT_BITS-1:0] reserved_next;

    assign header_issued = desc_valid && desc_kind == KIND_HEADER;
    assign reserved_next = reserved + COUNT_BITS'(header_issued) - COUNT_BITS'(snapshot_end);

    logic room;

    always_ff @(posedge clk) begin
        if (reset) begin
            reserved <= '0;
            room <= 1'b0;
        end else begin
            reserved <= reserved_next;
            room <= reserved_next < COUNT_BITS'(RECORDS);
        end
    end

    assign walk_ready = pack_ready && room;

    // slot of the snapshot whose header enters the packer
    logic       header_in;
    logic [1:0] header_slot;

    assign header_in = pipe_valid && pipe_kind == KIND_HEADER;

    always_comb begin
        header_slot = 2'd0;
        for (int t = 2; t >= 0; t--) begin
            if (slot_state[t] != FREE && slot_instrument[t] == pipe_instrument) begin
                header_slot = 2'(t);
            end
        end
    end

    // records in header order; a record takes its slot's range once the slot is free,
    // which is before the slot can be frozen again
    logic [RECORDS-1:0]           record_valid;
    logic [RECORDS-1:0]           record_done;
    logic [RECORDS-1:0][1:0]      record_slot;
    logic [RECORDS-1:0]           record_none;
    logic [RECORDS-1:0][31:0]     record_first;
    logic [RECORDS-1:0][31:0]     record_last;
    logic [POINTER_BITS-1:0]      head;
    logic [POINTER_BITS-1:0]      tail;

    function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
        return pointer == POINTER_BITS'(RECORDS - 1) ? '0 : pointer + POINTER_BITS'(1);
    endfunction

    always_ff @(posedge clk) begin
        if (reset) begin
            record_valid <= '0;
            record_done <= '0;
            head <= '0;
            tail <= '0;
        end else begin
            for (int r = 0; r < RECORDS; r++) begin
                if (record_valid[r] && !record_done[r] && slot_state[record_slot[r]] == FREE) begin
                    record_done[r] <= 1'b1;
                end
            end
            if (snapshot_end) begin
                record_valid[head] <= 1'b0;
                head <= advance(head);
            end
            if (header_in) begin
                record_valid[tail] <= 1'b1;
                record_done[tail] <= 1'b0;
                tail <= advance(tail);
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int r = 0; r < RECORDS; r++) begin
            if (header_in && tail == POINTER_BITS'(r)) begin
                record_slot[r] <= header_slot;
            end
            if (record_valid[r] && !record_done[r] && slot_state[record_slot[r]] == FREE) begin
                record_none[r] <= !queued_any[record_slot[r]];
                record_first[r] <= queued_any[record_slot[r]] ? queued_first[record_slot[r]] : 32'd0;
                record_last[r] <= queued_any[record_slot[r]] ? queued_last[record_slot[r]] : 32'd0;
            end
        end
    end

    assign range_ready = record_valid[head] && record_done[head];
    assign range_none = record_none[head];
    assign range_first = record_first[head];
    assign range_last = record_last[head];

    // checks are off until the synchronized reset is known
    assert property (@(posedge clk) disable iff (reset !== 1'b0)
        header_in |-> !record_valid[tail] && |{slot_state[0] != FREE && slot_instrument[0] == pipe_instrument,
                                                slot_state[1] != FREE && slot_instrument[1] == pipe_instrument,
                                                slot_state[2] != FREE && slot_instrument[2] == pipe_instrument});
    assert property (@(posedge clk) disable iff (reset !== 1'b0) snapshot_end |-> record_valid[head]);
    assert property (@(posedge clk) disable iff (reset !== 1'b0) reserved <= COUNT_BITS'(RECORDS));

endmodule
