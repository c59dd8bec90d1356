# The core clock enters at the south-west corner, rises in the west channel
# to the spine and runs east along it. From the spine's centre it splits to
# two branch points and then to one tap per column, so that every tap sees
# the same length of trunk. Each tap drives its column's two slice clock pins
# and one root buffer for the top's registers near it. Trunk and root
# buffers are placed here and fixed; the tree below each root is built later.
set trunk_cell BUFx12f_ASAP7_75t_L
set tap_cell BUFx16f_ASAP7_75t_L
# Each trunk buffer costs about 30 ps at SS, more than the wire it saves: a
# step of 120 um in place of 60 um took the mean clk insertion of the top's
# registers from 595.9 to 547.2 ps at SS (runs bht_top_5_cts, bht_top_6_grt).
set trunk_step 120.0

proc to_dbu {value} {
    global dbu
    return [expr {int(round($value * $dbu))}]
}

# A clock cell on the first free sites of the row that holds (x, y).
proc place_clock_cell {inst x y} {
    set block [ord::get_db_block]
    set master [$inst getMaster]
    set width [$master getWidth]
    set want_x [to_dbu $x]
    set want_y [to_dbu $y]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$want_y < [$box yMin] || $want_y >= [$box yMax]} continue
        if {$want_x < [$box xMin] || $want_x + $width > [$box xMax]} continue
        set site [$row getSpacing]
        set cell_x [expr {[$box xMin] + (($want_x - [$box xMin]) / $site) * $site}]
        set cell_y [$box yMin]
        set moved 1
        while {$moved} {
            set moved 0
            foreach other [$block getInsts] {
                if {![$other isPlaced] || $other eq $inst} continue
                set other_box [$other getBBox]
                if {[$other_box yMin] >= $cell_y + [$master getHeight] || [$other_box yMax] <= $cell_y} continue
                if {[$other_box xMin] >= $cell_x + $width || [$other_box xMax] <= $cell_x} continue
                set cell_x [expr {[$box xMin] + (([$other_box xMax] - [$box xMin] + $site - 1) / $site) * $site}]
                set moved 1
            }
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $cell_x $cell_y
        $inst setPlacementStatus FIRM
        return
    }
    utl::error FLW 301 "no row holds clock cell [$inst getName] at ($x, $y)"
}

# A buffer driven by net from, placed at (x, y), driving a new net; returns that net.
# The net takes the buffer's name with _y added, because a Verilog netlist
# can't hold a net and an instance of one name.
proc add_clock_buffer {from cell name x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set net [odb::dbNet_create $block ${name}_y]
    $net setSigType CLOCK
    [$inst findITerm A] connect $from
    [$inst findITerm Y] connect $net
    place_clock_cell $inst $x $y
    return $net
}

# Buffers every trunk_step along a straight run that ends at (x1, y1).
proc add_trunk_run {from name x0 y0 x1 y1} {
    global trunk_cell trunk_step
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set steps [expr {max(1, int(ceil($length / $trunk_step)))}]
    set net $from
    for {set k 1} {$k <= $steps} {incr k} {
        set x [expr {$x0 + ($x1 - $x0) * $k / double($steps)}]
        set y [expr {$y0 + ($y1 - $y0) * $k / double($steps)}]
        set net [add_clock_buffer $net $trunk_cell ${name}_$k $x $y]
    }
    return $net
}

# GEOMETRY
set block [ord::get_db_block]
set west_x [expr {[[[$block findInst u_slice_0] getBBox] xMin] / double($dbu) / 2}]
set spine_y [expr {([[[$block findInst u_slice_1] getBBox] yMax] + [[[$block findInst u_slice_0] getBBox] yMin]) / 2.0 / $dbu}]
set tap_x {}
for {set column 0} {$column < $columns} {incr column} {
    set box [[$block findInst u_slice_[expr {2 * $column}]] getBBox]
    lappend tap_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
set centre_x [expr {([lindex $tap_x 0] + [lindex $tap_x end]) / 2}]
set west_branch_x [expr {([lindex $tap_x 0] + [lindex $tap_x 1]) / 2}]
set east_branch_x [expr {([lindex $tap_x 2] + [lindex $tap_x 3]) / 2}]

# TRUNK
set clock_net [[$block findBTerm clk] getNet]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set sinks [$clock_net getITerms]

set root_y [expr {[[$block getCoreArea] yMin] / double($dbu) + 0.1}]
set net [add_clock_buffer $clock_net $trunk_cell clk_trunk_root $pin_x $root_y]
set net [add_trunk_run $net clk_trunk_west $west_x $root_y $west_x $spine_y]
set net [add_trunk_run $net clk_trunk_spine $west_x $spine_y $centre_x $spine_y]
set west_branch [add_trunk_run $net clk_trunk_branch_0 $centre_x $spine_y $west_branch_x $spine_y]
set east_branch [add_trunk_run $net clk_trunk_branch_1 $centre_x $spine_y $east_branch_x $spine_y]

set tap_nets {}
set register_nets {}
foreach column {0 1 2 3} branch [list $west_branch $west_branch $east_branch $east_branch] branch_x [list $west_branch_x $west_branch_x $east_branch_x $east_branch_x] {
    set x [lindex $tap_x $column]
    set net [add_trunk_run $branch clk_trunk_column_$column $branch_x $spine_y $x $spine_y]
    set tap [add_clock_buffer $net $tap_cell clk_tap_$column $x $spine_y]
    lappend tap_nets $tap
    lappend register_nets [add_clock_buffer $tap $tap_cell clk_registers_$column $x $spine_y]
}

global_connect

# The slices go to their column's tap at once. The registers stay on the
# port's net until placement shows which root is nearest.
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {![regexp {^u_slice_(\d+)$} [$inst getName] -> s]} continue
    $iterm disconnect
    $iterm connect [lindex $tap_nets [expr {$s / 2}]]
}

# Latest arrival of a rising clock edge at a pin, once timing is updated
proc latest_arrival {pin_name} {
    set latest ""
    set paths [[lindex [[sta::find_pin $pin_name] vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set arrival [[$paths next] arrival]
        if {$latest eq "" || $arrival > $latest} {
            set latest $arrival
        }
    }
    $paths finish
    return $latest
}

utl::info FLW 302 [format "clock trunk: taps at x %s um on the spine at y %.1f um" [join [lmap x $tap_x {format %.1f $x}] ", "] $spine_y]
