source flow/lib/setup.tcl
source flow/lib/stage.tcl
source flow/bht_slice/setup.tcl

load_stage $level 5_1_grt {SS FF} $macros
set_level_layers
set reports [level_dir $level]/reports
file mkdir $reports

# DETAILED ROUTE
# Signals and clocks stay on M2 to M6, on M6 only over the SRAM block,
# where the floorplan's obstructions leave it open.
detailed_route -output_drc $reports/5_route_drc.rpt -drc_report_iter_step 10 -verbose 1

# FILL
# Every gap in every row is filled, taps kept, so that the wells and rails
# run unbroken for the DRC deck.
filler_placement $fill_cells
global_connect
check_placement -verbose

check_macros
check_supply $supply_nets 0
report_cells $level 5_route
save_stage $level 5_route
