tb/unit/axi_regs_tb.sv
rtl/axi_regs.sv
