`verilator_config
lint_off -rule SPECIFYIGN
lint_off -rule TIMESCALEMOD
lint_off -file "*/asap7sc7p5t_*"
lint_off -rule UNUSEDPARAM -file "*/snap_packer.sv" -match "*REVISION*"
lint_off -rule UNUSEDSIGNAL -file "*/axi_regs.sv" -match "*s_axi_*"
lint_off -rule UNUSEDSIGNAL -file "*/snap_cycler.sv" -match "*scan_in*"
lint_off -rule UNUSEDSIGNAL -file "*/upd_port.sv" -match "*upd_data*"
lint_off -rule UNUSEDSIGNAL -file "*/seq_base_mem.sv" -match "*read_data*"
lint_off -rule UNUSEDSIGNAL -file "*/snap_packer.sv" -match "*lane_quantity*"
lint_off -rule UNUSEDSIGNAL -file "*/snap_packer.sv" -match "*range_*"
lint_off -rule UNUSEDSIGNAL -file "*/snap_packer.sv" -match "*_quantity'"
lint_off -rule UNUSEDSIGNAL -file "*/snap_cycler.sv" -match "*snapshot_end*"
lint_off -rule UNUSEDSIGNAL -file "*/snap_trailer.sv" -match "*lane_record*"
