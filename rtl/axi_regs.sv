module axi_regs #(
    parameter int LANES = 8,
    parameter int REVISION = 0
) (
    input  logic        axi_clk,
    input  logic        reset,

    input  logic [11:0] s_axi_awaddr,
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    output logic [1:0]  s_axi_bresp,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    input  logic [11:0] s_axi_araddr,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,

    output logic        cfg_enable,
    output logic [6:0]  cfg_first,
    output logic [6:0]  cfg_last,
    output logic [6:0]  cfg_stride,
    output logic        cfg_generation,

    output logic        pb_req,
    output logic        pb_write,
    output logic [6:0]  pb_index,
    output logic [23:0] pb_wdata,
    output logic [2:0]  pb_strobe,
    input  logic        pb_ack,
    input  logic        pb_error,
    input  logic [23:0] pb_rdata,

    input  logic        core_ready,
    input  logic        walking,
    input  logic [31:0] snapshots,
    input  logic [31:0] aborts,
    input  logic [31:0] overflows
);

endmodule
