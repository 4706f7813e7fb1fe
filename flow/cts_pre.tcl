# clock wires are routed on M5 and above, not at the platform's average
set_wire_rc -clock -layer M5

# The tree builder would put the macros on a tree of their own, clocked well before the registers around them,
# so their clock pins are taken off before the tree is built and hung on the register tree afterwards.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![regexp {^(clk|rclk|wclk)$} [[$iterm getMTerm] getName]]} continue
        lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
    }
}
puts "clock tree: [llength $::macro_clock_pins] macro clock pins taken off the tree"

source $::env(PROJECT_ROOT)/flow/clock_gate_split.tcl
