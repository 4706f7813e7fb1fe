# constraints of one mode on the routed trees, and with one corner loaded, the summary, worst paths and port
# slacks of the hand-off's timing report

set corners $::env(HANDOFF_CORNERS)
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(HANDOFF_LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(HANDOFF_DB)

proc read_wires {} {
    foreach corner $::corners {
        read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
    }
}
read_wires

# port budgets from the routed trees
# The output loads that the constraints set are timed only once the wires are read again.
unset -nocomplain ::env(FLOW_TEST_PATHS)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_wires
write_sdc $::env(HANDOFF_WRITTEN_SDC)

if {![info exists ::env(HANDOFF_REPORTS)]} {
    exit
}
if {[llength $corners] != 1} {
    error "handoff: reports are written with one corner loaded, not $corners"
}
set reports $::env(HANDOFF_REPORTS)
file mkdir $reports

proc endpoint_name {end} {
    get_full_name [get_property $end endpoint]
}

# worst slack, total negative slack and failing endpoints
set summary [open $reports/summary.tsv w]
puts $summary "side\tworst\ttotal\tfailing\tendpoint"
foreach {side delay} {setup max hold min} {
    set worst ""
    set endpoint ""
    foreach end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set endpoint [endpoint_name $end]
        }
    }
    set total 0.0
    set failing 0
    foreach end [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    if {$worst eq ""} {
        set worst none
    }
    puts $summary "$side\t$worst\t$total\t$failing\t$endpoint"
}
close $summary

# worst paths of each launching and capturing clock
set pairs [open $reports/clock_pairs.tsv w]
set paths [open $reports/paths.rpt w]
puts $pairs "launch\tcapture\tside\tslack\tstartpoint\tendpoint"
foreach launch [lmap clock [all_clocks] {get_name $clock}] {
    foreach capture [lmap clock [all_clocks] {get_name $clock}] {
        foreach {side delay} {setup max hold min} {
            set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay \
                          -group_path_count 1 -endpoint_path_count 1]
            set worst ""
            foreach end $ends {
                set slack [get_property $end slack]
                if {$worst eq "" || $slack < [lindex $worst 0]} {
                    set worst [list $slack [get_full_name [get_property $end startpoint]] [endpoint_name $end]]
                }
            }
            if {$worst eq ""} {
                puts $pairs "$launch\t$capture\t$side\tnone\t\t"
                continue
            }
            puts $pairs [join [list $launch $capture $side {*}$worst] "\t"]
            puts $paths "==== $launch to $capture, $side"
            with_output_to_variable text {
                report_checks -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay \
                    -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
                report_checks -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay \
                    -fields {slew capacitance fanout} -digits 1
            }
            puts $paths $text
        }
    }
}
close $pairs
close $paths

# slack at every port but the clocks
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set ports [open $reports/ports.tsv w]
puts $ports "port\tdirection\tsetup\thold"
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    puts $ports [join [list $name [get_property $port direction] [get_property $port slack_max] \
                           [get_property $port slack_min]] "\t"]
}
close $ports
