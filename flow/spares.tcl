# spare cells for metal-only changes, in clusters placed where the logic is
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_place_repair_timing.odb 3_place.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

# content of one cluster: master and count
# The kit's half adder comes only in the fractional size that the flow bars for pin access, so an
# increment is built from XOR2 and AND2 pairs.
set cluster_cells {
    INVx2 2 INVx4 1 BUFx2 1 BUFx4 1 NAND2x1 2 NOR2x1 2 AND2x2 1 OR2x2 1
    AOI21x1 1 OAI21x1 1 AOI22x1 1 OAI22x1 1 AO22x1 1 XOR2x1 1 XNOR2x1 1
    SDFHx1 3 TIEHIx1 1 TIELOx1 1
}
set flavour R
set tie_fanout 16

proc master_of {name} {
    set master [[ord::get_db] findMaster ${name}_ASAP7_75t_$::flavour]
    if {$master eq "NULL"} { error "spares: no master $name" }
    return $master
}

proc master_area {master} {
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

set cluster_area 0.0
foreach {name count} $cluster_cells {
    set cluster_area [expr {$cluster_area + $count * [master_area [master_of $name]]}]
}

# macros, tiers, band and channels from the placed macros
set die [$block getDieArea]
set die_top [$die yMax]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} { lappend macros [$inst getBBox] }
}
if {[llength $macros] == 0} { error "spares: no macros" }
set middle [expr {($die_top + [$die yMin]) / 2}]

# the tiers are the macros that reach furthest north and south; the columns' register files do not
set top 0
set bottom $die_top
foreach box $macros {
    set top [expr {max($top, [$box yMax])}]
    set bottom [expr {min($bottom, [$box yMin])}]
}
set north_bottom $die_top
set south_top [$die yMin]
set north_boxes {}
set slack [expr {$dbu}]
foreach box $macros {
    if {[$box yMax] >= $top - $slack} {
        set north_bottom [expr {min($north_bottom, [$box yMin])}]
        lappend north_boxes [list [$box xMin] [$box xMax]]
    } elseif {[$box yMin] <= $bottom + $slack} {
        set south_top [expr {max($south_top, [$box yMax])}]
    }
}

# a gap of 10 um or more between macros of the north tier is a channel
set channels {}
set north_boxes [lsort -integer -index 0 $north_boxes]
set edge [lindex $north_boxes 0 1]
foreach span $north_boxes {
    lassign $span left right
    if {$left - $edge >= 10 * $dbu} { lappend channels [list $edge $left] }
    set edge [expr {max($edge, $right)}]
}
if {[llength $channels] == 0} { error "spares: no channel between the north macros" }

proc region_of {x y} {
    if {$y > $::south_top && $y < $::north_bottom} { return band }
    set index 0
    foreach span $::channels {
        incr index
        lassign $span left right
        if {$x >= $left && $x <= $right} { return channel_$index }
    }
    return columns
}

# port registers and the pass-through bus
proc is_flop {inst} { return [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]] }
# each port register goes with the edge of its pin; the pass-through bus has the west and east edges
set port_flops {}
set port_edge {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    lassign [$bterm getFirstPinLocation] found px py
    if {!$found} continue
    if {$px <= [$die xMin] + $dbu || $px >= [$die xMax] - $dbu} {
        set edge bus
    } else {
        set edge [expr {$py > $middle ? "north" : "south"}]
    }
    # through up to two buffers or inverters, as the port buffers and the flops' inverted outputs need
    set flops {}
    set nets [list $net]
    for {set level 0} {$level < 3} {incr level} {
        set next_nets {}
        foreach through $nets {
            foreach iterm [$through getITerms] {
                set inst [$iterm getInst]
                if {[is_flop $inst]} {
                    lappend flops $inst
                } elseif {$level < 2 && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                    foreach other [$inst getITerms] {
                        set next [$other getNet]
                        if {$next ne "NULL" && $next ne $through && [$next getSigType] eq "SIGNAL"} {
                            lappend next_nets $next
                        }
                    }
                }
            }
        }
        set nets $next_nets
    }
    foreach inst $flops {
        dict set port_flops [$inst getName] $inst
        dict set port_edge [$inst getName] $edge
    }
}
set north_ports {}
set south_ports {}
set bus_flops {}
foreach {name inst} $port_flops {
    lassign [$inst getLocation] x y
    switch [dict get $port_edge $name] {
        north { lappend north_ports [list $x $y] }
        south { lappend south_ports [list $x $y] }
        default { lappend bus_flops [list $x $y] }
    }
}
puts "spares: [dict size $port_flops] port registers: [llength $north_ports] north, [llength $south_ports] south, [llength $bus_flops] on the pass-through bus"

# standard cells by region, away from the port registers
set keep_away [expr {4 * $dbu}]
set cell_area 0.0
set region_cells [dict create]
set region_area [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set area [master_area $master]
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $port_flops [$inst getName]]} continue
    lassign [$inst getLocation] x y
    if {$y < [$die yMin] + $keep_away || $y > $die_top - $keep_away} continue
    set region [region_of $x $y]
    dict lappend region_cells $region [list $x $y $area]
    if {![dict exists $region_area $region]} { dict set region_area $region 0.0 }
    dict set region_area $region [expr {[dict get $region_area $region] + $area}]
}

# number of clusters from the spare share; a seventh near the port registers and a twentieth on the bus
set total [expr {max(1, round($::env(SPARE_SHARE) * $cell_area / $cluster_area))}]
set at_ports [expr {max(4, round(0.15 * $total))}]
set on_bus [expr {[llength $bus_flops] > 0 ? max(1, round(0.05 * $total)) : 0}]
set logic_area 0.0
dict for {region area} $region_area { set logic_area [expr {$logic_area + $area}] }

# points at equal steps of the cumulative area along a region's long axis
proc quantile_points {cells count axis} {
    if {$count <= 0 || [llength $cells] == 0} { return {} }
    set sorted [lsort -integer -index $axis $cells]
    set sum 0.0
    foreach cell $sorted { set sum [expr {$sum + [lindex $cell 2]}] }
    set points {}
    set step [expr {$sum / $count}]
    set next [expr {$step / 2}]
    set running 0.0
    foreach cell $sorted {
        set running [expr {$running + [lindex $cell 2]}]
        if {$running >= $next && [llength $points] < $count} {
            lappend points [lrange $cell 0 1]
            set next [expr {$next + $step}]
        }
    }
    return $points
}

# near the port registers, moved 8 um toward the middle, off them
set clusters {}
set inward [expr {8 * $dbu}]
set ports_found [expr {max(1, [llength $north_ports] + [llength $south_ports])}]
set north_count [expr {round($at_ports * [llength $north_ports] / double($ports_found))}]
foreach {side ports count sign} [list north $north_ports $north_count -1 south $south_ports \
                                      [expr {$at_ports - $north_count}] 1] {
    set cells {}
    foreach port $ports { lappend cells [list {*}$port 1.0] }
    foreach point [quantile_points $cells $count 0] {
        lassign $point x y
        lappend clusters [list ${side}_ports $x [expr {$y + $sign * $inward}]]
    }
}
set cells {}
foreach flop $bus_flops { lappend cells [list {*}$flop 1.0] }
foreach point [quantile_points $cells $on_bus 0] {
    lassign $point x y
    lappend clusters [list pass_bus [expr {$x - ($x > ([$die xMax] + [$die xMin]) / 2 ? $inward : -$inward)}] $y]
}

# then wherever logic lies beyond the reach of every cluster, farthest first, within the total
set reach [expr {$::env(SPARE_REACH_UM) * $dbu}]
set candidates {}
dict for {region cells} $region_cells { lappend candidates {*}$cells }
set nearest {}
foreach cell $candidates {
    lassign $cell x y
    set best inf
    foreach cluster $clusters {
        set best [expr {min($best, abs($x - [lindex $cluster 1]) + abs($y - [lindex $cluster 2]))}]
    }
    lappend nearest $best
}
set for_reach 0
while {[llength $clusters] < $total} {
    set worst 0
    set far -1
    set index 0
    foreach distance $nearest {
        if {$distance > $worst} { set worst $distance; set far $index }
        incr index
    }
    if {$worst <= $reach} break
    lassign [lindex $candidates $far] x y
    lappend clusters [list [region_of $x $y] $x $y]
    incr for_reach
    set index 0
    foreach cell $candidates {
        set distance [expr {abs([lindex $cell 0] - $x) + abs([lindex $cell 1] - $y)}]
        if {$distance < [lindex $nearest $index]} { lset nearest $index $distance }
        incr index
    }
}
set worst 0
foreach distance $nearest { set worst [expr {max($worst, $distance)}] }
puts [format "spares: %d clusters for reach, farthest logic %.1f um from a cluster" $for_reach [um $worst]]

# the rest by the logic area of each region
set by_area [expr {$total - [llength $clusters]}]
set given 0
set regions [lsort [dict keys $region_area]]
foreach region $regions {
    set share [expr {[dict get $region_area $region] / $logic_area}]
    set count [expr {$region eq [lindex $regions end] ? $by_area - $given : round($share * $by_area)}]
    set given [expr {$given + $count}]
    set axis [expr {$region eq "band" ? 0 : 1}]
    foreach point [quantile_points [dict get $region_cells $region] $count $axis] {
        lappend clusters [list $region {*}$point]
    }
}

# cells of each cluster, their inputs on tie-low cells of at most tie_fanout loads
proc tie_inputs {prefix cluster x y inputs} {
    set block [ord::get_db_block]
    set tie_master [master_of TIELOx1]
    set group 0
    for {set first 0} {$first < [llength $inputs]} {incr first $::tie_fanout} {
        set tie [odb::dbInst_create $block $tie_master ${prefix}_tie$group]
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${prefix}_tie${group}_net]
        [$tie findITerm L] connect $net
        foreach iterm [lrange $inputs $first [expr {$first + $::tie_fanout - 1}]] { $iterm connect $net }
        lappend ::spare_rows [list tie [$tie getName] TIELOx1 $cluster]
        incr group
    }
}

set spare_rows {}
set cluster_rows {}
set index 0
foreach cluster $clusters {
    lassign $cluster region x y
    set prefix spare_c$index
    set inputs {}
    foreach {name count} $cluster_cells {
        for {set copy 0} {$copy < $count} {incr copy} {
            set inst [odb::dbInst_create $block [master_of $name] ${prefix}_[string tolower $name]_$copy]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { lappend inputs $iterm }
            }
            lappend spare_rows [list spare [$inst getName] $name $index]
        }
    }
    tie_inputs $prefix $index $x $y $inputs
    lappend cluster_rows [list $index $region [um $x] [um $y]]
    incr index
}

# the other tie cell of every METAL_ID bit, beside the one that drives it
set metal_bits 0
foreach inst [$block getInsts] {
    if {![regexp {u_metal_id\.g_bit\\?\[(\d+)\\?\]\.g_(lo|hi)\.u_tie$} [$inst getName] -> bit kind]} continue
    set other [expr {$kind eq "lo" ? "TIEHIx1" : "TIELOx1"}]
    set alternate [odb::dbInst_create $block [master_of $other] metal_id_alt_$bit]
    $alternate setLocation {*}[$inst getLocation]
    $alternate setPlacementStatus PLACED
    lappend spare_rows [list metal_id [$alternate getName] $other $bit]
    incr metal_bits
}
if {$metal_bits != 4} { error "spares: found $metal_bits METAL_ID tie cells, expected 4" }

# supplies, legal places, and no later step may size or remove a spare
global_connect
detailed_placement
check_placement
foreach row $spare_rows {
    set inst [$block findInst [lindex $row 1]]
    $inst setDoNotTouch 1
}

# report: clusters, cells and the largest move of a spare from its cluster's point
set out [open $::env(RESULTS_DIR)/spares.txt w]
set spare_area 0.0
set moved 0.0
foreach row $cluster_rows { puts $out "cluster [join $row]" }
foreach row $spare_rows {
    lassign $row kind name master where
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set spare_area [expr {$spare_area + [master_area [$inst getMaster]]}]
    if {$kind ne "metal_id"} {
        lassign [lindex $cluster_rows $where] -> -> cx cy
        set moved [expr {max($moved, abs([um $x] - $cx) + abs([um $y] - $cy))}]
    }
    puts $out "$kind $name $master $where [um $x] [um $y]"
}
close $out
set counts [dict create]
foreach row $cluster_rows { dict incr counts [lindex $row 1] }
puts "spares: [llength $cluster_rows] clusters ([join [dict get $counts] {, }])"
puts [format "spares: %d cells, %.1f um2, %.2f%% of %.1f um2 of standard cells; largest move %.1f um" \
          [llength $spare_rows] $spare_area [expr {100 * $spare_area / $cell_area}] $cell_area $moved]

write_db $::env(RESULTS_DIR)/3_7_spares.odb
