tb/unit/core_tb.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/book_bank.sv
rtl/queue_ram.sv
rtl/oe_pass.sv
rtl/metal_id.sv
rtl/axi_regs.sv
rtl/walk_mux.sv
rtl/walk_lane.sv
rtl/walk_datapath.sv
rtl/snap_packer.sv
rtl/init_sweep.sv
rtl/event_counters.sv
rtl/upd_port.sv
rtl/steer.sv
rtl/delta_queue.sv
rtl/drain.sv
rtl/bank_engine.sv
rtl/seq_base_mem.sv
rtl/walk_ctrl.sv
rtl/snap_cycler.sv
tb/models/fakeram_256x128.v
tb/models/fakeregfile_128x64.v
