module walk_mux (
    input  logic                 clk,
    input  logic                 reset,
    input  logic                 scan_en,
    input  logic                 issue_read,
    input  logic [1:0]           issue_group,
    input  logic [3:0][127:0]    bank_read_data,
    output logic [127:0]         word
);

endmodule
