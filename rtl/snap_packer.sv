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
    output logic                        abort_sent
);

endmodule
