# abstract or timing view of the routed block, one view a session
# A session with several corners loaded gives the fast model the slow corner's clock-to-output, which hides
# hold at the chip, so every corner has a session of its own.

if {[info exists ::env(VIEWS_LEF)]} {
    read_db $::env(VIEWS_DB)
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
    exit
}

set corner $::env(VIEWS_CORNER)
define_corners $corner
foreach lib $::env(VIEWS_LIBS) {
    read_liberty -corner $corner $lib
}
read_db $::env(VIEWS_DB)

# The kit's extraction rules hold one RC corner, so the flow's one SPEF serves every process corner.
read_spef -corner $corner $::env(VIEWS_SPEF)

# port budgets from the routed trees
# The output loads that the constraints set are timed only once the wires are read again.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(VIEWS_SPEF)
write_sdc $::env(VIEWS_WRITTEN_SDC)

write_timing_model -corner $corner -library_name snap_cycler_$corner $::env(VIEWS_LIB)
