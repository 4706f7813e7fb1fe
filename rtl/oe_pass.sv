module oe_pass #(
    parameter int WIDTH = 576
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] oe_in,
    output logic [WIDTH-1:0] oe_out
);

    // no reset: the bus must pass through every reset unchanged
    logic [WIDTH-1:0] west_stage;
    logic [WIDTH-1:0] east_stage;

    always_ff @(posedge clk) begin
        west_stage <= oe_in;
        east_stage <= west_stage;
    end

    assign oe_out = east_stage;

endmodule
