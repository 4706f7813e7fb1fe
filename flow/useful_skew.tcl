# useful skew on the routed tree
# A register or clock gate whose setup falls short of the margin by less than a buffer or two, whose own
# outputs (for a gate, its registers' outputs) have time to spare and whose input hold allows a later clock,
# gets one or two buffers ahead of its clock pin. The slow corner gains about 20 ps a buffer and the fast
# corner loses about half that of hold. A port register takes a later clock only while it stays within 30 ps
# after the registers' mean, since sign-off holds it within 42.55 ps. The margin is 4 ps because sign-off, with a reference register chosen at each corner alone,
# read 3.6 ps less setup than the flow on route-09, on a path from an input port; after repair the paths from
# input ports are held to 8 ps for the same reason.

proc failing_setup_pins {margin from_inputs} {
    set from [expr {$from_inputs ? [list -from [all_inputs]] : {}}]
    with_output_to_variable text {
        report_checks -path_delay max {*}$from -group_path_count 200 -endpoint_path_count 1 -format end \
            -slack_max $margin -digits 2
    }
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+/(D|ENA)) \(\S+\)\s+\S+\s+\S+\s+(-?[\d.]+)} $line -> pin kind slack]} {
            lappend pins [list $pin [expr {$slack - $margin}]]
        }
    }
    return $pins
}

# registers below a clock gate, through the buffers of its subtree; empty if anything else is found
proc gated_registers {inst} {
    set found {}
    set nets [list [[$inst findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set sink [$iterm getInst]
            set master [$sink getMaster]
            if {[regexp {^BUF} [$master getName]]} {
                lappend nets [[$sink findITerm Y] getNet]
            } elseif {[$master isSequential] && ![$master isBlock] && ![regexp {^ICG} [$master getName]]} {
                lappend found $sink
            } else {
                return {}
            }
        }
    }
    return $found
}

# the output pins whose paths start one clock later: a register's own, or those of a gate's registers
proc skewed_outputs {inst} {
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
        set registers [gated_registers $inst]
        if {![llength $registers]} { return {} }
        set outputs {}
        foreach register $registers {
            set found [skewed_outputs $register]
            if {![llength $found]} { return {} }
            lappend outputs {*}$found
        }
        return $outputs
    }
    foreach candidate {QN Q} {
        set iterm [$inst findITerm $candidate]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return [list [get_pins [$inst getName]/$candidate]]
        }
    }
    return {}
}

# the data inputs whose hold a later clock takes: a register's own, or those of a gate's registers
proc skewed_inputs {inst} {
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
        set inputs [list [get_pins [$inst getName]/ENA]]
        foreach register [gated_registers $inst] {
            lappend inputs {*}[skewed_inputs $register]
        }
        return $inputs
    }
    set inputs {}
    foreach name {D SI} {
        if {[$inst findITerm $name] ne "NULL"} { lappend inputs [get_pins [$inst getName]/$name] }
    }
    return $inputs
}

proc worst_property {pins property} {
    set worst ""
    foreach pin $pins {
        set value [get_property $pin $property]
        if {$value eq "" || $value eq "INF"} continue
        if {$worst eq "" || $value < $worst} { set worst $value }
    }
    return $worst
}

proc drives_port {pin} {
    foreach end [get_fanout -from $pin -endpoints_only] {
        if {[string first / [get_full_name $end]] < 0} { return 1 }
    }
    return 0
}

# returns the nets whose loads changed
proc useful_skew {hold_margin margin from_inputs} {
    set block [ord::get_db_block]
    set buffer_cell BUFx2_ASAP7_75t_R
    set step 20.0
    set touched {}
    set count [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] useful_skew_*]]
    set mean [lindex [latency_figures [lmap register [registers_of clk] { get_full_name $register }] slow] 2]
    foreach entry [failing_setup_pins $margin $from_inputs] {
        lassign $entry pin_name slack
        set inst_name [file dirname $pin_name]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
        set gate [regexp {^ICG} [[$inst getMaster] getName]]
        if {!$gate && ![[$inst getMaster] isSequential]} continue
        set outputs [skewed_outputs $inst]
        if {![llength $outputs]} continue
        set buffers [expr {int(ceil((-$slack + 3.0) / $step))}]
        if {$buffers > 2} continue
        set ported 0
        foreach output $outputs {
            if {![drives_port $output]} continue
            set latency [pin_latency [get_pins [file dirname [get_full_name $output]]/CLK] slow]
            if {$latency eq "" || $latency + $buffers * $step - $mean > 30.0} { set ported 1 }
        }
        if {$ported} continue
        set out_slack [worst_property $outputs slack_max]
        set hold [worst_property [skewed_inputs $inst] slack_min]
        if {$out_slack eq "" || $hold eq ""} continue
        if {$out_slack - $buffers * $step < 10.0 || $hold - $buffers * $step / 2.0 < $hold_margin} continue

        set clock_iterm [$inst findITerm CLK]
        set net [$clock_iterm getNet]
        lassign [$inst getLocation] x y
        lappend touched $net
        for {set index 0} {$index < $buffers} {incr index} {
            set name "useful_skew_$count"
            insert_buffer -net [$net getName] -load_pins [get_pins $inst_name/CLK] -buffer_cell $buffer_cell \
                -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name $name -net_name ${name}_net
            set net [$clock_iterm getNet]
            $net setSigType CLOCK
            lappend touched $net
            incr count
        }
        puts [format "eco: %s later by %d buffers for %.1f ps of setup" $inst_name $buffers $slack]
    }
    return $touched
}
