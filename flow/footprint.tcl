# pins, then the METAL_ID tie cells kept whole
# The tie fanout repair that follows would replace every tie cell by new ones named after their loads, and
# the spare cell step must find each METAL_ID bit's tie cell by name.
source $::env(FLOW_FLOORPLAN_DIR)/pins.tcl

set kept 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {u_metal_id\.g_bit\\?\[\d+\\?\]\.g_(lo|hi)\.u_tie$} [$inst getName]]} {
        $inst setDoNotTouch 1
        incr kept
    }
}
if {$kept != 4} { error "footprint: found $kept METAL_ID tie cells, expected 4" }
