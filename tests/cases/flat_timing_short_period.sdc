# The functional mode with the core clock 500 ps short of its period.
set clk_period 611
set axi_divided 1
set reset_period 611
source constraints/bht_top/clocks.sdc

set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports jtag_trst_n]

source constraints/bht_top/budgets.sdc
