tb/unit/read_path_tb.sv
rtl/walk_datapath.sv
rtl/walk_mux.sv
rtl/walk_lane.sv
rtl/snap_packer.sv
rtl/clock_gate.sv
rtl/book_bank.sv
tb/models/fakeram_256x128.v
