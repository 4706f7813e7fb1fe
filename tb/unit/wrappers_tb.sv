`timescale 1ns/100fs

module wrappers_tb;

    logic clk = 1'b0;

    always #0.4255 clk = !clk;

    int errors = 0;
    int cycle = 0;

    task automatic fail(string message);
        $error("%s at cycle %0d", message, cycle);
        errors++;
    endtask

    // pass-through
    logic [575:0] oe_in = '0;
    logic [575:0] oe_out;
    logic [575:0] oe_history [3];

    oe_pass u_oe_pass (
        .clk    (clk),
        .oe_in  (oe_in),
        .oe_out (oe_out)
    );

    // reset synchronizer
    logic reset_n_async = 1'b0;
    logic test_mode = 1'b0;
    logic synced_reset;

    reset_sync u_reset_sync (
        .clk           (clk),
        .reset_n_async (reset_n_async),
        .test_mode     (test_mode),
        .reset         (synced_reset)
    );

    // clock gate
    logic gate_enable = 1'b0;
    logic scan_en = 1'b0;
    logic gated_clk;
    int   gated_edges = 0;
    int   expected_edges = 0;

    clock_gate u_gate (
        .clk       (clk),
        .enable    (gate_enable),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    always @(posedge gated_clk) gated_edges++;

    // book bank
    logic         bank_enable = 1'b0;
    logic         bank_write = 1'b0;
    logic [7:0]   bank_address = '0;
    logic [127:0] bank_write_data = '0;
    logic [127:0] bank_read_data;
    logic [127:0] bank_model [256];

    book_bank u_bank (
        .clk          (clk),
        .chip_enable  (bank_enable),
        .write_enable (bank_write),
        .address      (bank_address),
        .write_data   (bank_write_data),
        .read_data    (bank_read_data)
    );

    // queue register file
    logic        queue_write = 1'b0;
    logic [6:0]  queue_write_address = '0;
    logic [63:0] queue_write_data = '0;
    logic [63:0] queue_write_mask = '0;
    logic        queue_read = 1'b0;
    logic [6:0]  queue_read_address = '0;
    logic [63:0] queue_read_data;
    logic [63:0] queue_model [128];

    queue_ram u_queue (
        .clk           (clk),
        .write_enable  (queue_write),
        .write_address (queue_write_address),
        .write_data    (queue_write_data),
        .write_mask    (queue_write_mask),
        .read_enable   (queue_read),
        .read_address  (queue_read_address),
        .read_data     (queue_read_data)
    );

    // expectations set at the falling edge for the next one
    bit           bank_check = 1'b0;
    logic [127:0] bank_expected;
    bit           queue_check = 1'b0;
    logic [63:0]  queue_expected;
    logic         reset_first = 1'b0;
    logic         reset_second = 1'b0;
    bit           gate_expected = 1'b0;
    int           reset_changes = 0;

    always @(posedge clk) begin
        reset_first <= !reset_n_async;
        reset_second <= reset_first;
    end

    localparam int CLEAR_CYCLES = 16;

    always @(negedge clk) begin
        cycle++;
        if (cycle <= CLEAR_CYCLES) begin
            clear_words(cycle - 1);
        end else begin
            stimulus();
        end
    end

    // clear the words under test through the ports
    task automatic clear_words(int address);
        bank_enable = 1'b1;
        bank_write = 1'b1;
        bank_address = 8'(address);
        bank_write_data = '0;
        bank_model[address] = '0;
        queue_write = 1'b1;
        queue_write_address = 7'(address % 8);
        queue_write_mask = '1;
        queue_write_data = '0;
        queue_model[address % 8] = '0;
        queue_read = 1'b0;
        oe_history[1] = oe_history[0];
        oe_history[0] = oe_in;
        gated_edges = 0;
        expected_edges = int'(gate_enable || scan_en);
    endtask

    task automatic stimulus();

        // checks of the edge just passed
        if (cycle > 3 && oe_out !== oe_history[1]) fail("pass-through is not two cycles late");
        if (cycle > 3 && !test_mode && synced_reset !== reset_second) fail("synchronized reset is not two edges late");
        if (bank_check && bank_read_data !== bank_expected) fail("bank read data differs");
        if (queue_check && queue_read_data !== queue_expected) fail("register file read data differs");
        if (gated_edges != expected_edges) fail($sformatf("gated clock gave %0d edges, expected %0d", gated_edges, expected_edges));

        // new stimulus for the next edge
        oe_history[1] = oe_history[0];
        oe_in = {18{$urandom}};
        oe_history[0] = oe_in;

        gate_enable = 1'($urandom);
        scan_en = ($urandom % 8) == 0;
        expected_edges += int'(gate_enable || scan_en);

        bank_enable = ($urandom % 4) != 0;
        bank_write = 1'($urandom);
        bank_address = 8'($urandom % 16);
        bank_write_data = {4{$urandom}};
        bank_check = bank_enable;
        if (bank_enable) begin
            bank_expected = bank_model[bank_address];
            if (bank_write) bank_model[bank_address] = bank_write_data;
        end

        queue_write = 1'($urandom);
        queue_write_address = 7'($urandom % 8);
        queue_write_data = {2{$urandom}};
        queue_write_mask = {$urandom, $urandom} & {$urandom, $urandom};
        queue_read = ($urandom % 4) != 0;
        queue_read_address = 7'($urandom % 8);
        queue_check = queue_read;
        if (queue_read) begin
            queue_expected = queue_model[queue_read_address];
            if (queue_write && queue_write_address == queue_read_address) queue_expected = ~queue_expected;
        end
        if (queue_write) begin
            queue_model[queue_write_address] = (queue_model[queue_write_address] & ~queue_write_mask) | (queue_write_data & queue_write_mask);
        end
    endtask

    // the reset pin moves at random points inside a cycle
    initial begin
        for (int trial = 0; trial < 300; trial++) begin
            @(posedge clk);
            #(0.05 + 0.01 * ($urandom % 70));
            reset_n_async = 1'($urandom);
            reset_changes++;
            if (trial % 50 == 49) begin
                test_mode = 1'b1;
                repeat (20) begin
                    #(0.05 + 0.01 * ($urandom % 150));
                    reset_n_async = !reset_n_async;
                    #0.01;
                    if (synced_reset !== !reset_n_async) fail("test mode does not take the reset pin straight through");
                end
                @(negedge clk);
                test_mode = 1'b0;
                repeat (3) @(negedge clk);
            end
        end
    end

    initial begin
        repeat (3000) @(negedge clk);
        $display("reset pin changes %0d", reset_changes);
        if (errors == 0) begin
            $display("UNIT PASS wrappers");
        end else begin
            $display("UNIT FAIL wrappers: %0d errors", errors);
        end
        $finish;
    end

endmodule
