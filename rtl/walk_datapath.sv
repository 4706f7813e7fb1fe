module walk_datapath #(
    parameter int LANES = 8
) (
    input  logic                        clk,
    input  logic                        reset,
    input  logic                        scan_en,

    input  logic                        desc_valid,
    input  logic [1:0]                  desc_kind,
    input  logic [6:0]                  desc_instrument,
    input  logic [31:0]                 desc_sequence,
    input  logic [23:0]                 desc_price_base,
    input  logic                        desc_rewalk,
    input  logic                        desc_side,
    input  logic [1:0]                  desc_block,
    input  logic                        desc_last,
    input  logic [1:0]                  desc_rotation,

    input  logic [3:0][3:0][127:0]      bank_read_data,

    output logic                        pipe_valid,
    output logic [1:0]                  pipe_kind,
    output logic [6:0]                  pipe_instrument,
    output logic [31:0]                 pipe_sequence,
    output logic [23:0]                 pipe_price_base,
    output logic                        pipe_rewalk,
    output logic                        pipe_side,
    output logic                        pipe_last,
    output logic [1:0]                  pipe_rotation,
    output logic [LANES-1:0][63:0]      lane_record,
    output logic [LANES-1:0]            lane_nonempty
);

endmodule
