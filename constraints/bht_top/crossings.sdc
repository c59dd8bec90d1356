# TAP TO CORE
# The BIST run bit leaves the TAP on jtag_tck and enters u_mbist through bht_sync. The wire to the first
# stage is bounded to one clk period, and hold is left to the synchronizer.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks jtag_tck] -to [get_clocks clk]
# Synchronized crossing from jtag_tck to clk, bounded above
set_false_path -hold -from [get_clocks jtag_tck] -to [get_clocks clk]

# CORE TO TAP
# BIST running and done leave u_mbist on clk and enter the TAP through bht_sync. The TAP copies the
# fail flags only while its synchronized done is 0, and they hold still from the edge that sets done
# until the edge that clears it. The bound keeps every bit within one clk period of its launch.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks jtag_tck]
# Synchronized crossing from clk to jtag_tck, bounded above
set_false_path -hold -from [get_clocks clk] -to [get_clocks jtag_tck]
