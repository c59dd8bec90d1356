source flow/bht_top/setup.tcl

# Placement repairs setup alone, at SS. Hold waits for the clock tree.
load_top_stage 2_floorplan {SS}
read_constraints $flow_sdc
set_level_layers
set_kit_dont_use 0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set block [ord::get_db_block]

# PORT BUFFERS
# Synthesis buffers go, so that placement sees the logic alone. buffer_ports
# skips inputs under case analysis, so those get theirs by insert_buffer.
remove_buffers
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
foreach name {test_mode scan_en jtag_trst_n} {
    insert_buffer -net [[[$block findBTerm $name] getNet] getName] -buffer_cell BUFx2_ASAP7_75t_L \
        -buffer_name input_$name
}

proc slice_edge {name side} {
    global dbu
    set box [[[ord::get_db_block] findInst $name] getBBox]
    return [expr {[$box $side] / double($dbu)}]
}

# CHANNELS (um)
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set spine_low [slice_edge u_slice_1 yMax]
set spine_high [slice_edge u_slice_0 yMin]
set north_low [slice_edge u_slice_0 yMax]
set south_high [slice_edge u_slice_1 yMin]
set west_high [slice_edge u_slice_0 xMin]
set east_low [slice_edge u_slice_6 xMax]
set column_centres {}
for {set column 0} {$column < $columns} {incr column} {
    lappend column_centres [expr {([slice_edge u_slice_[expr {2 * $column}] xMin] + [slice_edge u_slice_[expr {2 * $column}] xMax]) / 2}]
}
set die_centre [expr {$die_width / 2}]

# PLACEMENT REGIONS
# Units whose home is one stretch of channel are fenced there: the column
# stages, the centre's test and register units, each row's memory chain and
# the deallocation ingress. A fence holds the unit's registers, found by name
# (the netlist names some after the unit's output nets) or by the slice pins
# that they drive or read, and the logic that feeds those registers alone.
# The placer takes one box per fence.
proc is_register {inst} {
    set master [[$inst getMaster] getName]
    foreach pattern {DFF* SDF* DLL* DHL* ICG*} {
        if {[string match $pattern $master]} {
            return 1
        }
    }
    return 0
}

proc free_registers {} {
    global claimed
    set registers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isFixed] && [is_register $inst] && ![info exists claimed($inst)]} {
            lappend registers $inst
        }
    }
    return $registers
}

proc registers_named {patterns} {
    set found {}
    foreach inst [free_registers] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

# Registers within two gates of a spine-edge pin of the named slices, found
# backward from the slices' inputs and forward from their outputs.
# bist_enable is the centre's and reaches every slice.
proc registers_at_slices {slice_names} {
    global claimed
    set found {}
    foreach name $slice_names {
        foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {![regexp {^(rst_n|req_|cfg_|sts_|bist_)} $pin] || $pin eq "bist_enable"} continue
            set backward [$iterm isInputSignal]
            set nets [list [$iterm getNet]]
            for {set depth 0} {$depth < 3} {incr depth} {
                set next_nets {}
                foreach net $nets {
                    if {$net eq "NULL"} continue
                    foreach other [$net getITerms] {
                        if {$backward != [$other isOutputSignal]} continue
                        set inst [$other getInst]
                        if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
                        if {[is_register $inst]} {
                            if {![info exists claimed($inst)]} {
                                lappend found $inst
                            }
                            continue
                        }
                        foreach next [$inst getITerms] {
                            if {$backward ? [$next isInputSignal] : [$next isOutputSignal]} {
                                lappend next_nets [$next getNet]
                            }
                        }
                    }
                }
                set nets $next_nets
            }
        }
    }
    return [lsort -unique $found]
}

# A gate joins a fence only when all that it drives is already in that fence,
# so that logic shared between units stays free.
proc feeds_only {inst name} {
    global claimed
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[llength [$net getBTerms]]} {
            return 0
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set other [$load getInst]
            if {![info exists claimed($other)] || $claimed($other) ne $name} {
                return 0
            }
        }
    }
    return 1
}

# Every scan flop reads the scan enable, so the walk below steps over its net,
# which would otherwise be scanned once per register in each fence.
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set scan_enable_net [[$inst findITerm SE] getNet]
        break
    }
}

proc add_region {name box registers} {
    global dbu claimed scan_enable_net
    if {![llength $registers]} {
        utl::error FLW 401 "region $name holds no register"
    }
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {int($x0 * $dbu)}] [expr {int($y0 * $dbu)}] \
        [expr {int($x1 * $dbu)}] [expr {int($y1 * $dbu)}]
    set group [odb::dbGroup_create $region $name]

    set queue $registers
    set members 0
    set cell_area 0.0
    for {set next 0} {$next < [llength $queue]} {incr next} {
        set inst [lindex $queue $next]
        if {[info exists claimed($inst)]} continue
        set claimed($inst) $name
        $group addInst $inst
        incr members
        set master [$inst getMaster]
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] in [list NULL $scan_enable_net]} continue
            foreach driver [[$iterm getNet] getITerms] {
                if {![$driver isOutputSignal]} continue
                set source [$driver getInst]
                if {[$source isFixed] || [[$source getMaster] isBlock] || [is_register $source]} continue
                if {![info exists claimed($source)] && [feeds_only $source $name]} {
                    lappend queue $source
                }
            }
        }
    }
    set box_area [expr {($x1 - $x0) * ($y1 - $y0)}]
    utl::info FLW 402 [format "region %s: %d registers, %d cells, %.0f um2 of cells in %.0f um2 (%.0f%%)" \
        $name [llength $registers] $members $cell_area $box_area [expr {100 * $cell_area / $box_area}]]
}

# Each slice's accept and retry counters and its event registers sit in its
# column's stretch of the spine, beside the registers that read its status
# pins, and only the register read-back and the events of the three counters
# shared by all slices run to the centre. Fenced together in the centre, the
# counters of all eight slices made the spine's densest cut (about 950 nets
# against about 520 tracks, run bht_top_6_grt).
proc counter_patterns {slices} {
    set patterns {}
    foreach slice $slices {
        for {set bit [expr {16 * $slice}]} {$bit < 16 * $slice + 16} {incr bit} {
            lappend patterns [format {accept_count\\\[%d\\\]_reg} $bit] [format {retry_count\\\[%d\\\]_reg} $bit]
        }
        lappend patterns [format {u_counters.*_event\\\[%d\\\]_reg} $slice]
    }
    return $patterns
}

set stage_half 14.0
set centre_half 30.0
for {set column 0} {$column < $columns} {incr column} {
    set x [lindex $column_centres $column]
    set pair [list u_slice_[expr {2 * $column}] u_slice_[expr {2 * $column + 1}]]
    add_region column_$column [list [expr {$x - $stage_half}] $spine_low [expr {$x + $stage_half}] $spine_high] \
        [concat [registers_named [list u_column_$column.*]] [registers_at_slices $pair] \
             [registers_named [counter_patterns [list [expr {2 * $column}] [expr {2 * $column + 1}]]]]]
}
# The centre's counters are named one by one: a pattern of *_count* also
# took the ingress's slice credit counts and the response egress's port
# credit counts into the centre, away from the logic that reads them. The
# ingress's counts then sat against the fence's east edge, 100 um from the
# slot choice that they feed, and that loop, stretched over the spine's
# crowded stretch beside column 2's channel, was the top's worst path after
# routing (-141.1 ps, runs/bht_top_19_grt.rst).
add_region centre [list [expr {$die_centre - $centre_half}] $spine_low [expr {$die_centre + $centre_half}] $spine_high] \
    [registers_named {u_axi_regs.* u_tap.* u_mbist.* u_clock_div.* u_core_reset_sync.* u_axi_reset_sync.* u_counters.*
        axi_* jtag_* bist_* starve_threshold* counted_busy* reject_count* parity_error_count* dealloc_error_count*
        clear_reg}]

# Each row's chain runs east in its edge channel from column 1 to the pins.
# Its first stage stands upright in the channel east of column 0, since the
# west end of each edge channel carries the response egress: with both there,
# the edge channels' cut between x = 75 and 140 um reached about 900 nets
# against about 520 tracks, next to slice 0's SRAM block, where the top has
# no M6. With M6 over the slices, a global route of this placement left
# 15,263 of overflow, and one of the stage beside the egress 29,621 (run
# bht_top_6_grt). chain_data bit b is the output of row b / 384, column
# (b / 96) % 4.
set chain_start [slice_edge u_slice_2 xMin]
set first_stage_low [slice_edge u_slice_0 xMax]
set north_chain [registers_named {u_mem_stage_0_[123].* mem_req0_*}]
set south_chain [registers_named {u_mem_stage_1_[123].* mem_req1_*}]
set north_first [registers_named {u_mem_stage_0_0.*}]
set south_first [registers_named {u_mem_stage_1_0.*}]
foreach inst [registers_named {chain_data*}] {
    regexp {^chain_data\\?\[(\d+)} [$inst getName] -> bit
    set first [expr {($bit / 96) % 4 == 0}]
    if {$bit < 384} {
        if {$first} { lappend north_first $inst } else { lappend north_chain $inst }
    } else {
        if {$first} { lappend south_first $inst } else { lappend south_chain $inst }
    }
}
# The stretch of that channel next to the spine stays free for the ingress,
# which has too little spine of its own at the west end: with the whole
# channel fenced, global placement did not converge.
set ingress_reach 24.0
add_region memory_north_first [list $first_stage_low [expr {$spine_high + $ingress_reach}] $chain_start $die_height] \
    $north_first
add_region memory_south_first [list $first_stage_low 0 $chain_start [expr {$spine_low - $ingress_reach}]] $south_first
add_region memory_north [list $chain_start $north_low $east_low $die_height] $north_chain
add_region memory_south [list $chain_start 0 $east_low $south_high] $south_chain
add_region deallocation [list $east_low 0 $die_width $die_height] [registers_named {u_dealloc_ingress.* dealloc_*}]

# Each row's response and grant lanes end in the response egress at the west
# end of that row's edge channel, and its pointers, credits and port registers
# sit beside it in the west channel. Left free, the lane buffers followed
# their slices east along the spine and stretched the egress's round-robin
# choice over 2 mm of wire (-454 ps at placement). Port 0 leaves north of the
# spine and port 1 south of it. Pointer bit b belongs to lane b / 3, and
# lanes 8 to 15 are the grants of slices 0 to 7. A fence box must stay clear
# of the slices, since the placer spreads a fence's cells over the macros in
# its box and legalization then can't reach a row for them (DPL-0036).
set response_ports {north {} south {}}
for {set slice 0} {$slice < 8} {incr slice} {
    set row [expr {$slice % 2 ? "south" : "north"}]
    set patterns [list [format {rsp_credit\\\[%d\\\]*} $slice] [format {gnt_credit\\\[%d\\\]*} $slice]]
    foreach lane [list $slice [expr {$slice + 8}]] {
        for {set bit [expr {3 * $lane}]} {$bit < 3 * $lane + 3} {incr bit} {
            foreach pointer {fill read_pointer write_pointer} {
                lappend patterns [format {u_rsp_egress.%s\\\[%d\\\]_reg} $pointer $bit]
            }
        }
    }
    dict lappend response_ports $row {*}$patterns
}
dict lappend response_ports north {mesh_rsp0_*} {u_rsp_egress.credit_count\\\[[0-4]\\\]_reg} \
    {u_rsp_egress.credit_in\\\[0\\\]_reg}
dict lappend response_ports south {mesh_rsp1_*} {u_rsp_egress.credit_count\\\[[5-9]\\\]_reg} \
    {u_rsp_egress.credit_in\\\[1\\\]_reg}

# Each slice's lane has a quarter of its row's stretch, in the order of the
# columns. With one fence for the row's four lanes, the placer packed them
# against its east end (87 to 91% of the rows at x = 100 to 140 um, 4 to 12%
# at x = 70 to 90 um), and a global route of the placement left 419 of its 726
# of overflow in the edge channels at x = 120 to 140 um; with a quarter each,
# 266 in all (runs/bht_top_10_route.rst).
set lane_span [expr {($first_stage_low - $west_high) / $columns}]
for {set slice 0} {$slice < 8} {incr slice} {
    set lane_low [expr {$west_high + ($slice / 2) * $lane_span}]
    set lane_high [expr {$lane_low + $lane_span}]
    set lane [registers_named [list [format {u_rsp_egress.g_lane\\\[%d\\\].*} $slice]]]
    if {$slice % 2} {
        add_region response_lanes_$slice [list $lane_low 0 $lane_high $south_high] $lane
    } else {
        add_region response_lanes_$slice [list $lane_low $north_low $lane_high $die_height] $lane
    }
}
add_region response_north_ports [list 0 $spine_high $west_high $die_height] \
    [registers_named [dict get $response_ports north]]
add_region response_south_ports [list 0 0 $west_high $spine_low] \
    [registers_named [dict get $response_ports south]]

# The ingress is larger than its stretch of the spine, so it places freely
# from its pins at the west edge and its loads.
utl::info FLW 403 "[llength [free_registers]] registers outside the fences"

source flow/bht_top/clock_trunk.tcl

# GLOBAL PLACEMENT
# The scan enable's loads come off its net for global placement and go back
# on after it. With that one net of 13,374 loads across the die, the top
# region diverged near the end (GPL-0999). Its tree is built below from the
# placed loads.
set scan_enable_loads {}
foreach iterm [$scan_enable_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend scan_enable_loads $iterm
        $iterm disconnect
    }
}
# The density penalty grows by at most 3% an iteration, against 5% by default.
# The free logic's region diverges either way and the placer falls back to a
# snapshot, but at the default that came from iteration 289 and left 393 of
# global-route overflow in the spine's hot spot, and at 1.03 from iteration
# 494, which left 34 (run bht_top_20_route).
global_placement -density 0.6 -max_phi_coef 1.03
foreach iterm $scan_enable_loads {
    $iterm connect $scan_enable_net
}
write_db [level_dir $level]/3_global.odb

# CLOCK TAPS
# Every register still on the port's net moves to the register root nearest
# in x.
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[string match clk_trunk_root [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set nearest 0
    for {set column 1} {$column < $columns} {incr column} {
        if {abs($x - [lindex $tap_x $column]) < abs($x - [lindex $tap_x $nearest])} {
            set nearest $column
        }
    }
    $iterm disconnect
    $iterm connect [lindex $register_nets $nearest]
}

# SCAN CHAINS
source flow/bht_top/scan.tcl

# SCAN ENABLE TREE
# repair_design rebuilds the Steiner tree of a net at every step, and on the
# scan enable's 13,000 loads that ran for over ten minutes without a result.
# The loads are split here by placement into groups with a buffer each,
# level by level, so that repair starts from nets of at most 32 loads. A
# buffer and its net get different names, since Verilog gives instances and
# nets one name space.
proc build_fanout_tree {net cell limit} {
    global dbu
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list $x $y $iterm]
        }
    }
    set level 0
    while {[llength $loads] > $limit} {
        set groups [expr {([llength $loads] + $limit - 1) / $limit}]
        set columns [expr {max(1, int(ceil(sqrt($groups))))}]
        set per_column [expr {([llength $loads] + $columns - 1) / $columns}]
        set loads [lsort -integer -index 0 $loads]
        set next {}
        set count 0
        for {set first 0} {$first < [llength $loads]} {incr first $per_column} {
            set column [lsort -integer -index 1 [lrange $loads $first [expr {$first + $per_column - 1}]]]
            for {set start 0} {$start < [llength $column]} {incr start $limit} {
                set group [lrange $column $start [expr {$start + $limit - 1}]]
                set name [$net getName]_tree_${level}_$count
                incr count
                set buffer [odb::dbInst_create $block $master $name]
                set branch [odb::dbNet_create $block ${name}_net]
                set sum_x 0
                set sum_y 0
                foreach entry $group {
                    lassign $entry x y iterm
                    $iterm disconnect
                    $iterm connect $branch
                    incr sum_x $x
                    incr sum_y $y
                }
                [$buffer findITerm A] connect $net
                [$buffer findITerm Y] connect $branch
                set x [expr {$sum_x / [llength $group]}]
                set y [expr {$sum_y / [llength $group]}]
                $buffer setLocation $x $y
                $buffer setPlacementStatus PLACED
                lappend next [list $x $y [$buffer findITerm A]]
            }
        }
        set loads $next
        incr level
    }
    utl::info FLW 404 "[$net getName]: $level levels of $cell"
}
build_fanout_tree $scan_enable_net BUFx4_ASAP7_75t_L 32

# Only the flow's SDC times the scan enable, which it leaves free; every
# sign-off mode holds scan_en constant. Timing repair at the clock stage took
# buffers out of its tree (one branch of 140 loads across 275 um, with 3.2 ns
# of slew at SS on the extracted route of run bht_top_12_route), so repair
# leaves the tree as built. Its buffers join the supply nets first, since
# global_connect passes over cells that are marked dont-touch.
global_connect
set_dont_touch [get_nets "[$scan_enable_net getName]_tree_*"]
set_dont_touch [get_cells "[$scan_enable_net getName]_tree_*"]

# Repair leaves the trunk as built.
set_dont_touch [get_nets {clk_trunk_* clk_tap_* clk_registers_*}]
set_dont_touch [get_cells {clk_trunk_* clk_tap_* clk_registers_*}]

# REPAIR
estimate_parasitics -placement
repair_design
set_kit_dont_use 1
repair_timing -setup -repair_tns 100
set_kit_dont_use 0

# LEGALIZATION
# The fences have steered global placement. Legalization moves cells by a few
# sites only, and with fences in place it ran for half an hour, so they are
# taken off first.
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
detailed_placement
optimize_mirroring

# Legalization moved cells by 2.2 um on average, about 120 mm in all, and took
# the ingress's slot choice from -19.8 ps to -84.0 ps, so setup is repaired
# once more on the legal placement.
estimate_parasitics -placement
set_kit_dont_use 1
repair_timing -setup -repair_tns 100
set_kit_dont_use 0
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
check_constrained
check_macros
check_supply $supply_nets 0
report_cells $level 3_place
report_worst_slack -max
report_tns

save_stage $level 3_place

# TRUNK ARRIVALS
# Estimated from placement parasitics at SS, with the trunk propagated and
# the register roots still unbuffered below.
estimate_parasitics -placement
set_propagated_clock [get_clocks clk]
sta::worst_slack -max
file mkdir $reports_dir
set report [open $reports_dir/clock_trunk.rpt w]
puts $report "clock trunk at SS, placement parasitics, arrival of a rising clk edge from the clk pin"
puts $report [format "slice clock pin load %.1f fF in its view" [sta::capacitance_sta_ui [[[sta::find_pin u_slice_0/clk] liberty_port] capacitance NULL max]]]
puts $report [format "%-22s %10s" pin "arrival ps"]
for {set column 0} {$column < $columns} {incr column} {
    foreach pin [list clk_tap_$column/A clk_tap_$column/Y u_slice_[expr {2 * $column}]/clk u_slice_[expr {2 * $column + 1}]/clk clk_registers_$column/Y] {
        puts $report [format "%-22s %10.1f" $pin [sta::time_sta_ui [latest_arrival $pin]]]
    }
}
close $report
