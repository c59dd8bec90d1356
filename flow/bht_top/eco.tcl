source flow/bht_top/setup.tcl

# Global-route adjustment of M6 and M7, which carry no pins at the top.
set upper_route_adjustment 0.10

# Detailed routing is most of the top's run time, so this stage runs on
# eight threads, pinned so that its result repeats.
set_thread_count 8

# HOLD AT FF ALONE
# Run with CORNER=FF, the stage reads its own database again with the FF
# corner alone, on that database's extracted parasitics, and repairs hold on
# every endpoint, the captures on axi_clk among them (see the clock stage).
# Setup is not timed there, since SS is not loaded: the final reports read it.
set hold_session [expr {[from_env CORNER ""] eq "FF"}]
if {$hold_session} {
    set stage 5_2_eco
    set stage_corners {FF}
    set attempt_name 5_2_eco_hold
} else {
    set stage 5_route
    set stage_corners {SS FF}
    set attempt_name 5_2_eco
}
load_top_stage $stage $stage_corners
set_level_layers
set_kit_dont_use 0
set block [ord::get_db_block]
file mkdir $reports_dir

# EXTRACTED PARASITICS
# The routed top is judged as signoff judges it: extracted, and read for
# each corner on its own. The SDC follows them, so that the port budgets
# count from the mean clock arrival of the routed trees. The SPEF comes from
# a session of its own (flow/bht_top/extract.tcl): extraction in this one
# would drop the router's patches from the database that the stage saves.
set spef [level_dir $level]/$stage.spef
if {![file exists $spef]} {
    utl::error FLW 905 "no extracted parasitics of the routed top: $spef"
}
foreach corner $stage_corners {
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_constraints $flow_sdc

# The decision to repair reads hold on every endpoint. In the two-corner
# session that reading takes the captures on axi_clk at SS latency, so it
# can call for a repair that the FF session would not.
set hold_before [sta::worst_slack -min -corner FF]
set report [open $reports_dir/5_2_eco.txt [expr {$hold_session ? "a" : "w"}]]
if {$hold_session} {
    set needs_repair [expr {$hold_before < 0}]
    utl::info FLW 912 [format "ECO route: hold WNS %.1f ps at FF alone, every endpoint" $hold_before]
    puts $report [format "after the ECO route, extracted: hold WNS %.1f ps at FF alone, every endpoint" $hold_before]
} else {
    # Hold on the captures of axi_clk is left out of the repair in this
    # two-corner session, which mixes that clock's latency between the
    # corners, as in the clock stage's repair. The FF session repairs them.
    set_false_path -hold -to [get_clocks axi_clk]
    set setup_before [sta::worst_slack -max -corner SS]
    set hold_repaired [sta::worst_slack -min -corner FF]
    set slew_before [sta::max_slew_violation_count]
    set cap_before [sta::max_capacitance_violation_count]
    set needs_repair [expr {$setup_before < 0 || $hold_before < 0 || $slew_before || $cap_before}]
    set line [format "routed: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF on every endpoint (%.1f ps without the captures on axi_clk), %d slew and %d capacitance violations" \
        $setup_before $hold_before $hold_repaired $slew_before $cap_before]
    utl::info FLW 901 $line
    puts $report $line
}
close $report

# REPAIR
# Only a routed top that misses timing, slew or capacitance is touched. The
# repair works on the extracted parasitics inside the global router's
# incremental mode, and only the nets that it changes are routed again: each
# net's pins, with their cells' masters and places, are listed before the
# repair and after it, and a net whose list differs, or that is new, loses
# its wires. The detailed router keeps every other wire. Destroying every
# wire, as the slice's ECO does, would cost the top's whole detailed route.
proc net_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
                [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [list [$bterm getName]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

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

if {$needs_repair} {
    remove_fillers
    set_global_routing_layer_adjustment $signal_layers $route_adjustment
    set_global_routing_layer_adjustment M6-M7 $upper_route_adjustment
    foreach {layer adjustment} $pin_layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set before [net_signatures]
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental
    if {!$hold_session} {
        repair_design -slew_margin $slew_margin
        # A trial of this repair on the top's first detailed route, without a
        # bound on its passes, had not finished its first pass after 25
        # minutes; the bound is the global-route stage's.
        set_kit_dont_use 1
        repair_timing -setup -repair_tns 100 -max_passes 10
        set_kit_dont_use 0
    }
    repair_timing -hold -hold_margin $hold_margin

    # Only new and resized cells move in legalization: every other placed
    # cell is locked around it and placed again after it, so that their
    # routed nets keep their wires.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} continue
        if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    utl::info FLW 903 "[llength $locked] unchanged cells locked for legalization"
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental -allow_congestion -congestion_report_file $reports_dir/${attempt_name}_congestion.rpt

    set after [net_signatures]
    set rerouted 0
    dict for {name pins} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
    utl::info FLW 902 "$rerouted of [dict size $after] nets changed by the repair are routed again"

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
    # The FF session's few hold buffers leave the scan enable's tree alone.
    set scan_enable_nets 0
    foreach net [$block getNets] {
        if {$hold_session} break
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
    if {$failed} {
        if {![regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $output -> inst_name pin_name]} {
            utl::error FLW 907 "detailed route failed: $message"
        }
        if {[$block findInst $inst_name] eq "NULL"} {
            set inst_name [string map {\\ {}} $inst_name]
        }
        set stream [open $no_access_list a]
        puts $stream $inst_name
        close $stream
        utl::error FLW 910 "$inst_name/$pin_name has no access point; listed in $no_access_list for the next attempt"
    }
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    check_macros
    check_supply $supply_nets 0
    report_cells $level 5_2_eco
    save_stage $level 5_2_eco
    exit
}

# UNTOUCHED
# A top that needs no repair goes on as the router wrote it.
if {!$hold_session} {
    report_cells $level 5_2_eco
    file copy -force [stage_db $level 5_route] [stage_db $level 5_2_eco]
}
