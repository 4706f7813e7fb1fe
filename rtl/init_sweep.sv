module init_sweep (
    input  logic       clk,
    input  logic       reset,
    output logic       sweep_active,
    output logic [7:0] sweep_address,
    output logic       core_ready
);

    always_ff @(posedge clk) begin
        if (reset) begin
            sweep_active <= 1'b1;
            sweep_address <= 8'd0;
            core_ready <= 1'b0;
        end else if (sweep_active) begin
            sweep_address <= sweep_address + 8'd1;
            if (sweep_address == 8'd255) begin
                sweep_active <= 1'b0;
                core_ready <= 1'b1;
            end
        end
    end

endmodule
