source flow/bht_top/setup.tcl

# Detailed routing is most of the top's run time, so this stage runs on
# eight threads, pinned so that its result repeats.
set_thread_count 8

load_top_stage 5_1_grt {SS FF}
set_level_layers
file mkdir $reports_dir

# DETAILED ROUTE
# Signals and clocks stay on M2 to M7, below the straps of M8 and M9.
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $reports_dir/5_route_drc.rpt -drc_report_iter_step 10 -verbose 1

# FILL
# Every gap in every channel row is filled, taps kept, so that the wells and
# rails run unbroken for the DRC deck.
filler_placement $fill_cells
global_connect
check_placement -verbose

check_macros
check_supply $supply_nets 0
report_cells $level 5_route
save_stage $level 5_route
