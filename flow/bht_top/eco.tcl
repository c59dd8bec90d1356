source flow/bht_top/setup.tcl

# Global-route adjustment of M6 and M7, which carry no pins at the top.
set upper_route_adjustment 0.10

# Wire RC of the nets that the repair changes, as a factor on the kit's
# (see PARASITICS OF CHANGED NETS).
set changed_net_rc_scale 1.2

# Detailed routing is most of the top's run time, so this stage runs on
# eight threads, pinned so that its result repeats.
set_thread_count 8

# HOLD AT FF ALONE
# Run with CORNER=FF, the stage reads its own database again with the FF
# corner alone, on that database's extracted parasitics, and repairs hold on
# every endpoint, the captures on axi_clk among them (see the clock stage).
# Setup is not timed there, since SS is not loaded: the final reports read it.
set hold_session [expr {[from_env CORNER ""] eq "FF"}]
# SECOND PASS
# With ECO_PASS=2 the two-corner session runs again on its own routed and
# extracted database (stage 5_2_eco), so that the repair sees the wires of
# the nets that the first pass changed as the router laid them, detours
# and all, and saves stage 5_2_eco again.
set eco_pass [from_env ECO_PASS 1]
if {$eco_pass ni {1 2}} {
    utl::error FLW 921 "ECO_PASS is $eco_pass, not 1 or 2"
}
if {$hold_session} {
    set stage 5_2_eco
    set stage_corners {FF}
    set attempt_name 5_2_eco_hold
} elseif {$eco_pass == 2} {
    set stage 5_2_eco
    set stage_corners {SS FF}
    set attempt_name 5_2_eco_pass2
} else {
    set stage 5_route
    set stage_corners {SS FF}
    set attempt_name 5_2_eco
}

# PHASES
# Each session runs in two phases, each a process of its own. With
# ECO_PHASE=repair it repairs and legalizes, and saves the repaired database
# (stage ${attempt_name}_repair) with the list of the nets that the repair
# changed. With ECO_PHASE=route it reads that database, routes those nets
# globally and in detail, and saves stage 5_2_eco. The repair estimates the
# nets that it changes from placement (see PARASITICS OF CHANGED NETS), and
# in this OpenROAD the global router's incremental mode refuses a session
# with such estimates (EST-0104), so the router's incremental mode runs in
# the route phase. A route that stops on a pin without an access point
# starts again from the route phase alone.
set phase [from_env ECO_PHASE repair]
if {$phase ni {repair route}} {
    utl::error FLW 914 "ECO_PHASE is $phase, not repair or route"
}
set changed_list $reports_dir/${attempt_name}_changed.txt
set new_cells_list $reports_dir/${attempt_name}_new_cells.txt
file mkdir $reports_dir

if {$phase eq "route"} {
    source flow/bht_top/eco_route.tcl
    exit
}

load_top_stage $stage $stage_corners
set_level_layers
set_kit_dont_use 0
set block [ord::get_db_block]
file delete -force $changed_list $new_cells_list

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
if {$hold_session} {
    # The main session's line stays; an earlier attempt's line of this
    # session is replaced.
    set kept {}
    if {[file exists $reports_dir/5_2_eco.txt]} {
        set stream [open $reports_dir/5_2_eco.txt]
        foreach line [split [string trimright [read $stream] "\n"] "\n"] {
            if {![string match "after the ECO route, extracted:*" $line]} {
                lappend kept $line
            }
        }
        close $stream
    }
    set report [open $reports_dir/5_2_eco.txt w]
    foreach line $kept {
        puts $report $line
    }
    set needs_repair [expr {$hold_before < 0}]
    utl::info FLW 912 [format "ECO route: hold WNS %.1f ps at FF alone, every endpoint" $hold_before]
    puts $report [format "after the ECO route, extracted: hold WNS %.1f ps at FF alone, every endpoint" $hold_before]
} else {
    # The first pass starts the stage's report; the second adds its line.
    set report [open $reports_dir/5_2_eco.txt [expr {$eco_pass == 2 ? "a" : "w"}]]
    # Hold on the captures of axi_clk is left out of the repair in this
    # two-corner session, which mixes that clock's latency between the
    # corners, as in the clock stage's repair. The FF session repairs them.
    set_false_path -hold -to [get_clocks axi_clk]
    set setup_before [sta::worst_slack -max -corner SS]
    set hold_repaired [sta::worst_slack -min -corner FF]
    set slew_before [sta::max_slew_violation_count]
    set cap_before [sta::max_capacitance_violation_count]
    set needs_repair [expr {$setup_before < 0 || $hold_before < 0 || $slew_before || $cap_before}]
    set line [format "[expr {$eco_pass == 2 ? {after the first ECO route, extracted} : {routed}}]: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF on every endpoint (%.1f ps without the captures on axi_clk), %d slew and %d capacitance violations" \
        $setup_before $hold_before $hold_repaired $slew_before $cap_before]
    utl::info FLW 901 $line
    puts $report $line
}
close $report

# REPAIR
# Only a routed top that misses timing, slew or capacitance is touched. The
# repair works on the extracted parasitics, and only the nets that it
# changes are routed again: each net's pins, with their cells' masters and
# places, are listed before the repair and after it, and a net whose list
# differs, or that is new, is listed for the route phase, which takes its
# wires away. The detailed router keeps every other wire. Destroying every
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

# The cells and nets of the scan enable's tree: the buffers and inverters
# below the port scan_en, with their output nets, the port's net aside.
proc scan_enable_tree {} {
    set block [ord::get_db_block]
    set port [$block findBTerm scan_en]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        utl::error FLW 920 "no net on the port scan_en"
    }
    set objects {}
    set queue [list [$port getNet]]
    set seen [dict create]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|INV|HB)} $master]} continue
            if {[dict exists $seen [$inst getName]]} continue
            dict set seen [$inst getName] 1
            lappend objects $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend objects [$output getNet]
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $objects
}

if {$needs_repair} {
    remove_fillers
    set before [net_signatures]
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    # PARASITICS OF CHANGED NETS
    # The repair reads the extracted parasitics, but a net that it makes or
    # changes has none, and with no estimate to fall back on the resizer
    # judged such nets by wire-load models (EST-0027), that is without their
    # wires. In run bht_top_20_route that repair reached -22.9 ps by its own
    # count and the extracted ECO route read -218.4 ps at SS, on buffers that
    # it had sized for no wire: a BUFx3 driving 40 fF of wire to a slew of
    # 357 ps, a BUFx2 to 437 ps (runs/bht_top_20_route.rst). So every net is
    # first estimated from placement, which makes the placement estimate the
    # source for the nets that the repair changes, and the extracted
    # parasitics are then read over it for every net that has them. The
    # placement estimate is optimistic: on the worst path of that route the
    # extracted data path took 142 ps longer than the estimate (991 against
    # 849 ps), and on its five worst paths the extracted loads of nets over
    # 5 fF were 15% higher.
    #
    # The estimate of the nets that the repair changes is therefore scaled:
    # the kit's signal wire resistance and capacitance are taken 1.2 times.
    # On the 1,872 nets that the repair of run bht_top_21_eco changed, the
    # extracted wire capacitance of its route was 1.26 to 1.32 times the
    # placement estimate for nets of over 1 fF (sums by size class). With
    # ideal clocks, of that route's 40 worst extracted setup endpoints at SS,
    # the estimate of every net at the kit's RC put 26 among its own 400
    # worst, 29 to 168 ps optimistic (73 ps on average); at 1.2 times it put
    # 24 there, from 64 ps pessimistic to 17 ps optimistic (18 ps
    # pessimistic on average), and at 1.3 times 24, 21 to 129 ps
    # pessimistic. The other endpoints read better still in each estimate.
    # The factor is a mean over the design: on the nets that the repair
    # does not change the extracted parasitics stand.
    set kit_rc [open $kit_dir/setRC.tcl]
    set kit_rc_text [read $kit_rc]
    close $kit_rc
    if {![regexp {set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $kit_rc_text -> kit_r kit_c]} {
        utl::error FLW 922 "no signal wire RC in $kit_dir/setRC.tcl"
    }
    set_wire_rc -signal -resistance [expr {$changed_net_rc_scale * $kit_r}] \
        -capacitance [expr {$changed_net_rc_scale * $kit_c}]
    estimate_parasitics -placement
    foreach corner $stage_corners {
        read_spef -corner $corner $spef
    }
    if {!$hold_session} {
        # SCAN ENABLE TREE
        # The placement stage builds the scan enable's tree and marks it
        # don't-touch, so that timing repair keeps it whole, and no stage
        # ever repaired its slew: on the final database of run
        # bht_top_20_route the port's BUFx2 drove 188 fF of wire to the
        # tree's 16 upper buffers (1.30 ns at its output, 2.11 ns at the far
        # end), and the clock gates' SE pins read 4.56 ns at SS against the
        # limit of 320 ps, 1,408 pins over in all. The mark is lifted for
        # this slew repair, and set again on the tree with its new buffers
        # before timing repair. Every net of the tree is routed again in the
        # route phase in any case (SCAN-ENABLE NETS there). The resizer
        # passes over nets that case analysis holds constant, as the
        # functional mode's SDC holds scan_en, test_mode and jtag_trst_n,
        # while signoff judges their slew in every mode: with the mark
        # lifted alone, the repair left 1,352 of the 1,371 violations. So
        # the case analysis is lifted for the slew repair as well.
        set scan_enable_tree [scan_enable_tree]
        foreach object $scan_enable_tree {
            $object setDoNotTouch 0
        }
        set held_ports [get_ports {test_mode scan_en jtag_trst_n}]
        unset_case_analysis $held_ports
        set slew_tree_before [sta::max_slew_violation_count]
        repair_design -slew_margin $slew_margin
        set slew_tree_after [sta::max_slew_violation_count]
        set_case_analysis 0 $held_ports
        set scan_enable_tree [scan_enable_tree]
        foreach object $scan_enable_tree {
            $object setDoNotTouch 1
        }
        utl::info FLW 919 "slew repair without case analysis: $slew_tree_before slew violations before, $slew_tree_after after; [llength $scan_enable_tree] cells and nets of the scan enable's tree marked don't-touch"
        # A trial of this repair on the top's first detailed route, without a
        # bound on its passes, had not finished its first pass after 25
        # minutes; the bound is the global-route stage's.
        # The repair removes no buffer: in run bht_top_22_eco's second pass
        # it took out the middle of a chain of repeaters along the die's
        # south edge, which left a net of 330 um behind one BUFx12f (71.7 fF
        # extracted against 17.7 fF before, 447 ps of wire delay), the
        # routed database's worst path at -71.7 ps. With buffer removal
        # skipped, that pass's repair ended at -72.8 ps by its own count,
        # against -219.3 ps with it; that trial was not routed.
        set_kit_dont_use 1
        repair_timing -setup -repair_tns 100 -max_passes 10 -skip_buffer_removal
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

    set after [net_signatures]
    set changed {}
    dict for {name pins} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        lappend changed $name
    }
    set new_cells {}
    foreach inst [$block getInsts] {
        if {![dict exists $masters [$inst getName]]} {
            lappend new_cells [$inst getName]
        }
    }
    utl::info FLW 902 "[llength $changed] of [dict size $after] nets changed by the repair, [llength $new_cells] new cells"
    save_stage $level ${attempt_name}_repair
    set stream [open $new_cells_list w]
    puts -nonewline $stream [join $new_cells "\n"]
    close $stream
    # The list of changed nets is written last: the route phase takes its
    # presence as the sign of a repaired database.
    set stream [open $changed_list w]
    puts -nonewline $stream [join $changed "\n"]
    close $stream
    exit
}

# UNTOUCHED
# A top that needs no repair goes on as the router wrote it, and the route
# phase, finding no list of changed nets, leaves it alone.
if {!$hold_session && $eco_pass == 1} {
    report_cells $level 5_2_eco
    file copy -force [stage_db $level 5_route] [stage_db $level 5_2_eco]
}
