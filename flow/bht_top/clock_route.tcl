# CLOCK ROUTES FIRST
# The global router treats clock nets as any other net, so in a congested
# region it detours them as it detours signals, and each route of the top
# gives the trees different delays. On the lane fences' clock stage the
# trunk's nets left the spine for the south row's slices in up to 75 pieces,
# and after the global-route stage's repair and second route the response
# lanes' launch clock read 79 ps later than after its first route, while
# their capture clocks moved by 14 ps (runs/bht_top_11_route.rst).
#
# So the clock nets are routed first, alone: every other signal net is
# marked special for that route, which the global router then skips. Their
# segments and their estimated parasitics (one SPEF a corner) are kept.
# After each full route, the parasitics estimated from it are written out,
# each clock net's are replaced by those of the first pass, and the merged
# SPEF is read back, so that timing sees the clock routes of the first pass
# and the full route's own routes for everything else. The router's own
# state stays that of the full route, so that the repairs that follow can
# route the nets that they change incrementally; the nets that they change
# are estimated again from those routes. Once the stage's last route is
# done, the clock nets' guides in the database, which the detailed router
# follows, are made from the first pass's segments. The full route still
# routes the clock nets too, so the signals' routes count clock wire, in
# the places that the full route chose for it.
#
# Reading the first pass's segments back into the router instead
# (grt::read_segments) set its nets up again, and an incremental repair
# after it stopped with GRT-0228 when an edge's usage count wrapped below
# zero (runs/bht_top_11_route.rst).

# The nets of every clock network, as the timer finds them once the SDC is
# read.
proc clock_route_net_names {} {
    set names {}
    foreach net [sta::find_all_clk_nets] {
        lappend names [$net getName]
    }
    return [lsort -unique $names]
}

# Routes the clock nets alone, and writes their segments to
# ${prefix}_segments.txt and their parasitics to ${prefix}_CORNER.spef.
proc route_clocks_alone {prefix iterations} {
    set block [ord::get_db_block]
    set clock_names [clock_route_net_names]
    set clock_set [dict create]
    foreach name $clock_names {
        dict set clock_set $name 1
    }
    set marked {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        if {[dict exists $clock_set [$net getName]]} continue
        $net setSpecial
        lappend marked $net
    }
    global_route -allow_congestion -congestion_iterations $iterations
    grt::write_segments ${prefix}_segments.txt
    estimate_parasitics -global_routing -spef_file ${prefix}.spef
    foreach net $marked {
        $net clearSpecial
    }
    utl::info FLW 851 "[llength $clock_names] clock nets routed alone, [llength $marked] other nets set aside"
}

# The D_NET sections of a SPEF file by net name.
proc spef_nets {file} {
    set in [open $file]
    set nets [dict create]
    set name {}
    set text {}
    while {[gets $in line] >= 0} {
        if {[regexp {^\*D_NET\s+(\S+)} $line -> net]} {
            set name $net
            set text {}
        }
        if {$name ne ""} {
            append text $line "\n"
            if {[string match {\*END*} $line]} {
                dict set nets $name $text
                set name {}
            }
        }
    }
    close $in
    return $nets
}

# After a full route: its estimated parasitics with each clock net's taken
# from the first pass, but for the nets named in the dict skip, read back
# corner by corner. Returns how many nets were replaced in each corner.
proc use_clock_parasitics {prefix work_dir corners {skip {}}} {
    set full $work_dir/grt_full
    estimate_parasitics -global_routing -spef_file $full.spef
    foreach corner $corners {
        set clock_nets [spef_nets ${prefix}_$corner.spef]
        foreach name [dict keys $skip] {
            dict unset clock_nets $name
        }
        set in [open ${full}_$corner.spef]
        set merged $work_dir/grt_merged_$corner.spef
        set out [open $merged w]
        set replaced 0
        set skipping 0
        while {[gets $in line] >= 0} {
            if {[regexp {^\*D_NET\s+(\S+)} $line -> net] && [dict exists $clock_nets $net]} {
                puts -nonewline $out [dict get $clock_nets $net]
                incr replaced
                set skipping 1
                continue
            }
            if {$skipping} {
                if {[string match {\*END*} $line]} {
                    set skipping 0
                }
                continue
            }
            puts $out $line
        }
        close $in
        close $out
        if {$replaced != [dict size $clock_nets]} {
            utl::error FLW 854 "[dict size $clock_nets] clock nets were routed alone, but the full route's $corner parasitics hold only $replaced of them"
        }
        read_spef -corner $corner $merged
        file delete ${full}_$corner.spef $merged
    }
    utl::info FLW 853 "$replaced clock nets timed on their first-pass routes"
    return $replaced
}

# Reads a segment file into a dict: net name -> list of segment lines.
proc read_segment_file {file} {
    set in [open $file]
    set routes [dict create]
    set name {}
    set segs {}
    while {[gets $in line] >= 0} {
        if {$line eq "("} continue
        if {$line eq ")"} {
            dict set routes $name $segs
            set segs {}
            continue
        }
        if {[llength [split $line " "]] == 1} {
            set name $line
            continue
        }
        lappend segs $line
    }
    close $in
    return $routes
}

# The database guides of a net from its segments, as the global router
# makes them: a cell-sized box around each segment, a via on its lower
# layer with the upper one as its via layer, and the guides at the pin
# layer marked as reaching a pin.
proc guides_from_segments {net segments tile} {
    set tech [ord::get_db_tech]
    set half [expr {$tile / 2}]
    $net clearGuides
    foreach line $segments {
        lassign [split $line " "] x0 y0 l0 x1 y1 l1
        set box [odb::Rect x [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
            [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]]
        set layer0 [$tech findLayer $l0]
        set layer1 [$tech findLayer $l1]
        if {[$layer0 getRoutingLevel] > [$layer1 getRoutingLevel]} {
            lassign [list $layer1 $layer0] layer0 layer1
        }
        set guide [odb::dbGuide_create $net $layer0 $layer1 $box 0]
        if {[$layer0 getRoutingLevel] == 1} {
            $guide setIsConnectedToTerm 1
        }
    }
}

# The global-route cell size: the smallest nonzero length of a wire segment.
proc segment_tile_size {routes} {
    set tile 0
    dict for {name segs} $routes {
        foreach line $segs {
            lassign [split $line " "] x0 y0 l0 x1 y1 l1
            if {$l0 ne $l1} continue
            set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            if {$step > 0 && ($tile == 0 || $step < $tile)} {
                set tile $step
            }
        }
    }
    if {$tile == 0} {
        utl::error FLW 852 "no global-route wire segment gives the cell size"
    }
    return $tile
}

# The clock nets' guides in the database from the first pass's segments,
# but for the nets named in the dict skip.
proc use_clock_guides {prefix {skip {}}} {
    set clock_routes [read_segment_file ${prefix}_segments.txt]
    foreach name [dict keys $skip] {
        dict unset clock_routes $name
    }
    set tile [segment_tile_size $clock_routes]
    set block [ord::get_db_block]
    dict for {name segs} $clock_routes {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            utl::error FLW 855 "clock net $name of the first pass is gone"
        }
        guides_from_segments $net $segs $tile
    }
    utl::info FLW 856 "[dict size $clock_routes] clock nets take their first-pass guides"
}
