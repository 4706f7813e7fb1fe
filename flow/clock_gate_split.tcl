# clock gates split by the place of their registers
# A gate that clocks hundreds of registers sits at the root of its own subtree, so its clock arrives up to
# 190 ps before the registers' mean and its enable path loses that time. Each such gate is copied once for
# every group of about 24 nearby registers, so that the copies sit near their registers one buffer level
# above them. The copies share the gate's inputs, and timing repair buffers the wider enable net.
# A gate whose registers lie far apart, though few, gets a buffered subtree of its own and sits above it just
# the same, so each copy also keeps its registers within a box of 24 um (half perimeter), which one gate
# drives without buffers. Every gate, split or not, moves to the middle of its registers.
set split_limit 32
set split_group 24
set split_reach 24000
set block [ord::get_db_block]

proc sink_location {iterm} {
    lassign [[$iterm getInst] getLocation] x y
    list $x $y
}

# k-means on the registers' places, seeded along the longer side of their box
proc place_groups {iterms count} {
    set points [lmap iterm $iterms { sink_location $iterm }]
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
        ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set order [lsort -integer -indices [lmap point $points { lindex $point $axis }]]
    set centers {}
    for {set group 0} {$group < $count} {incr group} {
        set index [lindex $order [expr {int(($group + 0.5) * [llength $points] / $count)}]]
        lappend centers [lindex $points $index]
    }
    for {set pass 0} {$pass < 12} {incr pass} {
        set members [lrepeat $count {}]
        set index 0
        foreach point $points {
            lassign $point x y
            set best 0
            set best_distance 1e18
            set group 0
            foreach center $centers {
                lassign $center cx cy
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$distance < $best_distance} {
                    set best $group
                    set best_distance $distance
                }
                incr group
            }
            lset members $best [concat [lindex $members $best] $index]
            incr index
        }
        set moved 0
        for {set group 0} {$group < $count} {incr group} {
            set indices [lindex $members $group]
            if {![llength $indices]} continue
            set sx 0
            set sy 0
            foreach index $indices {
                lassign [lindex $points $index] x y
                incr sx $x
                incr sy $y
            }
            set center [list [expr {$sx / [llength $indices]}] [expr {$sy / [llength $indices]}]]
            if {$center ne [lindex $centers $group]} { set moved 1 }
            lset centers $group $center
        }
        if {!$moved} break
    }
    list $centers $members
}

# the widest group's half perimeter
proc groups_reach {iterms members} {
    set widest 0
    foreach indices $members {
        if {![llength $indices]} continue
        set points [lmap index $indices { sink_location [lindex $iterms $index] }]
        set xs [lmap point $points { lindex $point 0 }]
        set ys [lmap point $points { lindex $point 1 }]
        set reach [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set widest [expr {max($widest, $reach)}]
    }
    return $widest
}

set split 0
set copies 0
foreach inst [$block getInsts] {
    if {![regexp {^ICG} [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    set sinks [lmap iterm [$output getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {![llength $sinks]} continue

    set count [expr {[llength $sinks] <= $split_limit ? 1 : int(ceil([llength $sinks] / double($split_group)))}]
    while 1 {
        lassign [place_groups $sinks $count] centers members
        if {[groups_reach $sinks $members] <= $split_reach || $count >= [llength $sinks]} break
        incr count
    }
    set name [$inst getName]
    for {set group 0} {$group < $count} {incr group} {
        set indices [lindex $members $group]
        if {![llength $indices]} continue
        lassign [lindex $centers $group] cx cy
        if {$group == 0} {
            set gate $inst
            set net $output
        } else {
            set gate [odb::dbInst_create $block [$inst getMaster] "${name}_split_$group"]
            foreach pin {CLK ENA SE} {
                set input [[$inst findITerm $pin] getNet]
                if {$input ne "NULL"} { [$gate findITerm $pin] connect $input }
            }
            set net [odb::dbNet_create $block "[$output getName]_split_$group"]
            $net setSigType CLOCK
            [$gate findITerm GCLK] connect $net
            foreach index $indices {
                set iterm [lindex $sinks $index]
                $iterm disconnect
                $iterm connect $net
            }
            incr copies
        }
        $gate setLocation $cx $cy
        $gate setPlacementStatus PLACED
    }
    if {$count > 1} { incr split }
}
global_connect
detailed_placement
puts "clock tree: $split clock gates split into $copies more copies, by count over $split_limit registers or reach over [expr {$split_reach / 1000}] um"
