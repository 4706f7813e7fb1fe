module walk_datapath #(
    parameter int LANES = 8
) (
    input  logic                        clk,
    input  logic                        reset,
    input  logic                        scan_en,

    input  logic                        desc_valid,
    input  logic [1:0]                  desc_kind,
    input  logic [6:0]                  desc_instrument,
    input  logic [31:0]                 desc_sequence,
    input  logic [23:0]                 desc_price_base,
    input  logic                        desc_rewalk,
    input  logic                        desc_side,
    input  logic [1:0]                  desc_block,
    input  logic                        desc_last,
    input  logic [1:0]                  desc_rotation,
    input  logic [7:0]                  select_pass,

    input  logic [3:0][3:0][127:0]      bank_read_data,

    output logic                        pipe_valid,
    output logic [1:0]                  pipe_kind,
    output logic [6:0]                  pipe_instrument,
    output logic [31:0]                 pipe_sequence,
    output logic [23:0]                 pipe_price_base,
    output logic                        pipe_rewalk,
    output logic                        pipe_side,
    output logic                        pipe_last,
    output logic [1:0]                  pipe_rotation,
    output logic [7:0]                  pipe_pass,
    output logic [LANES-1:0][63:0]      lane_record,
    output logic [LANES-1:0]            lane_nonempty
);

    localparam logic [1:0] KIND_READ = 2'd1;

    typedef struct packed {
        logic [1:0]  kind;
        logic [6:0]  instrument;
        logic [31:0] sequence_number;
        logic [23:0] price_base;
        logic        rewalk;
        logic        side;
        logic [1:0]  block;
        logic        last;
        logic [1:0]  rotation;
    } descriptor_t;

    descriptor_t issued;
    descriptor_t select_stage;
    descriptor_t lane_stage;
    logic        select_valid;
    logic        lane_valid;
    logic        pack_valid;

    assign issued = '{
        kind:            desc_kind,
        instrument:      desc_instrument,
        sequence_number: desc_sequence,
        price_base:      desc_price_base,
        rewalk:          desc_rewalk,
        side:            desc_side,
        block:           desc_block,
        last:            desc_last,
        rotation:        desc_rotation
    };

    // descriptor pipeline, in step with the read data
    always_ff @(posedge clk) begin
        if (reset) begin
            select_valid <= 1'b0;
            lane_valid <= 1'b0;
            pack_valid <= 1'b0;
        end else begin
            select_valid <= desc_valid;
            lane_valid <= select_valid;
            pack_valid <= lane_valid;
        end
    end

    always_ff @(posedge clk) begin
        select_stage <= issued;
        lane_stage <= select_stage;
    end

    // the packer needs every field but the block
    always_ff @(posedge clk) begin
        pipe_kind <= lane_stage.kind;
        pipe_instrument <= lane_stage.instrument;
        pipe_sequence <= lane_stage.sequence_number;
        pipe_price_base <= lane_stage.price_base;
        pipe_rewalk <= lane_stage.rewalk;
        pipe_side <= lane_stage.side;
        pipe_last <= lane_stage.last;
        pipe_rotation <= lane_stage.rotation;
    end

    // pass number, taken from the walker's count one stage behind the issue
    logic [7:0] lane_pass;

    always_ff @(posedge clk) begin
        lane_pass <= select_pass;
        pipe_pass <= lane_pass;
    end

    // group select, one mux for each bank position
    logic                issue_read;
    logic [3:0][127:0]   position_word;

    assign issue_read = desc_valid && desc_kind == KIND_READ;

    for (genvar position = 0; position < 4; position++) begin : g_mux
        logic [3:0][127:0] group_data;

        for (genvar group = 0; group < 4; group++) begin : g_group
            assign group_data[group] = bank_read_data[group][position];
        end

        walk_mux u_mux (
            .clk            (clk),
            .reset          (reset),
            .scan_en        (scan_en),
            .issue_read     (issue_read),
            .issue_group    (desc_instrument[1:0]),
            .bank_read_data (group_data),
            .word           (position_word[position])
        );
    end

    // lanes 2k and 2k+1 decode the two halves of position k
    logic lane_load;

    assign lane_load = lane_valid && lane_stage.kind == KIND_READ;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        walk_lane #(
            .POSITION (lane / 2),
            .HALF     (lane % 2)
        ) u_lane (
            .clk        (clk),
            .scan_en    (scan_en),
            .load       (lane_load),
            .level_word (position_word[lane / 2][64 * (lane % 2) +: 40]),
            .side       (lane_stage.side),
            .block      (lane_stage.block),
            .rotation   (lane_stage.rotation),
            .price_base (lane_stage.price_base),
            .record     (lane_record[lane]),
            .nonempty   (lane_nonempty[lane])
        );
    end

    assign pipe_valid = pack_valid;

endmodule
