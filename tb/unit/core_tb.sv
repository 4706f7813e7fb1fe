`timescale 1ns/1ps

module core_tb;

    logic         clk;
    logic         axi_clk;
    logic         rst_n;
    logic         axi_rst_n;
    logic         upd_valid;
    logic         upd_ready;
    logic [127:0] upd_data;
    logic [11:0]  awaddr;
    logic         awvalid;
    logic         awready;
    logic [31:0]  wdata;
    logic [3:0]   wstrb;
    logic         wvalid;
    logic         wready;
    logic [1:0]   bresp;
    logic         bvalid;
    logic         bready;
    logic [11:0]  araddr;
    logic         arvalid;
    logic         arready;
    logic [31:0]  rdata;
    logic [1:0]   rresp;
    logic         rvalid;
    logic         rready;
    logic         snap_valid;
    logic         snap_ready;
    logic [511:0] snap_data;
    logic [1:0]   snap_kind;
    logic         snap_side;
    logic [3:0]   snap_count;
    logic         snap_last;
    logic [575:0] oe_out;
    logic [15:0]  scan_out;

    snap_cycler dut (
        .clk           (clk),
        .axi_clk       (axi_clk),
        .rst_n         (rst_n),
        .axi_rst_n     (axi_rst_n),
        .upd_valid     (upd_valid),
        .upd_ready     (upd_ready),
        .upd_data      (upd_data),
        .s_axi_awaddr  (awaddr),
        .s_axi_awvalid (awvalid),
        .s_axi_awready (awready),
        .s_axi_wdata   (wdata),
        .s_axi_wstrb   (wstrb),
        .s_axi_wvalid  (wvalid),
        .s_axi_wready  (wready),
        .s_axi_bresp   (bresp),
        .s_axi_bvalid  (bvalid),
        .s_axi_bready  (bready),
        .s_axi_araddr  (araddr),
        .s_axi_arvalid (arvalid),
        .s_axi_arready (arready),
        .s_axi_rdata   (rdata),
        .s_axi_rresp   (rresp),
        .s_axi_rvalid  (rvalid),
        .s_axi_rready  (rready),
        .snap_valid    (snap_valid),
        .snap_ready    (snap_ready),
        .snap_data     (snap_data),
        .snap_kind     (snap_kind),
        .snap_side     (snap_side),
        .snap_count    (snap_count),
        .snap_last     (snap_last),
        .oe_in         ('0),
        .oe_out        (oe_out),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       ('0),
        .scan_out      (scan_out)
    );

    // clocks with aligned rising edges
    initial begin
        clk = 0;
        #1;
        forever begin
            clk = 1;
            #1;
            clk = 0;
            #1;
        end
    end

    initial begin
        axi_clk = 0;
        #1;
        forever begin
            axi_clk = 1;
            #2;
            axi_clk = 0;
            #2;
        end
    end

    int cycle = 0;
    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // settings of one run
    int scenario;
    int hot;
    int hot_share;
    int stall_share;
    int traffic_cycles;
    int idle_share;
    int word_spread;
    int one_bank;
    int hot_pair;
    int updates_offered = 0;
    int updates_taken = 0;
    int beats = 0;
    int headers = 0;
    int aborts_seen = 0;
    logic [31:0] next_sequence = 32'd1;

    // transaction log
    always @(posedge clk) begin
        if (upd_valid && upd_ready) begin
            $display("LOG UPD %0d %032h", cycle, upd_data);
            updates_taken++;
        end
        if (snap_valid && snap_ready) begin
            $display("LOG BEAT %0d %0d %0d %0d %0d %0128h", cycle, snap_kind, snap_side, snap_count, snap_last, snap_data);
            beats++;
            if (snap_kind == 2'd0) begin
                headers++;
            end
            if (snap_kind == 2'd3) begin
                aborts_seen++;
            end
        end
    end

    logic [11:0] write_address_log;
    logic [31:0] write_data_log;
    logic [3:0]  write_strobe_log;
    logic [11:0] read_address_log;

    always @(posedge axi_clk) begin
        if (bvalid && bready) begin
            $display("LOG AXIW %0d %03h %08h %01h %0d", cycle, write_address_log, write_data_log, write_strobe_log, bresp);
        end
        if (rvalid && rready) begin
            $display("LOG AXIR %0d %03h %08h %0d", cycle, read_address_log, rdata, rresp);
        end
    end

    // register access, one at a time, driven after the axi_clk edge
    task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
        @(posedge axi_clk);
        #0.5;
        awaddr = address;
        awvalid = 1;
        wdata = data;
        wstrb = 4'hf;
        wvalid = 1;
        write_address_log = address;
        write_data_log = data;
        write_strobe_log = 4'hf;
        fork
            begin
                do @(posedge axi_clk); while (!awready);
                #0.5;
                awvalid = 0;
            end
            begin
                do @(posedge axi_clk); while (!wready);
                #0.5;
                wvalid = 0;
            end
        join
        bready = 1;
        do @(posedge axi_clk); while (!bvalid);
        #0.5;
        bready = 0;
    endtask

    task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
        @(posedge axi_clk);
        #0.5;
        araddr = address;
        arvalid = 1;
        read_address_log = address;
        do @(posedge axi_clk); while (!arready);
        #0.5;
        arvalid = 0;
        rready = 1;
        do @(posedge axi_clk); while (!rvalid);
        data = rdata;
        #0.5;
        rready = 0;
    endtask

    // update of a random or hot instrument
    function automatic logic [127:0] make_update();
        logic [6:0]  instrument;
        logic        side;
        logic [4:0]  level;
        logic [23:0] quantity;
        logic [15:0] orders;
        if (($urandom % 100) < hot_share) begin
            instrument = 7'(hot + ((hot_pair != 0) ? $urandom % 2 : 0));
            side = 1'($urandom);
            level = 5'($urandom % 2);
            // eight words of one bank: both sides land on one bank position
            if (one_bank != 0) begin
                level = {2'($urandom), side, 1'b0, 1'($urandom)};
            end
        end else begin
            instrument = 7'($urandom % 128);
            side = 1'($urandom);
            level = 5'($urandom % word_spread);
        end
        quantity = ($urandom % 5 == 0) ? 24'd0 : 24'($urandom);
        orders = 16'($urandom);
        return {43'($urandom), next_sequence, orders, quantity, level, side, instrument};
    endfunction

    // ingest driven after each clk edge; an offered update stays until taken
    task automatic drive_ingest(input int cycles);
        logic taken;
        for (int n = 0; n < cycles; n++) begin
            @(posedge clk);
            taken = upd_valid && upd_ready;
            #0.5;
            if (taken) begin
                upd_valid = 0;
                next_sequence = next_sequence + 32'($urandom % 3 + 1);
            end
            if (!upd_valid && ($urandom % 100) >= idle_share) begin
                upd_data = make_update();
                upd_valid = 1;
            end
            if (upd_valid) begin
                updates_offered++;
            end
        end
        @(posedge clk);
        #0.5;
        upd_valid = 0;
    endtask

    // stream back-pressure, in long bursts for the pair scenario
    initial begin
        forever begin
            @(posedge clk);
            #0.5;
            if (scenario == 9 && stall_share != 0) begin
                snap_ready = 1;
                repeat ($urandom % 40) @(posedge clk);
                #0.5;
                snap_ready = 0;
                repeat (10 + $urandom % 50) @(posedge clk);
            end else begin
                snap_ready = ($urandom % 100) >= stall_share;
            end
        end
    end

    logic [31:0] status;
    logic [31:0] counter;

    task automatic core_reset();
        int start;
        @(posedge clk);
        #0.5;
        rst_n = 0;
        start = cycle;
        repeat (8 + $urandom % 4) @(posedge clk);
        #0.5;
        rst_n = 1;
        $display("LOG RST core %0d %0d", start, cycle);
    endtask

    task automatic register_reset();
        int start;
        @(posedge axi_clk);
        #0.5;
        axi_rst_n = 0;
        start = cycle;
        repeat (8 + $urandom % 3) @(posedge axi_clk);
        #0.5;
        axi_rst_n = 1;
        $display("LOG RST axi %0d %0d", start, cycle);
    endtask

    // register-side traffic of each scenario, running beside ingest
    task automatic register_traffic();
        logic [31:0] value;
        int end_cycle;
        end_cycle = cycle + traffic_cycles;
        while (cycle < end_cycle - 400) begin
            case (scenario)
                4: begin
                    repeat (200 + $urandom % 400) @(posedge axi_clk);
                    case ($urandom % 4)
                        0: core_reset();
                        3: begin
                            // a price-base write cut by a core reset at any point
                            axi_write(12'h020, 32'($urandom % 128));
                            fork
                                axi_write(12'h024, 32'($urandom));
                                begin
                                    repeat ($urandom % 12) @(posedge clk);
                                    core_reset();
                                end
                            join
                            repeat (300) @(posedge clk);
                            axi_read(12'h024, value);
                        end
                        1: begin
                            register_reset();
                            axi_read(12'h00c, value);
                            axi_write(12'h008, {9'b0, 7'd1, 1'b0, 7'd120, 1'b0, 7'd3});
                            axi_write(12'h004, 32'd1);
                        end
                        default: begin
                            fork
                                core_reset();
                                register_reset();
                            join
                            axi_write(12'h008, {9'b0, 7'd1, 1'b0, 7'd120, 1'b0, 7'd3});
                            axi_write(12'h004, 32'd1);
                        end
                    endcase
                    axi_write(12'h020, 32'($urandom % 128));
                    axi_read(12'h024, value);
                end
                10: begin
                    repeat ($urandom % 30) @(posedge axi_clk);
                    axi_write(12'h004, 32'd0);
                    repeat ($urandom % 6) @(posedge axi_clk);
                    axi_write(12'h004, 32'd1);
                end
                5: begin
                    repeat ($urandom % 150) @(posedge axi_clk);
                    if ($urandom % 4 == 0) begin
                        axi_write(12'h004, 32'd0);
                        repeat ($urandom % 40) @(posedge axi_clk);
                        axi_write(12'h004, 32'd1);
                    end else begin
                        axi_write(12'h008, {9'b0, 7'($urandom % 4), 1'b0, 7'($urandom % 128), 1'b0, 7'($urandom % 128)});
                    end
                end
                6: begin
                    axi_write(12'h020, 32'($urandom % 128));
                    axi_write(12'h024, 32'($urandom));
                    axi_read(12'h024, value);
                end
                default: begin
                    repeat ($urandom % 300) @(posedge axi_clk);
                    axi_write(12'h020, 32'($urandom % 128));
                    axi_write(12'h024, 32'($urandom));
                end
            endcase
        end
        if (scenario == 5) begin
            axi_write(12'h008, 32'h0001_7f00);
            axi_write(12'h004, 32'd1);
        end
    endtask

    initial begin
        if (!$value$plusargs("scenario=%d", scenario)) begin
            scenario = 0;
        end
        hot = 5;
        hot_share = 33;
        stall_share = 0;
        traffic_cycles = 6000;
        idle_share = 0;
        word_spread = 32;
        one_bank = 0;
        hot_pair = 0;
        case (scenario)
            1: begin
                hot_share = 60;
                stall_share = 30;
            end
            2: begin
                hot_share = 100;
            end
            3: begin
                hot_share = 0;
                word_spread = 8;
                stall_share = 50;
            end
            4: begin
                stall_share = 10;
            end
            5: begin
                hot_share = 40;
                stall_share = 10;
            end
            6: begin
                hot_share = 0;
            end
            7: begin
                hot_share = 100;
                stall_share = 40;
            end
            9: begin
                hot_share = 100;
                hot_pair = 1;
                stall_share = 50;
            end
            10: begin
                hot_share = 80;
                one_bank = 1;
                stall_share = 30;
            end
            8: begin
                hot_share = 70;
                one_bank = 1;
                stall_share = 20;
            end
            default: begin
            end
        endcase

        upd_valid = 0;
        upd_data = '0;
        awvalid = 0;
        wvalid = 0;
        bready = 0;
        arvalid = 0;
        rready = 0;
        awaddr = 0;
        wdata = 0;
        wstrb = 0;
        araddr = 0;
        rst_n = 0;
        axi_rst_n = 0;
        repeat (10) @(posedge axi_clk);
        rst_n = 1;
        axi_rst_n = 1;
        $display("LOG RST core 0 %0d", cycle);
        $display("LOG RST axi 0 %0d", cycle);
        do begin
            axi_read(12'h00c, status);
        end while (!status[0]);

        for (int i = 0; i < 128; i++) begin
            axi_write(12'h020, 32'(i));
            axi_write(12'h024, 32'h0080_0000 + 32'(i * 1000));
        end
        if (scenario == 2 || scenario == 7) begin
            axi_write(12'h008, {9'b0, 7'd1, 1'b0, 7'(hot), 1'b0, 7'(hot)});
        end
        if (scenario == 4) begin
            axi_write(12'h008, {9'b0, 7'd1, 1'b0, 7'd120, 1'b0, 7'd2});
            axi_write(12'h008, {9'b0, 7'd1, 1'b0, 7'd120, 1'b0, 7'd3});
        end
        if (scenario == 9) begin
            axi_write(12'h008, {9'b0, 7'd1, 1'b0, 7'(hot + 1), 1'b0, 7'(hot)});
        end
        if (scenario == 8 || scenario == 10) begin
            axi_write(12'h008, {9'b0, 7'd4, 1'b0, 7'd125, 1'b0, 7'd1});
        end
        axi_write(12'h004, 32'd1);

        fork
            drive_ingest(traffic_cycles);
            register_traffic();
        join

        // quiet ingest, then let every instrument be walked once more
        stall_share = 0;
        repeat (1500) @(posedge clk);
        axi_write(12'h004, 32'd0);
        repeat (300) @(posedge clk);
        axi_read(12'h010, counter);
        axi_read(12'h014, counter);
        axi_read(12'h018, counter);
        $display("LOG END %0d", cycle);
        $display("offered %0d taken %0d beats %0d headers %0d aborts %0d", updates_offered, updates_taken, beats, headers, aborts_seen);
        $display("UNIT PASS core");
        $finish;
    end

    initial begin
        #2000000;
        $error("watchdog");
        $finish;
    end

endmodule
