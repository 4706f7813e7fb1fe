# clock arrival by group of sinks: port registers by die edge, macros, clock gates, other registers

proc die_edge_of {x y} {
    set box [[ord::get_db_block] getDieArea]
    set distances [list \
        west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
        south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
    set best ""
    set best_distance 1e18
    foreach {edge distance} $distances {
        if {$distance < $best_distance} {
            set best $edge
            set best_distance $distance
        }
    }
    return $best
}

# registers of one clock on port paths, by the die edge of their port
proc port_registers_by_edge {clock} {
    set block [ord::get_db_block]
    foreach register [registers_of $clock] { set is_register([get_full_name $register]) 1 }
    set result {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in {clk axi_clk rst_n axi_rst_n scan_en test_mode}} continue
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} continue
        lassign [$bterm getFirstPinLocation] found x y
        if {!$found} continue
        set edge [die_edge_of $x $y]
        if {[get_property $port direction] eq "input"} {
            set cells [get_fanout -from $port -endpoints_only -only_cells]
        } else {
            set cells [get_fanin -to $port -startpoints_only -only_cells]
        }
        foreach cell $cells {
            set cell_name [get_full_name $cell]
            if {[info exists is_register($cell_name)]} { dict set result $edge $cell_name 1 }
        }
    }
    dict map {edge names} $result { dict keys $names }
}

proc clock_gates_of {clock} {
    set found {}
    foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
        set pin [get_pins [get_full_name $cell]/CLK]
        if {$clock ni [lmap item [get_property $pin clocks] { get_name $item }]} continue
        lappend found [get_full_name $cell]
    }
    return $found
}

# {group corner} -> {count min mean max}
proc clock_group_report {clock corners} {
    set groups {}
    set ports {}
    dict for {edge names} [port_registers_by_edge $clock] {
        dict set groups "ports $edge" $names
        foreach name $names { dict set ports $name 1 }
    }
    dict set groups "ports all" [dict keys $ports]
    set banks {}
    set register_files {}
    foreach macro [macros_of $clock] {
        if {[get_property [get_lib_cells -of_objects $macro] name] eq "fakeram_256x128"} {
            lappend banks [get_full_name $macro]
        } else {
            lappend register_files [get_full_name $macro]
        }
    }
    dict set groups banks $banks
    dict set groups "register files" $register_files
    dict set groups "clock gates" [clock_gates_of $clock]
    set others {}
    set all {}
    foreach register [registers_of $clock] {
        set name [get_full_name $register]
        if {[regexp {^ICG} [get_property [get_lib_cells -of_objects $register] name]]} continue
        lappend all $name
        if {![dict exists $ports $name]} { lappend others $name }
    }
    dict set groups "other registers" $others
    dict set groups "all registers" $all

    set result {}
    dict for {group names} $groups {
        foreach corner $corners {
            dict set result $group $corner [group_latency $names $corner]
        }
    }
    return $result
}

proc group_latency {names corner} {
    set values {}
    foreach name $names {
        set cell [get_cells $name]
        set pin ""
        foreach candidate [get_pins -of_objects $cell -filter "direction == input"] {
            if {[regexp {/(CLK|clk|rclk|wclk)$} [get_full_name $candidate]]} { set pin $candidate; break }
        }
        if {$pin eq ""} continue
        set latency [pin_latency $pin $corner]
        if {$latency ne ""} { lappend values $latency }
    }
    if {![llength $values]} { return {0 0 0 0} }
    set sum [tcl::mathop::+ {*}$values]
    list [llength $values] [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

proc print_clock_group_report {clock report} {
    set lines {}
    dict for {group corners} $report {
        dict for {corner figures} $corners {
            lassign $figures count low mean high
            lappend lines [format "group %-8s %-16s %-5s %5d sinks  insertion %6.1f to %6.1f ps, mean %6.1f, spread %5.1f" \
                $clock $group $corner $count $low $high $mean [expr {$high - $low}]]
        }
    }
    return [join $lines "\n"]
}
