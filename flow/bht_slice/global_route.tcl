source flow/lib/setup.tcl
source flow/lib/stage.tcl
source flow/bht_slice/setup.tcl

# The port budgets count from the registers' mean clock arrival, so the
# SDC is read once the wires have an estimate.
load_stage $level 4_cts {SS FF} $macros
set_level_layers
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints [concat $flow_sdc [list $scan_sdc $flow_exceptions]]
set_kit_dont_use 0
set reports [level_dir $level]/reports
file mkdir $reports

# GLOBAL ROUTE
# The router stops on any overflow, so a route that passes has none.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $reports/5_1_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR
# With global-route parasitics: slew and capacitance, setup at SS, then hold
# at FF with the same margin as after the tree. Run inside the router's
# incremental mode, a second repair stopped with GRT-0228, so the mode
# brackets only the legalization, as in the stock flow. Legalizing moves
# neighbours and reroutes their nets, so setup and hold are repaired once
# more on the result.
repair_design -slew_margin $slew_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

foreach round {1 2} {
    set_kit_dont_use 1
    repair_timing -setup -repair_tns 100
    set_kit_dont_use 0
    repair_timing -hold -hold_margin $hold_margin
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion_$round.rpt
    estimate_parasitics -global_routing
}
check_placement -verbose
global_connect

# JUDGEMENT
# Detailed routing takes most of the run, so the route stops here unless
# setup at SS is nearly met.
set setup_wns [sta::worst_slack -max -corner SS]
set hold_wns [sta::worst_slack -min -corner FF]
set report [open $reports/5_1_grt.txt w]
puts $report [format "setup WNS %.1f ps at SS" $setup_wns]
puts $report [format "setup TNS %.1f ps at SS" [sta::total_negative_slack -max -corner SS]]
puts $report [format "hold WNS %.1f ps at FF" $hold_wns]
close $report
report_checks -path_delay max -corner SS -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 >> $reports/5_1_grt.txt
check_constrained
report_cells $level 5_1_grt
report_tns
save_stage $level 5_1_grt
if {$setup_wns < $route_setup_floor} {
    utl::error FLW 401 [format "setup WNS %.1f ps at global route, below %.1f ps" $setup_wns $route_setup_floor]
}
