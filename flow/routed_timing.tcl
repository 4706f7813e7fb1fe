# setup and hold slack of the routed database in one sign-off mode, on parasitics extracted from its wires
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ROUTED_DB)

set spef $::env(ROUTED_SPEF)
if {[info exists ::env(ROUTED_EXTRACT)]} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
}
proc read_wires {spef} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}
read_wires $spef

# the mode as sign-off reads it
# The flow's test paths stay off, and the constraints are read once the wires are in, so that the port budgets
# count from the mean clock arrival on them. The wires are read again for the loads that the constraints set.
unset -nocomplain ::env(FLOW_TEST_PATHS)
set ::clock_tree_built 1
source $::env(ROUTED_SDC)
set_propagated_clock [all_clocks]
read_wires $spef

set mode $::env(ROUTED_MODE)
foreach corner $::env(CORNERS) {
    foreach {check side} {setup max hold min} {
        with_output_to_variable text {
            report_checks -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack -format end -digits 2
        }
        if {![regexp -line {^(\S+)[ \t].*[ \t](-?[\d.]+) \((?:VIOLATED|MET)\)$} $text -> worst_end worst_slack]} {
            error "routed_timing: no $check ends at $corner in $mode mode"
        }
        with_output_to_variable text {
            report_checks -path_delay $side -corner $corner -slack_max 0 -group_path_count 100000 \
                -endpoint_path_count 1 -format end -digits 2
        }
        set failing [regexp -all -line {\(VIOLATED\)$} $text]
        puts [format "ROUTED %s %s %s %.2f ps, %d ends failing, worst %s" $mode $check $corner $worst_slack \
            $failing $worst_end]
        report_checks -path_delay $side -corner $corner -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
            -fields {slew capacitance fanout} -digits 2 > $::env(ROUTED_REPORTS)/${mode}_${check}_$corner.rpt
    }
}
