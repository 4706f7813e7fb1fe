# insertion and skew of both trees, and the skew between them at the registers on crossing paths

proc clock_pin_of {register} {
    foreach pin [get_pins -of_objects $register -filter "direction == input"] {
        if {[regexp {/(CLK|clk|rclk)$} [get_full_name $pin]]} { return $pin }
    }
    return ""
}

# latency of a register clock pin at one corner, midway between early and late
proc pin_latency {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {[regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

proc macros_of {clock} {
    set found {}
    foreach register [all_registers -clock $clock -edge_triggered -cells] {
        if {[regexp {^fake} [get_property [get_lib_cells -of_objects $register] name]]} { lappend found $register }
    }
    return $found
}

proc registers_of {clock} {
    set found {}
    foreach register [all_registers -clock $clock -edge_triggered -cells] {
        if {[regexp {^fake} [get_property [get_lib_cells -of_objects $register] name]]} continue
        lappend found $register
    }
    return $found
}

# registers that launch or capture a path between the two clocks
proc crossing_registers {from_clock to_clock} {
    set launch [registers_of $from_clock]
    set capture [registers_of $to_clock]
    foreach register $launch { set is_launch([get_full_name $register]) 1 }
    foreach register $capture { set is_capture([get_full_name $register]) 1 }

    set outputs [get_pins -of_objects $launch -filter "direction == output"]
    set captured {}
    foreach cell [get_fanout -from $outputs -endpoints_only -only_cells] {
        set name [get_full_name $cell]
        if {[info exists is_capture($name)]} { dict set captured $name 1 }
    }
    set captured [dict keys $captured]
    if {![llength $captured]} { return {{} {}} }

    set inputs [get_pins -of_objects [get_cells $captured] -filter "direction == input"]
    set launched {}
    foreach cell [get_fanin -to $inputs -startpoints_only -only_cells] {
        set name [get_full_name $cell]
        if {[info exists is_launch($name)]} { dict set launched $name 1 }
    }
    list [dict keys $launched] $captured
}

proc latency_figures {registers corner} {
    set values {}
    foreach name $registers {
        set pin [clock_pin_of [get_cells $name]]
        if {$pin eq ""} continue
        set latency [pin_latency $pin $corner]
        if {$latency ne ""} { lappend values $latency }
    }
    if {![llength $values]} { return {0 0 0 0} }
    set sum [tcl::mathop::+ {*}$values]
    list [llength $values] [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

# {clock corner} -> {count min mean max} over all registers, and the crossing sets
proc clock_report {corners} {
    set result {}
    foreach clock {clk axi_clk} {
        set names [lmap register [registers_of $clock] { get_full_name $register }]
        foreach corner $corners {
            dict set result tree $clock $corner [latency_figures $names $corner]
        }
    }
    set names [lmap macro [macros_of clk] { get_full_name $macro }]
    foreach corner $corners {
        dict set result tree macros $corner [latency_figures $names $corner]
    }
    foreach {from to} {clk axi_clk axi_clk clk} {
        lassign [crossing_registers $from $to] launched captured
        foreach corner $corners {
            dict set result crossing "$from>$to" $corner launch [latency_figures $launched $corner]
            dict set result crossing "$from>$to" $corner capture [latency_figures $captured $corner]
        }
    }
    return $result
}

proc print_clock_report {report} {
    set lines {}
    dict for {clock corners} [dict get $report tree] {
        dict for {corner figures} $corners {
            lassign $figures count low mean high
            lappend lines [format "tree %-8s %-5s %6d registers  insertion %6.1f to %6.1f ps, mean %6.1f, skew %5.1f" \
                $clock $corner $count $low $high $mean [expr {$high - $low}]]
        }
    }
    dict for {pair corners} [dict get $report crossing] {
        dict for {corner sides} $corners {
            lassign [dict get $sides launch] launch_count launch_low launch_mean launch_high
            lassign [dict get $sides capture] capture_count capture_low capture_mean capture_high
            lappend lines [format "crossing %-12s %-5s %4d launch, %4d capture  mean latency %6.1f and %6.1f ps, skew %6.1f (worst %6.1f)" \
                $pair $corner $launch_count $capture_count $launch_mean $capture_mean \
                [expr {$capture_mean - $launch_mean}] \
                [expr {max(abs($capture_high - $launch_low), abs($capture_low - $launch_high))}]]
        }
    }
    return [join $lines "\n"]
}

# how much later clk reaches its crossing registers than axi_clk does: the midpoint of the launch and capture
# means of each clock, so that a delay at one root leaves the two directions equally far from zero
proc crossing_gap {report corner} {
    set means {}
    foreach {pair clock_side} {clk>axi_clk launch axi_clk>clk capture} {
        lassign [dict get $report crossing $pair $corner $clock_side] count low mean high
        if {!$count} { error "clock skew: no crossing registers found" }
        dict lappend means clk $mean
    }
    foreach {pair clock_side} {clk>axi_clk capture axi_clk>clk launch} {
        lassign [dict get $report crossing $pair $corner $clock_side] count low mean high
        if {!$count} { error "clock skew: no crossing registers found" }
        dict lappend means axi_clk $mean
    }
    expr {([tcl::mathop::+ {*}[dict get $means clk]] - [tcl::mathop::+ {*}[dict get $means axi_clk]]) / 2.0}
}
