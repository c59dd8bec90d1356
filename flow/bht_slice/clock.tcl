source flow/lib/setup.tcl
source flow/lib/stage.tcl
source flow/bht_slice/setup.tcl

# Setup is repaired at SS and hold at FF, in one session.
load_stage $level 3_place {SS FF} $macros
set_level_layers
read_constraints [concat $flow_sdc [list $scan_sdc $flow_exceptions]]
set_kit_dont_use 0
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, balanced
# apart from the registers and clocked well before them. Their clock pins
# leave the clock net for the build and join the register tree after it.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm $sram_clock_pin]
    lappend sram_clock_pins $pin
    $pin disconnect
}

# CLOCK GATES
# The tracker is placed bit by bit across its entries, so the registers of
# one entry's gate are spread over the whole slice and its gated net would
# need a tree of its own. Each gate is cloned instead until none drives more
# than clock_gate_fanout registers or spans more than clock_gate_span um,
# the groups found by cutting across the longer side, and each clone is
# placed at its group's centre. The clones share the gate's enable and
# clock, so every gated net stays short and the tree sees each gate as a
# leaf.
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
    set span [expr {round($clock_gate_span * [$block getDbUnitsPerMicron])}]
    foreach group [split_sinks $sinks $clock_gate_fanout $span] {
        if {$index == 0} {
            set clone $gate
        } else {
            set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_$index]
            foreach pin {CLK ENA SE} {
                [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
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
utl::info FLW 302 "[llength $gates] clock gates, $clones clones"
global_connect
detailed_placement

# TREE
# Only the core clock's own net gets a tree: the gated nets below the clones
# are left as they are, each gate driving its registers as a leaf.
clock_tree_synthesis -clk_nets $clock_port -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -macro_clustering_size $clock_gate_cluster_size \
    -macro_clustering_max_diameter $clock_gate_cluster_diameter -repair_clock_nets

# LEAVES
# SRAMs and lockup latches join the register tree at the net that feeds the
# nearest leaf buffer whose path from the clock port passes no gate.
proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc ungated {net} {
    while {[set driver [clock_driver $net]] ne "NULL"} {
        if {![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 1
}

set leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || ![string match clkbuf_* [$inst getName]]} continue
    set sinks 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            incr sinks
        }
    }
    if {$sinks && [ungated [[$inst findITerm A] getNet]]} {
        lappend leaves $inst
    }
}

proc leaf_feed {leaves iterm} {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    foreach leaf $leaves {
        set leaf_box [$leaf getBBox]
        set distance [expr {abs([$leaf_box xMin] - $x) + abs([$leaf_box yMin] - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }
    utl::info FLW 301 [format "%s/%s clocked beside %s, %.1f um away" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$nearest getName] [expr {$best / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
    return [[$nearest findITerm A] getNet]
}

# SRAM CLOCK BUFFERS
# Each SRAM gets a buffer of its own, because its 25 fF clock pin would slow
# a shared net.
set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set index 0
foreach pin $sram_clock_pins {
    set feed [leaf_feed $leaves $pin]
    set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
    [$buffer findITerm A] connect $feed
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $pin connect $net
    set box [$pin getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    incr index
}

# LOCKUP LATCHES
# A chain's lockup latch opens on the falling edge and drives scan_out, whose
# budget leaves it about 75 ps of the functional cycle at SS. On its last
# flop's leaf net it opened too late for that. Hung one level up, beside the
# leaf buffers of that net, two latches read 60.8 ps of clock slew at TT
# against sign-off's 60 at the end of a 19 um branch. Each latch therefore
# gets a buffer of its own, fed two levels above the leaves, which clocks it
# about 20 ps earlier than that net did. Clocked earlier than the flop, it
# still closes before the flop's next bit arrives.
set buffer_master [[ord::get_db] findMaster $lockup_clock_buffer]
foreach inst [$block getInsts] {
    if {![string match scan_lockup_* [$inst getName]]} continue
    set pin [$inst findITerm CLK]
    set feed [[[clock_driver [leaf_feed $leaves $pin]] findITerm A] getNet]
    set buffer [odb::dbInst_create $block $buffer_master [$inst getName]_clock_buffer]
    [$buffer findITerm A] connect $feed
    set net [odb::dbNet_create $block [$inst getName]_clock]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $pin disconnect
    $pin connect $net
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    utl::info FLW 303 "[$inst getName] clocked by [$buffer getName] from [$feed getName]"
}
detailed_placement
global_connect

# PORT BUDGETS
# The SDC is read again with the tree built, so that every port delay counts
# from the registers' mean clock arrival. The wires are estimated first:
# without them the mean came out 72 ps early at SS and picked a register
# 35 ps off the mean as the reference.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints [concat $flow_sdc [list $scan_sdc $flow_exceptions]]

set reports [level_dir $level]/reports
file mkdir $reports
set report [open $reports/4_cts_clock.txt w]
foreach corner {SS FF} {
    puts $report [format "insertion %.1f ps at %s" [mean_clock_arrival clk $corner] $corner]
}
close $report
report_clock_skew -setup -corner SS >> $reports/4_cts_clock.txt
report_clock_skew -hold -corner FF >> $reports/4_cts_clock.txt

# REPAIR
# Setup at SS may take SLVT. Hold at FF keeps a margin for the block's
# flat timing at the top, where its hold read 4 to 6 ps worse.
repair_design -slew_margin $slew_margin
set_kit_dont_use 1
repair_timing -setup -repair_tns 100
set_kit_dont_use 0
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
