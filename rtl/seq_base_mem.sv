module seq_base_mem (
    input  logic        clk,
    input  logic        reset,
    input  logic        core_ready,

    input  logic        sweep_active,
    input  logic [7:0]  sweep_address,

    input  logic        sequence_write,
    input  logic [6:0]  sequence_instrument,
    input  logic [31:0] sequence_value,

    input  logic        walk_read,
    input  logic [6:0]  walk_instrument,
    output logic [31:0] read_sequence,
    output logic [23:0] read_base,
    output logic        parked_hit,
    output logic [31:0] parked_sequence,
    output logic        staged_write,
    output logic [6:0]  staged_instrument,
    output logic [31:0] staged_sequence,

    input  logic        pb_req,
    input  logic        pb_write,
    input  logic [6:0]  pb_index,
    input  logic [23:0] pb_wdata,
    input  logic [2:0]  pb_strobe,
    output logic        pb_ack,
    output logic        pb_error,
    output logic [23:0] pb_rdata
);

    localparam logic [2:0] IDLE = 3'd0;
    localparam logic [2:0] WRITE = 3'd1;
    localparam logic [2:0] READ = 3'd2;
    localparam logic [2:0] READ_DATA = 3'd3;
    localparam logic [2:0] ANSWER = 3'd4;

    // price-base access taken from the register domain
    logic [2:0]  access_state;
    logic [6:0]  access_index;
    logic [23:0] access_data;
    logic [2:0]  access_strobe;
    logic        access_dropped;
    logic [5:0]  access_timer;
    logic        base_granted;
    logic        base_read;
    logic        access_done;
    logic        access_failed;

    assign base_read = access_state == READ && !walk_read;
    assign access_done = (access_state == WRITE && (base_granted || access_timer == 6'd63))
                      || access_state == READ_DATA;
    assign access_failed = access_state == WRITE && !base_granted;

    // read port: the walker first
    logic        read_enable;
    logic [6:0]  read_address;
    logic [63:0] read_data;

    assign read_enable = walk_read || base_read;
    assign read_address = walk_read ? walk_instrument : access_index;
    assign read_sequence = read_data[31:0];
    assign read_base = read_data[55:32];

    always_ff @(posedge clk) begin
        if (reset) begin
            access_state <= IDLE;
            access_dropped <= 1'b0;
            access_timer <= 6'd0;
        end else begin
            case (access_state)
                IDLE: begin
                    if (pb_req && !pb_ack && core_ready && !sweep_active) begin
                        access_state <= pb_write ? WRITE : READ;
                        access_dropped <= 1'b0;
                        access_timer <= 6'd0;
                    end
                end
                WRITE: begin
                    access_timer <= access_timer + 6'd1;
                end
                READ: begin
                    if (base_read) begin
                        access_state <= READ_DATA;
                    end
                end
                ANSWER: begin
                    if (!pb_req) begin
                        access_state <= IDLE;
                    end
                end
                default: begin
                end
            endcase
            if (access_state != IDLE && access_state != ANSWER && !pb_req) begin
                access_dropped <= 1'b1;
            end

            // an access whose request fell while it ran completes without an answer
            if (access_done) begin
                access_state <= (access_dropped || !pb_req) ? IDLE : ANSWER;
            end
        end
    end

    // the answer is given with the access, even in the cycle that a core reset starts,
    // and held until the request falls, so a stored base is never answered with an error
    logic answer;

    assign answer = access_done && !access_dropped && pb_req;

    always_ff @(posedge clk) begin
        if (!pb_req) begin
            pb_ack <= 1'b0;
        end else if (answer) begin
            pb_ack <= 1'b1;
        end
        if (answer) begin
            pb_error <= access_failed;
        end
    end

    always_ff @(posedge clk) begin
        if (access_state == IDLE) begin
            access_index <= pb_index;
            access_data <= pb_wdata;
            access_strobe <= pb_strobe;
        end
        if (access_state == READ_DATA) begin
            pb_rdata <= read_data[55:32];
        end
    end

    // the steer's sequence write is registered and goes to the port in the next cycle
    always_ff @(posedge clk) begin
        if (reset) begin
            staged_write <= 1'b0;
        end else begin
            staged_write <= sequence_write;
        end
    end

    always_ff @(posedge clk) begin
        staged_instrument <= sequence_instrument;
        staged_sequence <= sequence_value;
    end

    // write port; an address being read is never written in the same cycle, so a
    // colliding sequence write is parked and a colliding price-base write waits
    logic        parked_valid;
    logic [6:0]  parked_instrument;
    logic        parked_live;
    logic        sequence_blocked;
    logic        parked_blocked;
    logic        base_wanted;
    logic        base_blocked;
    logic        write_sequence;
    logic        write_parked;
    logic        park;

    assign parked_live = parked_valid && !(staged_write && staged_instrument == parked_instrument);
    assign sequence_blocked = read_enable && staged_instrument == read_address;
    assign parked_blocked = read_enable && parked_instrument == read_address;
    assign base_wanted = access_state == WRITE;
    assign base_blocked = read_enable && access_index == read_address;

    always_comb begin
        write_sequence = 1'b0;
        write_parked = 1'b0;
        base_granted = 1'b0;
        park = 1'b0;
        if (sweep_active) begin
            park = 1'b0;
        end else if (staged_write) begin
            if (sequence_blocked) begin
                park = 1'b1;
                if (parked_live) begin
                    write_parked = 1'b1;
                end else begin
                    base_granted = base_wanted && !base_blocked;
                end
            end else if (!parked_live && base_wanted && !base_blocked) begin
                park = 1'b1;
                base_granted = 1'b1;
            end else begin
                write_sequence = 1'b1;
            end
        end else if (parked_live && !parked_blocked) begin
            write_parked = 1'b1;
        end else if (!parked_live) begin
            base_granted = base_wanted && !base_blocked;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            parked_valid <= 1'b0;
        end else if (park) begin
            parked_valid <= 1'b1;
        end else if (write_parked || !parked_live) begin
            parked_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (park) begin
            parked_instrument <= staged_instrument;
            parked_sequence <= staged_sequence;
        end
    end

    assign parked_hit = parked_valid && parked_instrument == walk_instrument;

    logic        write_enable;
    logic [6:0]  write_address;
    logic [63:0] write_data;
    logic [63:0] write_mask;

    always_comb begin
        write_enable = 1'b1;
        write_address = staged_instrument;
        write_data = {32'b0, staged_sequence};
        write_mask = {32'b0, 32'hffff_ffff};
        if (sweep_active) begin
            write_enable = !sweep_address[7];
            write_address = sweep_address[6:0];
            write_data = '0;
        end else if (write_parked) begin
            write_address = parked_instrument;
            write_data = {32'b0, parked_sequence};
        end else if (base_granted) begin
            write_address = access_index;
            write_data = {8'b0, access_data, 32'b0};
            write_mask = {8'b0, {8{access_strobe[2]}}, {8{access_strobe[1]}}, {8{access_strobe[0]}}, 32'b0};
        end else if (!write_sequence) begin
            write_enable = 1'b0;
        end
    end

    queue_ram u_seq_mem (
        .clk           (clk),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data),
        .write_mask    (write_mask),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data)
    );

endmodule
