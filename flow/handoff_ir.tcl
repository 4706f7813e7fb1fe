# static drop on both rails of the routed block at one corner, for the hand-off's drop report

foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)
unset -nocomplain ::env(FLOW_TEST_PATHS)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
source flow/final_pre.tcl

# The macros draw the power that the specification allots them, in place of the typical-only views' figures.
set macro_power {fakeram_256x128 2.5e-3 fakeregfile_128x64 1.2e-3}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_power $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
    }
}

# With no source file given, the sources are the rails' M9 pin shapes, as in the flow's final report.
set reports $::env(HANDOFF_REPORTS)
file mkdir $reports
set_pdnsim_net_voltage -net VDD -voltage $::env(HANDOFF_SUPPLY)
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
    analyze_power_grid -net $net -voltage_file $reports/$net.voltage.csv -error_file $reports/$net.connection.rpt
}
