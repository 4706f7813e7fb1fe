# swap plain flops for scan flops
# SDFH has only QN, like the DFFHQN flops that synthesis is limited to, so D, CLK and QN keep their nets.
# Flops with an asynchronous reset have no scan twin and stay, which leaves the reset synchronizers out of
# the chains. Every scan enable, and the test enable of every clock gate, goes to the scan_en port.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_en [$block findBTerm scan_en]
if {$scan_en eq "NULL"} {
    error "scan swap: the design has no scan_en port"
}
set scan_en_net [$scan_en getNet]
if {$scan_en_net eq "NULL"} {
    set scan_en_net [odb::dbNet_create $block scan_en]
    $scan_en connect $scan_en_net
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^DFFASR} $master_name]} {
        lappend kept [$inst getName]
        continue
    }
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> strength flavour]} continue
    set scan_master [$db findMaster SDFHx${strength}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_en_net
    incr swapped
}

# clock gates inferred by synthesis have their test enable tied low
proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc reaches_scan_en {net scan_en_net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq $scan_en_net} { return 1 }
        set driver [scan_driver $net]
        if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} { return 0 }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

set gates 0
foreach inst [$block getInsts] {
    if {![regexp {^ICGx} [[$inst getMaster] getName]]} continue
    set enable [$inst findITerm SE]
    set net [$enable getNet]
    if {$net ne "NULL" && [reaches_scan_en $net $scan_en_net]} continue
    if {$net ne "NULL"} {
        set driver [scan_driver $net]
        if {$driver ne "NULL" && ![regexp {^TIELO} [[[$driver getInst] getMaster] getName]]} {
            error "scan swap: test enable of clock gate [$inst getName] is driven by logic other than scan_en"
        }
        $enable disconnect
    }
    $enable connect $scan_en_net
    incr gates
}

# ties left without loads
foreach inst [$block getInsts] {
    if {![regexp {^TIE(LO|HI)} [[$inst getMaster] getName]]} continue
    set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    set net [$output getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }
}

puts "scan swap: $swapped flops swapped, [llength $kept] with asynchronous reset kept, $gates clock gates on scan_en"
foreach name $kept {
    puts "scan swap: not scanned: $name"
}
