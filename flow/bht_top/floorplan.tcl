source flow/bht_top/setup.tcl

read_kit_lefs {}

# SLICE ABSTRACT
# The global router halves a layer's capacity over any block that
# obstructs the layer below it, to leave room for wide vias down to the
# block's pins: M6 over the whole slice for its M5 obstruction, and M7 over
# its SRAM block for its M6 one. No top wire takes a via down to a slice,
# and over the slices M6 is the top's only layer running east and west, so
# these two obstructions come out of the abstract that the top reads and go
# back as routing blockages over each placed slice (see "SLICE BLOCKAGES"),
# which both routers keep to. Over the SRAM block the M6 blockages are the
# slice's own M6 wires and via pads, listed by the abstract's session, so
# that the top crosses the block on the tracks that they leave: on the
# clock-stage database of commit 03ee0e9 a global route of five overflow
# iterations left 879 of overflow with them, against 1,426 with the whole box
# blocked (runs/bht_top_10_route.rst).
set slice_lef [open $slice_views/bht_slice.lef]
set slice_text [read $slice_lef]
close $slice_lef
set slice_blockages {}
foreach layer {M5 M6} {
    set pattern "\n    LAYER $layer ;\n +RECT +(\[-0-9.\]+) +(\[-0-9.\]+) +(\[-0-9.\]+) +(\[-0-9.\]+) ;\n"
    if {![regexp $pattern $slice_text -> x0 y0 x1 y1] || [regsub -all $pattern $slice_text "\n" slice_text] != 1} {
        utl::error FLW 204 "the slice abstract has no single $layer obstruction"
    }
    lappend slice_blockages $layer $x0 $y0 $x1 $y1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set box_x0 [expr {round($x0 * $dbu)}]
set box_y0 [expr {round($y0 * $dbu)}]
set box_x1 [expr {round($x1 * $dbu)}]
set box_y1 [expr {round($y1 * $dbu)}]
set slice_m6_shapes {}
set shape_file [open $slice_views/bht_slice_m6.txt]
foreach line [split [read $shape_file] \n] {
    if {$line eq {} || [string index $line 0] eq "#"} continue
    if {[llength $line] != 4 || [llength [lsearch -all -not -regexp $line {^-?[0-9]+$}]]} {
        utl::error FLW 206 "unparsed line in the slice's M6 shapes: $line"
    }
    lassign $line sx0 sy0 sx1 sy1
    if {$sx0 < $box_x0 || $sy0 < $box_y0 || $sx1 > $box_x1 || $sy1 > $box_y1} {
        utl::error FLW 207 "a slice M6 shape, $line, lies outside the abstract's M6 obstruction"
    }
    lappend slice_m6_shapes $line
}
close $shape_file
if {![llength $slice_m6_shapes]} {
    utl::error FLW 208 "no slice M6 shape read"
}
file mkdir [level_dir $level]
set slice_route_lef [level_dir $level]/bht_slice_route.lef
set slice_lef [open $slice_route_lef w]
puts -nonewline $slice_lef $slice_text
close $slice_lef
read_lef $slice_route_lef
read_top_liberty {SS}
read_verilog $top_netlist
link_design $level

# DIE
# The die follows the slice outline: two rows of four slices around the
# spine, with the side, column and edge channels between and around them.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set slice_master [[ord::get_db] findMaster bht_slice]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set die_width [expr {2 * $side_channel + $columns * $slice_width + ($columns - 1) * $column_channel}]
set die_height [expr {2 * $edge_channel + 2 * $slice_height + $spine_channel}]
utl::info FLW 201 [format "slice %.3f x %.3f um, die %.3f x %.3f um" $slice_width $slice_height $die_width $die_height]

# The core stops short of the die edge, so that the outer rails and their
# vias to the M7 straps stay inside it.
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $kit_dir/openRoad/make_tracks.tcl

# SLICES
set south_row_y $edge_channel
set north_row_y [expr {$edge_channel + $slice_height + $spine_channel}]
foreach name $slices {
    regexp {(\d+)$} $name -> s
    set column [expr {$s / 2}]
    set x [expr {$side_channel + $column * ($slice_width + $column_channel)}]
    if {$s % 2 == 0} {
        place_macro -macro_name $name -location [list $x $north_row_y] -orientation $north_orient
    } else {
        place_macro -macro_name $name -location [list $x $south_row_y] -orientation $south_orient
    }
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}
check_macros

# SLICE BLOCKAGES
# The M5 obstruction taken out of the abstract, and the slice's M6 shapes in
# place of its M6 one, mirrored with the south row. Rectangles are in
# database units from the slice's origin.
set block [ord::get_db_block]
set m5_box [lmap value [lrange $slice_blockages 1 4] {expr {round($value * $dbu)}}]
set blockage_count 0
foreach name $slices {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    foreach {layer shapes} [list M5 [list $m5_box] M6 $slice_m6_shapes] {
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        foreach shape $shapes {
            lassign $shape x0 y0 x1 y1
            set left [expr {[$box xMin] + $x0}]
            set right [expr {[$box xMin] + $x1}]
            switch [$inst getOrient] {
                R0 {
                    set bottom [expr {[$box yMin] + $y0}]
                    set top [expr {[$box yMin] + $y1}]
                }
                MX {
                    set bottom [expr {[$box yMax] - $y1}]
                    set top [expr {[$box yMax] - $y0}]
                }
                default {
                    utl::error FLW 205 "$name is placed [$inst getOrient]"
                }
            }
            odb::dbObstruction_create $block $tech_layer $left $bottom $right $top
            incr blockage_count
        }
    }
}
utl::info FLW 209 "$blockage_count routing blockages over the slices, [llength $slice_m6_shapes] M6 shapes each"

# ROWS AND TAPS
# A narrow halo keeps the channels' rows clear of the slices' pins.
tapcell -distance 25 -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
    -halo_width_x $slice_halo -halo_width_y $slice_halo

source flow/bht_top/pins.tcl
source flow/bht_top/pdn.tcl

# SCAN FLOPS
source flow/scan/replace.tcl
scan_replace scan_en $scan_keep_out

save_stage $level 2_floorplan
