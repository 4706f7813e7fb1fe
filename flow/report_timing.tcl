# setup timing of a saved stage at the slow corner, in functional mode
foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(FLOW_DB).odb
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# after the tree the constraints take their port budgets from the propagated clocks
if {[info exists ::env(FLOW_PROPAGATED)]} {
    set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC)
if {[info exists ::env(FLOW_PROPAGATED)]} {
    set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

set report $::env(FLOW_REPORT)
report_wns > $report.summary
report_tns >> $report.summary
report_worst_slack -min >> $report.summary
report_checks -path_delay max -group_path_count 2000 -endpoint_path_count 1 -fields {fanout} -digits 1 > $report
puts [read [open $report.summary]]
