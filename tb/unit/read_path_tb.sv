`timescale 1ns/100fs

module read_path_tb;

    localparam int LANES = 8;
    localparam logic [1:0] KIND_HEADER = 2'd0;
    localparam logic [1:0] KIND_READ = 2'd1;
    localparam logic [1:0] KIND_ABORT = 2'd3;

    logic clk = 1'b0;
    logic reset = 1'b1;

    always #0.4255 clk = !clk;

    // walker side
    logic        desc_valid = 1'b0;
    logic [1:0]  desc_kind = '0;
    logic [6:0]  desc_instrument = '0;
    logic [31:0] desc_sequence = '0;
    logic [23:0] desc_price_base = '0;
    logic        desc_rewalk = 1'b0;
    logic        desc_side = 1'b0;
    logic [1:0]  desc_block = '0;
    logic        desc_last = 1'b0;
    logic [1:0]  desc_rotation = '0;

    // banks, written by the bench and read by the walker
    logic [3:0][3:0]         bank_enable;
    logic [3:0][3:0]         bank_write;
    logic [3:0][3:0][7:0]    bank_address;
    logic [3:0][3:0][127:0]  bank_write_data;
    logic [3:0][3:0][127:0]  bank_read_data;

    for (genvar group = 0; group < 4; group++) begin : g_group
        for (genvar position = 0; position < 4; position++) begin : g_position
            book_bank u_bank (
                .clk          (clk),
                .chip_enable  (bank_enable[group][position]),
                .write_enable (bank_write[group][position]),
                .address      (bank_address[group][position]),
                .write_data   (bank_write_data[group][position]),
                .read_data    (bank_read_data[group][position])
            );
        end
    end

    logic                   pipe_valid;
    logic [1:0]             pipe_kind;
    logic [6:0]             pipe_instrument;
    logic [31:0]            pipe_sequence;
    logic [23:0]            pipe_price_base;
    logic                   pipe_rewalk;
    logic                   pipe_side;
    logic                   pipe_last;
    logic [1:0]             pipe_rotation;
    logic [LANES-1:0][63:0] lane_record;
    logic [LANES-1:0]       lane_nonempty;

    walk_datapath #(.LANES(LANES)) u_datapath (
        .clk             (clk),
        .reset           (reset),
        .scan_en         (1'b0),
        .desc_valid      (desc_valid),
        .desc_kind       (desc_kind),
        .desc_instrument (desc_instrument),
        .desc_sequence   (desc_sequence),
        .desc_price_base (desc_price_base),
        .desc_rewalk     (desc_rewalk),
        .desc_side       (desc_side),
        .desc_block      (desc_block),
        .desc_last       (desc_last),
        .desc_rotation   (desc_rotation),
        .bank_read_data  (bank_read_data),
        .pipe_valid      (pipe_valid),
        .pipe_kind       (pipe_kind),
        .pipe_instrument (pipe_instrument),
        .pipe_sequence   (pipe_sequence),
        .pipe_price_base (pipe_price_base),
        .pipe_rewalk     (pipe_rewalk),
        .pipe_side       (pipe_side),
        .pipe_last       (pipe_last),
        .pipe_rotation   (pipe_rotation),
        .lane_record     (lane_record),
        .lane_nonempty   (lane_nonempty)
    );

    logic         pack_ready;
    logic         snap_valid;
    logic         snap_ready = 1'b0;
    logic [511:0] snap_data;
    logic [1:0]   snap_kind;
    logic         snap_side;
    logic [3:0]   snap_count;
    logic         snap_last;
    logic         stream_stalled;
    logic         snap_done;
    logic         abort_sent;

    snap_packer #(.LANES(LANES), .REVISION(0)) u_packer (
        .clk             (clk),
        .reset           (reset),
        .scan_en         (1'b0),
        .desc_valid      (desc_valid),
        .pipe_valid      (pipe_valid),
        .pipe_kind       (pipe_kind),
        .pipe_instrument (pipe_instrument),
        .pipe_sequence   (pipe_sequence),
        .pipe_price_base (pipe_price_base),
        .pipe_rewalk     (pipe_rewalk),
        .pipe_side       (pipe_side),
        .pipe_last       (pipe_last),
        .pipe_rotation   (pipe_rotation),
        .lane_record     (lane_record),
        .lane_nonempty   (lane_nonempty),
        .pack_ready      (pack_ready),
        .snap_valid      (snap_valid),
        .snap_ready      (snap_ready),
        .snap_data       (snap_data),
        .snap_kind       (snap_kind),
        .snap_side       (snap_side),
        .snap_count      (snap_count),
        .snap_last       (snap_last),
        .stream_stalled  (stream_stalled),
        .snap_done       (snap_done),
        .abort_sent      (abort_sent)
    );

    // reference book: {order_count, quantity} for each instrument, side and level
    logic [39:0] book [128][2][32];
    logic [23:0] base_of [128];

    typedef struct packed {
        logic [1:0]   kind;
        logic         side;
        logic [3:0]   count;
        logic         last;
        logic [511:0] data;
    } beat_t;

    beat_t expected [$];
    beat_t held;
    bit    held_valid;
    int    errors = 0;
    int    beats_seen = 0;
    int    done_expected = 0;
    int    done_seen = 0;
    int    aborts_seen = 0;

    function automatic logic [7:0] address_of(int instrument, int side, int block);
        return {5'(instrument >> 2), 1'(side), 2'(block)};
    endfunction

    function automatic int position_of(int instrument, int side, int level);
        logic [1:0] level_pair;
        logic [1:0] rotation;
        level_pair = 2'(level >> 1);
        rotation = 2'(instrument >> 2);
        return int'(level_pair ^ {1'(side), 1'b0} ^ rotation);
    endfunction

    function automatic beat_t data_beat(int instrument, int side, int block);
        beat_t beat;
        int    count;
        beat = '0;
        beat.kind = KIND_READ;
        beat.side = 1'(side);
        count = 0;
        for (int offset = 0; offset < 8; offset++) begin
            int level;
            logic [23:0] price;
            level = block * 8 + offset;
            if (book[instrument][side][level][23:0] != 0) begin
                price = side ? base_of[instrument] + 24'(level) + 24'd1 : base_of[instrument] - 24'(level);
                beat.data[64 * count +: 64] = {book[instrument][side][level], price};
                count++;
            end
        end
        beat.count = 4'(count);
        return beat;
    endfunction

    function automatic void produce(beat_t beat, bit final_beat);
        if (held_valid) begin
            expected.push_back(held);
        end
        held = beat;
        held_valid = 1'b1;
        if (final_beat) begin
            held.last = 1'b1;
            expected.push_back(held);
            held_valid = 1'b0;
        end
    endfunction

    function automatic void end_snapshot();
        if (held_valid) begin
            held.last = 1'b1;
            expected.push_back(held);
            held_valid = 1'b0;
        end
    endfunction

    // walker model: a header, eight reads, or an abort in place of a read
    int  walk_instrument;
    int  walk_step;
    int  abort_step;
    int  issue_percent = 100;
    int  ready_percent = 100;
    int  abort_percent = 0;
    int  density_mode = 0;
    bit  walker_on = 1'b0;
    bit  loading = 1'b0;
    int  walk_stride = 0;
    int  next_instrument = 0;
    bit  rewalk_next = 1'b0;
    logic [31:0] sequence_counter = 32'h1000;

    task automatic clear_pins();
        desc_valid = 1'b0;
        desc_kind = KIND_HEADER;
        bank_enable = '0;
        bank_write = '0;
        bank_address = '0;
        bank_write_data = '0;
    endtask

    task automatic issue_next();
        if (loading) begin
            return;
        end
        clear_pins();
        if ((!walker_on && walk_step == 0) || !pack_ready || ($urandom % 100) >= issue_percent) begin
            return;
        end
        desc_valid = 1'b1;
        desc_instrument = 7'(walk_instrument);
        desc_rotation = 2'(walk_instrument >> 2);
        desc_price_base = base_of[walk_instrument];
        desc_sequence = sequence_counter;
        desc_rewalk = rewalk_next;
        if (walk_step == 0) begin
            beat_t header;
            desc_kind = KIND_HEADER;
            header = '0;
            header.kind = KIND_HEADER;
            header.data[6:0] = 7'(walk_instrument);
            header.data[39:8] = sequence_counter;
            header.data[63:40] = base_of[walk_instrument];
            header.data[64] = rewalk_next;
            produce(header, 1'b0);
            abort_step = (($urandom % 100) < abort_percent) ? 1 + ($urandom % 8) : 99;
            walk_step = 1;
        end else if (walk_step == abort_step) begin
            beat_t abort;
            desc_kind = KIND_ABORT;
            abort = '0;
            abort.kind = KIND_ABORT;
            abort.data[6:0] = 7'(walk_instrument);
            produce(abort, 1'b1);
            rewalk_next = 1'b1;
            walk_step = 0;
            sequence_counter = sequence_counter + 32'd7;
        end else begin
            int read;
            int side;
            int block;
            beat_t beat;
            read = walk_step - 1;
            side = read / 4;
            block = read % 4;
            desc_kind = KIND_READ;
            desc_side = 1'(side);
            desc_block = 2'(block);
            desc_last = (read == 7);
            for (int position = 0; position < 4; position++) begin
                bank_enable[walk_instrument % 4][position] = 1'b1;
                bank_address[walk_instrument % 4][position] = address_of(walk_instrument, side, block);
            end
            beat = data_beat(walk_instrument, side, block);
            if (beat.count != 0) begin
                produce(beat, 1'b0);
            end
            if (read == 7) begin
                end_snapshot();
                done_expected++;
                rewalk_next = 1'b0;
                walk_step = 0;
                walk_instrument = (walk_instrument + (walk_stride > 0 ? walk_stride : 1 + $urandom % 3)) % 128;
                sequence_counter = sequence_counter + 32'd3;
            end else begin
                walk_step++;
            end
        end
    endtask

    // consumer and checks, all at the falling edge
    bit          was_stalled = 1'b0;
    bit          was_done = 1'b0;
    bit          was_abort = 1'b0;
    bit          hold_check = 1'b0;
    beat_t       offered;
    int          cycle = 0;
    int          first_transfer = -1;
    int          last_transfer = -1;
    bit          measure = 1'b0;
    int          measured = 0;

    function automatic beat_t port_beat();
        beat_t beat;
        beat.kind = snap_kind;
        beat.side = snap_side;
        beat.count = snap_count;
        beat.last = snap_last;
        beat.data = snap_data;
        return beat;
    endfunction

    task automatic check_port();
        beat_t beat;
        if (reset) begin
            snap_ready = ($urandom % 100) < ready_percent;
            was_stalled = 1'b0;
            was_done = 1'b0;
            was_abort = 1'b0;
            hold_check = 1'b0;
            return;
        end
        begin
            if ($isunknown({snap_valid, pack_ready, stream_stalled, snap_done, abort_sent})) begin
                $error("control output unknown at cycle %0d", cycle);
                errors++;
            end
            if (snap_valid && $isunknown({snap_kind, snap_side, snap_count, snap_last})) begin
                $error("beat qualifier unknown at cycle %0d", cycle);
                errors++;
            end
            if (stream_stalled !== was_stalled) begin
                $error("stream_stalled %b, expected %b at cycle %0d", stream_stalled, was_stalled, cycle);
                errors++;
            end
            if (snap_done !== was_done || abort_sent !== was_abort) begin
                $error("snap_done %b abort_sent %b, expected %b %b at cycle %0d", snap_done, abort_sent, was_done, was_abort, cycle);
                errors++;
            end
            done_seen += int'(snap_done);
            aborts_seen += int'(abort_sent);
        end
        beat = port_beat();
        if (hold_check && (!snap_valid || beat !== offered)) begin
            $error("offered beat changed before it was taken at cycle %0d", cycle);
            errors++;
        end
        snap_ready = ($urandom % 100) < ready_percent;
        was_stalled = snap_valid && !snap_ready;
        hold_check = snap_valid && !snap_ready;
        offered = beat;
        was_done = 1'b0;
        was_abort = 1'b0;
        if (snap_valid && snap_ready) begin
            beats_seen++;
            if (measure) begin
                if (first_transfer < 0) begin
                    first_transfer = cycle;
                end
                last_transfer = cycle;
                measured++;
            end
            was_done = snap_last && snap_kind != KIND_ABORT;
            was_abort = snap_kind == KIND_ABORT;
            if (expected.size() == 0) begin
                $error("unexpected beat kind %0d at cycle %0d", snap_kind, cycle);
                errors++;
            end else if (beat !== expected[0]) begin
                $error("beat mismatch at cycle %0d: kind %0d/%0d side %b/%b count %0d/%0d last %b/%b data %s",
                       cycle, beat.kind, expected[0].kind, beat.side, expected[0].side, beat.count,
                       expected[0].count, beat.last, expected[0].last,
                       beat.data === expected[0].data ? "equal" : "differs");
                errors++;
                void'(expected.pop_front());
            end else begin
                void'(expected.pop_front());
            end
        end
    endtask

    always @(negedge clk) begin
        cycle++;
        check_port();
        issue_next();
    end

    // book contents
    function automatic void fill_book(int instrument, int percent);
        for (int side = 0; side < 2; side++) begin
            for (int level = 0; level < 32; level++) begin
                if (($urandom % 100) < percent) begin
                    book[instrument][side][level] = {16'($urandom), 24'(1 + $urandom % 24'hfffffe)};
                end else begin
                    book[instrument][side][level] = {16'($urandom), 24'd0};
                end
            end
        end
        base_of[instrument] = 24'($urandom);
    endfunction

    task automatic load_banks();
        loading = 1'b1;
        @(negedge clk);
        for (int address = 0; address < 256; address++) begin
            for (int group = 0; group < 4; group++) begin
                for (int position = 0; position < 4; position++) begin
                    logic [127:0] word;
                    int instrument;
                    int side;
                    int block;
                    word = '0;
                    instrument = (address >> 3) * 4 + group;
                    side = (address >> 2) % 2;
                    block = address % 4;
                    for (int level = block * 8; level < block * 8 + 8; level++) begin
                        if (position_of(instrument, side, level) == position) begin
                            word[64 * (level % 2) +: 64] = {24'd0, book[instrument][side][level]};
                        end
                    end
                    bank_enable[group][position] = 1'b1;
                    bank_write[group][position] = 1'b1;
                    bank_address[group][position] = 8'(address);
                    bank_write_data[group][position] = word;
                end
            end
            @(negedge clk);
        end
        loading = 1'b0;
    endtask

    task automatic wait_drained(int limit);
        int waited;
        waited = 0;
        while ((expected.size() != 0 || held_valid || walk_step != 0) && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        if (waited >= limit) begin
            $error("stream did not drain: %0d beats outstanding", expected.size());
            errors++;
        end
    endtask

    task automatic core_reset(int length);
        walker_on = 1'b0;
        @(posedge clk);
        reset <= 1'b1;
        repeat (length) @(posedge clk);
        expected.delete();
        held_valid = 1'b0;
        walk_step = 0;
        rewalk_next = 1'b0;
        reset <= 1'b0;
    endtask

    initial begin
        for (int instrument = 0; instrument < 128; instrument++) begin
            case (instrument % 8)
                0: fill_book(instrument, 0);
                1: fill_book(instrument, 100);
                2: fill_book(instrument, 5);
                3: fill_book(instrument, 100);
                default: fill_book(instrument, 10 + $urandom % 80);
            endcase
        end
        clear_pins();
        repeat (5) @(posedge clk);
        load_banks();
        reset <= 1'b0;
        repeat (3) @(posedge clk);

        // two full books back to back with a ready consumer
        walk_instrument = 1;
        walk_stride = 2;
        walker_on = 1'b1;
        measure = 1'b1;
        while (done_expected < 2) @(posedge clk);
        walker_on = 1'b0;
        wait_drained(200);
        measure = 1'b0;
        walk_stride = 0;
        $display("two full books: %0d beats in %0d cycles", measured, last_transfer - first_transfer + 1);
        if (measured != 18 || last_transfer - first_transfer != 17) begin
            $error("two full books took %0d cycles for %0d beats", last_transfer - first_transfer + 1, measured);
            errors++;
        end

        // every instrument, ready consumer, continuous issue
        walk_instrument = 0;
        walker_on = 1'b1;
        repeat (1500) @(posedge clk);
        walker_on = 1'b0;
        wait_drained(300);

        // random gaps and stalls
        issue_percent = 60;
        ready_percent = 55;
        walker_on = 1'b1;
        repeat (2000) @(posedge clk);
        walker_on = 1'b0;
        wait_drained(2000);

        // aborts at every read position
        abort_percent = 40;
        issue_percent = 90;
        ready_percent = 80;
        walker_on = 1'b1;
        repeat (2500) @(posedge clk);
        walker_on = 1'b0;
        wait_drained(2000);

        // long stall, then release
        ready_percent = 0;
        issue_percent = 100;
        walker_on = 1'b1;
        repeat (60) @(posedge clk);
        ready_percent = 100;
        repeat (300) @(posedge clk);
        walker_on = 1'b0;
        wait_drained(300);

        // core reset in mid-stream, then an issue in the first cycle after it
        for (int trial = 0; trial < 20; trial++) begin
            ready_percent = 30 + $urandom % 70;
            walker_on = 1'b1;
            repeat (5 + $urandom % 40) @(posedge clk);
            core_reset(1 + $urandom % 4);
            walker_on = 1'b1;
        end
        repeat (300) @(posedge clk);
        walker_on = 1'b0;
        ready_percent = 100;
        wait_drained(300);

        repeat (5) @(posedge clk);
        $display("beats %0d, snapshots %0d, aborts %0d", beats_seen, done_seen, aborts_seen);
        if (errors == 0) begin
            $display("UNIT PASS read_path");
        end else begin
            $display("UNIT FAIL read_path: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #50000;
        $error("watchdog");
        $finish;
    end

endmodule
