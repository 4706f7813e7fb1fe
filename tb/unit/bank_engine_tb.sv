module bank_engine_tb;

    logic         clk = 0;
    logic         reset;
    logic         sweep_active;
    logic [7:0]   sweep_address;
    logic         walk_hold;
    logic         walk_yield_end;
    logic         walk_read;
    logic [7:0]   walk_address;
    logic         drain_a_valid;
    logic [7:0]   drain_a_address;
    logic [1:0]   drain_a_halves;
    logic [79:0]  drain_a_data;
    logic         drain_b_valid;
    logic [7:0]   drain_b_address;
    logic [1:0]   drain_b_halves;
    logic [79:0]  drain_b_data;
    logic         drain_commit;
    logic         drain_room;
    logic         ingest_valid;
    logic [7:0]   ingest_address;
    logic         ingest_half;
    logic [39:0]  ingest_data;
    logic         ingest_accept;
    logic         holds_instrument;
    logic         request;
    logic         busy;
    logic         bank_enable;
    logic         bank_write;
    logic [7:0]   bank_address;
    logic [127:0] bank_write_data;
    logic [127:0] bank_read_data;

    always #1 clk = !clk;

    bank_engine dut (
        .clk              (clk),
        .reset            (reset),
        .sweep_active     (sweep_active),
        .sweep_address    (sweep_address),
        .walk_hold        (walk_hold),
        .walk_yield_end   (walk_yield_end),
        .walk_read        (walk_read),
        .walk_address     (walk_address),
        .drain_a_valid    (drain_a_valid),
        .drain_a_address  (drain_a_address),
        .drain_a_halves   (drain_a_halves),
        .drain_a_data     (drain_a_data),
        .drain_b_valid    (drain_b_valid),
        .drain_b_address  (drain_b_address),
        .drain_b_halves   (drain_b_halves),
        .drain_b_data     (drain_b_data),
        .drain_room       (drain_room),
        .ingest_valid     (ingest_valid),
        .ingest_address   (ingest_address),
        .ingest_half      (ingest_half),
        .ingest_data      (ingest_data),
        .ingest_accept    (ingest_accept),
        .check_instrument (5'd3),
        .holds_instrument (holds_instrument),
        .request          (request),
        .busy             (busy),
        .bank_enable      (bank_enable),
        .bank_write       (bank_write),
        .bank_address     (bank_address),
        .bank_write_data  (bank_write_data),
        .bank_read_data   (bank_read_data)
    );

    fakeram_256x128 bank (
        .clk     (clk),
        .ce_in   (bank_enable),
        .we_in   (bank_write),
        .addr_in (bank_address),
        .wd_in   (bank_write_data),
        .rd_out  (bank_read_data)
    );

    logic [39:0] golden [256][2];
    int errors = 0;
    int accepted = 0;
    int held_cycles = 0;
    int words;
    int pattern;

    // few words so that merges, same-cycle collisions and full queues all happen
    function automatic logic [7:0] pick_address();
        return 8'((words == 2) ? ($urandom % 2) * 8'h13 : $urandom % words) + 8'h18;
    endfunction

    task automatic apply(input logic [7:0] address, input logic [1:0] halves, input logic [79:0] data);
        for (int h = 0; h < 2; h++) begin
            if (halves[h]) begin
                golden[address][h] = data[40*h +: 40];
            end
        end
    endtask

    // drive on the falling edge, sample and model on the rising edge
    task automatic cycle(input int traffic);
        @(negedge clk);
        drain_a_valid = traffic != 0 && ($urandom % 3 == 0);
        drain_a_address = pick_address();
        drain_a_halves = 2'($urandom % 3 + 1);
        drain_a_data = {$urandom, $urandom, $urandom};
        drain_b_valid = drain_a_valid && ($urandom % 2 == 0);
        drain_b_address = pick_address();
        if (drain_b_address == drain_a_address) begin
            drain_b_valid = 1'b0;
        end
        drain_b_halves = 2'($urandom % 2 + 1);
        drain_b_data = {$urandom, $urandom, $urandom};
        ingest_valid = traffic != 0 && ($urandom % 4 != 0);
        ingest_address = pick_address();
        ingest_half = 1'($urandom);
        ingest_data = {$urandom, $urandom};
        if (pattern == 1) begin
            walk_hold = (($urandom % 8) < 5) && traffic != 0;
        end else begin
            walk_hold = traffic != 0 && ($urandom % 4 == 0);
        end
        walk_read = walk_hold && !busy && ($urandom % 2 == 0);
        walk_yield_end = !walk_hold && ($urandom % 4 == 0);
        walk_address = 8'($urandom);
        #0.1;
        drain_commit = drain_room && (drain_a_valid || drain_b_valid);
        #0.1;
        @(posedge clk);
        if (drain_commit) begin
            apply(drain_a_address, drain_a_halves, drain_a_data);
            if (drain_b_valid) begin
                apply(drain_b_address, drain_b_halves, drain_b_data);
            end
        end
        if (ingest_accept) begin
            apply(ingest_address, ingest_half ? 2'b10 : 2'b01, {2{ingest_data}});
            accepted++;
        end else if (ingest_valid) begin
            held_cycles++;
        end
        if (bank_enable && bank_write && walk_read) begin
            $error("engine wrote while the walker read");
            errors++;
        end
    endtask

    task automatic run(input int word_count, input int hold_pattern);
        words = word_count;
        pattern = hold_pattern;
        reset = 1;
        sweep_active = 1;
        sweep_address = 0;
        walk_hold = 0;
        walk_read = 0;
        walk_yield_end = 0;
        walk_address = 0;
        drain_a_valid = 0;
        drain_b_valid = 0;
        drain_commit = 0;
        ingest_valid = 0;
        accepted = 0;
        held_cycles = 0;
        for (int a = 0; a < 256; a++) begin
            golden[a][0] = '0;
            golden[a][1] = '0;
        end
        repeat (3) @(posedge clk);
        @(negedge clk);
        reset = 0;
        for (int a = 0; a < 256; a++) begin
            sweep_address = 8'(a);
            @(negedge clk);
        end
        sweep_active = 0;
        for (int n = 0; n < 3000; n++) begin
            cycle(1);
        end
        for (int n = 0; n < 40; n++) begin
            cycle(0);
        end
        for (int a = 0; a < 256; a++) begin
            if (bank.mem[a] !== {24'b0, golden[a][1], 24'b0, golden[a][0]}) begin
                $error("word %0h holds %h, expected %h", a, bank.mem[a], {24'b0, golden[a][1], 24'b0, golden[a][0]});
                errors++;
            end
        end
        $display("words %0d pattern %0d: accepted %0d updates, %0d cycles held", words, pattern, accepted, held_cycles);
    endtask

    initial begin
        run(6, 0);
        run(2, 0);
        run(12, 1);
        run(3, 1);
        if (errors == 0) begin
            $display("UNIT PASS bank_engine");
        end else begin
            $display("UNIT FAIL bank_engine %0d errors", errors);
        end
        $finish;
    end

endmodule
