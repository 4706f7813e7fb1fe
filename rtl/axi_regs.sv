module axi_regs #(
    parameter int LANES = 8,
    parameter int REVISION = 0
) (
    input  logic        axi_clk,
    input  logic        reset,

    input  logic [11:0] s_axi_awaddr,
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    output logic [1:0]  s_axi_bresp,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    input  logic [11:0] s_axi_araddr,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,

    output logic        cfg_enable,
    output logic [6:0]  cfg_first,
    output logic [6:0]  cfg_last,
    output logic [6:0]  cfg_stride,
    output logic        cfg_generation,

    output logic        pb_req,
    output logic        pb_write,
    output logic [6:0]  pb_index,
    output logic [23:0] pb_wdata,
    output logic [2:0]  pb_strobe,
    input  logic        pb_ack,
    input  logic        pb_error,
    input  logic [23:0] pb_rdata,

    input  logic        core_ready,
    input  logic        walking,
    input  logic [31:0] snapshots,
    input  logic [31:0] aborts,
    input  logic [31:0] overflows
);

    localparam logic [9:0] WORD_ID = 10'h000;
    localparam logic [9:0] WORD_CTRL = 10'h001;
    localparam logic [9:0] WORD_SCHEDULE = 10'h002;
    localparam logic [9:0] WORD_STATUS = 10'h003;
    localparam logic [9:0] WORD_SNAPSHOTS = 10'h004;
    localparam logic [9:0] WORD_ABORTS = 10'h005;
    localparam logic [9:0] WORD_OVERFLOWS = 10'h006;
    localparam logic [9:0] WORD_METAL_ID = 10'h007;
    localparam logic [9:0] WORD_PB_INDEX = 10'h008;
    localparam logic [9:0] WORD_PB_DATA = 10'h009;

    localparam logic [1:0] RESP_OKAY = 2'b00;
    localparam logic [1:0] RESP_SLVERR = 2'b10;

    localparam logic [31:0] ID_VALUE = {16'h5343, 8'(LANES), 8'(REVISION)};

    // write address and data, taken in either order
    logic        write_address_taken;
    logic        write_data_taken;
    logic [9:0]  write_word;
    logic [23:0] write_data;
    logic [2:0]  write_strobe;
    logic        write_response_valid;
    logic [1:0]  write_response;

    // read address
    logic        read_address_taken;
    logic [9:0]  read_word;
    logic        read_response_valid;
    logic [31:0] read_data;
    logic [1:0]  read_response;

    logic        write_ready_to_run;
    logic        read_ready_to_run;
    logic        write_needs_core;
    logic        read_needs_core;
    logic        write_local;
    logic        read_local;

    assign write_ready_to_run = write_address_taken && write_data_taken && !write_response_valid;
    assign read_ready_to_run = read_address_taken && !read_response_valid;
    assign write_needs_core = write_ready_to_run && write_word == WORD_PB_DATA;
    assign read_needs_core = read_ready_to_run && read_word == WORD_PB_DATA;
    assign write_local = write_ready_to_run && write_word != WORD_PB_DATA;
    assign read_local = read_ready_to_run && read_word != WORD_PB_DATA;

    // price-base window: one access with the core at a time, read and write in turn
    logic [6:0] pb_index_register;
    logic core_turn_write;
    logic core_free;
    logic start_write;
    logic start_read;
    logic start;
    logic finish;
    logic finish_error;
    logic finish_write;

    // a new request waits for the acknowledgement of the last one to fall
    assign core_free = !pb_req && !pb_ack;
    assign start_write = core_free && write_needs_core && (!read_needs_core || core_turn_write);
    assign start_read = core_free && read_needs_core && !start_write;
    assign start = start_write || start_read;

    // a core in reset or in its sweep is answered with an error at once
    assign finish = (start && !core_ready) || (pb_req && (pb_ack || !core_ready));
    assign finish_error = pb_req ? (!pb_ack || pb_error) : 1'b1;
    assign finish_write = pb_req ? pb_write : start_write;

    always_ff @(posedge axi_clk) begin
        if (reset) begin
            pb_req <= 1'b0;
            pb_write <= 1'b0;
            pb_index <= '0;
            core_turn_write <= 1'b0;
        end else begin
            if (start && core_ready) begin
                pb_req <= 1'b1;
                pb_write <= start_write;
                pb_index <= pb_index_register;
            end else if (finish) begin
                pb_req <= 1'b0;
            end
            if (start) begin
                core_turn_write <= start_read;
            end
        end
    end

    assign pb_wdata = write_data;
    assign pb_strobe = write_strobe;

    // registers of this domain
    always_ff @(posedge axi_clk) begin
        if (reset) begin
            cfg_enable <= 1'b0;
            cfg_first <= 7'h00;
            cfg_last <= 7'h7f;
            cfg_stride <= 7'h01;
            cfg_generation <= 1'b0;
            pb_index_register <= 7'h00;
        end else if (write_local) begin
            if (write_word == WORD_CTRL && write_strobe[0]) begin
                cfg_enable <= write_data[0];
            end
            if (write_word == WORD_SCHEDULE) begin
                if (write_strobe[0]) begin
                    cfg_first <= write_data[6:0];
                end
                if (write_strobe[1]) begin
                    cfg_last <= write_data[14:8];
                end
                if (write_strobe[2]) begin
                    cfg_stride <= write_data[22:16];
                end
                cfg_generation <= !cfg_generation;
            end
            if (write_word == WORD_PB_INDEX && write_strobe[0]) begin
                pb_index_register <= write_data[6:0];
            end
        end
    end

    // write channel
    always_ff @(posedge axi_clk) begin
        if (reset) begin
            write_address_taken <= 1'b0;
            write_data_taken <= 1'b0;
            write_response_valid <= 1'b0;
            write_response <= RESP_OKAY;
        end else begin
            if (s_axi_awvalid && s_axi_awready) begin
                write_address_taken <= 1'b1;
            end
            if (s_axi_wvalid && s_axi_wready) begin
                write_data_taken <= 1'b1;
            end
            if (write_local) begin
                write_response_valid <= 1'b1;
                write_response <= RESP_OKAY;
            end
            if (finish && finish_write) begin
                write_response_valid <= 1'b1;
                write_response <= finish_error ? RESP_SLVERR : RESP_OKAY;
            end
            if (s_axi_bvalid && s_axi_bready) begin
                write_address_taken <= 1'b0;
                write_data_taken <= 1'b0;
                write_response_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge axi_clk) begin
        if (s_axi_awvalid && s_axi_awready) begin
            write_word <= s_axi_awaddr[11:2];
        end
        if (s_axi_wvalid && s_axi_wready) begin
            write_data <= s_axi_wdata[23:0];
            write_strobe <= s_axi_wstrb[2:0];
        end
    end

    // read channel
    logic [31:0] local_read_data;

    // revision of the metal layers, from tie cells that a metal-only change can switch
    logic [3:0] metal_id_value;

    metal_id #(.VALUE(4'd1)) u_metal_id (.id(metal_id_value));

    always_comb begin
        local_read_data = 32'd0;
        case (read_word)
            WORD_ID:        local_read_data = ID_VALUE;
            WORD_CTRL:      local_read_data = {31'd0, cfg_enable};
            WORD_SCHEDULE:  local_read_data = {9'd0, cfg_stride, 1'b0, cfg_last, 1'b0, cfg_first};
            WORD_STATUS:    local_read_data = {30'd0, walking, core_ready};
            WORD_SNAPSHOTS: local_read_data = snapshots;
            WORD_ABORTS:    local_read_data = aborts;
            WORD_OVERFLOWS: local_read_data = overflows;
            WORD_METAL_ID:  local_read_data = {28'd0, metal_id_value};
            WORD_PB_INDEX:  local_read_data = {25'd0, pb_index_register};
            default:        local_read_data = 32'd0;
        endcase
    end

    always_ff @(posedge axi_clk) begin
        if (reset) begin
            read_address_taken <= 1'b0;
            read_response_valid <= 1'b0;
            read_response <= RESP_OKAY;
            read_data <= 32'd0;
        end else begin
            if (s_axi_arvalid && s_axi_arready) begin
                read_address_taken <= 1'b1;
            end
            if (read_local) begin
                read_response_valid <= 1'b1;
                read_response <= RESP_OKAY;
                read_data <= local_read_data;
            end
            if (finish && !finish_write) begin
                read_response_valid <= 1'b1;
                read_response <= finish_error ? RESP_SLVERR : RESP_OKAY;
                read_data <= finish_error ? 32'd0 : {8'd0, pb_rdata};
            end
            if (s_axi_rvalid && s_axi_rready) begin
                read_address_taken <= 1'b0;
                read_response_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge axi_clk) begin
        if (s_axi_arvalid && s_axi_arready) begin
            read_word <= s_axi_araddr[11:2];
        end
    end

    // nothing is offered or taken while this domain is in reset
    assign s_axi_awready = !write_address_taken && !reset;
    assign s_axi_wready = !write_data_taken && !reset;
    assign s_axi_bvalid = write_response_valid && !reset;
    assign s_axi_bresp = write_response;
    assign s_axi_arready = !read_address_taken && !reset;
    assign s_axi_rvalid = read_response_valid && !reset;
    assign s_axi_rresp = read_response;
    assign s_axi_rdata = read_data;

endmodule
