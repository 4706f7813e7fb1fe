source $::env(PROJECT_ROOT)/flow/clock_skew.tcl
source $::env(PROJECT_ROOT)/flow/macro_clock.tcl
source $::env(PROJECT_ROOT)/flow/clock_groups.tcl
source $::env(PROJECT_ROOT)/flow/port_balance.tcl
set block [ord::get_db_block]

# timing as the constraints give it after the tree: port budgets from the mean clock arrival
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# macros back on the register tree
# Each macro clock pin gets a buffer of its own beside the pin, because its 25 fF would slow a whole branch
# of the tree. The buffer is first fed from the branch above the nearest register leaf whose clock arrives
# early enough, then moved up or down the tree until the macro meets its target (flow/macro_clock.tcl).
proc net_reaches {net target} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq $target} { return 1 }
        set driver [tree_driver $net]
        if {$driver eq "NULL"} { return 0 }
        set inst [$driver getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} { return 0 }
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

set corner [lindex [sta::scenes] 0]
set mean [lindex [latency_figures [lmap register [registers_of clk] { get_full_name $register }] $corner] 2]
set macro_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set index 0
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
    set wanted [expr {$mean + [dict get $::macro_clock_offset [[$inst getMaster] getName]] - 20.0}]
    while {[net_arrival $best $corner] > $wanted && $best ne $target} {
        set best [[[[tree_driver $best] getInst] findITerm A] getNet]
    }

    set buffer [odb::dbInst_create $block $macro_buffer "macro_clock_buffer_$index"]
    set output [odb::dbNet_create $block "macro_clock_$index"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $output
    [$inst findITerm $pin_name] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr index
}
global_connect
estimate_parasitics -placement

for {set round 0} {$round < 6} {incr round} {
    if {![llength [retune_macro_clocks $corner $mean]]} break
    estimate_parasitics -placement
}
lassign [macro_clock_figures $corner $mean] misses figures
puts $figures
for {set number 0} {$number < $index} {incr number} {
    set_dont_touch [get_cells macro_clock_buffer_$number]
}
puts "clock tree: $index macro clock pins hung on the register tree, $misses beyond [format %.0f $::macro_clock_tolerance] ps of their targets"

# port registers near the mean
set port_means {}
foreach scene $::env(CORNERS) {
    dict set port_means $scene [lindex [latency_figures [lmap register [registers_of clk] { get_full_name $register }] $scene] 2]
}
proc port_figures {label means} {
    foreach scene $::env(CORNERS) {
        lassign [group_latency [port_register_names] $scene] count low mean high
        set all_mean [dict get $means $scene]
        puts [format "clock tree: port registers %-6s %-5s %5d, %6.1f to %6.1f ps against the mean %6.1f (%+.1f, %+.1f)" \
            $label $scene $count $low $high $all_mean [expr {$low - $all_mean}] [expr {$high - $all_mean}]]
    }
}
port_figures before $port_means
# Rounds go on while one keeps a move, since a move changes the leaves' arrivals that the next one reads.
for {set round 0} {$round < 3} {incr round} {
    lassign [port_balance $corner $mean] tried kept
    puts "clock tree: $kept of $tried port registers moved to other leaves"
    if {$kept == 0} break
}
port_figures after $port_means

# delay at the earlier root
# The tree builder balances each clock alone. Buffers at the root of the earlier clock bring the mean
# latency of the crossing registers within 30 ps; the aim is 10 ps to leave room for later steps.
set report [clock_report {slow}]
set gap [crossing_gap $report slow]
puts "clock tree: crossing registers of clk lag those of axi_clk by [format %.1f $gap] ps"
set inserted 0
set delay_cells {}
while {abs($gap) > 10.0 && $inserted < 40} {
    set port [expr {$gap > 0 ? "axi_clk" : "clk"}]
    set root [[$block findBTerm $port] getNet]
    lassign [[$block findBTerm $port] getFirstPinLocation] found px py
    set location [list [expr {$px / 1000.0}] [expr {$py / 1000.0 - 4.0}]]
    set buffer [insert_buffer -net [$root getName] -buffer_cell BUFx4_ASAP7_75t_R -location $location \
        -buffer_name ${port}_root_delay -net_name ${port}_root_delay]
    lappend delay_cells $buffer
    incr inserted
    estimate_parasitics -placement
    set before $gap
    set report [clock_report {slow}]
    set gap [crossing_gap $report slow]
    if {abs($gap) >= abs($before)} { break }
}
puts "clock tree: $inserted root delay buffers, crossing gap now [format %.1f $gap] ps"

# timing repair would otherwise take the delay out again as a needless buffer
foreach buffer $delay_cells {
    set_dont_touch $buffer
    foreach pin [get_pins -of_objects $buffer] {
        set_dont_touch [get_nets -of_objects $pin]
    }
}
puts [print_clock_report [clock_report {slow fast}]]

source $::env(PROJECT_ROOT)/flow/scan_reorder.tcl
estimate_parasitics -placement

orfs_write_db $::env(RESULTS_DIR)/4_1_cts_unrepaired.odb

# timing repair on the built tree
repair_timing_helper
detailed_placement
check_placement -verbose
