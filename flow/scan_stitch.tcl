# stitch the scan flops into sixteen chains by location
# Chains 0 to 14 take the clk domain and chain 15 the axi_clk domain, as the constraints time them. Within a
# domain the flops are ordered along a serpentine of horizontal strips and cut into equal runs, so each chain
# stays in one region. SDFH has only QN, so the data inverts at every element of a chain.

set block [ord::get_db_block]
set strip [expr {[ord::microns_to_dbu 10.8]}]
set chains {clk 15 axi_clk 1}

# a chain must not end on the first stage of a synchronizer, whose input is asynchronous in functional mode
set synchronizer_first {reset_sync\.first_stage}

proc stitch_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [stitch_driver $net]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^ICG} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan stitch: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $bterm
}

# scan flops by clock domain
set flops {}
foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $chains $root]} {
        error "scan stitch: [$inst getName] is clocked from '$root', not from a scan clock"
    }
    lassign [$inst getLocation] x y
    set row [expr {$y / $strip}]
    set along [expr {$row % 2 ? -$x : $x}]
    dict lappend flops $root [list $row $along [$inst getName] $inst]
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set order [open $::env(RESULTS_DIR)/scan_chains.txt w]
set index 0
dict for {clock count} $chains {
    if {![dict exists $flops $clock]} { error "scan stitch: no scan flop on $clock" }
    set members [lsort -integer -index 1 [lsort -dictionary -index 2 [dict get $flops $clock]]]
    set members [lsort -integer -index 0 $members]
    set total [llength $members]
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        if {[regexp $synchronizer_first [lindex $members $last 2]]} {
            set members [lreplace $members [expr {$last - 1}] $last [lindex $members $last] [lindex $members [expr {$last - 1}]]]
        }
        set scan_in [port_net $block "scan_in\[$index\]"]
        set previous [$scan_in getNet]
        set length 0
        foreach member [lrange $members $first $last] {
            set inst [lindex $member 3]
            set input [$inst findITerm SI]
            if {[$input getNet] ne "NULL"} { $input disconnect }
            $input connect $previous
            set output [$inst findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_chain${index}_$length"]
                $output connect $previous
            }
            puts $order "$index $length [$inst getName]"
            incr length
        }

        # the scan output replaces the constant that the RTL drives it with
        set scan_out [$block findBTerm "scan_out\[$index\]"]
        set constant [$scan_out getNet]
        if {$constant ne "NULL"} {
            $scan_out disconnect
            # The constant net can keep the port's name, and a netlist written from the layout would then join
            # it to the port again, so it is renamed.
            if {[$constant getName] eq [$scan_out getName]} { $constant rename "scan_out_constant_$index" }
        }

        # a buffer of its own drives the port, as at every other output, since the last flop also feeds logic
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$index"]
        set port_net [odb::dbNet_create $block "scan_out_net_$index"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $port_net
        $scan_out connect $port_net
        $buffer setLocation {*}[[lindex $members $last 3] getLocation]
        $buffer setPlacementStatus PLACED
        puts $report [format "chain %2d  %-8s %5d flops  %s ... %s" $index $clock $length \
            [[lindex $members $first 3] getName] [[lindex $members $last 3] getName]]
        incr index
    }
}

# drivers of those constants left without loads
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} continue
        set outputs [lmap iterm [$inst getITerms] {
            expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
        }]
        set loads 0
        foreach net $outputs {
            incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
        if {$loads == 0} {
            odb::dbInst_destroy $inst
            foreach net $outputs { odb::dbNet_destroy $net }
            set removed 1
        }
    }
}

close $order
close $report
file copy -force $::env(RESULTS_DIR)/scan_chains.txt $::env(RESULTS_DIR)/scan_chains_place.txt
puts "scan stitch: [llength [concat {*}[dict values $flops]]] flops in $index chains"
