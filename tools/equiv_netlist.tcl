read_db $::env(EQUIV_DB)

# taps, fillers and decaps have supply pins alone and no function to compare
set supply_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signal_pins 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} { incr signal_pins }
        }
        if {$signal_pins == 0} { lappend supply_only [$master getName] }
    }
}

write_verilog -remove_cells $supply_only $::env(EQUIV_NETLIST)
