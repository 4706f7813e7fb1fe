module steer (
    input  logic             clk,
    input  logic             reset,

    input  logic             port_valid,
    input  logic [84:0]      port_data,
    output logic             port_take,

    input  logic [2:0][1:0]  slot_state,
    input  logic [2:0][6:0]  slot_instrument,
    input  logic [2:0]       slot_rewalk,
    input  logic [2:0]       slot_header,
    input  logic             freeze_pulse,
    input  logic [1:0]       freeze_slot,
    input  logic [6:0]       freeze_instrument,

    input  logic [2:0][3:0]  queue_count,
    input  logic [2:0]       spill_valid,
    input  logic             pop_valid,
    input  logic [1:0]       pop_slot,
    input  logic [1:0]       pop_count,
    input  logic             pop_spill,
    input  logic             drain_stalled,

    input  logic             stream_stalled,

    output logic             sequence_write,
    output logic [6:0]       sequence_instrument,
    output logic [31:0]      sequence_value,

    output logic             push_valid,
    output logic             push_spill,
    output logic [1:0]       push_slot,
    output logic [6:0]       push_instrument,
    output logic [45:0]      push_delta,

    output logic [2:0]       overflow,
    output logic             ingest_held,

    output logic             dispatch_valid,
    output logic [3:0]       dispatch_engine,
    output logic [7:0]       dispatch_address,
    output logic             dispatch_half,
    output logic [39:0]      dispatch_data,
    input  logic             dispatch_accept,

    input  logic [6:0]       check_instrument,
    output logic             dispatch_holds,
    input  logic [6:0]       drain_instrument,
    output logic             dispatch_holds_drained
);

    localparam logic [1:0] FREE = 2'd0;
    localparam logic [1:0] WALKING = 2'd2;
    localparam logic [1:0] DRAIN = 2'd3;

    // update fields
    logic [6:0]  instrument;
    logic        side;
    logic [4:0]  level;
    logic [23:0] quantity;
    logic [15:0] order_count;
    logic [31:0] sequence_number;

    assign instrument = port_data[6:0];
    assign side = port_data[7];
    assign level = port_data[12:8];
    assign quantity = port_data[36:13];
    assign order_count = port_data[52:37];
    assign sequence_number = port_data[84:53];

    // freeze lookup
    logic [2:0] slot_match;
    logic       new_match;
    logic       frozen;
    logic [1:0] slot;

    always_comb begin
        for (int t = 0; t < 3; t++) begin
            slot_match[t] = slot_state[t] != FREE && slot_instrument[t] == instrument;
        end
    end

    assign new_match = freeze_pulse && freeze_instrument == instrument;
    assign frozen = |slot_match || new_match;

    always_comb begin
        if (new_match) begin
            slot = freeze_slot;
        end else if (slot_match[1]) begin
            slot = 2'd1;
        end else if (slot_match[2]) begin
            slot = 2'd2;
        end else begin
            slot = 2'd0;
        end
    end

    // queue state after this cycle's pops
    logic [3:0] pops;
    logic [3:0] count_after;
    logic       spill_after;
    logic [1:0] state;
    logic       draining;

    assign pops = (pop_valid && pop_slot == slot) ? 4'(pop_count) : 4'd0;
    assign count_after = new_match ? 4'd0 : (slot[1] ? queue_count[2] : (slot[0] ? queue_count[1] : queue_count[0])) - pops;
    assign spill_after = !new_match && (slot[1] ? spill_valid[2] : (slot[0] ? spill_valid[1] : spill_valid[0])) && !(pop_valid && pop_spill && pop_slot == slot);
    assign state = new_match ? 2'd1 : (slot[1] ? slot_state[2] : (slot[0] ? slot_state[1] : slot_state[0]));
    assign draining = state == DRAIN;

    // decision
    logic to_book;
    logic to_memory;
    logic to_spill;
    logic spill_case;
    logic heading;
    logic rewalking;
    logic rewalk_hold;
    logic queue_stall;
    logic skid_full;
    logic fire;

    assign to_book = !frozen || (draining && count_after == 4'd0);
    assign to_memory = !to_book && count_after <= 4'd7;
    assign spill_case = !to_book && count_after == 4'd8 && !spill_after;
    // a rewalk's overflow holds ingest from its header's cycle to its last read while the stream accepts, so that
    // the rewalk completes
    assign heading = slot[1] ? slot_header[2] : (slot[0] ? slot_header[1] : slot_header[0]);
    assign rewalking = slot[1] ? slot_rewalk[2] : (slot[0] ? slot_rewalk[1] : slot_rewalk[0]);
    assign rewalk_hold = spill_case && (state == WALKING || heading) && rewalking && !stream_stalled;
    assign to_spill = spill_case && !rewalk_hold;
    // a draining queue only grows while the drain runs, so that it always empties
    assign queue_stall = (!to_book && !to_memory && !to_spill) || (!to_book && draining && drain_stalled);
    assign fire = port_valid && !skid_full && !queue_stall;
    assign port_take = fire;
    assign ingest_held = port_valid && rewalk_hold;

    // sequence write of every accepted update
    assign sequence_write = fire;
    assign sequence_instrument = instrument;
    assign sequence_value = sequence_number;

    // queue push
    logic [45:0] delta;

    assign delta = {level, side, order_count, quantity};
    assign push_valid = fire && (to_memory || to_spill);
    assign push_spill = to_spill;
    assign push_slot = slot;
    assign push_instrument = instrument;
    assign push_delta = delta;

    always_comb begin
        for (int t = 0; t < 3; t++) begin
            overflow[t] = fire && to_spill && slot == 2'(t);
        end
    end

    // book dispatch, a head register and a skid register
    logic [3:0]  book_engine;
    logic [7:0]  book_address;
    logic        book_fire;

    assign book_engine = {instrument[1:0], level[2:1] ^ {side, 1'b0} ^ instrument[3:2]};
    assign book_address = {instrument[6:2], side, level[4:3]};
    assign book_fire = fire && to_book;

    logic        head_valid;
    logic [3:0]  head_engine;
    logic [7:0]  head_address;
    logic        head_half;
    logic [39:0] head_data;
    logic        skid_valid;
    logic [3:0]  skid_engine;
    logic [7:0]  skid_address;
    logic        skid_half;
    logic [39:0] skid_data;
    logic        head_free;

    assign skid_full = skid_valid;
    assign head_free = !head_valid || dispatch_accept;

    always_ff @(posedge clk) begin
        if (reset) begin
            head_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else if (head_free) begin
            head_valid <= skid_valid || book_fire;
            skid_valid <= skid_valid && book_fire;
        end else begin
            skid_valid <= skid_valid || book_fire;
        end
    end

    always_ff @(posedge clk) begin
        if (head_free && skid_valid) begin
            head_engine <= skid_engine;
            head_address <= skid_address;
            head_half <= skid_half;
            head_data <= skid_data;
        end else if (head_free) begin
            head_engine <= book_engine;
            head_address <= book_address;
            head_half <= level[0];
            head_data <= {order_count, quantity};
        end
        if (book_fire && !(head_free && !skid_valid)) begin
            skid_engine <= book_engine;
            skid_address <= book_address;
            skid_half <= level[0];
            skid_data <= {order_count, quantity};
        end
    end

    assign dispatch_valid = head_valid;
    assign dispatch_engine = head_engine;
    assign dispatch_address = head_address;
    assign dispatch_half = head_half;
    assign dispatch_data = head_data;

    // book-bound updates still ahead of the engines
    assign dispatch_holds = (head_valid && {head_address[7:3], head_engine[3:2]} == check_instrument)
                         || (skid_valid && {skid_address[7:3], skid_engine[3:2]} == check_instrument);
    assign dispatch_holds_drained = (head_valid && {head_address[7:3], head_engine[3:2]} == drain_instrument)
                                 || (skid_valid && {skid_address[7:3], skid_engine[3:2]} == drain_instrument);

endmodule
