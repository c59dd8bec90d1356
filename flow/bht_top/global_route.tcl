source flow/bht_top/setup.tcl
source flow/bht_top/clock_route.tcl

# Global-route adjustment of M6 and M7, which carry no pins at the top.
set upper_route_adjustment 0.10

# HOLD AT FF ALONE
# Run with CORNER=FF, the script loads the stage's database with the FF
# corner alone, times it on the global route's guides and repairs hold on
# every endpoint, the captures on axi_clk among them (see the clock stage).
# The new and resized cells are legalized inside the router's incremental
# mode, as in the repair below. Setup is not timed here, since SS is not
# loaded: the detailed route's ECO stage reads it.
if {[from_env CORNER ""] eq "FF"} {
    load_top_stage 5_1_grt {FF}
    set_level_layers
    set_global_routing_layer_adjustment $signal_layers $route_adjustment
    set_global_routing_layer_adjustment M6-M7 $upper_route_adjustment
    foreach {layer adjustment} $pin_layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    estimate_parasitics -global_routing
    set ::clock_tree_built 1
    read_constraints $flow_sdc
    set_kit_dont_use 0
    set block [ord::get_db_block]
    set hold_before [sta::worst_slack -min]
    set report [open $reports_dir/5_1_grt.txt a]
    puts $report [format "hold WNS %.1f ps at FF alone, every endpoint, before its repair" $hold_before]
    if {$hold_before < $hold_margin} {
        set masters [dict create]
        foreach inst [$block getInsts] {
            dict set masters [$inst getName] [[$inst getMaster] getName]
        }
        global_route -start_incremental
        repair_timing -hold -hold_margin $hold_margin
        set locked {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} continue
            if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        global_route -end_incremental -allow_congestion -congestion_report_file $reports_dir/5_1_grt_congestion_hold.rpt
        check_placement -verbose
        global_connect
    }
    set hold_wns [sta::worst_slack -min]
    puts $report [format "hold WNS %.1f ps at FF alone, every endpoint" $hold_wns]
    close $report
    report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
        -fields {fanout cap slew} -digits 1 > $reports_dir/5_1_grt_hold.txt
    report_tns -min
    save_stage $level 5_1_grt
    exit
}

# The port budgets count from the registers' mean clock arrival, so the
# SDC is read once the wires have an estimate.
load_top_stage 4_cts {SS FF}
set_level_layers
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $flow_sdc
set_kit_dont_use 0
file mkdir $reports_dir

# Hold on the captures of axi_clk is left out of this two-corner session,
# which mixes that clock's latency between the corners, as in the clock
# stage's repair. They are repaired in the FF session above.
set_false_path -hold -to [get_clocks axi_clk]

# GLOBAL ROUTE
# Rounds of five overflow iterations, after each of which the router drops
# one clock net's wider rule, left less overflow than one run of fifty. The
# route still overflows beside slices 0 and 1 (top_routing in
# signoff/pending), so it goes on with what is left, and the detailed
# route's DRC report shows what that costs.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
# M6 and M7 hold no pins at the top, so the detailed router can use more of
# their tracks than of M2 to M5. At 0.10 on them, five overflow iterations a
# round left 9,358 of overflow on the top's placement of commit ea0cd66, against
# 15,379 at 0.25 (runs/bht_top_8_grt.rst).
set_global_routing_layer_adjustment M6-M7 $upper_route_adjustment
foreach {layer adjustment} $pin_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# Each full route is preceded by a route of the clock nets alone, and is
# timed with the clock nets' parasitics from that route
# (flow/bht_top/clock_route.tcl).
set clock_prefix $reports_dir/5_1_grt_clock
proc route_globally {iterations report} {
    global reports_dir clock_prefix
    route_clocks_alone $clock_prefix 5
    global_route -allow_congestion -congestion_iterations $iterations -congestion_report_file $report -verbose
    use_clock_parasitics $clock_prefix $reports_dir {SS FF}
}
route_globally 5 $reports_dir/5_1_grt_congestion.rpt
report_checks -path_delay max -corner SS -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 > $reports_dir/5_1_grt_routed.txt

# REPAIR
# On the first route's parasitics, which the router's incremental mode keeps
# up to date for the nets that each repair changes: slew and capacitance,
# setup at SS, then hold at FF with the same margin as after the tree.
# Legalization then runs inside the router's incremental mode, so that only
# the nets of the cells that it moves are routed again. A second full route
# after the repair lost what the repair had gained: it routed the data nets
# round the response lanes again, and setup went from -77.0 ps after the
# repair to -159.9 ps, with 168 of overflow against 61 (run bht_top_11_route).
# The cells on clock nets are locked while the others are legalized, so that
# the clock nets keep the routes of their first pass, whose parasitics and
# guides the stage uses. A second round of repair mends what legalization
# moved.
# A register that the repair resized may no longer fit where it stands, so
# the cells whose master changed since the first route are left free to
# move, and their clock nets keep the routes and parasitics of the full
# route instead of the first pass's.
proc clock_cell_masters {} {
    set block [ord::get_db_block]
    set masters [dict create]
    foreach name [clock_route_net_names] {
        foreach iterm [[$block findNet $name] getITerms] {
            set inst [$iterm getInst]
            dict set masters [$inst getName] [[$inst getMaster] getName]
        }
    }
    return $masters
}

proc lock_clock_cells {masters} {
    set block [ord::get_db_block]
    set locked {}
    foreach name [clock_route_net_names] {
        foreach iterm [[$block findNet $name] getITerms] {
            set inst [$iterm getInst]
            if {[$inst getPlacementStatus] ne "PLACED"} continue
            set inst_name [$inst getName]
            if {[dict exists $masters $inst_name] && [dict get $masters $inst_name] eq [[$inst getMaster] getName]} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            } else {
                dict set ::clock_nets_rerouted $name 1
            }
        }
    }
    return $locked
}

proc legalize_incrementally {masters report} {
    set locked [lock_clock_cells $masters]
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -allow_congestion -congestion_report_file $report
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    utl::info FLW 805 "[llength $locked] cells on clock nets held in place while legalizing; [dict size $::clock_nets_rerouted] clock nets with a resized cell keep the full route's routes"
}

set ::clock_nets_rerouted [dict create]
set masters [clock_cell_masters]
set route_setup_passes 10
foreach round {1 2} {
    repair_design -slew_margin $slew_margin
    set_kit_dont_use 1
    repair_timing -setup -repair_tns 100 -max_passes $route_setup_passes
    set_kit_dont_use 0
    repair_timing -hold -hold_margin $hold_margin
    legalize_incrementally $masters $reports_dir/5_1_grt_congestion_round$round.rpt
    use_clock_parasitics $clock_prefix $reports_dir {SS FF} $::clock_nets_rerouted
    utl::info FLW 806 [format "repair round %d: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" $round \
        [sta::worst_slack -max -corner SS] [sta::worst_slack -min -corner FF]]
}
use_clock_guides $clock_prefix $::clock_nets_rerouted
check_placement -verbose
global_connect

# JUDGEMENT
# Detailed routing takes most of the run, so the route stops here unless
# setup at SS is nearly met.
set setup_wns [sta::worst_slack -max -corner SS]
set hold_wns [sta::worst_slack -min -corner FF]
set report [open $reports_dir/5_1_grt.txt w]
puts $report [format "setup WNS %.1f ps at SS" $setup_wns]
puts $report [format "setup TNS %.1f ps at SS" [sta::total_negative_slack -max -corner SS]]
puts $report [format "hold WNS %.1f ps at FF, captures on axi_clk left out (two corners)" $hold_wns]
close $report
report_checks -path_delay max -corner SS -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 >> $reports_dir/5_1_grt.txt
check_constrained
report_cells $level 5_1_grt
report_tns
save_stage $level 5_1_grt
if {$setup_wns < $route_setup_floor} {
    utl::warn FLW 801 [format "setup WNS %.1f ps at global route, below %.1f ps" $setup_wns $route_setup_floor]
}
