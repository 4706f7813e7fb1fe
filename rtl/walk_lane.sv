module walk_lane #(
    parameter int POSITION = 0,
    parameter int HALF = 0
) (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        load,
    input  logic [63:0] level_word,
    input  logic        side,
    input  logic [1:0]  block,
    input  logic [1:0]  rotation,
    input  logic [23:0] price_base,
    output logic [63:0] record,
    output logic        nonempty
);

endmodule
