# functional constraints for the block's timing views, with the ports undriven
# The chip times its own drivers, and a timing model can count a port's driving cell into every arc from that
# port, the clock ports' included, so set_driving_cell does nothing while func.sdc is read. The views are of
# functional mode, so the flow's test paths stay off.
unset -nocomplain ::env(FLOW_TEST_PATHS)
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
source constraints/func.sdc
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell

# The views hold no path between the two clocks, and the chip times its own clock arrival at each clock pin, so
# the alignment error of the ports stays out of their arcs rather than being counted twice.
set_clock_latency -source 0 [get_clocks axi_clk]
