source flow/bht_top/setup.tcl

# Detailed routing is most of the top's run time, so this stage runs on
# eight threads, pinned so that its result repeats.
set_thread_count 8

load_top_stage 5_1_grt {SS FF}
set_level_layers
file mkdir $reports_dir

# DETAILED ROUTE
# Signals and clocks stay on M2 to M7, below the straps of M8 and M9.
# The first pass stops after its fourth iteration (0 to 3): at the top the
# first three iterations take about an hour each, so a route to the
# router's default of 64 iterations cannot end in one session. The ECO
# stage's detailed route starts from the violations that remain, since the
# router leaves routed nets alone until its repair iterations.
set route_end_iteration 3
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $reports_dir/5_route_drc.rpt -drc_report_iter_step 1 -verbose 1 \
    -droute_end_iter $route_end_iteration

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
