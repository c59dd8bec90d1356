proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_name $port]
    }
    return $names
}

proc slice_bounds {name} {
    global dbu
    set box [[[ord::get_db_block] findInst $name] getBBox]
    return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

proc span {low high} {
    return [format "%.3f-%.3f" $low $high]
}

set spine_low [lindex [slice_bounds u_slice_1] 3]
set spine_high [lindex [slice_bounds u_slice_0] 1]

# CLOCK AND RESET
# The clock comes from the mesh stop's clock spine at the south-west corner.
set_io_pin_constraint -pin_names {clk rst_n} -region bottom:[span 1 [expr {$side_channel - 1}]]

# MESH STOP, WEST
# Requests enter at the spine's west end, next to the ingress; responses
# leave above and below them from the egress in the west channel. The
# request pins reach 40 um past the spine on each side, beside the slices'
# halves that have M6 free over them, so that their wires need not all turn
# into the spine at the die's edge: with 18 um, a global route with five
# overflow iterations a round left 9,358 of overflow, and 8,762 with 40 um
# (runs/bht_top_8_grt.rst).
set request_margin 40.0
set_io_pin_constraint -pin_names [port_names mesh_req*] \
    -region left:[span [expr {$spine_low - $request_margin}] [expr {$spine_high + $request_margin}]]
set_io_pin_constraint -pin_names [port_names mesh_rsp0_*] \
    -region left:[span [expr {$spine_high + $request_margin}] [expr {$die_height - 1}]]
set_io_pin_constraint -pin_names [port_names mesh_rsp1_*] \
    -region left:[span 1 [expr {$spine_low - $request_margin}]]

# MEMORY PIPELINE, EAST
# Each row's memory requests leave on its own half, and the deallocations
# enter at the spine's east end.
set dealloc_margin 12.0
set_io_pin_constraint -pin_names [port_names mem_req0_*] \
    -region right:[span [expr {$spine_high + $dealloc_margin}] [expr {$die_height - 1}]]
set_io_pin_constraint -pin_names [port_names mem_req1_*] \
    -region right:[span 1 [expr {$spine_low - $dealloc_margin}]]
set_io_pin_constraint -pin_names [port_names mem_dealloc*] \
    -region right:[span [expr {$spine_low - $dealloc_margin}] [expr {$spine_high + $dealloc_margin}]]

# AXI4-LITE, TAP AND SCAN, SOUTH
# These spread under slices 3 and 5 and rise to the spine on M7 over them,
# because one channel has too few M7 tracks for all of them.
set south_ports [port_names {axi_* jtag_* scan_* test_mode}]
set_io_pin_constraint -pin_names $south_ports \
    -region bottom:[span [lindex [slice_bounds u_slice_3] 0] [lindex [slice_bounds u_slice_5] 2]]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.2
