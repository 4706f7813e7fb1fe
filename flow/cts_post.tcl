source $::env(PROJECT_ROOT)/flow/clock_skew.tcl
set block [ord::get_db_block]

# timing as the constraints give it after the tree: port budgets from the mean clock arrival
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# macros back on the register tree
# Each macro clock pin gets a buffer of its own beside the pin, because its 25 fF would slow a whole branch
# of the tree. The buffer is fed from the branch above the nearest register leaf whose clock arrives early
# enough for the macro to be clocked about 20 ps before the registers' mean. The kit's SRAMs want about 50 ps
# of hold on every input, which the early clock covers in part, and their read paths gain the time; an
# earlier clock would take it from the register files' input paths.
proc tree_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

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

proc net_arrival {net corner} {
    set driver [tree_driver $net]
    if {$driver eq "NULL"} { return 0.0 }
    set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    set arrival [pin_latency $pin $corner]
    expr {$arrival eq "" ? 0.0 : $arrival}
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
set wanted [expr {$mean - 50.0}]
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

# The wire from the branch to the buffer costs more than the estimate allows, so each buffer whose macro is
# still late moves to the branch above, pass by pass.
set wanted [expr {$mean - 20.0}]
for {set pass 0} {$pass < 6} {incr pass} {
    set moved 0
    for {set number 0} {$number < $index} {incr number} {
        set buffer [$block findInst "macro_clock_buffer_$number"]
        set latency [pin_latency [get_pins macro_clock_buffer_$number/Y] $corner]
        set input [[$buffer findITerm A] getNet]
        set driver [tree_driver $input]
        if {$latency eq "" || $latency <= $wanted || $driver eq "NULL"} continue
        set parent [[[$driver getInst] findITerm A] getNet]
        if {$parent eq "NULL" || [$parent getSigType] ne "CLOCK"} continue
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $parent
        incr moved
    }
    if {!$moved} break
    estimate_parasitics -placement
}
for {set number 0} {$number < $index} {incr number} {
    set_dont_touch [get_cells macro_clock_buffer_$number]
}
puts "clock tree: $index macro clock pins driven from branches ahead of the register leaves"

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
