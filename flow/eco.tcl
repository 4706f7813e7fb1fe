# timing ECO on the routed database, with parasitics extracted from its wires
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(PROJECT_ROOT)/flow/clock_skew.tcl
source $::env(PROJECT_ROOT)/flow/macro_clock.tcl
source $::env(PROJECT_ROOT)/flow/useful_skew.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

proc worst_slack {side} {
    with_output_to_variable text { report_worst_slack -$side -digits 2 }
    if {![regexp {worst slack \S+ (-?[\d.]+)} $text -> slack]} { error "eco: no $side slack in: $text" }
    return $slack
}

proc eco_figures {label} {
    with_output_to_variable text { report_tns -digits 1 }
    regexp {tns \S+ (-?[\d.]+)} $text -> total
    puts "eco $label: setup [worst_slack max] ps, total $total ps, hold [worst_slack min] ps"
}

# parasitics from the routed wires, read back for every corner
proc read_wires {name} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
    }
}

proc annotate_wires {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$name.spef
    read_wires $name
}

annotate_wires 5_4_eco_before

# port budgets on the routed tree
# The written SDC keeps the reference pins of the port budgets as the tree step chose them, and hold on the
# input ports then read 10 to 13 ps better at the fast corner than at sign-off. The constraints are read again
# once the wires are extracted, so that the mean clock arrival is measured on them, and the wires are read
# again after the constraints' loads.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
read_wires 5_4_eco_before
eco_figures "before"

# cells as routed, held in place while repair adds and resizes
set routed {}
foreach inst [$block getInsts] {
    dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# only failing checks are repaired, so the rest of the routed layout stays as it is
remove_fillers
global_route -start_incremental

# hold chains on input ports
# Hold repair before routing pads the inputs on estimated wires, against a reference register whose clock
# is derated with no common-path credit, and pads again at global routing. On the routed wires some
# chains hold 50 ps and more beyond the margin while their setup at the slow corner is short. Such a
# chain's hold buffers are taken out here, and the repair below pads it again only as far as the
# extracted wires need.
set trimmed {}
set chain_ends {}
set chained_ports 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$bterm getName] in {clk axi_clk rst_n axi_rst_n scan_en test_mode}} continue
    set port [get_ports [$bterm getName]]
    set setup [get_property $port slack_max]
    set hold [get_property $port slack_min]
    if {$setup eq "" || $hold eq "" || $setup eq "INF" || $hold eq "INF"} continue
    if {$setup >= 15.0 && $hold < $::env(HOLD_SLACK_MARGIN) + 40.0} continue

    # every hold buffer between the port and its first gates, through forks
    set chain {}
    set ends {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                if {[string match hold* [$inst getName]]} { lappend chain [$inst getName] }
                lappend nets [[$inst findITerm Y] getNet]
            } else {
                lappend ends [list [$inst getName] [[$iterm getMTerm] getName]]
            }
        }
    }
    if {![llength $chain]} continue
    lappend trimmed {*}$chain
    lappend chain_ends {*}$ends
    incr chained_ports
}
if {[llength $trimmed]} {
    remove_buffers {*}$trimmed
}
puts "eco: [llength $trimmed] hold buffers taken off $chained_ports input ports"

# input port buffers
# Timing repair can move a load onto an input port to gain its budget, as it did on snap_ready. Every
# input that reaches more than one cell, or one gate that is no buffer, inverter or flop, gets a buffer again.
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$bterm getName] in {clk axi_clk}} continue
    set loads [$net getITerms]
    if {![llength $loads]} continue
    if {[llength $loads] == 1 && [regexp {^(BUF|HB|INV|SDF|DFF)} [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    set name [string map {[ _ ] _} [$bterm getName]]
    set buffer [odb::dbInst_create $block $port_buffer "port_buffer_$name"]
    set inner [odb::dbNet_create $block "port_net_$name"]
    foreach load $loads {
        $load disconnect
        $load connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    $buffer setLocation {*}[[[lindex $loads 0] getInst] getLocation]
    $buffer setPlacementStatus PLACED
    puts "eco: port buffer on [$bterm getName] for [llength $loads] loads"
}
# crossing balance on the routed trees
# The tree step balances the two clocks' crossing registers on estimated wires, and routing moves them apart
# again by up to 20 ps. Where the extracted gap is over 15 ps, one delay buffer at the axi_clk root is taken
# out or added, whichever leaves the smaller gap; each is worth about 30 ps at the slow corner.
set gap [crossing_gap [clock_report {slow}] slow]
puts "eco: crossing registers of clk lag those of axi_clk by [format %.1f $gap] ps"
set root_delays {}
foreach inst [$block getInsts] {
    if {[string match axi_clk_root_delay* [$inst getName]]} { lappend root_delays $inst }
}
set root_net [[$block findBTerm axi_clk] getNet]
set step 30.0
if {[llength $root_delays]} {
    set last [lindex $root_delays end]
    set step [expr {[pin_latency [get_pins [$last getName]/Y] slow] - [pin_latency [get_pins [$last getName]/A] slow]}]
}
set crossing_nets {}
if {$gap < -15.0 && [llength $root_delays] && abs($gap + $step) < abs($gap)} {
    set last [lindex $root_delays end]
    foreach inst $root_delays {
        $inst setDoNotTouch 0
    }
    set input [[$last findITerm A] getNet]
    set output [[$last findITerm Y] getNet]
    $input setDoNotTouch 0
    $output setDoNotTouch 0
    foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $last
    odb::dbNet_destroy $output
    foreach inst [lrange $root_delays 0 end-1] {
        $inst setDoNotTouch 1
    }
    lappend crossing_nets $input
    puts "eco: one axi_clk root delay buffer taken out"
} elseif {$gap > 15.0 && abs($gap - $step) < abs($gap)} {
    lassign [[$block findBTerm axi_clk] getFirstPinLocation] found px py
    # the tree step leaves the root net untouchable, which insert_buffer refuses
    $root_net setDoNotTouch 0
    set added [insert_buffer -net [$root_net getName] -buffer_cell BUFx4_ASAP7_75t_R \
        -location [list [expr {$px / 1000.0}] [expr {$py / 1000.0 - 4.0}]] \
        -buffer_name axi_clk_root_delay_eco -net_name axi_clk_root_delay_eco]
    set added [$block findInst [get_full_name $added]]
    [[$added findITerm Y] getNet] setSigType CLOCK
    $root_net setDoNotTouch 1
    [[$added findITerm Y] getNet] setDoNotTouch 1
    $added setDoNotTouch 1
    lappend crossing_nets $root_net [[$added findITerm Y] getNet]
    puts "eco: one axi_clk root delay buffer added"
}

# macro clocks on the routed tree
# The tree step hangs the macros on estimated wires. Measured on the extracted ones, a macro that misses its
# target moves its clock buffer once more, before timing repair pads the hold that the move asks for.
set slow [lindex $::env(CORNERS) 0]
set mean [lindex [latency_figures [lmap register [registers_of clk] { get_full_name $register }] $slow] 2]
lassign [macro_clock_figures $slow $mean] misses figures
puts "eco: $misses macro clock pins beyond [format %.0f $::macro_clock_tolerance] ps of their targets before"
foreach buffer [macro_clock_buffers] {
    $buffer setDoNotTouch 0
}
set macro_nets [lsort -unique [retune_macro_clocks $slow $mean]]
foreach buffer [macro_clock_buffers] {
    $buffer setDoNotTouch 1
}
puts "eco: [llength $macro_nets] clock nets changed for the macros"

set skew_nets [useful_skew $::env(HOLD_SLACK_MARGIN) 4.0 0]

set_dont_use $::env(DONT_USE_CELLS)
set repairs {}
if {[worst_slack max] < 0} { lappend repairs -setup }
if {[worst_slack min] < $::env(HOLD_SLACK_MARGIN)} { lappend repairs -hold }
if {[llength $repairs]} {
    source $::env(ECO_REPAIR_TCL)
}

# place new cells around fixed old ones
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed $name] && [lindex [dict get $routed $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# wires of every net whose pins changed or moved are routed again
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed $name] && [dict get $routed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
    }
}
foreach net [concat $macro_nets $skew_nets $crossing_nets] {
    dict set changed [$net getName] $net
}
foreach end $chain_ends {
    lassign $end inst_name pin_name
    set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    dict set changed [$net getName] $net
}
dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set added [llength [lmap inst [$block getInsts] { expr {[dict exists $routed [$inst getName]] ? [continue] : 1} }]]
puts "eco: repairs {$repairs}, $added cells added, [dict size $changed] nets rerouted"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

annotate_wires 5_4_eco_after
eco_figures "after"

# a last look at the paths from input ports, on the extracted wires
# Repair and routing can leave such an end short that was not short before them, such as a clock gate's
# enable once the hold buffers are in again. The flow chooses one reference register for both corners and
# sign-off one at each corner, and on route-09 they read 3.6 ps apart, so these ends are held to 8 ps.
# Hold that the repair above padded on estimated wires can read 11 ps less once routed (upd_data[73] of
# trailer-09 went from 10.7 to -0.4 ps), and sign-off read 4 ps less hold than the flow on trailer-05, so
# ends under 5 ps of hold are padded again here, on the extracted wires.
set late_hold_margin 5.0
if {[llength [failing_setup_pins 8.0 1]] || [worst_slack min] < $late_hold_margin} {
    set routed {}
    foreach inst [$block getInsts] {
        dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    remove_fillers
    global_route -start_incremental
    set late_nets [useful_skew $::env(HOLD_SLACK_MARGIN) 8.0 1]
    if {[worst_slack min] < $late_hold_margin} {
        set repairs -hold
        source $::env(ECO_REPAIR_TCL)
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $routed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set changed {}
    foreach net $late_nets {
        dict set changed [$net getName] $net
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $routed $name] && [dict get $routed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
        }
    }
    dict for {name net} $changed {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_late_congestion.rpt
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_late_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
    annotate_wires 5_4_eco_late
    eco_figures "after useful skew"
}
set mean [lindex [latency_figures [lmap register [registers_of clk] { get_full_name $register }] $slow] 2]
lassign [macro_clock_figures $slow $mean] misses figures
puts $figures
puts "eco: $misses macro clock pins beyond [format %.0f $::macro_clock_tolerance] ps of their targets after"
puts [print_clock_report [clock_report {slow fast}]]
report_checks -path_delay max -group_path_count 2000 -endpoint_path_count 1 -digits 1 \
    > $::env(REPORTS_DIR)/routed_paths.rpt
report_checks -path_delay min -group_path_count 2000 -endpoint_path_count 1 -digits 1 \
    > $::env(REPORTS_DIR)/routed_hold_paths.rpt

file mkdir $::env(FLOW_ECO_RESULTS)
write_db $::env(FLOW_ECO_RESULTS)/5_route.odb
write_sdc $::env(FLOW_ECO_RESULTS)/5_route.sdc
