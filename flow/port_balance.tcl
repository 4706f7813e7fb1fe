# port registers balanced as a group
# Sign-off holds every register on a port path within 5% of the period of the registers' mean clock
# arrival, at every corner. The tree builder balances all sinks together and leaves whole regions 30 to 40 ps
# apart at the slow corner, so each port register further than 15 ps from the mean moves to a leaf within
# 40 um whose registers lie nearer the mean. No leaf takes more than four moved registers, so that its own
# arrival stays where it was measured. A register that ends further from the mean than before goes back to
# its own leaf, and all go back if the port registers' spread grew. Hanging registers on the branch above
# a leaf was tried and slowed that branch for every leaf below it. A register moves only
# within the branch of its own clock gate, or of the free clock, since a move across a gate would change
# when it is clocked.
set ::balance_limit 15.0
set ::balance_radius 40000
set ::balance_capacity 4

proc register_clock_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(CLK|clk)$} [[$iterm getMTerm] getName]]} { return $iterm }
    }
    return NULL
}

# the net at the top of a net's branch: the clock gate's output or the clock root
proc branch_root {net} {
    global branch_roots
    set name [$net getName]
    if {[info exists branch_roots($name)]} { return $branch_roots($name) }
    set top $net
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [tree_driver $top]
        if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} break
        set above [[[$driver getInst] findITerm A] getNet]
        if {$above eq "NULL"} break
        set top $above
    }
    set branch_roots($name) [$top getName]
}

proc port_register_names {} {
    if {![info exists ::port_register_list]} {
        set names {}
        dict for {edge members} [port_registers_by_edge clk] { lappend names {*}$members }
        set ::port_register_list [lsort -unique $names]
    }
    return $::port_register_list
}

proc port_balance {corner mean} {
    set block [ord::get_db_block]
    set before [port_spread $corner $mean]

    # latency of the port registers, and of up to three registers on each leaf
    set latency {}
    foreach name [port_register_names] {
        set value [pin_latency [clock_pin_of [get_cells $name]] $corner]
        if {$value ne ""} { dict set latency $name $value }
    }
    set sampled {}
    foreach register [registers_of clk] {
        set inst [$block findInst [get_full_name $register]]
        set iterm [register_clock_iterm $inst]
        if {$iterm eq "NULL"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set name [$net getName]
        if {[dict exists $sampled $name] && [llength [dict get $sampled $name]] >= 3} continue
        set value [pin_latency [clock_pin_of $register] $corner]
        if {$value ne ""} { dict lappend sampled $name $value }
    }
    set leaves {}
    dict for {name values} $sampled {
        set net [$block findNet $name]
        set driver [tree_driver $net]
        if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
        lassign [[$driver getInst] getLocation] x y
        lappend leaves [list $net $x $y [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [branch_root $net]]
    }

    set added {}
    set moves {}
    foreach name [port_register_names] {
        if {![dict exists $latency $name]} continue
        set value [dict get $latency $name]
        set offset [expr {$value - $mean}]
        if {abs($offset) <= $::balance_limit} continue
        set inst [$block findInst $name]
        set iterm [register_clock_iterm $inst]
        set own [$iterm getNet]
        set branch [branch_root $own]
        lassign [$inst getLocation] rx ry

        set best NULL
        set best_offset [expr {abs($offset) - 8.0}]
        foreach leaf $leaves {
            lassign $leaf net x y leaf_mean leaf_branch
            if {$net eq $own || $leaf_branch ne $branch || abs($x - $rx) + abs($y - $ry) > $::balance_radius} continue
            if {[dict exists $added [$net getName]] && [dict get $added [$net getName]] >= $::balance_capacity} continue
            if {abs($leaf_mean - $mean) < $best_offset} {
                set best $net
                set best_offset [expr {abs($leaf_mean - $mean)}]
            }
        }
        if {$best eq "NULL"} continue
        $iterm disconnect
        $iterm connect $best
        dict incr added [$best getName]
        lappend moves [list $name $own $value]
    }

    estimate_parasitics -placement
    set kept 0
    foreach move $moves {
        lassign $move name own value
        set now [pin_latency [clock_pin_of [get_cells $name]] $corner]
        if {$now ne "" && abs($now - $mean) < abs($value - $mean)} {
            incr kept
            continue
        }
        set iterm [register_clock_iterm [$block findInst $name]]
        $iterm disconnect
        $iterm connect $own
    }
    estimate_parasitics -placement
    if {[port_spread $corner $mean] > $before} {
        foreach move $moves {
            lassign $move name own value
            set iterm [register_clock_iterm [$block findInst $name]]
            if {[$iterm getNet] eq $own} continue
            $iterm disconnect
            $iterm connect $own
        }
        estimate_parasitics -placement
        set kept 0
    }
    list [llength $moves] $kept
}

# the furthest a port register lies from the mean
proc port_spread {corner mean} {
    lassign [group_latency [port_register_names] $corner] count low average high
    expr {max(abs($low - $mean), abs($high - $mean))}
}
