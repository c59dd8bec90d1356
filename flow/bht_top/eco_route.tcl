# ECO stage, route phase (see PHASES in flow/bht_top/eco.tcl, which sources
# this file with the session's variables set).

if {![file exists $changed_list]} {
    utl::info FLW 915 "no list of nets changed by a repair ($changed_list): nothing to route"
    exit
}
read_top_liberty $stage_corners
read_db [stage_db $level ${attempt_name}_repair]
set_level_layers
set block [ord::get_db_block]
proc read_names {file} {
    set stream [open $file]
    set names [split [string trim [read $stream]] "\n"]
    close $stream
    return $names
}
set changed [read_names $changed_list]

# The signal and clock nets of every placed cell whose box, widened by dx
# and dy (database units) on each side, overlaps one of the given cells
# lose their wires. Returns the number of nets that had wires.
proc destroy_neighbour_wires {cells dx dy} {
    set block [ord::get_db_block]
    # Cells by row, keyed by the lower edge of their box.
    set rows [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "NONE"} continue
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax] $inst]
    }
    set count 0
    foreach cell $cells {
        set box [$cell getBBox]
        set x0 [expr {[$box xMin] - $dx}]
        set x1 [expr {[$box xMax] + $dx}]
        set y0 [expr {[$box yMin] - $dy}]
        set y1 [expr {[$box yMax] + $dy}]
        dict for {row members} $rows {
            if {$row >= $y1} continue
            foreach member $members {
                lassign $member xlo xhi yhi inst
                if {$yhi <= $y0 || $xhi <= $x0 || $xlo >= $x1} continue
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                    set wire [$net getWire]
                    if {$wire eq "NULL"} continue
                    odb::dbWire_destroy $wire
                    incr count
                }
            }
        }
    }
    return $count
}

# GLOBAL ROUTE OF THE CHANGED NETS
# Each changed net loses its wires. The global router's incremental mode
# routes the nets that change while it runs; the repair changed these in
# another process, so each is marked here by taking one of its pins off the
# net and putting it back. The database forbids that on a cell or net marked
# don't-touch, such as the scan enable's tree, so the mark is lifted for the
# move and set again.
set rerouted 0
foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set_global_routing_layer_adjustment M6-M7 $upper_route_adjustment
foreach {layer adjustment} $pin_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set marked 0
foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms]} {
        set iterm [lindex $iterms 0]
        set inst [$iterm getInst]
        set inst_kept [$inst isDoNotTouch]
        set net_kept [$net isDoNotTouch]
        $inst setDoNotTouch 0
        $net setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $net setDoNotTouch $net_kept
        $inst setDoNotTouch $inst_kept
        incr marked
    }
}
# A net that the repair made (the output of a new buffer) is unknown to the
# global router, which learns of nets as they are made: each such net, found
# as a changed net without a route guide, is made again, its pins moved onto
# the new net and the old one destroyed, so that the router routes it.
proc unguided_nets {names} {
    set block [ord::get_db_block]
    set unguided {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
            lappend unguided $name
        }
    }
    return $unguided
}
set remade 0
foreach name [unguided_nets $changed] {
    set old [$block findNet $name]
    if {[llength [$old getBTerms]]} {
        utl::error FLW 918 "changed net $name without a route guide reaches a port"
    }
    set net [odb::dbNet_create $block ${name}_eco_remade]
    $net setSigType [$old getSigType]
    set net_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        set inst_kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $inst setDoNotTouch $inst_kept
    }
    odb::dbNet_destroy $old
    $net rename $name
    $net setDoNotTouch $net_kept
    incr remade
}
global_route -end_incremental -allow_congestion -congestion_report_file $reports_dir/${attempt_name}_congestion.rpt
utl::info FLW 902 "$rerouted nets changed by the repair are routed again ($marked marked for the global router, $remade of them made again)"
set unguided [unguided_nets $changed]
if {[llength $unguided]} {
    utl::error FLW 916 "[llength $unguided] changed nets have no route guide, [lindex $unguided 0] first"
}

# SCAN-ENABLE NETS
# On the first ECO route of run bht_top_17_grt's route the router stopped
# in its first iteration with DRT-1231 (a pin without an access point),
# three times on three scan-enable pins of registers that the repair had
# not touched: once with no net but the changed ones rerouted, and twice
# more with the nets of every cell within 0.5 um of a changed cell
# rerouted as well, the second time after the nets round the first
# failing pin had lost their wires too (runs/bht_top_18_eco.rst). Every
# failing pin lay on the scan enable's tree, whose nets of up to 172 pins
# cross many of the router's work regions, so every net that reaches a
# scan-enable pin loses its wires and is routed anew. That does not cover
# every case: on the route of run bht_top_19_grt the router stopped once
# more, on the D pin of an ingress slot register (see PINS WITHOUT ACCESS
# POINTS below).
# The FF session does the same: its few hold buffers leave the tree alone,
# but its route stopped on scan-enable pins without access points in four
# attempts of run bht_top_20_route, three of run bht_top_21_eco and three
# of run bht_top_22_eco, at 15 to 25 minutes an attempt.
set scan_enable_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SE"} {
            odb::dbWire_destroy [$net getWire]
            incr scan_enable_nets
            break
        }
    }
}
utl::info FLW 906 "$scan_enable_nets more nets that reach scan-enable pins are routed again"
# NEIGHBOURS OF THE FF SESSION'S BUFFERS
# The FF session of run bht_top_20_route stopped four times with DRT-1231
# on scan-enable pins next to its new hold buffers, at about ten minutes
# an attempt, before its fifth attempt routed. Its few buffers make it
# cheap to destroy, before the first attempt, the nets of every cell
# within 1 um and one row of a new cell, as the attempts after such a
# stop do. The main session adds hundreds of cells, whose neighbours'
# nets number about 14,000, so it waits for the router to name a pin.
if {$hold_session} {
    set new_cells {}
    foreach name [read_names $new_cells_list] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            utl::error FLW 917 "no cell $name from $new_cells_list"
        }
        lappend new_cells $inst
    }
    set count [destroy_neighbour_wires $new_cells 1000 270]
    utl::info FLW 913 "[llength $new_cells] new cells; $count nets round them lose their wires"
}
# The detailed router leaves routed nets alone in its first three
# iterations (0 to 2), which route the nets that lost their wires; from
# the fourth it repairs the violations that remain, the first route's
# among them. Each such iteration took about an hour on the top's first
# route (run bht_top_12_route) and 22 minutes in run bht_top_18_eco, so
# the stage stops after its sixth. The FF session stops after the third,
# once its own nets are routed.
set eco_end_iteration [expr {$hold_session ? 2 : 5}]
set_routing_layers -signal $signal_layers -clock $clock_layers
# PINS WITHOUT ACCESS POINTS
# Should the router still stop with DRT-1231, the stage writes the pin's
# cell to the list below and stops with FLW-0910, and the make rule runs
# the stage again in a fresh session, which first destroys the nets of
# every listed cell and of its neighbours within 1 um and one row. The
# route is not started again in the same session: there it kept the
# failed attempt's markers and, it seems, its wires (run bht_top_19_grt:
# 126,561, 90,396 and 87,238 violations after the first three iterations
# of a restart, against 53,084 and 21,493 without one in run
# bht_top_18_eco).
set no_access_list $reports_dir/${attempt_name}_no_access.txt
if {[file exists $no_access_list]} {
    set stream [open $no_access_list]
    set listed [split [string trim [read $stream]] "\n"]
    close $stream
    set cells {}
    foreach name $listed {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            utl::error FLW 909 "no cell $name from $no_access_list"
        }
        lappend cells $inst
    }
    set count [destroy_neighbour_wires $cells 1000 270]
    utl::info FLW 911 "[llength $cells] cells whose pins had no access point; $count nets round them lose their wires"
}
utl::teeStringBegin
set failed [catch {
    detailed_route -output_drc $reports_dir/${attempt_name}_drc.rpt -drc_report_iter_step 1 -verbose 1 \
        -droute_end_iter $eco_end_iteration
} message]
set output [utl::teeStringEnd]
# Every pin that the router names is listed: in run bht_top_21_eco's FF
# session it named two at once.
if {$failed} {
    set matches [regexp -all -inline {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $output]
    if {![llength $matches]} {
        utl::error FLW 907 "detailed route failed: $message"
    }
    set stream [open $no_access_list a]
    set pins {}
    foreach {all inst_name pin_name} $matches {
        if {[$block findInst $inst_name] eq "NULL"} {
            set inst_name [string map {\\ {}} $inst_name]
        }
        puts $stream $inst_name
        lappend pins $inst_name/$pin_name
    }
    close $stream
    utl::error FLW 910 "[join $pins {, }]: no access point; listed in $no_access_list for the next attempt"
}
filler_placement $fill_cells
# global_connect passes over cells marked don't-touch, as the scan enable's
# tree is, with the buffers that the repair added to it (ODB-0383): in the
# route phase of run bht_top_21_eco 106 of them were left on no supply net
# and check_supply stopped the stage after its detailed route. The mark is
# lifted for the connection and set again.
set kept_cells {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend kept_cells $inst
    }
}
global_connect
foreach inst $kept_cells {
    $inst setDoNotTouch 1
}
check_placement -verbose
check_macros
check_supply $supply_nets 0
report_cells $level 5_2_eco
save_stage $level 5_2_eco
exit
