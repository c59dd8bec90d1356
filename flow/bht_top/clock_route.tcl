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
# segments are kept. After each full route the clock nets' segments are
# replaced by those, read back into the router, so that the parasitics
# estimated from the global route carry the clock routes of the first pass,
# and the clock nets' guides in the database, which the detailed router
# follows, are made from the same segments. The full route still routes the
# clock nets too, so the signals' routes count clock wires, in the places
# that the full route chose for them.

# The nets of every clock network, as the timer finds them once the SDC is
# read.
proc clock_route_net_names {} {
    set names {}
    foreach net [sta::find_all_clk_nets] {
        lappend names [$net getName]
    }
    return [lsort -unique $names]
}

# Routes the clock nets alone and writes their segments to file.
proc route_clocks_alone {file iterations} {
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
    grt::write_segments $file
    foreach net $marked {
        $net clearSpecial
    }
    utl::info FLW 851 "[llength $clock_names] clock nets routed alone, [llength $marked] other nets set aside"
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

# Puts the clock nets' first-pass segments in place of the full route's.
proc replace_clock_routes {clock_file work_dir} {
    set clock_routes [read_segment_file $clock_file]
    set all_file $work_dir/grt_segments.txt
    set new_file $work_dir/grt_segments_clock.txt
    grt::write_segments $all_file
    set routes [read_segment_file $all_file]
    set out [open $new_file w]
    set replaced 0
    dict for {name segs} $routes {
        if {[dict exists $clock_routes $name]} {
            set segs [dict get $clock_routes $name]
            incr replaced
        }
        puts $out $name
        puts $out "("
        puts $out [join $segs "\n"]
        puts $out ")"
    }
    close $out
    if {$replaced != [dict size $clock_routes]} {
        utl::error FLW 854 "[dict size $clock_routes] clock nets were routed alone, but the full route has only $replaced of them"
    }
    grt::read_segments $new_file
    set tile [segment_tile_size $clock_routes]
    set block [ord::get_db_block]
    dict for {name segs} $clock_routes {
        guides_from_segments [$block findNet $name] $segs $tile
    }
    file delete $all_file $new_file
    utl::info FLW 853 "$replaced clock nets keep their first-pass routes"
    return $replaced
}
