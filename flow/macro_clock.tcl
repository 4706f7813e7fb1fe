# macro clock buffers: where they hang on the register tree, and their targets

# Targets against the registers' mean clock arrival at the slow corner, held to 20 ps. The register files
# are clocked 30 ps late: their read enables come from about 700 ps of queue and drain logic, launched by
# registers up to 80 ps after the mean, while their read data and write inputs keep over 100 ps of setup and
# hold (run trailer-15). The banks' read paths had over 300 ps to spare and their 140 inputs each
# want 50 ps of hold, so they are clocked 60 ps early.
set ::macro_clock_offset {fakeram_256x128 -60.0 fakeregfile_128x64 30.0}
set ::macro_clock_tolerance 20.0

proc tree_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc net_arrival {net corner} {
    set driver [tree_driver $net]
    if {$driver eq "NULL"} { return 0.0 }
    set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    set arrival [pin_latency $pin $corner]
    expr {$arrival eq "" ? 0.0 : $arrival}
}

proc parent_net {net} {
    set driver [tree_driver $net]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} { return NULL }
    set parent [[[$driver getInst] findITerm A] getNet]
    if {$parent eq "NULL" || [$parent getSigType] ne "CLOCK"} { return NULL }
    return $parent
}

# the branch below net whose buffer is nearest to the point, macro buffers aside
proc nearest_child {net x y} {
    set best NULL
    set best_distance 1e18
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]] || [string match macro_clock_buffer_* [$inst getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
        lassign [$inst getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$distance < $best_distance} {
            set best $output
            set best_distance $distance
        }
    }
    return $best
}

proc macro_clock_buffers {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match macro_clock_buffer_* [$inst getName]]} { lappend found $inst }
    }
    return $found
}

proc macro_of_buffer {buffer} {
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { return $iterm }
    }
    error "clock tree: [$buffer getName] drives no macro"
}

proc macro_clock_latency {buffer corner} {
    set iterm [macro_of_buffer $buffer]
    pin_latency [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $corner
}

proc macro_clock_target {buffer mean} {
    set master [[[macro_of_buffer $buffer] getInst] getMaster]
    expr {$mean + [dict get $::macro_clock_offset [$master getName]]}
}

# the next stronger (1) or weaker (-1) buffer, for a step smaller than a tree level
proc resized_buffer {buffer step} {
    set sizes {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R}
    set index [expr {[lsearch $sizes [[$buffer getMaster] getName]] + $step}]
    if {$index < 0 || $index >= [llength $sizes]} { return "" }
    [ord::get_db] findMaster [lindex $sizes $index]
}

# One round: each macro whose clock misses its target by more than the tolerance moves its buffer to the
# branch above or below, whichever the branches' own arrivals say lands nearest the target, or else takes
# a stronger or weaker buffer. Returns the nets whose loads changed.
proc retune_macro_clocks {corner mean} {
    set touched {}
    foreach buffer [macro_clock_buffers] {
        set latency [macro_clock_latency $buffer $corner]
        if {$latency eq ""} { error "clock tree: no clock arrival at the macro of [$buffer getName]" }
        set target [macro_clock_target $buffer $mean]
        if {abs($latency - $target) <= $::macro_clock_tolerance} continue

        set current [[$buffer findITerm A] getNet]
        set base [net_arrival $current $corner]
        lassign [$buffer getLocation] x y
        set candidates {}
        set net $current
        for {set level 0} {$level < 3} {incr level} {
            set net [parent_net $net]
            if {$net eq "NULL"} break
            lappend candidates $net
        }
        set net $current
        for {set level 0} {$level < 3} {incr level} {
            set net [nearest_child $net $x $y]
            if {$net eq "NULL"} break
            lappend candidates $net
        }
        set best $current
        set best_error [expr {abs($latency - $target)}]
        foreach net $candidates {
            set predicted [expr {$latency + [net_arrival $net $corner] - $base}]
            if {abs($predicted - $target) < $best_error} {
                set best $net
                set best_error [expr {abs($predicted - $target)}]
            }
        }
        if {$best eq $current} {
            set size [resized_buffer $buffer [expr {$latency > $target ? 1 : -1}]]
            if {$size ne ""} {
                $buffer swapMaster $size
                lappend touched $current
            }
            continue
        }
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $best
        lappend touched $current $best
    }
    return $touched
}

# {name latency target} of every macro clock pin, and the misses beyond the tolerance
proc macro_clock_figures {corner mean} {
    set lines {}
    set misses 0
    foreach buffer [macro_clock_buffers] {
        set iterm [macro_of_buffer $buffer]
        set latency [macro_clock_latency $buffer $corner]
        set target [macro_clock_target $buffer $mean]
        if {abs($latency - $target) > $::macro_clock_tolerance} { incr misses }
        lappend lines [format "macro clock %-36s %7.1f ps, target %7.1f" \
            [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $latency $target]
    }
    list $misses [join $lines "\n"]
}
