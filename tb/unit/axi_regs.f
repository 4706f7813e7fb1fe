tb/unit/axi_regs_tb.sv
rtl/metal_id.sv
rtl/axi_regs.sv
