# metal-only change on the base layers: the pass number and METAL_ID 1, built from the spare cells
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_base.odb 6_base.sdc

# slack of the base layers on their own extraction, to compare the result with
proc corner_slack {side corner} {
    with_output_to_variable text {
        report_checks -path_delay $side -corner $corner -group_path_count 1 -format end -digits 1
    }
    set worst ""
    foreach {match slack} [regexp -all -inline {(-?[\d.]+) \((?:VIOLATED|MET)\)} $text] {
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} { error "metal_eco: no $side slack at $corner in: $text" }
    return $worst
}
proc slack_summary {label} {
    foreach corner $::env(CORNERS) {
        foreach side {max min} {
            set slack [corner_slack $side $corner]
            puts "metal_eco: $label $corner [expr {$side eq "max" ? "setup" : "hold"}] $slack ps"
            dict set ::slacks $label.$corner.$side $slack
        }
        report_checks -path_delay max -corner $corner -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
            -fields {capacitance slew fanout} -digits 1 > $::env(REPORTS_DIR)/metal_eco_${label}_setup_$corner.rpt
    }
}
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(METAL_BASE_SPEF)
}
slack_summary base

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

# registers by their RTL name, without the escapes and the suffix that synthesis adds
set registers [dict create]
set spares [dict create]
set clusters [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^(.*)\$_[A-Z]+_[A-Z]+_$} $name -> base]} {
        dict set registers $base $inst
    } elseif {[regexp {^spare_c(\d+)_([a-z0-9]+)_(\d+)$} $name -> cluster kind copy]} {
        dict lappend spares $cluster.$kind $inst
        lassign [$inst getLocation] x y
        dict lappend clusters $cluster [list $x $y]
    }
}
set cluster_points [dict create]
dict for {cluster points} $clusters {
    set sx 0
    set sy 0
    foreach point $points {
        incr sx [lindex $point 0]
        incr sy [lindex $point 1]
    }
    dict set cluster_points $cluster [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}
puts "metal_eco: [dict size $registers] registers, [dict size $cluster_points] spare clusters"

proc register {name} {
    if {![dict exists $::registers $name]} { error "metal_eco: no register $name" }
    return [dict get $::registers $name]
}

# operands that differ between the revisions
# The trailer revision times the walk from the clk-domain copies of the schedule, and its packer is
# ready only while the trailer has room.
set revision $::env(METAL_REVISION)
if {$revision eq "trailer"} {
    set first u_walk_ctrl.schedule_first
    set enable u_walk_ctrl.schedule_enable
    set generation u_walk_ctrl.schedule_generation
} elseif {$revision eq "base"} {
    set first u_axi_regs.cfg_first
    set enable u_axi_regs.cfg_enable
    set generation u_axi_regs.cfg_generation
} else {
    error "metal_eco: unknown revision $revision"
}

# spare kinds that give each function, with the operands on their pins
# A two-input function can also take a complex gate with its inputs joined in pairs, and a buffer an AND2 or
# OR2 with joined inputs, where the nearest cluster has used up the plain gate.
set forms {
    nor2 {nor2x1 {A a B b} aoi21x1 {A1 a A2 a B b} aoi22x1 {A1 a A2 a B1 b B2 b}}
    nand2 {nand2x1 {A a B b} oai21x1 {A1 a A2 a B b} oai22x1 {A1 a A2 a B1 b B2 b}}
    or2 {or2x2 {A a B b} ao22x1 {A1 a A2 a B1 b B2 b}}
    and2 {and2x2 {A a B b} ao22x1 {A1 a A2 b B1 a B2 b}}
    xor2 {xor2x1 {A a B b}}
    xnor2 {xnor2x1 {A a B b}}
    inv {invx2 {A a} invx4 {A a}}
    buf {bufx4 {A a} bufx2 {A a} and2x2 {A a B a} or2x2 {A a B a}}
    flop {sdfhx1 {D d}}
}

# new logic: function, its operands and its output
# Every flop has only QN, so q: names the inverted output of a register and the gates take it in that
# polarity; each new register stores the RTL's value. d: is the present D net of a register.
set logic {}
proc gate {name kind inputs output {anchor {}}} { lappend ::logic [list $name $kind $inputs $output $anchor] }

# match with first, beside the first registers
# The compare and the schedule enable are built where the registers of first stand, and one buffered
# wire takes the match to the walker: in the base revision they are launched by axi_clk, whose tree
# ends later than that of clk, so their paths are the longest.
# A buffer beside each next_instrument register, the generation register and the packer's ready register
# drives the long wire, which would otherwise slow the existing paths from those registers.
set north q:$first\[3\]
for {set k 0} {$k < 7} {incr k} {
    gate instrument_buffer_$k buf [list a q:u_walk_ctrl.next_instrument\[$k\]] instrument_n_$k q:u_walk_ctrl.next_instrument\[$k\]
}
for {set k 0} {$k < 4} {incr k} {
    gate first_xnor_$k xnor2 [list a instrument_n_$k b q:$first\[$k\]] first_equal_$k $north
}
for {set k 4} {$k < 7} {incr k} {
    gate first_xor_$k xor2 [list a instrument_n_$k b q:$first\[$k\]] first_differs_$k $north
}
gate generation_buffer buf [list a q:$generation] generation_n q:$generation
gate generation_xor xor2 [list a q:u_walk_ctrl.generation_seen b generation_n] generation_differs $north
gate enable_nor nor2 [list a q:$enable b q:u_init_sweep.core_ready] enable_core $north
gate first_nand_01 nand2 {a first_equal_0 b first_equal_1} first_differs_01 $north
gate first_nand_23 nand2 {a first_equal_2 b first_equal_3} first_differs_23 $north
gate first_nor_45 nor2 {a first_differs_4 b first_differs_5} first_equal_45 $north
gate first_nor_6 nor2 {a first_differs_6 b generation_differs} first_equal_6 $north
gate first_or_low or2 {a first_differs_01 b first_differs_23} first_low_n $north
gate first_nand_high nand2 {a first_equal_45 b first_equal_6} first_high_n $north
gate first_nor nor2 {a first_low_n b first_high_n} first_equal $north
gate first_buffer buf {a first_equal} first_match $north

# header issue of a scheduled walk, header_go && next_sched without the match, beside the walker
# The core reset enters here, in the idle term, which is no deeper than the phase term beside it.
set walker q:u_walk_ctrl.next_phase\[2\]
gate reset_inv_0 inv {a q:core_reset} core_reset_0 $walker
gate reset_inv_1 inv {a q:core_reset} core_reset_1
gate ready_buffer buf {a q:u_snap_packer.pack_ready} pack_ready_n q:u_snap_packer.pack_ready
if {$revision eq "trailer"} {
    gate ready_or or2 {a q:u_walk_ctrl.next_phase[2] b pack_ready_n} frozen_ready_n $walker
    gate ready_nor nor2 {a frozen_ready_n b q:g_trailer.u_snap_trailer.room} frozen_ready $walker
} else {
    gate ready_nor nor2 {a q:u_walk_ctrl.next_phase[2] b pack_ready_n} frozen_ready $walker
}
gate phase_nand nand2 {a q:u_walk_ctrl.next_phase[1] b q:u_walk_ctrl.next_phase[0]} phase_low_n $walker
gate sched_nor nor2 {a q:u_walk_ctrl.next_sched b phase_low_n} sched_phase $walker
gate idle_nand nand2 {a q:u_walk_ctrl.freeze_pulse b q:u_walk_ctrl.current_valid} walker_busy $walker
gate idle_nor nor2 {a walker_busy b core_reset_0} walker_idle $walker
gate run_nand nand2 {a frozen_ready b enable_core} run_n $walker
gate issue_nand nand2 {a sched_phase b walker_idle} issue_n $walker
gate header_nor nor2 {a run_n b issue_n} header_ready_local $walker
gate header_buffer buf {a header_ready_local} header_ready $walker

# pass count: count'[i] = !core_reset & (count[i] ^ (start & carry[i]))
# The reset enters both terms of the last gate, as (count & !reset) ^ (start & !reset & carry), so the start
# passes two gates to the flop and the carries stay free of it; the header term above carries it. Each bit is
# built around its XOR2 or XNOR2, which come one of each to a cluster, so even bits take the XOR2 and odd bits
# the XNOR2 with the inverted hold term. The start has a copy for each pair of bits.
for {set i 0} {$i < 8} {incr i} {
    set reset core_reset_[expr {$i / 4}]
    if {$i % 2 == 0} {
        gate count_xor_$i xor2 [list a count_hold_$i b count_toggle_$i] count_d_$i
        gate hold_nor_$i nor2 [list a pass_count_n_$i b $reset] count_hold_$i cell:count_xor_$i
    } else {
        gate count_xor_$i xnor2 [list a count_hold_$i b count_toggle_$i] count_d_$i
        gate hold_or_$i or2 [list a pass_count_n_$i b $reset] count_hold_$i cell:count_xor_$i
    }
    gate pass_count_$i flop [list d count_d_$i] pass_count_n_$i cell:count_xor_$i
}
for {set pair 0} {$pair < 4} {incr pair} {
    gate start_nand_$pair nand2 {a first_match b header_ready} pass_start_n_$pair cell:count_xor_[expr {2 * $pair}]
}

# carries, inverted, from both outputs of the count (lane_d is the count itself)
gate carry_nand_2 nand2 {a lane_d_0 b lane_d_1} carry_n_2 cell:count_xor_2
gate group_nor_01 nor2 {a pass_count_n_0 b pass_count_n_1} group_01 cell:count_xor_2
gate carry_nand_3 nand2 {a group_01 b lane_d_2} carry_n_3 cell:count_xor_3
gate group_nor_23 nor2 {a pass_count_n_2 b pass_count_n_3} group_23 cell:count_xor_3
gate carry_nand_4 nand2 {a group_01 b group_23} carry_n_4 cell:count_xor_4
gate carry_inv_4 inv {a carry_n_4} carry_4 cell:count_xor_5
gate carry_nand_5 nand2 {a carry_4 b lane_d_4} carry_n_5 cell:count_xor_5
gate group_nor_45 nor2 {a pass_count_n_4 b pass_count_n_5} group_45 cell:count_xor_6
gate carry_nand_6 nand2 {a carry_4 b group_45} carry_n_6 cell:count_xor_6
gate group_nand_45 nand2 {a lane_d_4 b lane_d_5} group_n_45 cell:count_xor_7
gate group_nor_456 nor2 {a group_n_45 b pass_count_n_6} group_456 cell:count_xor_7
gate carry_nand_7 nand2 {a carry_4 b group_456} carry_n_7 cell:count_xor_7
for {set i 0} {$i < 8} {incr i} {
    set carry [expr {$i == 0 ? "core_reset_0" : ($i == 1 ? "pass_count_n_0" : "carry_n_$i")}]
    gate toggle_nor_$i nor2 [list a pass_start_n_[expr {$i / 2}] b $carry] count_toggle_$i cell:count_xor_$i
}

# two stages to the packer, in step with the header descriptor
for {set i 0} {$i < 8} {incr i} {
    gate lane_inv_$i inv [list a pass_count_n_$i] lane_d_$i
    gate lane_pass_$i flop [list d lane_d_$i] lane_pass_n_$i
    gate pipe_inv_$i inv [list a lane_pass_n_$i] pipe_d_$i
    gate pipe_pass_$i flop [list d pipe_d_$i] pipe_pass_n_$i
}

# header bits 72:65 of the held beat: the pass number unless the beat is a read or an abort
gate kind_nor nor2 {a q:u_walk_datapath.pack_valid b q:u_walk_datapath.pipe_kind[0]} read_or_abort \
    q:u_walk_datapath.pipe_kind[0]
for {set i 0} {$i < 8} {incr i} {
    set bit [expr {65 + $i}]
    gate header_nor_$i nor2 [list a read_or_abort b pipe_pass_n_$i] header_pass_$i
    gate held_or_$i or2 [list a d:u_snap_packer.held\[$bit\] b header_pass_$i] held_d_$i held_d_$i
}

# signals: existing nets, and a new net for every new output
# The core reset is taken from whichever copy in the first two stages of its buffer tree is nearest to the new
# gate, so the register's own net, which starts paths to the stream port, gains no long wire, and the count
# flops, which the reset clears, see no deep copy that arrives late. Other registers are taken at their outputs.
# Where a hold buffer ends the D path of a register that a new gate joins, the gate takes the buffer's place in
# the path and the buffer is left without a load, because the gate's own delay serves the hold margin and the
# buffer's delay would add to it.
set nets [dict create]
set taps [dict create]
set tapped {q:core_reset q:u_walk_ctrl.current_valid}
set bypassed {}
proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}
proc buffer_copies {net point} {
    set copies [list [list $net $point]]
    set queue [list [list $net 0 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry current inverted depth
        if {$depth >= 2} continue
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^BUFx} $master]} {
                set parity $inverted
            } elseif {[regexp {^INVx} $master]} {
                set parity [expr {!$inverted}]
            } else {
                continue
            }
            set out [[$inst findITerm Y] getNet]
            if {$out eq "NULL" || [$out getSigType] ne "SIGNAL"} continue
            if {!$parity} { lappend copies [list $out [inst_point $inst]] }
            lappend queue [list $out $parity [expr {$depth + 1}]]
        }
    }
    return $copies
}
proc operand_net {signal inst} {
    if {![dict exists $::taps $signal]} { return [dict get $::nets $signal] }
    lassign [inst_point $inst] x y
    set best ""
    set best_distance inf
    foreach copy [dict get $::taps $signal] {
        lassign $copy net point
        set distance [distance $point [list $x $y]]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}
set fixed_points [dict create]
proc inst_point {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach cell $logic {
    lassign $cell name kind inputs output
    foreach {pin signal} $inputs {
        if {[dict exists $nets $signal]} continue
        if {[regexp {^q:(.*)$} $signal -> reg]} {
            set inst [register $reg]
            set net [[$inst findITerm QN] getNet]
            dict set fixed_points $signal [list [inst_point $inst]]
            if {$signal in $tapped} { dict set taps $signal [buffer_copies $net [inst_point $inst]] }
        } elseif {[regexp {^d:(.*)$} $signal -> reg]} {
            set inst [register $reg]
            set net [[$inst findITerm D] getNet]
            set driver [net_driver $net]
            if {$driver ne "" && [string match hold* [$driver getName]] && [llength [$net getITerms]] == 2} {
                set net [[$driver findITerm A] getNet]
                lappend bypassed [$driver getName]
            }
            set points {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { lappend points [inst_point [$iterm getInst]] }
            }
            dict set fixed_points $signal $points
        } else {
            continue
        }
        if {$net eq "NULL"} { error "metal_eco: $signal has no net" }
        dict set nets $signal $net
    }
}

# the held flops keep their places as loads of the new D nets
for {set i 0} {$i < 8} {incr i} {
    set held [register u_snap_packer.held\[[expr {65 + $i}]\]]
    dict set fixed_points held_d_$i [list [inst_point $held]]
}

# target places: each new cell at the mean of the other pins on its nets, solved by relaxation
set targets [dict create]
set members [dict create]
set sx 0
set sy 0
set count 0
dict for {signal points} $fixed_points {
    foreach point $points {
        incr sx [lindex $point 0]
        incr sy [lindex $point 1]
        incr count
    }
}
set centre [list [expr {$sx / $count}] [expr {$sy / $count}]]
foreach cell $logic {
    lassign $cell name kind inputs output
    dict set targets $name $centre
    foreach {pin signal} $inputs { dict lappend members $signal $name }
    dict lappend members $output $name
}
proc signal_points {signal skip} {
    set points {}
    if {[dict exists $::fixed_points $signal]} { set points [dict get $::fixed_points $signal] }
    foreach other [dict get $::members $signal] {
        if {$other ne $skip} { lappend points [dict get $::targets $other] }
    }
    return $points
}
proc cell_target {cell} {
    lassign $cell name kind inputs output anchor
    if {[string match cell:* $anchor]} { return [dict get $::targets [string range $anchor 5 end]] }
    if {$anchor ne ""} { return [lindex [dict get $::fixed_points $anchor] 0] }
    set sx 0.0
    set sy 0.0
    set count 0
    foreach signal [concat [dict values $inputs] [list $output]] {
        foreach point [signal_points $signal $name] {
            set sx [expr {$sx + [lindex $point 0]}]
            set sy [expr {$sy + [lindex $point 1]}]
            incr count
        }
    }
    return [list [expr {round($sx / $count)}] [expr {round($sy / $count)}]]
}
for {set round 0} {$round < 200} {incr round} {
    foreach cell $logic {
        dict set targets [lindex $cell 0] [cell_target $cell]
    }
}

# each function takes a free spare of a kind that gives it from the nearest cluster, flops first
proc is_free {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} { return 0 }
        if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_c*_tie*_net [$net getName]])} { return 0 }
    }
    return 1
}
proc free_spare {cluster kind} {
    if {![dict exists $::spares $cluster.$kind]} { return "" }
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
                      [dict get $::spares $cluster.$kind]] {
        if {![dict exists $::taken [$inst getName]] && [is_free $inst]} { return $inst }
    }
    return ""
}
set taken [dict create]
set chosen [dict create]
# The gates kept beside registers come first, then those that others are built around, then the cells
# kept beside them, then the rest.
set ordered [lsearch -all -inline -regexp -index 4 $logic {^(?!cell:).+}]
foreach cell $logic {
    set anchors [lmap other $logic { expr {[lindex $other 4] eq "cell:[lindex $cell 0]" ? 1 : [continue]} }]
    if {[llength $anchors] && $cell ni $ordered} { lappend ordered $cell }
}
# the start copies and toggles, on the longest paths, ahead of the hold and carry terms
foreach cell $logic {
    if {[string match cell:* [lindex $cell 4]] && [regexp {^(start|toggle)_} [lindex $cell 0]]} { lappend ordered $cell }
}
foreach cell $logic {
    if {[string match cell:* [lindex $cell 4]] && $cell ni $ordered} { lappend ordered $cell }
}
foreach cell $logic {
    if {$cell ni $ordered && [lindex $cell 1] eq "flop"} { lappend ordered $cell }
}
foreach cell $logic {
    if {$cell ni $ordered} { lappend ordered $cell }
}
proc choose_spare {cell} {
    lassign $cell name function inputs output
    lassign [cell_target $cell] tx ty
    set best ""
    set best_distance inf
    dict for {cluster point} $::cluster_points {
        set distance [distance $point [list $tx $ty]]
        if {$distance >= $best_distance} continue
        foreach {kind pins} [dict get $::forms $function] {
            set inst [free_spare $cluster $kind]
            if {$inst ne ""} {
                set best [list $inst $kind $pins]
                set best_distance $distance
                break
            }
        }
    }
    if {$best eq ""} { error "metal_eco: no free spare for $name ($function)" }
    lassign $best inst kind pins
    dict set ::taken [$inst getName] $name
    dict set ::chosen $name $best
    dict set ::targets $name [inst_point $inst]
}
foreach cell $ordered {
    choose_spare $cell
}

# long nets of weak spares
# A spare of size x1 that drives a new net whose pins span more than 60 um (half the perimeter of their
# box) missed the slew limit in the first layouts, so a buffer from the cluster nearest to the driver takes
# every load farther than 12 um from it. A new flop's scan successor stays on the flop's own net, because it is
# the nearest chained flop.
set strong_kinds {bufx4 invx4 bufx2 invx2 and2x2 or2x2}
set drivers [dict create]
set loads [dict create]
foreach cell $logic {
    lassign $cell name function inputs output
    dict set drivers $output $name
    foreach {pin signal} $inputs { dict lappend loads $signal $name }
}
set long_nets {}
dict for {signal driver} $drivers {
    if {![dict exists $loads $signal]} continue
    if {[lindex [dict get $chosen $driver] 1] in $strong_kinds} continue
    set source [dict get $targets $driver]
    set points [list $source]
    set far {}
    foreach load [dict get $loads $signal] {
        set point [dict get $targets $load]
        lappend points $point
        if {[distance $source $point] > 12 * $dbu} { lappend far $load }
    }
    if {[dict exists $fixed_points $signal]} { lappend points {*}[dict get $fixed_points $signal] }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span > 60 * $dbu && [llength $far]} { lappend long_nets [list $signal $driver $far] }
}
foreach long $long_nets {
    lassign $long signal driver far
    set buffered ${signal}_far
    set logic [lmap cell $logic {
        lassign $cell name function inputs output anchor
        if {$name in $far} {
            set inputs [lmap word $inputs { expr {$word eq $signal ? $buffered : $word} }]
        }
        list $name $function $inputs $output $anchor
    }]
    gate buffer_$signal buf [list a $signal] $buffered cell:$driver
    choose_spare [lindex $logic end]
    puts "metal_eco: $signal drives [llength $far] far loads through buffer_$signal"
}

# ungated clk leaf nets: nets that drive flops and reach the clk pin through buffers alone
proc clock_root {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {^(BUF|CLKBUF|HB)} [[$driver getMaster] getName]]} { return "" }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} { return "" }
    }
    return ""
}
set leaves [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set sinks 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} {
            incr sinks
        }
    }
    if {$sinks == 0 || $driver eq ""} continue
    if {[clock_root $net] ne "clk"} continue
    dict set leaves [$net getName] 1
}
puts "metal_eco: [dict size $leaves] ungated clk leaf nets"
if {![dict size $leaves]} { error "metal_eco: no ungated clk leaf net" }

# scan chains of the base layers, as the stitch described them
set chain_place [dict create]
set chain_members [dict create]
set chain_file [open $::env(METAL_CHAINS_IN)]
foreach line [split [read $chain_file] \n] {
    if {[string trim $line] eq ""} continue
    if {[llength $line] != 3} { error "metal_eco: cannot read chain line '$line'" }
    lassign $line chain position name
    dict set chain_place $name [list $chain $position]
    dict lappend chain_members $chain $name
}
close $chain_file
set chain_inserts [dict create]
foreach chain [dict keys $chain_members] { dict set chain_inserts $chain {} }

# Each new flop enters a chain just ahead of the nearest chained flop on an ungated clk leaf and shares that
# flop's leaf net, so the shift paths on both sides see the skew that the chain already has.
set partners {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $chain_place $name]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL" || ![dict exists $leaves [$clock_net getName]]} continue
    lappend partners [list $inst [inst_point $inst]]
}
puts "metal_eco: [llength $partners] chained flops on ungated clk leaves"
set partners_taken [dict create]
proc scan_partner {inst} {
    lassign [inst_point $inst] x y
    set best ""
    set best_distance inf
    foreach partner $::partners {
        lassign $partner candidate point
        if {[dict exists $::partners_taken [$candidate getName]]} continue
        set distance [distance $point [list $x $y]]
        if {$distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "metal_eco: no chained flop left for [$inst getName]" }
    dict set ::partners_taken [$best getName] 1
    return $best
}

# connections, with the router following every change from here on
global_route -start_incremental
set changed [dict create]
proc touch {net} { dict set ::changed [$net getName] $net }
proc attach {iterm net} {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_held
        touch $old
    }
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_held
    $inst setDoNotTouch $held
    touch $net
}
foreach cell $logic {
    lassign $cell name kind inputs output
    if {![dict exists $nets $output]} {
        dict set nets $output [odb::dbNet_create $block metal_eco_$output]
    }
}
set report {}
foreach cell $logic {
    lassign $cell name function inputs output
    lassign [dict get $chosen $name] inst kind pins
    foreach {pin operand} $pins {
        attach [$inst findITerm $pin] [operand_net [dict get $inputs $operand] $inst]
    }
    set out_pin [expr {$kind eq "sdfhx1" ? "QN" : "Y"}]
    attach [$inst findITerm $out_pin] [dict get $nets $output]
    lassign [inst_point $inst] x y
    set line [format "%-16s %-22s %8.2f %8.2f" $name [$inst getName] [um $x] [um $y]]
    if {$kind eq "sdfhx1"} {
        set partner [scan_partner $inst]
        set clock_net [[$partner findITerm CLK] getNet]
        attach [$inst findITerm CLK] $clock_net
        attach [$inst findITerm SE] [[$partner findITerm SE] getNet]
        attach [$inst findITerm SI] [[$partner findITerm SI] getNet]
        attach [$partner findITerm SI] [dict get $nets $output]
        set partner_name [string map {\\ {}} [$partner getName]]
        lassign [dict get $chain_place $partner_name] chain position
        dict set chain_inserts $chain [linsert [dict get $chain_inserts $chain] end [list $position [$inst getName]]]
        append line "  clock [$clock_net getName], scan ahead of $partner_name (chain $chain)"
    }
    lappend report $line
}

# held[72:65] take their new D nets
for {set i 0} {$i < 8} {incr i} {
    set held [register u_snap_packer.held\[[expr {65 + $i}]\]]
    attach [$held findITerm D] [dict get $nets held_d_$i]
}

# METAL_ID bit 0 moves from its tie-low cell to the tie-high cell beside it
set tie_low [$block findInst {u_axi_regs.u_metal_id.g_bit[0].g_lo.u_tie}]
if {$tie_low eq "NULL"} { set tie_low [$block findInst {u_axi_regs.u_metal_id.g_bit\[0\].g_lo.u_tie}] }
set tie_high [$block findInst metal_id_alt_0]
if {$tie_low eq "NULL" || $tie_high eq "NULL"} { error "metal_eco: METAL_ID bit 0 tie cells not found" }
set id_net [[$tie_low findITerm L] getNet]
if {$id_net eq "NULL" || [[$tie_high findITerm H] getNet] ne "NULL"} { error "metal_eco: METAL_ID bit 0 is not as the base layers left it" }
set id_held [$tie_low isDoNotTouch]
$tie_low setDoNotTouch 0
set net_held [$id_net isDoNotTouch]
$id_net setDoNotTouch 0
[$tie_low findITerm L] disconnect
$id_net setDoNotTouch $net_held
$tie_low setDoNotTouch $id_held
attach [$tie_high findITerm H] $id_net

# chain description with the new flops in their places
set chain_file [open $::env(METAL_CHAINS_OUT) w]
foreach chain [lsort -integer [dict keys $chain_members]] {
    set members [dict get $chain_members $chain]
    foreach insert [lsort -integer -decreasing -index 0 [dict get $chain_inserts $chain]] {
        lassign $insert position name
        set members [linsert $members $position $name]
    }
    set position 0
    foreach name $members {
        puts $chain_file "$chain $position $name"
        incr position
    }
}
close $chain_file

set out [open $::env(REPORTS_DIR)/metal_eco_spares.txt w]
puts $out [join $report \n]
close $out
puts "metal_eco: [llength $logic] spare cells used, [dict size $changed] nets changed, hold buffers left without a load: $bypassed"
puts [join $report \n]

# routing of the changed nets alone
dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/metal_eco_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/metal_eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v
write_sdc $::env(RESULTS_DIR)/6_final.sdc

# router markers
set markers 0
if {[file exists $::env(REPORTS_DIR)/metal_eco_drc.rpt]} {
    set drc [open $::env(REPORTS_DIR)/metal_eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $drc]]
    close $drc
}
puts "metal_eco: $markers router markers"

# timing on the extracted wires, at every corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
slack_summary eco
set failed [expr {$markers > 0}]
with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
set electrical_misses [regexp -all -line {VIOLATED} $text]
puts "metal_eco: $electrical_misses slew and capacitance misses"
if {$electrical_misses} {
    puts $text
    set failed 1
}
dict for {key slack} $slacks {
    if {[string match eco.* $key] && $slack < 0} { set failed 1 }
}

# the new paths: into and out of the new flops and into held[72:65]
set ends {}
set starts {}
foreach cell $logic {
    lassign $cell name function inputs output
    if {$function eq "flop"} {
        set inst_name [[lindex [dict get $chosen $name] 0] getName]
        lappend ends [get_pins $inst_name/D]
        lappend starts [get_pins $inst_name/CLK]
    }
}
for {set i 0} {$i < 8} {incr i} {
    lappend ends [get_pins [[register u_snap_packer.held\[[expr {65 + $i}]\]] getName]/D]
}
foreach corner $::env(CORNERS) {
    report_checks -path_delay max -corner $corner -to $ends -group_path_count 5 -endpoint_path_count 1 \
        -fields {capacitance slew fanout} -digits 1 > $::env(REPORTS_DIR)/metal_eco_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -to $ends -group_path_count 5 -endpoint_path_count 1 \
        -fields {capacitance slew fanout} -digits 1 > $::env(REPORTS_DIR)/metal_eco_hold_$corner.rpt
    report_checks -path_delay max -corner $corner -from $starts -group_path_count 5 -endpoint_path_count 1 \
        -digits 1 > $::env(REPORTS_DIR)/metal_eco_from_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -from $starts -group_path_count 5 -endpoint_path_count 1 \
        -digits 1 > $::env(REPORTS_DIR)/metal_eco_from_hold_$corner.rpt
    foreach side {max min} {
        with_output_to_variable text { report_checks -path_delay $side -corner $corner -to $ends -group_path_count 12 -sort_by_slack -format end -digits 1 }
        puts "metal_eco: new paths, $corner [expr {$side eq "max" ? "setup" : "hold"}]:\n$text"
    }
}
if {$failed} { error "metal_eco: router markers, negative slack or slew misses, see above" }
