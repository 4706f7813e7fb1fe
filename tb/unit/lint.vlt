`verilator_config
lint_off -rule SPECIFYIGN
lint_off -rule TIMESCALEMOD
lint_off -file "*/asap7sc7p5t_*"
lint_off -rule UNUSEDPARAM -file "*/snap_packer.sv" -match "*REVISION*"
lint_off -rule UNUSEDSIGNAL -file "*/axi_regs.sv" -match "*s_axi_*"
lint_off -rule DECLFILENAME -file "*/metal_id.sv" -match "*metal_tie_*"
