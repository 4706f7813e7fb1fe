source $::env(PROJECT_ROOT)/flow/clock_skew.tcl
set block [ord::get_db_block]

# macros back on the register tree
# Each macro clock pin goes to the nearest leaf of the tree that was built under its old net, through
# buffers only, so it is clocked like the registers around it.
proc net_reaches {net target} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq $target} { return 1 }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} { return 0 }
        set inst [$driver getInst]
        if {![regexp {^(BUF|CKBUF|HB)} [[$inst getMaster] getName]]} { return 0 }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return 0 }
    }
    return 0
}

# leaves: tree nets that clock registers
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal]} {
            if {[regexp {^BUF} [$master getName]]} { set driver [$iterm getInst] }
        } elseif {[$master isSequential] && ![regexp {^ICG} [$master getName]]} {
            incr registers
        }
    }
    if {$driver ne "" && $registers > 0} {
        lappend leaves [list $net $driver]
    }
}

foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    set target [$block findNet $net_name]
    lassign [[$inst findITerm $pin_name] getAvgXY] found x y
    set best ""
    set best_distance 1e18
    foreach leaf $leaves {
        lassign $leaf net driver
        lassign [$driver getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $best_distance && [net_reaches $net $target]} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "clock tree: no leaf of $net_name for $inst_name/$pin_name"
    }
    [$inst findITerm $pin_name] connect $best
}
puts "clock tree: [llength $::macro_clock_pins] macro clock pins hung on register leaves"

# timing as the constraints give it after the tree: port budgets from the mean clock arrival
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# delay at the earlier root
# The tree builder balances each clock alone. Buffers at the root of the earlier clock bring the mean
# latency of the crossing registers within 30 ps; the aim is 10 ps to leave room for later steps.
set report [clock_report {slow}]
set gap [crossing_gap $report slow]
puts "clock tree: crossing registers of clk lag those of axi_clk by [format %.1f $gap] ps"
set inserted 0
while {abs($gap) > 10.0 && $inserted < 40} {
    set port [expr {$gap > 0 ? "axi_clk" : "clk"}]
    set root [[$block findBTerm $port] getNet]
    lassign [[$block findBTerm $port] getFirstPinLocation] found px py
    set location [list [expr {$px / 1000.0}] [expr {$py / 1000.0 - 4.0}]]
    insert_buffer -net [$root getName] -buffer_cell BUFx4_ASAP7_75t_R -location $location \
        -buffer_name ${port}_root_delay -net_name ${port}_root_delay
    incr inserted
    estimate_parasitics -placement
    set before $gap
    set report [clock_report {slow}]
    set gap [crossing_gap $report slow]
    if {abs($gap) >= abs($before)} { break }
}
puts "clock tree: $inserted root delay buffers, crossing gap now [format %.1f $gap] ps"
puts [print_clock_report [clock_report {slow fast}]]

# timing repair on the built tree
repair_timing_helper
detailed_placement
check_placement -verbose
