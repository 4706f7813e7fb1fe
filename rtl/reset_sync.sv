module reset_sync (
    input  logic clk,
    input  logic reset_n_async,
    input  logic test_mode,
    output logic reset
);

    logic first_stage;
    logic second_stage;

    always_ff @(posedge clk) begin
        first_stage <= !reset_n_async;
        second_stage <= first_stage;
    end

    // test mode adds the pin so that scan capture controls the reset. This is an AND-OR and not a mux, because
    // synthesis builds the mux with a consensus term that keeps the raw pin on a path in functional mode.
    assign reset = second_stage | (test_mode & !reset_n_async);

endmodule
