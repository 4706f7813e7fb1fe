module snap_cycler #(
    parameter int LANES = 8,
`ifdef SNAP_CYCLER_TRAILER
    parameter int REVISION = 1
`else
    parameter int REVISION = 0
`endif
) (
    input  logic         clk,
    input  logic         axi_clk,
    input  logic         rst_n,
    input  logic         axi_rst_n,

    input  logic         upd_valid,
    output logic         upd_ready,
    input  logic [127:0] upd_data,

    input  logic [11:0]  s_axi_awaddr,
    input  logic         s_axi_awvalid,
    output logic         s_axi_awready,
    input  logic [31:0]  s_axi_wdata,
    input  logic [3:0]   s_axi_wstrb,
    input  logic         s_axi_wvalid,
    output logic         s_axi_wready,
    output logic [1:0]   s_axi_bresp,
    output logic         s_axi_bvalid,
    input  logic         s_axi_bready,
    input  logic [11:0]  s_axi_araddr,
    input  logic         s_axi_arvalid,
    output logic         s_axi_arready,
    output logic [31:0]  s_axi_rdata,
    output logic [1:0]   s_axi_rresp,
    output logic         s_axi_rvalid,
    input  logic         s_axi_rready,

    output logic         snap_valid,
    input  logic         snap_ready,
    output logic [511:0] snap_data,
    output logic [1:0]   snap_kind,
    output logic         snap_side,
    output logic [3:0]   snap_count,
    output logic         snap_last,

    input  logic [575:0] oe_in,
    output logic [575:0] oe_out,

    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    // chains are stitched after synthesis
    assign scan_out = '0;

    // resets: synchronizer, then one distribution stage in each domain
    logic core_reset_sync;
    logic core_reset;
    logic axi_reset_sync;
    logic axi_reset;

    reset_sync u_core_reset_sync (
        .clk           (clk),
        .reset_n_async (rst_n),
        .test_mode     (test_mode),
        .reset         (core_reset_sync)
    );

    reset_sync u_axi_reset_sync (
        .clk           (axi_clk),
        .reset_n_async (axi_rst_n),
        .test_mode     (test_mode),
        .reset         (axi_reset_sync)
    );

    always_ff @(posedge clk) begin
        core_reset <= core_reset_sync;
    end

    always_ff @(posedge axi_clk) begin
        axi_reset <= axi_reset_sync;
    end

    // pass-through bus
    oe_pass u_oe_pass (
        .clk    (clk),
        .oe_in  (oe_in),
        .oe_out (oe_out)
    );

    // init sweep
    logic       sweep_active;
    logic [7:0] sweep_address;
    logic       core_ready;

    init_sweep u_init_sweep (
        .clk           (clk),
        .reset         (core_reset),
        .sweep_active  (sweep_active),
        .sweep_address (sweep_address),
        .core_ready    (core_ready)
    );

    // register domain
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
    logic        pb_ack;
    logic        pb_error;
    logic [23:0] pb_rdata;
    logic        walking;
    logic [31:0] snapshots;
    logic [31:0] aborts;
    logic [31:0] overflows;

    axi_regs #(
        .LANES    (LANES),
        .REVISION (REVISION)
    ) u_axi_regs (
        .axi_clk        (axi_clk),
        .reset          (axi_reset),
        .s_axi_awaddr   (s_axi_awaddr),
        .s_axi_awvalid  (s_axi_awvalid),
        .s_axi_awready  (s_axi_awready),
        .s_axi_wdata    (s_axi_wdata),
        .s_axi_wstrb    (s_axi_wstrb),
        .s_axi_wvalid   (s_axi_wvalid),
        .s_axi_wready   (s_axi_wready),
        .s_axi_bresp    (s_axi_bresp),
        .s_axi_bvalid   (s_axi_bvalid),
        .s_axi_bready   (s_axi_bready),
        .s_axi_araddr   (s_axi_araddr),
        .s_axi_arvalid  (s_axi_arvalid),
        .s_axi_arready  (s_axi_arready),
        .s_axi_rdata    (s_axi_rdata),
        .s_axi_rresp    (s_axi_rresp),
        .s_axi_rvalid   (s_axi_rvalid),
        .s_axi_rready   (s_axi_rready),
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

    // ingest port
    logic        port_valid;
    logic [84:0] port_data;
    logic        port_take;

    upd_port u_upd_port (
        .clk         (clk),
        .reset       (core_reset),
        .reset_early (core_reset_sync),
        .core_ready  (core_ready),
        .upd_valid   (upd_valid),
        .upd_ready   (upd_ready),
        .upd_data    (upd_data),
        .port_valid  (port_valid),
        .port_data   (port_data),
        .port_take   (port_take)
    );

    // freeze slots and walker
    logic [2:0][1:0]  slot_state;
    logic [2:0][6:0]  slot_instrument;
    logic [2:0]       slot_rewalk;
    logic [2:0]       slot_header;
    logic             freeze_pulse;
    logic [1:0]       freeze_slot;
    logic [6:0]       freeze_instrument;
    logic [2:0]       overflow;
    logic             ingest_held;
    logic [2:0]       retire;
    logic             sequence_read;
    logic [6:0]       sequence_read_instrument;
    logic [31:0]      read_sequence;
    logic [23:0]      read_base;
    logic             parked_hit;
    logic [31:0]      parked_sequence;
    logic             staged_write;
    logic [6:0]       staged_sequence_instrument;
    logic [31:0]      staged_sequence;
    logic             sequence_write;
    logic [6:0]       sequence_instrument;
    logic [31:0]      sequence_value;
    logic [6:0]       check_instrument;
    logic             dispatch_holds;
    logic             drain_holds;
    logic [15:0]      engine_holds;
    logic [15:0]      engine_request;
    logic [15:0]      engine_busy;
    logic [3:0]       walk_hold;
    logic [3:0]       walk_yield_end;
    logic [3:0]       walk_read;
    logic [7:0]       walk_address;
    logic             pack_ready;
    logic             stream_stalled;

    logic             desc_valid;
    logic [1:0]       desc_kind;
    logic [6:0]       desc_instrument;
    logic [31:0]      desc_sequence;
    logic [23:0]      desc_price_base;
    logic             desc_rewalk;
    logic             desc_side;
    logic [1:0]       desc_block;
    logic             desc_last;
    logic [1:0]       desc_rotation;
    logic [7:0]       pass_count;

    walk_ctrl u_walk_ctrl (
        .clk                      (clk),
        .reset                    (core_reset),
        .core_ready               (core_ready),
        .cfg_enable               (cfg_enable),
        .cfg_first                (cfg_first),
        .cfg_last                 (cfg_last),
        .cfg_stride               (cfg_stride),
        .cfg_generation           (cfg_generation),
        .pack_ready               (pack_ready),
        .slot_state               (slot_state),
        .slot_instrument          (slot_instrument),
        .slot_rewalk              (slot_rewalk),
        .slot_header              (slot_header),
        .freeze_pulse             (freeze_pulse),
        .freeze_slot              (freeze_slot),
        .freeze_instrument        (freeze_instrument),
        .overflow                 (overflow),
        .ingest_held              (ingest_held),
        .retire                   (retire),
        .sequence_read            (sequence_read),
        .sequence_read_instrument (sequence_read_instrument),
        .read_sequence            (read_sequence),
        .read_base                (read_base),
        .parked_hit               (parked_hit),
        .parked_sequence          (parked_sequence),
        .staged_write             (staged_write),
        .staged_instrument        (staged_sequence_instrument),
        .staged_sequence          (staged_sequence),
        .check_instrument         (check_instrument),
        .dispatch_holds           (dispatch_holds),
        .drain_holds              (drain_holds),
        .engine_holds             (engine_holds),
        .engine_request           (engine_request),
        .engine_busy              (engine_busy),
        .walk_hold                (walk_hold),
        .walk_yield_end           (walk_yield_end),
        .walk_read                (walk_read),
        .walk_address             (walk_address),
        .desc_valid               (desc_valid),
        .desc_kind                (desc_kind),
        .desc_instrument          (desc_instrument),
        .desc_sequence            (desc_sequence),
        .desc_price_base          (desc_price_base),
        .desc_rewalk              (desc_rewalk),
        .desc_side                (desc_side),
        .desc_block               (desc_block),
        .desc_last                (desc_last),
        .desc_rotation            (desc_rotation),
        .pass_count               (pass_count),
        .walking                  (walking)
    );

    // sequence and price-base memory
    seq_base_mem u_seq_base_mem (
        .clk                 (clk),
        .reset               (core_reset),
        .core_ready          (core_ready),
        .sweep_active        (sweep_active),
        .sweep_address       (sweep_address),
        .sequence_write      (sequence_write),
        .sequence_instrument (sequence_instrument),
        .sequence_value      (sequence_value),
        .walk_read           (sequence_read),
        .walk_instrument     (sequence_read_instrument),
        .read_sequence       (read_sequence),
        .read_base           (read_base),
        .parked_hit          (parked_hit),
        .parked_sequence     (parked_sequence),
        .staged_write        (staged_write),
        .staged_instrument   (staged_sequence_instrument),
        .staged_sequence     (staged_sequence),
        .pb_req              (pb_req),
        .pb_write            (pb_write),
        .pb_index            (pb_index),
        .pb_wdata            (pb_wdata),
        .pb_strobe           (pb_strobe),
        .pb_ack              (pb_ack),
        .pb_error            (pb_error),
        .pb_rdata            (pb_rdata)
    );

    // steer
    logic [2:0][3:0]  queue_count;
    logic [2:0][3:0]  read_position;
    logic [2:0]       spill_valid;
    logic [2:0][3:0]  spill_position;
    logic [2:0][45:0] spill_delta;
    logic             pop_valid;
    logic [1:0]       pop_slot;
    logic [1:0]       pop_count;
    logic             pop_spill;
    logic             drain_stalled;
    logic             push_valid;
    logic             push_spill;
    logic [1:0]       push_slot;
    logic [6:0]       push_instrument;
    logic [45:0]      push_delta;
    logic             dispatch_valid;
    logic [3:0]       dispatch_engine;
    logic [7:0]       dispatch_address;
    logic             dispatch_half;
    logic [39:0]      dispatch_data;
    logic             dispatch_accept;
    logic [6:0]       order_instrument;
    logic             dispatch_holds_order;

    steer u_steer (
        .clk                 (clk),
        .reset               (core_reset),
        .port_valid          (port_valid),
        .port_data           (port_data),
        .port_take           (port_take),
        .slot_state          (slot_state),
        .slot_instrument     (slot_instrument),
        .slot_rewalk         (slot_rewalk),
        .slot_header         (slot_header),
        .freeze_pulse        (freeze_pulse),
        .freeze_slot         (freeze_slot),
        .freeze_instrument   (freeze_instrument),
        .queue_count         (queue_count),
        .spill_valid         (spill_valid),
        .pop_valid           (pop_valid),
        .pop_slot            (pop_slot),
        .pop_count           (pop_count),
        .pop_spill           (pop_spill),
        .drain_stalled       (drain_stalled),
        .stream_stalled      (stream_stalled),
        .sequence_write      (sequence_write),
        .sequence_instrument (sequence_instrument),
        .sequence_value      (sequence_value),
        .push_valid          (push_valid),
        .push_spill          (push_spill),
        .push_slot           (push_slot),
        .push_instrument     (push_instrument),
        .push_delta          (push_delta),
        .overflow            (overflow),
        .ingest_held         (ingest_held),
        .dispatch_valid      (dispatch_valid),
        .dispatch_engine     (dispatch_engine),
        .dispatch_address    (dispatch_address),
        .dispatch_half       (dispatch_half),
        .dispatch_data       (dispatch_data),
        .dispatch_accept     (dispatch_accept),
        .check_instrument    (check_instrument),
        .dispatch_holds      (dispatch_holds),
        .drain_instrument    (order_instrument),
        .dispatch_holds_drained (dispatch_holds_order)
    );

    // delta queue
    logic             staged_valid;
    logic [2:0]       staged_memory;
    logic [6:0]       staged_instrument;
    logic [45:0]      staged_delta;
    logic             last_valid;
    logic [2:0]       last_memory;
    logic [6:0]       last_instrument;
    logic [45:0]      last_delta;
    logic [7:0]       queue_write_enable;
    logic [6:0]       queue_write_address;
    logic [63:0]      queue_write_data;
    logic [7:0]       queue_read_enable;
    logic [6:0]       queue_read_address;
    logic [7:0][63:0] queue_read_data;

    delta_queue u_delta_queue (
        .clk                 (clk),
        .reset               (core_reset),
        .freeze_pulse        (freeze_pulse),
        .freeze_slot         (freeze_slot),
        .push_valid          (push_valid),
        .push_spill          (push_spill),
        .push_slot           (push_slot),
        .push_instrument     (push_instrument),
        .push_delta          (push_delta),
        .pop_valid           (pop_valid),
        .pop_slot            (pop_slot),
        .pop_count           (pop_count),
        .pop_spill           (pop_spill),
        .queue_count         (queue_count),
        .read_position       (read_position),
        .spill_valid         (spill_valid),
        .spill_position      (spill_position),
        .spill_delta         (spill_delta),
        .staged_valid        (staged_valid),
        .staged_memory       (staged_memory),
        .staged_instrument   (staged_instrument),
        .staged_delta        (staged_delta),
        .last_valid          (last_valid),
        .last_memory         (last_memory),
        .last_instrument     (last_instrument),
        .last_delta          (last_delta),
        .queue_write_enable  (queue_write_enable),
        .queue_write_address (queue_write_address),
        .queue_write_data    (queue_write_data)
    );

    queue_ram u_queue_m0 (
        .clk           (clk),
        .write_enable  (queue_write_enable[0]),
        .write_address (queue_write_address),
        .write_data    (queue_write_data),
        .write_mask    ({64{1'b1}}),
        .read_enable   (queue_read_enable[0]),
        .read_address  (queue_read_address),
        .read_data     (queue_read_data[0])
    );

    queue_ram u_queue_m1 (
        .clk           (clk),
        .write_enable  (queue_write_enable[1]),
        .write_address (queue_write_address),
        .write_data    (queue_write_data),
        .write_mask    ({64{1'b1}}),
        .read_enable   (queue_read_enable[1]),
        .read_address  (queue_read_address),
        .read_data     (queue_read_data[1])
    );

    queue_ram u_queue_m2 (
        .clk           (clk),
        .write_enable  (queue_write_enable[2]),
        .write_address (queue_write_address),
        .write_data    (queue_write_data),
        .write_mask    ({64{1'b1}}),
        .read_enable   (queue_read_enable[2]),
        .read_address  (queue_read_address),
        .read_data     (queue_read_data[2])
    );

    queue_ram u_queue_m3 (
        .clk           (clk),
        .write_enable  (queue_write_enable[3]),
        .write_address (queue_write_address),
        .write_data    (queue_write_data),
        .write_mask    ({64{1'b1}}),
        .read_enable   (queue_read_enable[3]),
        .read_address  (queue_read_address),
        .read_data     (queue_read_data[3])
    );

    queue_ram u_queue_m4 (
        .clk           (clk),
        .write_enable  (queue_write_enable[4]),
        .write_address (queue_write_address),
        .write_data    (queue_write_data),
        .write_mask    ({64{1'b1}}),
        .read_enable   (queue_read_enable[4]),
        .read_address  (queue_read_address),
        .read_data     (queue_read_data[4])
    );

    queue_ram u_queue_m5 (
        .clk           (clk),
        .write_enable  (queue_write_enable[5]),
        .write_address (queue_write_address),
        .write_data    (queue_write_data),
        .write_mask    ({64{1'b1}}),
        .read_enable   (queue_read_enable[5]),
        .read_address  (queue_read_address),
        .read_data     (queue_read_data[5])
    );

    queue_ram u_queue_m6 (
        .clk           (clk),
        .write_enable  (queue_write_enable[6]),
        .write_address (queue_write_address),
        .write_data    (queue_write_data),
        .write_mask    ({64{1'b1}}),
        .read_enable   (queue_read_enable[6]),
        .read_address  (queue_read_address),
        .read_data     (queue_read_data[6])
    );

    queue_ram u_queue_m7 (
        .clk           (clk),
        .write_enable  (queue_write_enable[7]),
        .write_address (queue_write_address),
        .write_data    (queue_write_data),
        .write_mask    ({64{1'b1}}),
        .read_enable   (queue_read_enable[7]),
        .read_address  (queue_read_address),
        .read_data     (queue_read_data[7])
    );

    // drain
    logic [15:0] drain_a_valid;
    logic [7:0]  drain_a_address;
    logic [1:0]  drain_a_halves;
    logic [79:0] drain_a_data;
    logic [15:0] drain_b_valid;
    logic [7:0]  drain_b_address;
    logic [1:0]  drain_b_halves;
    logic [79:0] drain_b_data;
    logic [15:0] drain_room;
    logic [15:0] drain_blocked;

    drain u_drain (
        .clk                (clk),
        .reset              (core_reset),
        .slot_state         (slot_state),
        .slot_instrument    (slot_instrument),
        .queue_count        (queue_count),
        .read_position      (read_position),
        .spill_valid        (spill_valid),
        .spill_position     (spill_position),
        .spill_delta        (spill_delta),
        .staged_valid       (staged_valid),
        .staged_memory      (staged_memory),
        .staged_instrument  (staged_instrument),
        .staged_delta       (staged_delta),
        .last_valid         (last_valid),
        .last_memory        (last_memory),
        .last_instrument    (last_instrument),
        .last_delta         (last_delta),
        .queue_read_enable  (queue_read_enable),
        .queue_read_address (queue_read_address),
        .queue_read_data    (queue_read_data),
        .port_valid         (port_valid),
        .port_instrument    (port_data[6:0]),
        .pop_valid          (pop_valid),
        .pop_slot           (pop_slot),
        .pop_count          (pop_count),
        .pop_spill          (pop_spill),
        .retire             (retire),
        .drain_stalled      (drain_stalled),
        .engine_a_valid     (drain_a_valid),
        .engine_a_address   (drain_a_address),
        .engine_a_halves    (drain_a_halves),
        .engine_a_data      (drain_a_data),
        .engine_b_valid     (drain_b_valid),
        .engine_b_address   (drain_b_address),
        .engine_b_halves    (drain_b_halves),
        .engine_b_data      (drain_b_data),
        .engine_room        (drain_room),
        .engine_blocked     (drain_blocked),
        .check_instrument   (check_instrument),
        .drain_holds        (drain_holds),
        .order_instrument   (order_instrument),
        .dispatch_holds_order (dispatch_holds_order)
    );

    // bank engines, engine g*4+k serves group g at bank position k
    logic [15:0]        ingest_valid;
    logic [15:0]        ingest_accept;
    logic [15:0]        bank_enable;
    logic [15:0]        bank_write;
    logic [15:0][7:0]   bank_address;
    logic [15:0][127:0] bank_write_data;
    logic [3:0][3:0][127:0] bank_read_data;

    always_comb begin
        for (int e = 0; e < 16; e++) begin
            ingest_valid[e] = dispatch_valid && dispatch_engine == 4'(e) && !drain_blocked[e];
        end
    end

    assign dispatch_accept = |ingest_accept;

    for (genvar e = 0; e < 16; e++) begin : g_engine
        bank_engine u_engine (
            .clk              (clk),
            .reset            (core_reset),
            .sweep_active     (sweep_active),
            .sweep_address    (sweep_address),
            .walk_hold        (walk_hold[e / 4]),
            .walk_yield_end   (walk_yield_end[e / 4]),
            .walk_read        (walk_read[e / 4]),
            .walk_address     (walk_address),
            .drain_a_valid    (drain_a_valid[e]),
            .drain_a_address  (drain_a_address),
            .drain_a_halves   (drain_a_halves),
            .drain_a_data     (drain_a_data),
            .drain_b_valid    (drain_b_valid[e]),
            .drain_b_address  (drain_b_address),
            .drain_b_halves   (drain_b_halves),
            .drain_b_data     (drain_b_data),
            .drain_room       (drain_room[e]),
            .ingest_valid     (ingest_valid[e]),
            .ingest_address   (dispatch_address),
            .ingest_half      (dispatch_half),
            .ingest_data      (dispatch_data),
            .ingest_accept    (ingest_accept[e]),
            .check_instrument (check_instrument[6:2]),
            .holds_instrument (engine_holds[e]),
            .request          (engine_request[e]),
            .busy             (engine_busy[e]),
            .bank_enable      (bank_enable[e]),
            .bank_write       (bank_write[e]),
            .bank_address     (bank_address[e]),
            .bank_write_data  (bank_write_data[e]),
            .bank_read_data   (bank_read_data[e / 4][e % 4])
        );
    end

    book_bank u_bank_g0_k0 (
        .clk          (clk),
        .chip_enable  (bank_enable[0]),
        .write_enable (bank_write[0]),
        .address      (bank_address[0]),
        .write_data   (bank_write_data[0]),
        .read_data    (bank_read_data[0][0])
    );

    book_bank u_bank_g0_k1 (
        .clk          (clk),
        .chip_enable  (bank_enable[1]),
        .write_enable (bank_write[1]),
        .address      (bank_address[1]),
        .write_data   (bank_write_data[1]),
        .read_data    (bank_read_data[0][1])
    );

    book_bank u_bank_g0_k2 (
        .clk          (clk),
        .chip_enable  (bank_enable[2]),
        .write_enable (bank_write[2]),
        .address      (bank_address[2]),
        .write_data   (bank_write_data[2]),
        .read_data    (bank_read_data[0][2])
    );

    book_bank u_bank_g0_k3 (
        .clk          (clk),
        .chip_enable  (bank_enable[3]),
        .write_enable (bank_write[3]),
        .address      (bank_address[3]),
        .write_data   (bank_write_data[3]),
        .read_data    (bank_read_data[0][3])
    );

    book_bank u_bank_g1_k0 (
        .clk          (clk),
        .chip_enable  (bank_enable[4]),
        .write_enable (bank_write[4]),
        .address      (bank_address[4]),
        .write_data   (bank_write_data[4]),
        .read_data    (bank_read_data[1][0])
    );

    book_bank u_bank_g1_k1 (
        .clk          (clk),
        .chip_enable  (bank_enable[5]),
        .write_enable (bank_write[5]),
        .address      (bank_address[5]),
        .write_data   (bank_write_data[5]),
        .read_data    (bank_read_data[1][1])
    );

    book_bank u_bank_g1_k2 (
        .clk          (clk),
        .chip_enable  (bank_enable[6]),
        .write_enable (bank_write[6]),
        .address      (bank_address[6]),
        .write_data   (bank_write_data[6]),
        .read_data    (bank_read_data[1][2])
    );

    book_bank u_bank_g1_k3 (
        .clk          (clk),
        .chip_enable  (bank_enable[7]),
        .write_enable (bank_write[7]),
        .address      (bank_address[7]),
        .write_data   (bank_write_data[7]),
        .read_data    (bank_read_data[1][3])
    );

    book_bank u_bank_g2_k0 (
        .clk          (clk),
        .chip_enable  (bank_enable[8]),
        .write_enable (bank_write[8]),
        .address      (bank_address[8]),
        .write_data   (bank_write_data[8]),
        .read_data    (bank_read_data[2][0])
    );

    book_bank u_bank_g2_k1 (
        .clk          (clk),
        .chip_enable  (bank_enable[9]),
        .write_enable (bank_write[9]),
        .address      (bank_address[9]),
        .write_data   (bank_write_data[9]),
        .read_data    (bank_read_data[2][1])
    );

    book_bank u_bank_g2_k2 (
        .clk          (clk),
        .chip_enable  (bank_enable[10]),
        .write_enable (bank_write[10]),
        .address      (bank_address[10]),
        .write_data   (bank_write_data[10]),
        .read_data    (bank_read_data[2][2])
    );

    book_bank u_bank_g2_k3 (
        .clk          (clk),
        .chip_enable  (bank_enable[11]),
        .write_enable (bank_write[11]),
        .address      (bank_address[11]),
        .write_data   (bank_write_data[11]),
        .read_data    (bank_read_data[2][3])
    );

    book_bank u_bank_g3_k0 (
        .clk          (clk),
        .chip_enable  (bank_enable[12]),
        .write_enable (bank_write[12]),
        .address      (bank_address[12]),
        .write_data   (bank_write_data[12]),
        .read_data    (bank_read_data[3][0])
    );

    book_bank u_bank_g3_k1 (
        .clk          (clk),
        .chip_enable  (bank_enable[13]),
        .write_enable (bank_write[13]),
        .address      (bank_address[13]),
        .write_data   (bank_write_data[13]),
        .read_data    (bank_read_data[3][1])
    );

    book_bank u_bank_g3_k2 (
        .clk          (clk),
        .chip_enable  (bank_enable[14]),
        .write_enable (bank_write[14]),
        .address      (bank_address[14]),
        .write_data   (bank_write_data[14]),
        .read_data    (bank_read_data[3][2])
    );

    book_bank u_bank_g3_k3 (
        .clk          (clk),
        .chip_enable  (bank_enable[15]),
        .write_enable (bank_write[15]),
        .address      (bank_address[15]),
        .write_data   (bank_write_data[15]),
        .read_data    (bank_read_data[3][3])
    );

    // read path and packer
    logic                   pipe_valid;
    logic [1:0]             pipe_kind;
    logic [6:0]             pipe_instrument;
    logic [31:0]            pipe_sequence;
    logic [23:0]            pipe_price_base;
    logic                   pipe_rewalk;
    logic                   pipe_side;
    logic                   pipe_last;
    logic [1:0]             pipe_rotation;
    logic [7:0]             pipe_pass;
    logic [LANES-1:0][63:0] lane_record;
    logic [LANES-1:0]       lane_nonempty;
    logic                   snapshot_done;
    logic                   abort_sent;
    logic                   packer_ready;
    logic [26:0]            lane_quantity;
    logic                   snapshot_end;
    logic                   range_ready;
    logic                   range_none;
    logic [31:0]            range_first;
    logic [31:0]            range_last;

    walk_datapath #(
        .LANES (LANES)
    ) u_walk_datapath (
        .clk             (clk),
        .reset           (core_reset),
        .scan_en         (scan_en),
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
        .select_pass     (pass_count),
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
        .pipe_pass       (pipe_pass),
        .lane_record     (lane_record),
        .lane_nonempty   (lane_nonempty)
    );

    snap_packer #(
        .LANES    (LANES),
        .REVISION (REVISION)
    ) u_snap_packer (
        .clk             (clk),
        .reset           (core_reset),
        .scan_en         (scan_en),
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
        .pipe_pass       (pipe_pass),
        .lane_record     (lane_record),
        .lane_nonempty   (lane_nonempty),
        .pack_ready      (packer_ready),
        .snap_valid      (snap_valid),
        .snap_ready      (snap_ready),
        .snap_data       (snap_data),
        .snap_kind       (snap_kind),
        .snap_side       (snap_side),
        .snap_count      (snap_count),
        .snap_last       (snap_last),
        .stream_stalled  (stream_stalled),
        .snap_done       (snapshot_done),
        .abort_sent      (abort_sent),
        .lane_quantity   (lane_quantity),
        .snapshot_end    (snapshot_end),
        .range_ready     (range_ready),
        .range_none      (range_none),
        .range_first     (range_first),
        .range_last      (range_last)
    );

    // trailer revision: lane totals, drain range and the walker's record limit
    if (REVISION == 0) begin : g_base
        assign pack_ready = packer_ready;
        assign lane_quantity = '0;
        assign range_ready = 1'b0;
        assign range_none = 1'b0;
        assign range_first = '0;
        assign range_last = '0;
    end else begin : g_trailer
        snap_trailer #(
            .LANES   (LANES),
            .RECORDS (3)
        ) u_snap_trailer (
            .clk             (clk),
            .reset           (core_reset),
            .freeze_pulse    (freeze_pulse),
            .freeze_slot     (freeze_slot),
            .push_valid      (push_valid),
            .push_slot       (push_slot),
            .push_sequence   (sequence_value),
            .slot_state      (slot_state),
            .slot_instrument (slot_instrument),
            .desc_valid      (desc_valid),
            .desc_kind       (desc_kind),
            .pack_ready      (packer_ready),
            .walk_ready      (pack_ready),
            .pipe_valid      (pipe_valid),
            .pipe_kind       (pipe_kind),
            .pipe_instrument (pipe_instrument),
            .lane_record     (lane_record),
            .lane_quantity   (lane_quantity),
            .snapshot_end    (snapshot_end),
            .range_ready     (range_ready),
            .range_none      (range_none),
            .range_first     (range_first),
            .range_last      (range_last)
        );
    end

    // counters
    event_counters u_event_counters (
        .clk           (clk),
        .reset         (core_reset),
        .snapshot_done (snapshot_done),
        .abort_sent    (abort_sent),
        .overflow_seen (|overflow),
        .snapshots     (snapshots),
        .aborts        (aborts),
        .overflows     (overflows)
    );

endmodule
