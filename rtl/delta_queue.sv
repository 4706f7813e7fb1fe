module delta_queue (
    input  logic              clk,
    input  logic              reset,

    input  logic              freeze_pulse,
    input  logic [1:0]        freeze_slot,

    input  logic              push_valid,
    input  logic              push_spill,
    input  logic [1:0]        push_slot,
    input  logic [6:0]        push_instrument,
    input  logic [45:0]       push_delta,

    input  logic              pop_valid,
    input  logic [1:0]        pop_slot,
    input  logic [1:0]        pop_count,
    input  logic              pop_spill,

    output logic [2:0][3:0]   queue_count,
    output logic [2:0][3:0]   read_position,
    output logic [2:0]        spill_valid,
    output logic [2:0][3:0]   spill_position,
    output logic [2:0][45:0]  spill_delta,

    output logic              staged_valid,
    output logic [2:0]        staged_memory,
    output logic [6:0]        staged_instrument,
    output logic [45:0]       staged_delta,
    output logic              last_valid,
    output logic [2:0]        last_memory,
    output logic [6:0]        last_instrument,
    output logic [45:0]       last_delta,

    output logic [7:0]        queue_write_enable,
    output logic [6:0]        queue_write_address,
    output logic [63:0]       queue_write_data
);

    // positions count modulo 16; slot m of an instrument's FIFO lives in memory m
    logic [2:0][3:0] write_position;

    always_comb begin
        for (int t = 0; t < 3; t++) begin
            queue_count[t] = write_position[t] - read_position[t];
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            write_position <= '0;
            read_position <= '0;
            spill_valid <= '0;
        end else begin
            for (int t = 0; t < 3; t++) begin
                if (freeze_pulse && freeze_slot == 2'(t)) begin
                    read_position[t] <= 4'd0;
                    write_position[t] <= (push_valid && push_slot == 2'(t)) ? 4'd1 : 4'd0;
                    spill_valid[t] <= 1'b0;
                end else begin
                    if (push_valid && push_slot == 2'(t)) begin
                        write_position[t] <= write_position[t] + 4'd1;
                    end
                    if (pop_valid && pop_slot == 2'(t)) begin
                        read_position[t] <= read_position[t] + 4'(pop_count);
                    end
                    if (push_valid && push_spill && push_slot == 2'(t)) begin
                        spill_valid[t] <= 1'b1;
                    end else if (pop_valid && pop_spill && pop_slot == 2'(t)) begin
                        spill_valid[t] <= 1'b0;
                    end
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int t = 0; t < 3; t++) begin
            if (push_valid && push_spill && push_slot == 2'(t)) begin
                spill_position[t] <= write_position[t];
                spill_delta[t] <= push_delta;
            end
        end
    end

    // write stage, and the write of the cycle before for the drain's forwarding
    logic [2:0] push_memory;

    logic [2:0] push_position;

    assign push_position = push_slot[1] ? write_position[2][2:0] : (push_slot[0] ? write_position[1][2:0] : write_position[0][2:0]);
    assign push_memory = (freeze_pulse && freeze_slot == push_slot) ? 3'd0 : push_position;

    always_ff @(posedge clk) begin
        if (reset) begin
            staged_valid <= 1'b0;
            last_valid <= 1'b0;
        end else begin
            staged_valid <= push_valid && !push_spill;
            last_valid <= staged_valid;
        end
    end

    always_ff @(posedge clk) begin
        staged_memory <= push_memory;
        staged_instrument <= push_instrument;
        staged_delta <= push_delta;
        last_memory <= staged_memory;
        last_instrument <= staged_instrument;
        last_delta <= staged_delta;
    end

    always_comb begin
        for (int m = 0; m < 8; m++) begin
            queue_write_enable[m] = staged_valid && staged_memory == 3'(m);
        end
    end

    assign queue_write_address = staged_instrument;
    assign queue_write_data = {18'b0, staged_delta};

endmodule
