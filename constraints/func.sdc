# times in ps, loads in fF
source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 851 [get_ports clk]

# axi_clk is the chip's divide-by-two of clk, delivered on its own port with its rising edges aligned to every
# other clk rising edge, so the two form one synchronous family and their crossings are timed as ordinary paths.
create_clock -name axi_clk -period 1702 -waveform {0 851} [get_ports axi_clk]

# port alignment
# The chip aligns axi_clk to clk at the ports within 10 ps, which enters as early and late source latency on
# axi_clk, so every crossing path carries it. The timer credits it back between axi_clk registers, but not on
# paths from the AXI inputs, whose budgets count from a register's clock pin, so their hold carries it twice.
set_clock_latency -source 0 [get_clocks clk]
set_clock_latency -source -early -10 [get_clocks axi_clk]
set_clock_latency -source -late 10 [get_clocks axi_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test controls held in functional mode
# The layout flow reads this file with FLOW_TEST_PATHS set: scan_en and test_mode are then left free and the
# resets get a clocked input, so that hold repair also covers the shift paths and the resets' test bypass,
# which shift mode times.
set flow_test_paths [info exists ::env(FLOW_TEST_PATHS)]
if {!$flow_test_paths} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# port electrical environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets on clk
set outside [at_mean_arrival clk]

set upd_inputs [get_ports {upd_valid upd_data[*]}]
set_input_delay {*}$outside -max 340 $upd_inputs
set_input_delay {*}$outside -min 0 $upd_inputs
set_output_delay {*}$outside -max 340 [get_ports upd_ready]
set_output_delay {*}$outside -min 0 [get_ports upd_ready]

set snap_outputs [get_ports {snap_valid snap_data[*] snap_kind[*] snap_side snap_count[*] snap_last}]
set_input_delay {*}$outside -max 380 [get_ports snap_ready]
set_input_delay {*}$outside -min 0 [get_ports snap_ready]
set_output_delay {*}$outside -max 380 $snap_outputs
set_output_delay {*}$outside -min 0 $snap_outputs

set_input_delay {*}$outside -max 425 [get_ports {oe_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {oe_in[*]}]
set_output_delay {*}$outside -max 425 [get_ports {oe_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {oe_out[*]}]

# scan chains 0 to 14 run on clk, chain 15 on axi_clk
set test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
    scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
    scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$outside -max 340 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 340 $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs

# port budgets on axi_clk
set axi_outside [at_mean_arrival axi_clk]

set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready
    s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid
    s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$axi_outside -max 680 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 680 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

set_input_delay {*}$axi_outside -max 340 [get_ports {scan_in[15]}]
set_input_delay {*}$axi_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$axi_outside -max 340 [get_ports {scan_out[15]}]
set_output_delay {*}$axi_outside -min 0 [get_ports {scan_out[15]}]

# asynchronous resets
# rst_n and axi_rst_n change at any time and enter only two-stage synchronizers, whose first stage may go
# metastable by design. A max delay bounds the path from each port to its synchronizer, so that the reset
# latency counted in the specification holds, and hold is not checked because the arrival is asynchronous.
set_max_delay 425 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
if {!$flow_test_paths} {
    set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
} else {
    # The layout flow pads the reset inputs for the hold that shift mode checks on them, and does not time
    # scan_en's setup at 851 ps: it only changes between shift and capture at the tester's 5 ns.
    set_input_delay {*}$outside -min 0 [get_ports rst_n]
    set_input_delay {*}$axi_outside -min 0 [get_ports axi_rst_n]
    set_false_path -setup -from [get_ports scan_en]
}

# on-chip variation
# The macros have only typical Liberty views, so they take twice the standard cells' derate.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells
