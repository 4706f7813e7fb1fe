# useful skew on the routed tree
# A register that misses setup by less than a buffer or two, whose own outputs have time to spare and whose
# input hold allows a later clock, gets one or two buffers ahead of its clock pin. The slow corner gains
# about 20 ps a buffer and the fast corner loses about half that of hold. Port registers are left alone,
# since sign-off holds them near the mean arrival.

proc failing_setup_pins {} {
    with_output_to_variable text {
        report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end -slack_max 0 -digits 2
    }
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+/D) \(\S+\)\s+\S+\s+\S+\s+(-[\d.]+)} $line -> pin slack]} {
            lappend pins [list $pin $slack]
        }
    }
    return $pins
}

proc drives_port {pin} {
    foreach end [get_fanout -from $pin -endpoints_only] {
        if {[string first / [get_full_name $end]] < 0} { return 1 }
    }
    return 0
}

# returns the nets whose loads changed
proc useful_skew {hold_margin} {
    set block [ord::get_db_block]
    set buffer_cell BUFx2_ASAP7_75t_R
    set step 20.0
    set touched {}
    set count 0
    foreach entry [failing_setup_pins] {
        lassign $entry pin_name slack
        set inst_name [file dirname $pin_name]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || ![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
        if {[regexp {^ICG} [[$inst getMaster] getName]]} continue
        set output ""
        foreach candidate {QN Q} {
            if {[$inst findITerm $candidate] ne "NULL" && [[$inst findITerm $candidate] getNet] ne "NULL"} {
                set output [get_pins $inst_name/$candidate]
                break
            }
        }
        if {$output eq "" || [drives_port $output]} continue

        set buffers [expr {int(ceil((-$slack + 3.0) / $step))}]
        if {$buffers > 2} continue
        set out_slack [get_property $output slack_max]
        set hold [get_property [get_pins $pin_name] slack_min]
        if {$out_slack eq "" || $hold eq "" || $out_slack eq "INF" || $hold eq "INF"} continue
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
