# crossing balance of a finished layout, with the routed wires' parasitics at each corner
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CROSSING_DB) $::env(CROSSING_SDC)
source $::env(PROJECT_ROOT)/flow/clock_skew.tcl

set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
if {[info exists ::env(CROSSING_EXTRA_SDC)]} {
    foreach extra $::env(CROSSING_EXTRA_SDC) { source $extra }
}
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(CROSSING_SPEF)
}

set report [clock_report $::env(CORNERS)]
puts [print_clock_report $report]

# mean clock arrival at the capture registers of each direction against that at its launch registers
set limit $::env(CROSSING_LIMIT_PS)
set failures 0
set judged 0
dict for {pair corners} [dict get $report crossing] {
    dict for {corner sides} $corners {
        lassign [dict get $sides launch] launch_count launch_low launch_mean launch_high
        lassign [dict get $sides capture] capture_count capture_low capture_mean capture_high
        if {!$launch_count || !$capture_count} {
            puts "CROSSING $pair $corner: no crossing registers found"
            incr failures
            continue
        }
        set skew [expr {$capture_mean - $launch_mean}]
        incr judged
        if {abs($skew) > $limit} {
            puts [format "CROSSING %s %s: skew of the means %.1f ps, beyond %.1f ps" $pair $corner $skew $limit]
            incr failures
        } else {
            puts [format "CROSSING %s %s: skew of the means %.1f ps, within %.1f ps" $pair $corner $skew $limit]
        }
    }
}
if {$failures || $judged != 2 * [llength $::env(CORNERS)]} {
    puts "CROSSING FAIL"
    exit 1
}
puts "CROSSING PASS"
