module event_counters (
    input  logic        clk,
    input  logic        reset,
    input  logic        snapshot_done,
    input  logic        abort_sent,
    input  logic        overflow_seen,
    output logic [31:0] snapshots,
    output logic [31:0] aborts,
    output logic [31:0] overflows
);

    always_ff @(posedge clk) begin
        if (reset) begin
            snapshots <= 32'd0;
            aborts <= 32'd0;
            overflows <= 32'd0;
        end else begin
            snapshots <= snapshots + 32'(snapshot_done);
            aborts <= aborts + 32'(abort_sent);
            overflows <= overflows + 32'(overflow_seen);
        end
    end

endmodule
