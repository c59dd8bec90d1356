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
# which both routers keep to.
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
# The obstructions taken out of the abstract, mirrored with the south row.
set block [ord::get_db_block]
foreach name $slices {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    foreach {layer x0 y0 x1 y1} $slice_blockages {
        set left [expr {[$box xMin] + round($x0 * $dbu)}]
        set right [expr {[$box xMin] + round($x1 * $dbu)}]
        switch [$inst getOrient] {
            R0 {
                set bottom [expr {[$box yMin] + round($y0 * $dbu)}]
                set top [expr {[$box yMin] + round($y1 * $dbu)}]
            }
            MX {
                set bottom [expr {[$box yMax] - round($y1 * $dbu)}]
                set top [expr {[$box yMax] - round($y0 * $dbu)}]
            }
            default {
                utl::error FLW 205 "$name is placed [$inst getOrient]"
            }
        }
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $left $bottom $right $top
    }
}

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
