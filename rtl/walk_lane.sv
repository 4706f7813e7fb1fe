module walk_lane #(
    parameter int POSITION = 0,
    parameter int HALF = 0
) (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        load,
    input  logic [39:0] level_word,
    input  logic        side,
    input  logic [1:0]  block,
    input  logic [1:0]  rotation,
    input  logic [23:0] price_base,
    output logic [63:0] record,
    output logic        nonempty
);

    localparam logic [1:0] BANK_POSITION = 2'(POSITION);
    localparam logic       WORD_HALF = 1'(HALF);

    // level number from the bank rotation
    logic [1:0]  position_in_block;
    logic [4:0]  level;
    logic [23:0] price;
    logic [15:0] order_count;
    logic [23:0] quantity;

    assign position_in_block = BANK_POSITION ^ {side, 1'b0} ^ rotation;
    assign level = {block, position_in_block, WORD_HALF};

    // bid below the base, ask above it
    assign price = side ? price_base + 24'(level) + 24'd1 : price_base - 24'(level);

    assign order_count = level_word[39:24];
    assign quantity = level_word[23:0];

    logic lane_clk;

    clock_gate u_lane_gate (
        .clk       (clk),
        .enable    (load),
        .scan_en   (scan_en),
        .gated_clk (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
        record <= {order_count, quantity, price};
        nonempty <= (quantity != 24'd0);
    end

endmodule
