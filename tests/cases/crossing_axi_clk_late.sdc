set_clock_latency -source 60 [get_clocks axi_clk]
