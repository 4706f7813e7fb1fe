# times in ps, loads in fF
source /opt/signoff/sdc.tcl

# tester clocks
# Both clocks come from the tester at 200 MHz with aligned rising edges. Chains never mix the two domains.
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name axi_clk -period 5000 [get_ports axi_clk]

# port alignment
# The specification's alignment error of 10 ps at the ports is not limited to functional mode, so it enters
# here too, and the paths between the clocks that this mode still times carry it as well.
set_clock_latency -source 0 [get_clocks clk]
set_clock_latency -source -early -10 [get_clocks axi_clk]
set_clock_latency -source -late 10 [get_clocks axi_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test controls held in shift mode
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# port electrical environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets on clk
set outside [at_mean_arrival clk]

set clk_inputs [get_ports {rst_n upd_valid upd_data[*] snap_ready oe_in[*] scan_en test_mode scan_in[0] scan_in[1]
    scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
    scan_in[12] scan_in[13] scan_in[14]}]
set clk_outputs [get_ports {upd_ready snap_valid snap_data[*] snap_kind[*] snap_side snap_count[*] snap_last
    oe_out[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$outside -max 1000 $clk_inputs
set_input_delay {*}$outside -min 0 $clk_inputs
set_output_delay {*}$outside -max 1000 $clk_outputs
set_output_delay {*}$outside -min 0 $clk_outputs

# port budgets on axi_clk
set axi_outside [at_mean_arrival axi_clk]

set axi_inputs [get_ports {axi_rst_n s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready
    s_axi_arvalid s_axi_araddr[*] s_axi_rready scan_in[15]}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid
    s_axi_rdata[*] s_axi_rresp[*] scan_out[15]}]
set_input_delay {*}$axi_outside -max 1000 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 1000 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# resets
# With test_mode high the synchronizers are bypassed and the tester drives both resets like any other
# input of their domain, so they carry the port budget here instead of a bound as asynchronous inputs.

# on-chip variation
# The macros have only typical Liberty views, so they take twice the standard cells' derate.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells
