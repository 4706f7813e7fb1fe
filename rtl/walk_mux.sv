module walk_mux (
    input  logic                 clk,
    input  logic                 reset,
    input  logic                 scan_en,
    input  logic                 issue_read,
    input  logic [1:0]           issue_group,
    input  logic [3:0][127:0]    bank_read_data,
    output logic [127:0]         word
);

    // own copy of the group select, near the banks it picks from
    logic       read_pending;
    logic [1:0] group;

    always_ff @(posedge clk) begin
        if (reset) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= issue_read;
        end
    end

    always_ff @(posedge clk) begin
        group <= issue_group;
    end

    // capture only in the cycle after a walker read
    logic word_clk;

    clock_gate u_word_gate (
        .clk       (clk),
        .enable    (read_pending),
        .scan_en   (scan_en),
        .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
        word <= bank_read_data[group];
    end

endmodule
