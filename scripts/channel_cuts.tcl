# Writes, for every signal and clock net of a placed top, the centre of each
# of its pins, for scripts/channel_cuts.py. Reads the database that TOP_DB
# names and writes the file that CUTS_OUT names.
source flow/bht_top/setup.tcl
read_db $::env(TOP_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set out [open $::env(CUTS_OUT) w]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $out [format "block %s %.3f %.3f %.3f %.3f" [$inst getName] \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set points {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set box [expr {[[$inst getMaster] isBlock] ? [$iterm getBBox] : [$inst getBBox]}]
        lappend points [format "%.3f,%.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [format "%.3f,%.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    if {[llength $points] > 1} {
        puts $out "net [join $points { }]"
    }
}
close $out
