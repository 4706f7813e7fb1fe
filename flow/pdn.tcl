# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# standard-cell grid: rails on M1 and M2, M5 straps, M6 and M7 straps, and the M8 and M9 mesh whose M9 straps
# are the block's pins. The deck allows M6 no wider than 640 nm across its direction, so the M5 to M8 via stacks
# that sat under the 1.6 um M8 straps broke it; M6 straps of 0.288 um under the M8 straps and M7 straps of
# 0.544 um under the M9 straps now carry the current between M5 and M8, each layer pair joined where it crosses.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default cut arrays of V6 and V7 stand closer than the via spacing rules allow, and V8 cuts at the
# default pitch break the wire rules between M8 and M9: each gets the pitch that its spacing rule needs.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros: M5 straps over each macro reach its M4 supply pins and join the core grid's M6 straps above them
define_pdn_grid -name banks -macro -cells {fakeram_256x128} -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

# With only the core's M7 straps above them, the east column's register files dropped 2.1% (the core's M6 carried
# their current up to 8 um sideways), so each register file has M7 straps of its own that join the M8 mesh directly.
define_pdn_grid -name regfiles -macro -cells {fakeregfile_128x64} -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.5
add_pdn_stripe -grid regfiles -layer M7 -width 0.544 -spacing 0.096 -pitch 2.7 -offset 0.5
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
add_pdn_connect -grid regfiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid regfiles -layers {M7 M8} -cut_pitch 0.078
