# reorder each scan chain by clock leaf
# Neighbours in a chain that hang on different leaves of the tree see its skew on their shift path, which
# needs hold buffers. Each chain keeps its flops, its first and its last element, and takes its inner flops
# leaf by leaf, leaves in a serpentine of their centres and flops in a serpentine within a leaf.

set block [ord::get_db_block]
set strip [ord::microns_to_dbu 10.8]
set chains_file $::env(RESULTS_DIR)/scan_chains.txt
set placed_file $::env(RESULTS_DIR)/scan_chains_place.txt

proc serpentine_key {x y strip} {
    set row [expr {$y / $strip}]
    list $row [expr {$row % 2 ? -$x : $x}]
}

set members {}
set handle [open $placed_file]
while {[gets $handle line] >= 0} {
    lassign $line chain position name
    dict lappend members $chain $name
}
close $handle

set order [open $chains_file w]
set moved 0
dict for {chain names} $members {
    set first [lindex $names 0]
    set last [lindex $names end]
    set leaves {}
    foreach name [lrange $names 1 end-1] {
        set inst [$block findInst $name]
        set leaf [[[$inst findITerm CLK] getNet] getName]
        lassign [$inst getLocation] x y
        dict lappend leaves $leaf [list {*}[serpentine_key $x $y $strip] $name $inst]
    }
    set groups {}
    dict for {leaf flops} $leaves {
        set sum_x 0
        set sum_y 0
        foreach flop $flops {
            lassign [[lindex $flop 3] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength $flops]
        set key [serpentine_key [expr {$sum_x / $count}] [expr {$sum_y / $count}] $strip]
        set sorted [lsort -integer -index 0 [lsort -integer -index 1 [lsort -dictionary -index 2 $flops]]]
        lappend groups [list {*}$key [lmap flop $sorted { lindex $flop 2 }]]
    }
    set inner {}
    foreach group [lsort -integer -index 0 [lsort -integer -index 1 $groups]] {
        lappend inner {*}[lindex $group 2]
    }
    set chain_order [list $first {*}$inner $last]

    # rewire the shift inputs behind the first element
    set previous [[[$block findInst $first] findITerm QN] getNet]
    foreach name [lrange $chain_order 1 end] {
        set input [[$block findInst $name] findITerm SI]
        if {[$input getNet] ne $previous} {
            $input disconnect
            $input connect $previous
            incr moved
        }
        set output [[$block findInst $name] findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain${chain}_[$block getName]_$name"]
            $output connect $previous
        }
    }
    set position 0
    foreach name $chain_order {
        puts $order "$chain $position $name"
        incr position
    }
}
close $order

# buffers that drove shift inputs and now drive nothing; the spare buffers stay
set removed 1
set dropped 0
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![regexp {^BUF} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
        set output [$inst findITerm Y]
        set net [$output getNet]
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
            set removed 1
            incr dropped
        }
    }
}
puts "scan reorder: $moved shift inputs rewired by clock leaf, $dropped idle buffers removed"
