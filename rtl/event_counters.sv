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

    // events are counted one cycle late, off the paths that make them
    logic overflow_counted;

    always_ff @(posedge clk) begin
        if (reset) begin
            overflow_counted <= 1'b0;
        end else begin
            overflow_counted <= overflow_seen;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            snapshots <= 32'd0;
            aborts <= 32'd0;
            overflows <= 32'd0;
        end else begin
            snapshots <= snapshots + 32'(snapshot_done);
            aborts <= aborts + 32'(abort_sent);
            overflows <= overflows + 32'(overflow_counted);
        end
    end

endmodule
