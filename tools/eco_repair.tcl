# repair of the routed database's failing checks, sourced by flow/eco.tcl with $repairs set
# -few_cells keeps laypnr's setup repair to the failing paths, and -skip_cell_moves leaves every other cell
# where it was routed; -hold_missed_only pads only the ends that miss the hold margin.
repair_timing {*}$repairs -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -repair_tns $::env(TNS_END_PERCENT) -few_cells -skip_cell_moves -hold_missed_only -skip_pin_swap -verbose
