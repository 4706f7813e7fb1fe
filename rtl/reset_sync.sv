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

    // test mode takes the pin straight through so that scan capture controls the reset
    assign reset = test_mode ? !reset_n_async : second_stage;

endmodule
