# ABSTRACT
# The LEF keeps the slice's M6 supply pins, which the top's M7 straps join.
# The slice's own signals and clocks use M6 only over its SRAM block (see
# "ROUTING" in flow/bht_slice/setup.tcl), so the LEF obstructs M6 there alone
# and the top routes across the rest of the slice on M6 between the straps.
# A signal or clock wire or via of the slice on M6 outside that box stops
# this script, since the top would then route over it.
source flow/lib/setup.tcl
source flow/bht_slice/setup.tcl
set_thread_count 4

set views_dir $::env(SLICE_VIEWS)
file mkdir $views_dir
read_db $::env(SLICE_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# The database's own DEF, in a scratch file, gives every routed shape by layer.
set dbu [$tech getDbUnitsPerMicron]
lassign [free_layer_box $block] x0 y0 x1 y1
set box_x0 [expr {int(round($x0 * $dbu))}]
set box_y0 [expr {int(round($y0 * $dbu))}]
set box_x1 [expr {int(round($x1 * $dbu))}]
set box_y1 [expr {int(round($y1 * $dbu))}]
set def_file $views_dir/bht_slice_check.def
write_def $def_file
set free_vias {}
foreach via [$tech getVias] {
    if {[[$via getTopLayer] getName] eq $free_layer || [[$via getBottomLayer] getName] eq $free_layer} {
        lappend free_vias [$via getName]
    }
}
# Half the free layer's width, half its default via's pad in x, and the
# extra spacing of the tree's non-default rule, in database units.
set free_tech_layer [$tech findLayer $free_layer]
set free_half_width [expr {[$free_tech_layer getWidth] / 2}]
set free_ndr_extra [expr {[$free_tech_layer getSpacing]}]
set free_pad_half_x $free_half_width
foreach via $free_vias {
    foreach vbox [[$tech findVia $via] getBoxes] {
        if {[[$vbox getTechLayer] getName] eq $free_layer} {
            set free_pad_half_x [expr {max($free_pad_half_x, [$vbox xMax], -[$vbox xMin])}]
        }
    }
}
set free_shapes {}
set ndr 0
set shapes 0
set in_nets 0
set def [open $def_file]
while {[gets $def line] >= 0} {
    if {[regexp {^NETS } $line]} {
        set in_nets 1
        continue
    }
    if {[regexp {^END NETS} $line]} {
        break
    }
    if {!$in_nets} continue
    # A route statement names its layer and then points, a via at the last
    # point; a point repeats a coordinate with '*'.
    if {[regexp {^\s*-\s} $line]} {
        set ndr 0
    }
    if {[regexp {NONDEFAULTRULE} $line]} {
        set ndr 1
    }
    if {![regexp {(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)\s+(.*)$} $line -> layer rest]} continue
    set on_free [expr {$layer eq $free_layer}]
    set via {}
    foreach token $rest {
        if {$token in $free_vias} {
            set via $token
        }
    }
    if {!$on_free && $via eq {}} continue
    # A patch, RECT ( dx0 dy0 dx1 dy1 ), counts from the point before it.
    set patch {}
    if {[regexp {RECT\s*\(\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*\)} $rest -> dx0 dy0 dx1 dy1]} {
        set patch [list $dx0 $dy0 $dx1 $dy1]
        regsub {RECT\s*\([^)]*\)} $rest {} rest
    }
    set points {}
    set x {}
    set y {}
    foreach {all px py} [regexp -all -inline {\(\s*(\S+)\s+(\S+)[^)]*\)} $rest] {
        if {$px ne "*"} { set x $px }
        if {$py ne "*"} { set y $py }
        lappend points [list $x $y]
    }
    if {[llength $patch] && [llength $points]} {
        lassign [lindex $points end] x y
        lassign $patch dx0 dy0 dx1 dy1
        lappend points [list [expr {$x + $dx0}] [expr {$y + $dy0}]] [list [expr {$x + $dx1}] [expr {$y + $dy1}]]
    }
    # The free layer's metal of each statement, as rectangles for the top's
    # router: a wire from end to end, widened by the via pads at its ends
    # (and by a non-default rule's extra spacing), a patch, and a via's pad.
    if {$on_free} {
        set half [expr {$free_half_width + ($ndr ? $free_ndr_extra : 0)}]
        set pad [expr {max($half, $free_pad_half_x + ($ndr ? $free_ndr_extra : 0))}]
        if {[llength $patch]} {
            lassign [lindex $points end-2] px py
            lappend free_shapes [list [expr {$px + $dx0}] [expr {$py + $dy0}] [expr {$px + $dx1}] [expr {$py + $dy1}]]
        } elseif {[llength $points] >= 2} {
            foreach p0 [lrange $points 0 end-1] p1 [lrange $points 1 end] {
                lassign $p0 ax ay
                lassign $p1 bx by
                lappend free_shapes [list [expr {min($ax, $bx) - $pad}] [expr {min($ay, $by) - $half}] \
                    [expr {max($ax, $bx) + $pad}] [expr {max($ay, $by) + $half}]]
            }
        }
    }
    if {$via ne {}} {
        lassign [lindex $points end] vx vy
        foreach vbox [[$tech findVia $via] getBoxes] {
            if {[[$vbox getTechLayer] getName] ne $free_layer} continue
            set extra [expr {$ndr ? $free_ndr_extra : 0}]
            lappend free_shapes [list [expr {$vx + [$vbox xMin] - $extra}] [expr {$vy + [$vbox yMin] - $extra}] \
                [expr {$vx + [$vbox xMax] + $extra}] [expr {$vy + [$vbox yMax] + $extra}]]
        }
    }
    # A wire on the free layer counts at every point, a via to it at its own.
    if {!$on_free} {
        set points [lrange $points end end]
    }
    foreach point $points {
        lassign $point x y
        if {$x < $box_x0 || $x > $box_x1 || $y < $box_y0 || $y > $box_y1} {
            incr shapes
            break
        }
    }
}
close $def
file delete $def_file
if {!$in_nets} {
    utl::error FLW 1101 "the slice's DEF has no NETS section"
}
if {$shapes} {
    utl::error FLW 1102 "$shapes signal or clock wires or vias of the slice lie on $free_layer outside $x0 $y0 $x1 $y1 um, where the top routes"
}
utl::info FLW 1103 "no signal or clock wire or via of the slice on $free_layer outside $x0 $y0 $x1 $y1 um"

# The slice's own metal on the free layer over the SRAM block, one rectangle
# a line in database units from the slice's origin. The top's router keeps
# to these shapes rather than to the whole box, so that the top crosses the
# block on the free layer's empty tracks (generated here; see "SLICE
# BLOCKAGES" in flow/bht_top/floorplan.tcl).
if {![llength $free_shapes]} {
    utl::error FLW 1108 "no shape of the slice on $free_layer"
}
set shape_file [open $views_dir/bht_slice_m6.txt w]
puts $shape_file "# Generated by flow/bht_top/slice_views.tcl: the slice's $free_layer metal over its SRAM block, x0 y0 x1 y1 in database units"
foreach shape $free_shapes {
    puts $shape_file $shape
}
close $shape_file
utl::info FLW 1109 "[llength $free_shapes] shapes of the slice on $free_layer written"

# The abstract obstructs every layer that the slice uses, and then its
# obstruction on the free layer shrinks to the box over the SRAM block.
# The floorplan's M6 obstructions span the die, and would widen every layer's
# obstruction to it; they go from this session alone before the abstract is
# written, so that the obstructions follow the slice's own shapes.
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
set lef_file $views_dir/bht_slice.lef
write_abstract_lef -bloat_occupied_layers $lef_file
set lef [open $lef_file]
set text [read $lef]
close $lef
set pattern "\n    LAYER $free_layer ;\n( +RECT\[^\n\]*\n)+"
set replacement [format "\n    LAYER %s ;\n     RECT  %.3f %.3f %.3f %.3f ;\n" $free_layer $x0 $y0 $x1 $y1]
set removed [regsub -all $pattern $text $replacement text]
if {$removed != 1} {
    utl::error FLW 1104 "expected one $free_layer obstruction in the abstract, found $removed"
}
set lef [open $lef_file w]
puts -nonewline $lef $text
close $lef
utl::info FLW 1105 "abstract written with $free_layer obstructed over the SRAM block alone"
