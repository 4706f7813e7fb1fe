# clock arrival by group on a finished layout, with the routed wires' parasitics at each corner
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLOCK_GROUPS_DB) $::env(CLOCK_GROUPS_SDC)
source $::env(PROJECT_ROOT)/flow/clock_skew.tcl
source $::env(PROJECT_ROOT)/flow/clock_groups.tcl
source $::env(PROJECT_ROOT)/flow/macro_clock.tcl

set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(CLOCK_GROUPS_SPEF)
}

set output [open $::env(CLOCK_GROUPS_REPORT) w]
foreach clock {clk axi_clk} {
    puts $output [print_clock_group_report $clock [clock_group_report $clock $::env(CORNERS)]]
}
set slow [lindex $::env(CORNERS) 0]
set mean [lindex [latency_figures [lmap register [registers_of clk] { get_full_name $register }] $slow] 2]
lassign [macro_clock_figures $slow $mean] misses figures
puts $output $figures
puts $output [format "macro clock aim %.1f ps, %d beyond it" $::macro_clock_tolerance $misses]
close $output
puts [read [open $::env(CLOCK_GROUPS_REPORT)]]
