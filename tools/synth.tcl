# gatesyn script for the snapshot cycler, run by tools.mk as: gatesyn tools/synth.tcl
# The make include passes everything through the environment.

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT_DIR)
file mkdir $out_dir $out_dir/stages

set_thread_count $::env(SYNTH_THREADS)

# slow corner: standard cells of three flavours, macros last
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef $::env(SYNTH_LEFS)

# cells the layout can't use or scan
# DFFHQx4 and the negative-edge flops have no scan twin, the fractional sizes crowd the pins, and only the
# one-strength clock gate is used.
set_dont_use $::env(SYNTH_DONT_USE)

# registers stay as written, so that the scan count and the RTL checks pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# clock gating on wide enables
if {$::env(SYNTH_CLOCK_GATING)} {
    set_clock_gating -cells $::env(SYNTH_CLOCK_GATE)
}

# a build kept by module serves only to count cells by unit
if {[info exists ::env(SYNTH_BY_MODULE)]} {
    set_keep_hierarchy -all
}

# sources
set macro_models {}
foreach file $::env(SYNTH_FILES) {
    set text [read [set handle [open $file]]]
    close $handle
    foreach macro $::env(SYNTH_MACROS) {
        if {[regexp "module\\s+$macro\\M" $text]} { lappend macro_models $macro }
    }
}
set read_args [list -top $top]
foreach dir $::env(SYNTH_INCLUDES) { lappend read_args -include $dir }
foreach name $::env(SYNTH_DEFINES) { lappend read_args -define $name }
foreach macro $macro_models { lappend read_args -blackbox $macro }
# boxes that the flow maps to kit cells after synthesis (the metal-programmable tie cells)
if {[info exists ::env(SYNTH_BOXES)]} {
    foreach box $::env(SYNTH_BOXES) { lappend read_args -blackbox $box }
}
read_rtl {*}$read_args {*}$::env(SYNTH_FILES)

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

report_results
report_cell_usage > $out_dir/cell_usage.rpt
report_cell_usage -flat > $out_dir/cell_usage_flat.rpt
write_netlist $out_dir/synth.v
