tb/unit/wrappers_tb.sv
rtl/oe_pass.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/book_bank.sv
rtl/queue_ram.sv
tb/models/fakeram_256x128.v
tb/models/fakeregfile_128x64.v
