source flow/bht_top/setup.tcl

# HOLD AT FF ALONE
# Run with CORNER=FF, the script loads the clock stage's database with the
# FF corner alone and repairs hold. Only there are the captures on axi_clk
# timed right (see REPAIR below).
if {[from_env CORNER ""] eq "FF"} {
    load_top_stage 4_cts {FF}
    set_level_layers
    estimate_parasitics -placement
    set ::clock_tree_built 1
    read_constraints $flow_sdc
    set_kit_dont_use 0
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    check_placement -verbose
    global_connect
    estimate_parasitics -placement
    set report [open $reports_dir/4_cts_clock.txt a]
    foreach clock {clk axi_clk} {
        puts $report [format "%s insertion %.1f ps at FF, the top's registers" $clock [mean_clock_arrival $clock]]
    }
    close $report
    report_clock_skew -hold -include_internal_latency >> $reports_dir/4_cts_clock.txt
    report_worst_slack -min
    report_tns
    save_stage $level 4_cts
    exit
}

# Setup is repaired at SS and hold at FF in one session, all but the
# captures on axi_clk (see REPAIR).
load_top_stage 3_place {SS FF}
set_level_layers
read_constraints $flow_sdc
set_kit_dont_use 0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# REGISTER ROOTS
# Placement fixed the taps and register roots with the trunk. They are
# released for the gate clones, the edge roots and the tree builder, and
# fixed again after the tree.
set register_roots {}
for {set column 0} {$column < $columns} {incr column} {
    lappend register_roots clk_registers_${column}_y
}
unset_dont_touch [get_nets {clk_tap_* clk_registers_*}]

# CLOCK GATES
# A gate of the lane buffers or the ingress slots drives up to 96 registers
# spread along its channel. Each gate is cloned, as in the slice, until none
# drives more than clock_gate_fanout registers or spans more than
# clock_gate_span um, the groups found by cutting across the longer side, and
# each clone is placed at its group's centre on the gate's own enable. The
# tree then sees every gate as a leaf. The clones of the divider's gate carry
# axi_clk, which the SDC finds on every gate in u_clock_div.
proc split_sinks {sinks fanout span} {
    set count [llength $sinks]
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$count <= 1 || ($count <= $fanout && max($dx, $dy) <= $span)} {
        return [list $sinks]
    }
    set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $sinks]
    set groups [expr {max(2, ($count + $fanout - 1) / $fanout)}]
    set cut [expr {round($count * ($groups / 2) / double($groups))}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $fanout $span] \
                   [split_sinks [lrange $sorted $cut end] $fanout $span]]
}

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set clones 0
set span [expr {round($clock_gate_span * $dbu)}]
foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    set index 0
    foreach group [split_sinks $sinks $clock_gate_fanout $span] {
        if {$index == 0} {
            set clone $gate
        } else {
            set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_$index]
            # The scan enable's tree is dont-touch from placement on, which
            # also bars new loads, so its net is opened for the clone's pin.
            foreach pin {CLK ENA SE} {
                set pin_net [[$gate findITerm $pin] getNet]
                set kept [$pin_net isDoNotTouch]
                $pin_net setDoNotTouch 0
                [$clone findITerm $pin] connect $pin_net
                $pin_net setDoNotTouch $kept
            }
            set net [odb::dbNet_create $block [$gated getName]_$index]
            $net setSigType [$gated getSigType]
            [$clone findITerm GCLK] connect $net
            foreach sink $group {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $net
            }
            incr clones
        }
        set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
        $clone setLocation $x $y
        $clone setPlacementStatus PLACED
        incr index
    }
}
utl::info FLW 701 "[llength $gates] clock gates, $clones clones"

# EDGE ROOTS
# Half of the top's registers sit in the north and south edge channels, some
# 95 um from the spine, and one tree from a spine root reached them through
# six levels of buffers. Each tap therefore also drives a root buffer in
# each edge channel, straight across its slice on M7, and every register and
# gate goes to the root of its column whose row is nearest.
set core [$block getCoreArea]
set spine_y [expr {([[[$block findInst u_slice_1] getBBox] yMax] + [[[$block findInst u_slice_0] getBBox] yMin]) / 2}]
set north_y [expr {([[[$block findInst u_slice_0] getBBox] yMax] + [$core yMax]) / 2}]
set south_y [expr {([$core yMin] + [[[$block findInst u_slice_1] getBBox] yMin]) / 2}]
set root_master [[ord::get_db] findMaster $clock_root_buffer]
set roots {}
set spine_roots {}
for {set column 0} {$column < $columns} {incr column} {
    set tap [$block findInst clk_tap_$column]
    set tap_x [lindex [$tap getLocation] 0]
    set spine_root [[[$block findInst clk_registers_$column] findITerm Y] getNet]
    lappend roots [list $tap_x $spine_y $spine_root]
    lappend spine_roots $spine_root
    foreach side {north south} y [list $north_y $south_y] {
        set name clk_registers_${column}_$side
        set buffer [odb::dbInst_create $block $root_master $name]
        set net [odb::dbNet_create $block ${name}_y]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [[$tap findITerm Y] getNet]
        [$buffer findITerm Y] connect $net
        $buffer setLocation $tap_x $y
        $buffer setPlacementStatus PLACED
        lappend roots [list $tap_x $y $net]
        lappend register_roots ${name}_y
    }
}

set moved 0
foreach net $spine_roots {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set row_y $spine_y
        foreach candidate_y [list $north_y $south_y] {
            if {abs($candidate_y - $y) < abs($row_y - $y)} {
                set row_y $candidate_y
            }
        }
        set nearest ""
        foreach root $roots {
            lassign $root root_x root_y root_net
            if {$root_y == $row_y && ($nearest eq "" || abs($root_x - $x) < $best)} {
                lassign [list $root_net [expr {abs($root_x - $x)}]] nearest best
            }
        }
        if {$nearest ne $net} {
            $iterm disconnect
            $iterm connect $nearest
            incr moved
        }
    }
}
utl::info FLW 702 "$moved clock sinks moved to the edge roots"
global_connect
detailed_placement

# TREES
# The trunk and its taps stay as placement built them. A tree is built below
# each column's register root and on the TAP clock.
set tap_clock [[[$block findBTerm $tap_clock_port] getNet] getName]
clock_tree_synthesis -clk_nets [concat $register_roots [list $tap_clock]] \
    -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -macro_clustering_size $clock_gate_cluster_size \
    -macro_clustering_max_diameter $clock_gate_cluster_diameter -repair_clock_nets

# FAR SINKS
# Where a root has few sinks spread along an edge channel, the builder's
# last buffer can drive sinks 60 to 140 um away: on the clock stage of commit
# 4520e6c, 69 register clock pins read over 60 ps of slew at TT on placement
# parasitics, the worst 138.6 ps at u_mem_stage_1_0.mem_credit_reg, 140.7 um
# from its buffer (140 to 180 ps once routed, runs bht_top_12_signoff and
# bht_top_13_route). Sinks farther than clock_leaf_reach um from the tree
# buffer that drives them are grouped as the gate clones are, and each group
# gets a leaf buffer of its own at its centre on the same net.
set clock_leaf_reach 30
set reach [expr {round($clock_leaf_reach * $dbu)}]
set leaf_master [[ord::get_db] findMaster [lindex $clock_buffers 0]]
set leaves 0
set far_sinks 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set box [$inst getBBox]
    set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
    set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
    set far {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
        set sink_box [$iterm getBBox]
        set x [expr {([$sink_box xMin] + [$sink_box xMax]) / 2}]
        set y [expr {([$sink_box yMin] + [$sink_box yMax]) / 2}]
        if {abs($x - $x0) + abs($y - $y0) > $reach} {
            lappend far [list $iterm $x $y]
        }
    }
    if {![llength $far]} continue
    incr far_sinks [llength $far]
    set index 0
    foreach group [split_sinks $far $clock_gate_fanout $span] {
        set name [$inst getName]_reach_$index
        set leaf [odb::dbInst_create $block $leaf_master $name]
        set leaf_net [odb::dbNet_create $block ${name}_net]
        $leaf_net setSigType CLOCK
        [$leaf findITerm A] connect $net
        [$leaf findITerm Y] connect $leaf_net
        foreach sink $group {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $leaf_net
        }
        set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
        $leaf setLocation $x $y
        $leaf setPlacementStatus PLACED
        incr index
        incr leaves
    }
}
utl::info FLW 703 "$far_sinks clock sinks beyond $clock_leaf_reach um of their buffer, $leaves leaf buffers added"
set_dont_touch [get_nets {clk_tap_* clk_registers_*}]
detailed_placement
global_connect

# PORT BUDGETS
# The SDC is read again with the trees built and the wires estimated, so
# that every port delay counts from the registers' mean clock arrival.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $flow_sdc

file mkdir $reports_dir
set report [open $reports_dir/4_cts_clock.txt w]
foreach clock {clk axi_clk} {
    puts $report [format "%s insertion %.1f ps at SS, the top's registers" $clock [mean_clock_arrival $clock SS]]
}
close $report

# REPAIR
# Setup at SS may take SLVT. Hold at FF keeps a margin for the routed
# parasitics and the slices' final views. axi_clk is generated from clk,
# and with two corners in one session its latency takes the other corner's
# value at the capture: every capture on axi_clk read 160 to 265 ps short of
# hold at FF, and the buffers that repair put there cost 108 ps of setup at
# SS. Those captures are left out of hold repair here, in this session only,
# and are repaired in the FF session above.
repair_design -slew_margin $slew_margin
set_kit_dont_use 1
repair_timing -setup -repair_tns 100
set_kit_dont_use 0
set_false_path -hold -to [get_clocks axi_clk]
repair_timing -hold -hold_margin $hold_margin

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
check_constrained
check_macros
check_supply $supply_nets 0
report_cells $level 4_cts
report_worst_slack -max
report_worst_slack -min
report_tns
save_stage $level 4_cts
