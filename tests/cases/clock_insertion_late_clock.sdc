# The functional mode with the core clock reaching the clk pin 700 ps late.
source constraints/bht_top/func.sdc
set_clock_latency -source 700 [get_clocks clk]
