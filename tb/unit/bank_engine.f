tb/unit/bank_engine_tb.sv
rtl/bank_engine.sv
tb/models/fakeram_256x128.v
