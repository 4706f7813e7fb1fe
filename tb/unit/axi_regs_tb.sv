`timescale 1ns/100fs

module axi_regs_tb;

    localparam logic [1:0] OKAY = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;
    localparam logic [11:0] ADDRESS_ID = 12'h000;
    localparam logic [11:0] ADDRESS_CTRL = 12'h004;
    localparam logic [11:0] ADDRESS_SCHEDULE = 12'h008;
    localparam logic [11:0] ADDRESS_STATUS = 12'h00c;
    localparam logic [11:0] ADDRESS_SNAPSHOTS = 12'h010;
    localparam logic [11:0] ADDRESS_ABORTS = 12'h014;
    localparam logic [11:0] ADDRESS_OVERFLOWS = 12'h018;
    localparam logic [11:0] ADDRESS_PB_INDEX = 12'h020;
    localparam logic [11:0] ADDRESS_PB_DATA = 12'h024;

    logic clk = 1'b0;
    logic axi_clk = 1'b0;
    logic reset = 1'b1;

    // rising edges of axi_clk fall on every other rising edge of clk
    always #0.4255 clk = !clk;
    always #0.851 axi_clk = !axi_clk;

    logic [11:0] awaddr = '0;
    logic        awvalid = 1'b0;
    logic        awready;
    logic [31:0] wdata = '0;
    logic [3:0]  wstrb = '0;
    logic        wvalid = 1'b0;
    logic        wready;
    logic [1:0]  bresp;
    logic        bvalid;
    logic        bready = 1'b0;
    logic [11:0] araddr = '0;
    logic        arvalid = 1'b0;
    logic        arready;
    logic [31:0] rdata;
    logic [1:0]  rresp;
    logic        rvalid;
    logic        rready = 1'b0;

    logic        cfg_enable;
    logic [6:0]  cfg_first;
    logic [6:0]  cfg_last;
    logic [6:0]  cfg_stride;
    logic        cfg_generation;
    logic        pb_req;
    logic        pb_write;
    logic [6:0]  pb_index;
    logic [23:0] pb_wdata;
    logic [2:0]  pb_strobe;
    logic        pb_ack = 1'b0;
    logic        pb_error = 1'b0;
    logic [23:0] pb_rdata = '0;
    logic        core_ready = 1'b0;
    logic        walking = 1'b0;
    logic [31:0] snapshots = '0;
    logic [31:0] aborts = '0;
    logic [31:0] overflows = '0;

    axi_regs #(.LANES(8), .REVISION(0)) dut (
        .axi_clk        (axi_clk),
        .reset          (reset),
        .s_axi_awaddr   (awaddr),
        .s_axi_awvalid  (awvalid),
        .s_axi_awready  (awready),
        .s_axi_wdata    (wdata),
        .s_axi_wstrb    (wstrb),
        .s_axi_wvalid   (wvalid),
        .s_axi_wready   (wready),
        .s_axi_bresp    (bresp),
        .s_axi_bvalid   (bvalid),
        .s_axi_bready   (bready),
        .s_axi_araddr   (araddr),
        .s_axi_arvalid  (arvalid),
        .s_axi_arready  (arready),
        .s_axi_rdata    (rdata),
        .s_axi_rresp    (rresp),
        .s_axi_rvalid   (rvalid),
        .s_axi_rready   (rready),
        .cfg_enable     (cfg_enable),
        .cfg_first      (cfg_first),
        .cfg_last       (cfg_last),
        .cfg_stride     (cfg_stride),
        .cfg_generation (cfg_generation),
        .pb_req         (pb_req),
        .pb_write       (pb_write),
        .pb_index       (pb_index),
        .pb_wdata       (pb_wdata),
        .pb_strobe      (pb_strobe),
        .pb_ack         (pb_ack),
        .pb_error       (pb_error),
        .pb_rdata       (pb_rdata),
        .core_ready     (core_ready),
        .walking        (walking),
        .snapshots      (snapshots),
        .aborts         (aborts),
        .overflows      (overflows)
    );

    int errors = 0;

    task automatic fail(string message);
        $error("%s", message);
        errors++;
    endtask

    // core side of the price-base window, in the clk domain
    logic [23:0] core_base [128];
    int          core_delay_limit = 6;
    bit          core_force_error = 1'b0;
    bit          core_in_reset = 1'b1;
    int          core_state = 0;
    int          core_countdown = 0;
    int          core_release = 0;
    bit          core_dropped = 1'b0;
    bit          core_took = 1'b0;
    bit          core_wrote = 1'b0;
    logic        taken_write;
    logic [6:0]  taken_index;
    logic [23:0] taken_data;
    logic [2:0]  taken_strobe;

    always @(posedge clk) begin
        if (core_in_reset) begin
            core_ready <= 1'b0;
            pb_ack <= 1'b0;
            core_state = 0;
        end else begin
            core_ready <= 1'b1;
            case (core_state)
                0: begin
                    if (pb_req && core_ready) begin
                        if (pb_ack) begin
                            fail("request raised while the acknowledgement is high");
                        end
                        taken_write = pb_write;
                        taken_index = pb_index;
                        taken_data = pb_wdata;
                        taken_strobe = pb_strobe;
                        core_took = 1'b1;
                        core_dropped = 1'b0;
                        core_countdown = $urandom % (core_delay_limit + 1);
                        core_state = 1;
                    end
                end
                1: begin
                    core_dropped |= !pb_req;
                    if (pb_req && !core_dropped && {pb_write, pb_index} !== {taken_write, taken_index}) begin
                        fail("request fields changed while held");
                    end
                    if (pb_req && !core_dropped && taken_write && {pb_wdata, pb_strobe} !== {taken_data, taken_strobe}) begin
                        fail("request fields changed while held");
                    end
                    if (core_countdown == 0) begin
                        if (taken_write && !core_force_error) begin
                            core_wrote = 1'b1;
                            for (int lane = 0; lane < 3; lane++) begin
                                if (taken_strobe[lane]) begin
                                    core_base[taken_index][8 * lane +: 8] = taken_data[8 * lane +: 8];
                                end
                            end
                        end
                        // an access whose request fell completes without an answer
                        if (core_dropped || !pb_req) begin
                            core_state = 0;
                        end else begin
                            pb_rdata <= core_base[taken_index];
                            pb_error <= core_force_error;
                            pb_ack <= 1'b1;
                            core_release = $urandom % 4;
                            core_state = 2;
                        end
                    end else begin
                        core_countdown--;
                    end
                end
                default: begin
                    if (!pb_req && core_release > 0) begin
                        core_release--;
                    end else if (!pb_req) begin
                        pb_ack <= 1'b0;
                        core_state = 0;
                    end
                end
            endcase
        end
    end

    // reference of the register domain
    logic        model_enable;
    logic [6:0]  model_first;
    logic [6:0]  model_last;
    logic [6:0]  model_stride;
    logic        model_generation;
    logic [6:0]  model_index;
    logic [23:0] model_base [128];

    task automatic model_reset();
        model_enable = 1'b0;
        model_first = 7'h00;
        model_last = 7'h7f;
        model_stride = 7'h01;
        model_generation = 1'b0;
        model_index = 7'h00;
    endtask

    function automatic logic [31:0] model_read(logic [11:0] address);
        case (address[11:2])
            10'h000: return 32'h5343_0800;
            10'h001: return {31'd0, model_enable};
            10'h002: return {9'd0, model_stride, 1'b0, model_last, 1'b0, model_first};
            10'h003: return {30'd0, walking, core_ready};
            10'h004: return snapshots;
            10'h005: return aborts;
            10'h006: return overflows;
            10'h008: return {25'd0, model_index};
            default: return 32'd0;
        endcase
    endfunction

    task automatic model_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
        case (address[11:2])
            10'h001: begin
                if (strobe[0]) model_enable = data[0];
            end
            10'h002: begin
                if (strobe[0]) model_first = data[6:0];
                if (strobe[1]) model_last = data[14:8];
                if (strobe[2]) model_stride = data[22:16];
                model_generation = !model_generation;
            end
            10'h008: begin
                if (strobe[0]) model_index = data[6:0];
            end
            default: begin
            end
        endcase
    endtask

    function automatic logic [23:0] merge(logic [23:0] old, logic [31:0] data, logic [3:0] strobe);
        logic [23:0] value;
        value = old;
        for (int lane = 0; lane < 3; lane++) begin
            if (strobe[lane]) value[8 * lane +: 8] = data[8 * lane +: 8];
        end
        return value;
    endfunction

    // master, driving at falling edges of axi_clk
    int ready_delay_limit = 2;

    task automatic send_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, output logic [1:0] response);
        int  order;
        int  address_wait;
        int  data_wait;
        bit  address_done;
        bit  data_done;
        bit  address_fire;
        bit  data_fire;
        order = $urandom % 3;
        address_wait = (order == 1) ? $urandom % 4 : 0;
        data_wait = (order == 2) ? $urandom % 4 : 0;
        address_done = 1'b0;
        data_done = 1'b0;
        while (!(address_done && data_done)) begin
            awaddr = address;
            awvalid = !address_done && address_wait == 0;
            wdata = data;
            wstrb = strobe;
            wvalid = !data_done && data_wait == 0;
            @(posedge axi_clk);
            address_fire = awvalid && awready;
            data_fire = wvalid && wready;
            @(negedge axi_clk);
            address_done |= address_fire;
            data_done |= data_fire;
            if (address_wait > 0) address_wait--;
            if (data_wait > 0) data_wait--;
        end
        awvalid = 1'b0;
        wvalid = 1'b0;
        awaddr = 12'($urandom);
        wdata = $urandom;
        repeat ($urandom % (ready_delay_limit + 1)) @(negedge axi_clk);
        bready = 1'b1;
        do @(posedge axi_clk); while (!bvalid);
        response = bresp;
        @(negedge axi_clk);
        bready = 1'b0;
    endtask

    task automatic send_read(logic [11:0] address, output logic [1:0] response, output logic [31:0] data);
        araddr = address;
        arvalid = 1'b1;
        do @(posedge axi_clk); while (!arready);
        @(negedge axi_clk);
        arvalid = 1'b0;
        araddr = 12'($urandom);
        repeat ($urandom % (ready_delay_limit + 1)) @(negedge axi_clk);
        rready = 1'b1;
        do @(posedge axi_clk); while (!rvalid);
        response = rresp;
        data = rdata;
        @(negedge axi_clk);
        rready = 1'b0;
    endtask

    task automatic write_check(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
        logic [1:0] response;
        send_write(address, data, strobe, response);
        if (address[11:2] == 10'h009) begin
            if (!core_ready || core_force_error) begin
                if (response !== SLVERR) fail($sformatf("price-base write answered %b, expected SLVERR", response));
            end else begin
                if (response !== OKAY) fail($sformatf("price-base write answered %b, expected OKAY", response));
                model_base[model_index] = merge(model_base[model_index], data, strobe);
            end
        end else begin
            if (response !== OKAY) fail($sformatf("write of %h answered %b", address, response));
            model_write(address, data, strobe);
        end
    endtask

    task automatic read_check(logic [11:0] address);
        logic [1:0]  response;
        logic [31:0] data;
        logic [31:0] expected;
        send_read(address, response, data);
        if (address[11:2] == 10'h009) begin
            if (!core_ready) begin
                if (response !== SLVERR || data !== 32'd0) fail($sformatf("price-base read in reset gave %b %h", response, data));
            end else begin
                expected = {8'd0, model_base[model_index]};
                if (response !== OKAY || data !== expected) fail($sformatf("price-base read of %0d gave %b %h, expected %h", model_index, response, data, expected));
            end
        end else begin
            expected = model_read(address);
            if (response !== OKAY || data !== expected) fail($sformatf("read of %h gave %b %h, expected %h", address, response, data, expected));
        end
    endtask

    // outputs against the reference whenever the master is idle
    task automatic check_outputs();
        if ({cfg_enable, cfg_first, cfg_last, cfg_stride, cfg_generation} !== {model_enable, model_first, model_last, model_stride, model_generation}) begin
            fail($sformatf("configuration %b %h %h %h %b, expected %b %h %h %h %b", cfg_enable, cfg_first, cfg_last, cfg_stride, cfg_generation, model_enable, model_first, model_last, model_stride, model_generation));
        end
    endtask

    // protocol monitor
    logic        last_bvalid = 1'b0;
    logic        last_bready = 1'b0;
    logic [1:0]  last_bresp;
    logic        last_rvalid = 1'b0;
    logic        last_rready = 1'b0;
    logic [33:0] last_read;
    logic        last_req = 1'b0;
    logic        edge_req = 1'b0;
    logic        edge_ack = 1'b0;
    logic [34:0] last_request;
    int          reset_cycles = 0;

    // the acknowledgement as the register domain samples it
    always @(posedge axi_clk) begin
        edge_req = pb_req;
        edge_ack = pb_ack;
    end

    always @(negedge axi_clk) begin
        if (reset) begin
            reset_cycles++;
            if ({awready, wready, arready, bvalid, rvalid} !== 5'b0) begin
                fail("a ready or valid is high in reset");
            end
        end else begin
            if ($isunknown({awready, wready, arready, bvalid, rvalid, pb_req, pb_write, cfg_enable, cfg_generation})) begin
                fail("control output unknown");
            end
            if (last_bvalid && !last_bready && (!bvalid || bresp !== last_bresp)) begin
                fail("write response withdrawn or changed before it was taken");
            end
            if (last_rvalid && !last_rready && (!rvalid || {rresp, rdata} !== last_read)) begin
                fail("read response withdrawn or changed before it was taken");
            end
            if (pb_req && !edge_req && edge_ack) begin
                fail("request raised before the acknowledgement fell");
            end
            if (pb_req && last_req && {pb_write, pb_index, pb_write ? {pb_wdata, pb_strobe} : 27'd0} !== last_request) begin
                fail("request fields changed");
            end
        end
        last_bvalid = bvalid && !reset;
        last_bready = bready;
        last_bresp = bresp;
        last_rvalid = rvalid && !reset;
        last_rready = rready;
        last_read = {rresp, rdata};
        last_req = pb_req && !reset;
        last_request = {pb_write, pb_index, pb_write ? {pb_wdata, pb_strobe} : 27'd0};
    end

    logic [11:0] local_addresses [9] = '{ADDRESS_ID, ADDRESS_CTRL, ADDRESS_SCHEDULE, ADDRESS_STATUS,
                                          ADDRESS_SNAPSHOTS, ADDRESS_ABORTS, ADDRESS_OVERFLOWS,
                                          ADDRESS_PB_INDEX, 12'h01c};

    function automatic logic [11:0] any_address();
        int pick;
        pick = $urandom % 12;
        if (pick < 9) return local_addresses[pick] | 12'($urandom % 4);
        if (pick == 9) return ADDRESS_PB_DATA;
        return 12'h028 + 12'(4 * ($urandom % 1000));
    endfunction

    task automatic axi_reset(int cycles);
        @(negedge axi_clk);
        reset = 1'b1;
        repeat (cycles) @(negedge axi_clk);
        reset = 1'b0;
        model_reset();
    endtask

    initial begin
        logic [1:0]  response;
        logic [31:0] data;

        for (int index = 0; index < 128; index++) begin
            core_base[index] = 24'($urandom);
            model_base[index] = core_base[index];
        end
        model_reset();
        repeat (4) @(negedge axi_clk);

        // core in reset: price-base accesses fail at once, registers work
        reset = 1'b0;
        write_check(ADDRESS_PB_DATA, 32'h00aa_bbcc, 4'hf);
        read_check(ADDRESS_PB_DATA);
        read_check(ADDRESS_STATUS);
        read_check(ADDRESS_ID);
        read_check(ADDRESS_SCHEDULE);
        check_outputs();

        core_in_reset = 1'b0;
        repeat (3) @(negedge axi_clk);

        // every register, every strobe pattern, either channel order
        for (int trial = 0; trial < 400; trial++) begin
            logic [11:0] address;
            address = any_address();
            snapshots = $urandom;
            aborts = $urandom;
            overflows = $urandom;
            walking = 1'($urandom);
            if ($urandom % 2) begin
                write_check(address, $urandom, 4'($urandom));
            end else begin
                read_check(address);
            end
            if ($urandom % 4 == 0) begin
                write_check(ADDRESS_PB_INDEX, $urandom % 128, 4'h1);
            end
            check_outputs();
        end

        // a read and a write at once, against each other's channel and the core
        for (int trial = 0; trial < 200; trial++) begin
            logic [11:0] write_address;
            logic [11:0] read_address;
            logic [31:0] write_value;
            logic [3:0]  write_strobe;
            logic [1:0]  write_response;
            logic [1:0]  read_response;
            logic [31:0] read_value;
            logic [23:0] base_before;
            logic [31:0] local_before;
            write_address = ($urandom % 3 == 0) ? ADDRESS_PB_DATA : any_address();
            read_address = ($urandom % 2 == 0) ? ADDRESS_PB_DATA : any_address();
            if (write_address[11:2] == 10'h008) write_address = ADDRESS_CTRL;
            write_value = $urandom;
            write_strobe = 4'($urandom);
            base_before = model_base[model_index];
            local_before = model_read(read_address);
            fork
                send_write(write_address, write_value, write_strobe, write_response);
                send_read(read_address, read_response, read_value);
            join
            if (write_response !== OKAY || read_response !== OKAY) fail("concurrent access not OKAY");
            if (write_address[11:2] == 10'h009) begin
                model_base[model_index] = merge(model_base[model_index], write_value, write_strobe);
            end else begin
                model_write(write_address, write_value, write_strobe);
            end
            if (read_address[11:2] == 10'h009) begin
                if (read_value !== {8'd0, base_before} && read_value !== {8'd0, model_base[model_index]}) begin
                    fail("concurrent price-base read returned neither the old nor the new base");
                end
            end else if (read_value !== local_before && read_value !== model_read(read_address)) begin
                fail($sformatf("concurrent read of %h returned neither the old nor the new value", read_address));
            end
            check_outputs();
        end

        // the core refuses a write (write port busy for its whole wait)
        core_force_error = 1'b1;
        core_delay_limit = 70;
        write_check(ADDRESS_PB_DATA, $urandom, 4'hf);
        core_force_error = 1'b0;
        core_delay_limit = 6;
        read_check(ADDRESS_PB_DATA);

        // core reset while the core holds an access
        for (int trial = 0; trial < 20; trial++) begin
            logic [31:0] value;
            value = $urandom;
            core_delay_limit = 40;
            core_wrote = 1'b0;
            fork
                begin
                    send_write(ADDRESS_PB_DATA, value, 4'hf, response);
                end
                begin
                    repeat (2 + $urandom % 10) @(posedge clk);
                    core_in_reset = 1'b1;
                end
            join
            // a base stored just before the reset may be answered either way
            if (response === OKAY && !core_wrote) begin
                fail("write answered OKAY but never stored");
            end else if (response !== OKAY && response !== SLVERR) begin
                fail("access cut by a core reset answered with neither OKAY nor SLVERR");
            end
            if (core_wrote) begin
                model_base[model_index] = merge(model_base[model_index], value, 4'hf);
            end
            read_check(ADDRESS_PB_DATA);
            core_delay_limit = 6;
            repeat ($urandom % 8) @(posedge clk);
            core_in_reset = 1'b0;
            repeat (2) @(posedge clk);
            read_check(ADDRESS_PB_DATA);
        end

        // register-domain reset in each cycle of a price-base access
        for (int trial = 0; trial < 40; trial++) begin
            logic [31:0] value;
            logic [6:0]  index_before;
            value = $urandom;
            index_before = model_index;
            core_took = 1'b0;
            core_delay_limit = trial % 12;
            write_check(ADDRESS_CTRL, 32'd1, 4'h1);
            write_check(ADDRESS_SCHEDULE, $urandom, 4'hf);
            fork
                begin
                    fork
                        send_write(ADDRESS_PB_DATA, value, 4'hf, response);
                    join_none
                    repeat (trial % 14) @(negedge clk);
                    axi_reset(8);
                    disable fork;
                end
            join
            awvalid = 1'b0;
            wvalid = 1'b0;
            bready = 1'b0;
            if (core_took) begin
                model_base[index_before] = merge(model_base[index_before], value, 4'hf);
            end
            check_outputs();
            // first cycle after the reset, at times into a core still busy
            if (trial % 2 == 1) begin
                read_check(ADDRESS_PB_DATA);
            end
            read_check(ADDRESS_PB_INDEX);
            write_check(ADDRESS_PB_INDEX, index_before, 4'h1);
            read_check(ADDRESS_PB_DATA);
            check_outputs();
        end
        core_delay_limit = 6;

        // access right after release, without a gap
        axi_reset(8);
        read_check(ADDRESS_SCHEDULE);
        axi_reset(8);
        write_check(ADDRESS_SCHEDULE, 32'h0005_2010, 4'h7);
        check_outputs();

        repeat (10) @(negedge axi_clk);
        $display("reset cycles checked %0d", reset_cycles);
        if (errors == 0) begin
            $display("UNIT PASS axi_regs");
        end else begin
            $display("UNIT FAIL axi_regs: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #200000;
        $error("watchdog");
        $finish;
    end

endmodule
