module upd_port (
    input  logic         clk,
    input  logic         reset,
    input  logic         reset_early,
    input  logic         core_ready,

    input  logic         upd_valid,
    output logic         upd_ready,
    input  logic [127:0] upd_data,

    output logic         port_valid,
    output logic [84:0]  port_data,
    input  logic         port_take
);

    // two entries behind a registered ready; the reserved bits are not kept
    logic [1:0]  count;
    logic [84:0] spare_data;
    logic        accept;
    logic        take;
    logic [1:0]  count_next;

    assign accept = upd_valid && upd_ready;
    assign take = port_valid && port_take;
    assign count_next = count + 2'(accept) - 2'(take);
    assign port_valid = count != 2'd0;

    always_ff @(posedge clk) begin
        if (reset) begin
            count <= 2'd0;
            upd_ready <= 1'b0;
        end else begin
            count <= count_next;
            // ready falls in the same cycle as the distributed reset rises
            upd_ready <= !reset_early && core_ready && count_next != 2'd2;
        end
    end

    always_ff @(posedge clk) begin
        if (count == 2'd2 && take) begin
            port_data <= spare_data;
        end else if (accept && (count == 2'd0 || take)) begin
            port_data <= upd_data[84:0];
        end
        if (accept && count_next == 2'd2) begin
            spare_data <= upd_data[84:0];
        end
    end

endmodule
