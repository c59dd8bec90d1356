source flow/lib/setup.tcl
source flow/lib/stage.tcl
source flow/bht_slice/setup.tcl

read_kit_lefs $macros
read_kit_liberty {SS} $macros
read_verilog [level_dir $level]/1_synth.v
link_design $level
set_kit_rc
read_constraints $flow_sdc

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc master_area {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# OUTLINE
# Scan adds the SDFH twin of every flop and one lockup latch a chain, known
# exactly here.
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    set name [$master getName]
    if {[string match DFFHQN* $name]} {
        set twin [$db findMaster [string map {DFFHQN SDFH} $name]]
        set scan_area [expr {$scan_area + [master_area $twin] - [master_area $master]}]
    }
}
set latch_area [expr {$scan_chains * [master_area [$db findMaster DLLx1_ASAP7_75t_L]]}]
set final_cell_area [expr {($cell_area + $scan_area + $latch_area) * (1.0 + $route_growth)}]

# Taps stand every 25 um along each row, and one ends each row.
set tap_width [microns [[$db findMaster $kit_tap_cell] getWidth]]
set row_length [expr {sqrt($aspect_ratio * ($final_cell_area + $macro_area) / $utilization)}]
set tap_share [expr {$tap_width / 25.0 + 2.0 * $tap_width / $row_length}]
set core_area [expr {($final_cell_area + $macro_area) / ($utilization - $tap_share)}]

# The die height h solves (a h - 2m)(h - 2m) = core area, for aspect ratio a
# and edge margin m. It is rounded to the nearest whole number of 0.54 um
# steps, so that both sides of the 3:2 outline fall on the row and site grids
# and the routed utilization lands within a third of a point of the target.
set m $edge_margin
set a $aspect_ratio
set height [expr {(2.0 * $m * (1.0 + $a) + sqrt(pow(2.0 * $m * (1.0 + $a), 2) - 4.0 * $a * (4.0 * $m * $m - $core_area))) / (2.0 * $a)}]
set step 0.54
set height [expr {round($height / $step) * $step}]
set width [expr {$a * $height}]
utl::info FLW 1 [format "cells %.0f um2, scan %.0f, macros %.0f, taps %.1f%% of the core" \
    $cell_area [expr {$scan_area + $latch_area}] $macro_area [expr {100.0 * $tap_share}]]
utl::info FLW 2 [format "die %.2f x %.2f um for %.0f um2 of core" $width $height $core_area]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $width $height] \
    -core_area [list $edge_margin $edge_margin [expr {$width - $edge_margin}] [expr {$height - $edge_margin}]]
source $kit_dir/openRoad/make_tracks.tcl
set_level_layers

# SRAMS
# Four SRAMs stand upright against the north core edge, each pair back to
# back (R0 with its pins west, MY with its pins east). The pairs part by a
# channel that both inner pin sides face, and the outer pin sides face the
# open rows west and east of the block.
set rams [lsort [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match *u_ram [$inst getName]]} continue
    $inst getName
}]]
if {[llength $rams] != 4} {
    utl::error FLW 3 "expected four SRAMs named *u_ram, found [llength $rams]"
}
set ram_master [[$block findInst [lindex $rams 0]] getMaster]
set ram_width [microns [$ram_master getWidth]]
set ram_height [microns [$ram_master getHeight]]

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_x1 [microns [$core xMax]]
set core_y0 [microns [$core yMin]]
set core_y1 [microns [$core yMax]]
set block_width [expr {4.0 * $ram_width + $sram_channel}]
set site 0.054
set ram_x [expr {round(($core_x0 + $core_x1 - $block_width) / 2.0 / $site) * $site}]
set row 0.27
set ram_y [expr {$core_y0 + floor(($core_y1 - $ram_height - $core_y0) / $row) * $row}]
set offsets [list 0.0 $ram_width [expr {2.0 * $ram_width + $sram_channel}] [expr {3.0 * $ram_width + $sram_channel}]]
foreach ram $rams offset $offsets orientation {R0 MY R0 MY} {
    place_macro -macro_name $ram -location [list [expr {$ram_x + $offset}] $ram_y] -orientation $orientation
    [$block findInst $ram] setPlacementStatus FIRM
}

# The channel is kept for the SRAMs' hold buffers: global placement fills it
# with logic otherwise, and its mouth congests.
set channel_x0 [expr {$ram_x + 2.0 * $ram_width + $sram_halo}]
set channel_x1 [expr {$ram_x + 2.0 * $ram_width + $sram_channel - $sram_halo}]
set blockage [odb::dbBlockage_create $block \
    [expr {round($channel_x0 * $dbu)}] [expr {round($ram_y * $dbu)}] \
    [expr {round($channel_x1 * $dbu)}] [expr {round($core_y1 * $dbu)}]]
$blockage setSoft

# PINS
# The spine edge is south and the far edge north. Along the spine, west to
# east: requests, clock and reset, configuration and status, BIST. Scan pin
# pair k sits over the middle of the eighth of the slice that chain k covers.
# Along the far edge, responses and grants lead west to the response egress,
# memory requests and deallocations east to the memory egress.
proc pin_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched [lmap port [get_ports $pattern] {get_full_name $port}]
        lappend names {*}[lsort -dictionary $matched]
    }
    return $names
}

proc edge_span {edge from to} {
    global width
    return [format "%s:%.2f-%.2f" $edge [expr {$from * $width}] [expr {$to * $width}]]
}

foreach {patterns edge from to} [list \
    {req_valid req_data* req_credit}  $spine_edge 0.03 0.42 \
    {clk rst_n scan_en test_mode}     $spine_edge 0.44 0.52 \
    {cfg_* sts_*}                     $spine_edge 0.54 0.70 \
    {bist_*}                          $spine_edge 0.72 0.97 \
    {rsp_valid rsp_data* rsp_credit}  $far_edge   0.03 0.24 \
    {gnt_valid gnt_data* gnt_credit}  $far_edge   0.26 0.44 \
    {mem_valid mem_data* mem_credit}  $far_edge   0.46 0.80 \
    {dealloc0_* dealloc1_*}           $far_edge   0.82 0.97 \
] {
    set_io_pin_constraint -pin_names [pin_names $patterns] -region [edge_span $edge $from $to] -group -order
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set_io_pin_constraint -pin_names [list scan_in\[$chain\] scan_out\[$chain\]] \
        -region [edge_span $spine_edge [expr {($chain + 0.40) / $scan_chains}] [expr {($chain + 0.60) / $scan_chains}]]
}
place_pins -hor_layers M4 -ver_layers $pin_layers -exclude left:* -exclude right:* -min_distance_in_tracks -min_distance 2

# SCAN FLOPS
source flow/scan/replace.tcl
scan_replace scan_en $scan_keep_out

# TAPS
set ::env(TAP_CELL_NAME) $kit_tap_cell
set ::env(MACRO_ROWS_HALO_X) $sram_halo
set ::env(MACRO_ROWS_HALO_Y) $sram_halo
source $kit_dir/openRoad/tapcell.tcl

# POWER
source flow/bht_slice/pdn.tcl

# M6 outside the SRAM block is left to the supply straps and to the top, and
# is obstructed for every later stage's wires (see "ROUTING" in setup.tcl).
obstruct_free_layer [ord::get_db_block]

check_macros
check_supply $supply_nets 1
report_design_area
save_stage $level 2_floorplan
