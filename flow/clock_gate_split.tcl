# clock gates split by the place of their registers
# A gate that clocks hundreds of registers sits at the root of its own subtree, so its clock arrives up to
# 190 ps before the registers' mean and its enable path loses that time. Each such gate is copied once for
# every group of about 24 nearby registers, so that the copies sit near their registers one buffer level
# above them. The copies share the gate's inputs, and timing repair buffers the wider enable net.
set split_limit 32
set split_group 24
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

set split 0
set copies 0
foreach inst [$block getInsts] {
    if {![regexp {^ICG} [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    set sinks [lmap iterm [$output getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $sinks] <= $split_limit} continue

    set count [expr {int(ceil([llength $sinks] / double($split_group)))}]
    lassign [place_groups $sinks $count] centers members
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
    incr split
}
global_connect
detailed_placement
puts "clock tree: $split clock gates over $split_limit registers split into $copies more copies"
