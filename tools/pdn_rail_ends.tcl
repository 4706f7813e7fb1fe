# The grid of flow/pdn.tcl is built again with short straps on the rail ends beside the macros, where a rail
# would otherwise run up to 5 um past its last M5 strap; the router's own option of pdngen adds them.
pdngen -ripup
pdngen -feed_rail_ends
