# Cell area and pin density over a placed database, in square bins.
#
#     DB=build/bht_top/3_place.odb BIN=5 OUT=pin_density.txt openroad -no_init -exit scripts/pin_density.tcl
#
# Each standard cell with a signal pin (a pin on a net that is not a supply
# net) counts in the bin that holds its centre, with its signal pins; fill,
# decap and tap cells are left out. A bin's free area is its area
# less what the hardened blocks cover; bins of under 20 um2 free are left out
# of the counts, since a few cells at a block's edge read there as a crowd.
# Writes the cell area over the core and over the core outside the blocks, the
# number of bins over 16 to 24 signal pins per um2, and the 30 bins of the
# highest pin density with the three names that hold most of each one's cell
# area (the first part of a flattened name, or a register's base name).
# Stops on a database without standard cells.

foreach name {DB BIN OUT} {
    if {![info exists ::env($name)]} {
        puts stderr "pin_density.tcl: set $name"
        exit 2
    }
}
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set bin [expr {int($::env(BIN) * $dbu)}]
set um2 [expr {double($dbu) * $dbu}]

set cell_area 0.0
set block_area 0.0
set blocks {}
array set area {}
array set pins {}
array set names {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set a [expr {double([$box getDX]) * [$box getDY]}]
    if {[$master isBlock]} {
        set block_area [expr {$block_area + $a}]
        lappend blocks $box
        continue
    }
    set key "[expr {([$box xMin] + [$box xMax]) / 2 / $bin}],[expr {([$box yMin] + [$box yMax]) / 2 / $bin}]"
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            incr count
        }
    }
    # Fill, decap and tap cells have no signal pin and are left out.
    if {$count == 0} continue
    set cell_area [expr {$cell_area + $a}]
    set name [lindex [split [$inst getName] .] 0]
    regsub {\\?\[.*$} $name {} name
    regsub {_reg$} $name {} name
    foreach {array value} [list area $a pins $count] {
        set ${array}($key) [expr {[info exists ${array}($key)] ? [set ${array}($key)] + $value : $value}]
    }
    set names($key|$name) [expr {[info exists names($key|$name)] ? $names($key|$name) + $a : $a}]
}
if {$cell_area == 0.0} {
    puts stderr "pin_density.tcl: no standard cell in $::env(DB)"
    exit 1
}

set rows {}
foreach key [array names area] {
    lassign [split $key ,] bx by
    set x0 [expr {$bx * $bin}]
    set y0 [expr {$by * $bin}]
    set free [expr {double($bin) * $bin}]
    foreach box $blocks {
        set dx [expr {min($x0 + $bin, [$box xMax]) - max($x0, [$box xMin])}]
        set dy [expr {min($y0 + $bin, [$box yMax]) - max($y0, [$box yMin])}]
        if {$dx > 0 && $dy > 0} {
            set free [expr {$free - double($dx) * $dy}]
        }
    }
    if {$free / $um2 < 20.0} continue
    lappend rows [list $key [expr {$area($key) / $free}] [expr {$pins($key) / ($free / $um2)}]]
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set out [open $::env(OUT) w]
puts $out "database $::env(DB), bins of $::env(BIN) um"
puts $out [format "cell area %.0f um2; core %.0f um2, %.1f%% with the blocks; %.1f%% of the core outside the blocks" \
    [expr {$cell_area / $um2}] [expr {$core_area / $um2}] [expr {100 * ($cell_area + $block_area) / $core_area}] \
    [expr {100 * $cell_area / ($core_area - $block_area)}]]
set counts {}
foreach limit {16 18 20 22 24} {
    set count 0
    foreach row $rows {
        if {[lindex $row 2] > $limit} {
            incr count
        }
    }
    lappend counts "over $limit: $count"
}
puts $out "bins by signal pins per um2: [join $counts {, }]"
puts $out [format "%7s %7s %8s %8s  %s" x_um y_um density pins/um2 "most of the cell area"]
foreach row [lrange [lsort -real -decreasing -index 2 $rows] 0 29] {
    lassign $row key density pin_density
    lassign [split $key ,] bx by
    set parts {}
    foreach entry [array names names "$key|*"] {
        lappend parts [list [lindex [split $entry |] 1] $names($entry)]
    }
    set text {}
    foreach part [lrange [lsort -real -decreasing -index 1 $parts] 0 2] {
        lappend text [format "%s %.0f%%" [lindex $part 0] [expr {100 * [lindex $part 1] / $area($key)}]]
    }
    puts $out [format "%7.1f %7.1f %8.2f %8.2f  %s" [expr {$bx * $::env(BIN)}] [expr {$by * $::env(BIN)}] \
        $density $pin_density [join $text {, }]]
}
close $out
