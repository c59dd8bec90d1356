source flow/bht_top/setup.tcl
set_thread_count 3

# TARGET
# The specification's drop holds at 1.25 times the heavier of full traffic
# and BIST on every SRAM. The top's limit is set at the analysed load, and
# static drop scales with the load, so at 1.25 times it becomes 1.25 times
# the limit.
set load_scale 1.25
set sram_bist_mw 2.0
set slice_srams 4

set passed 0
set failed 0

proc result {name ok detail} {
    global passed failed
    if {$ok} {
        puts "PASS $name: $detail"
        incr passed
    } else {
        puts "FAIL $name: $detail"
        incr failed
    }
}

proc finish {} {
    global passed failed
    puts "$passed passed, $failed failed"
    exit [expr {$failed > 0}]
}

# INPUTS
set top_odb [from_env TOP_ODB build/bht_top/6_final.odb]
# The SPEF serves only the default activity below; "none" estimates the wires
# from placement.
set top_spef [from_env TOP_SPEF build/bht_top/6_final.spef]
set slice_report [from_env SLICE_REPORT build/signoff/bht_slice/report.json]
set bumps_dir [from_env BUMPS_DIR build/bht_top]
set limits_file [from_env LIMITS signoff/bht_top.limits.toml]
set out_dir [from_env OUT build/ir_scaled]
# The top's own cells take their power per instance from the top's sign-off
# run on the workload. "none" draws them at the tool's default activity, as
# an estimate.
set top_power [from_env TOP_POWER build/signoff/bht_top/power/instances.tsv]

set inputs [list $top_odb $limits_file $slice_views/bht_slice_TT.lib]
foreach net $supply_nets {
    lappend inputs $bumps_dir/bumps_$net.loc
}
if {$top_power eq "none" && $top_spef ne "none"} {
    lappend inputs $top_spef
}
if {![info exists ::env(SLICE_WORKLOAD_MW)]} {
    lappend inputs $slice_report
}
if {$top_power ne "none"} {
    lappend inputs $top_power
}
foreach file $inputs {
    if {![file readable $file]} {
        result inputs 0 "$file is missing"
    }
}
if {$failed} {
    finish
}

set limits [read [open $limits_file]]
if {![regexp -line {^\s*ir_drop_pct\s*=\s*([0-9.]+)\s*$} $limits -> limit_pct]} {
    result inputs 0 "no ir_drop_pct in $limits_file"
    finish
}
set scaled_limit_pct [expr {$load_scale * $limit_pct}]

# SLICE LOAD
# Each slice draws the heavier of its own sign-off power on the workload and
# its BIST load, which is four SRAMs at 2.0 mW and its logic. Its logic is
# taken at the workload's power less the SRAMs', although trackers and lanes
# are idle under BIST. SLICE_WORKLOAD_MW and SLICE_SRAM_MW replace the
# report's figures for a run before the slice's sign-off.
if {[info exists ::env(SLICE_WORKLOAD_MW)]} {
    set workload_mw $::env(SLICE_WORKLOAD_MW)
    set sram_mw [from_env SLICE_SRAM_MW 0.0]
    set source "SLICE_WORKLOAD_MW and SLICE_SRAM_MW, an estimate"
} else {
    set report [read [open $slice_report]]
    if {![regexp {"power_mw":\s*([0-9.eE+-]+)} $report -> workload_mw]} {
        result inputs 0 "no power_mw figure in $slice_report"
        finish
    }
    set sram_mw 0.0
    regexp {"macro_power_mw":\s*([0-9.eE+-]+)} $report -> sram_mw
    set source $slice_report
}
set logic_mw [expr {$workload_mw - $sram_mw}]
set bist_mw [expr {$logic_mw + $slice_srams * $sram_bist_mw}]
set slice_mw [expr {max($workload_mw, $bist_mw)}]
puts [format "slice load: workload %.2f mW (SRAMs %.2f mW), BIST %.2f mW, analysed %.2f mW, from %s" \
    $workload_mw $sram_mw $bist_mw $slice_mw $source]

# TOP
if {[catch {
    read_top_liberty {TT}
    read_db $top_odb
    set_kit_rc
    read_constraints $flow_sdc
} message]} {
    result inputs 0 "the top does not load: $message"
    finish
}

# The power file's header names the instance and total power columns, and
# the total's unit.
set listed {}
if {$top_power ne "none"} {
    set table [open $top_power]
    set header [split [gets $table] \t]
    set name_column [lsearch -regexp -nocase $header {^(inst|name)}]
    set total_column [lsearch -regexp -nocase $header {total}]
    set unit none
    regexp -nocase {(mw|uw|nw|w)\)?$} [lindex $header $total_column] -> unit
    set watts_per_unit [dict get {mw 1e-3 uw 1e-6 nw 1e-9 w 1.0 none 0} [string tolower $unit]]
    if {$name_column < 0 || $total_column < 0 || $watts_per_unit == 0} {
        result inputs 0 "$top_power has no instance and total power columns with a unit in its header: $header"
        finish
    }
    while {[gets $table line] >= 0} {
        set fields [split $line \t]
        set power [lindex $fields $total_column]
        if {![string is double -strict $power]} {
            result inputs 0 "$top_power has an unreadable line: $line"
            finish
        }
        dict set listed [lindex $fields $name_column] [expr {$power * $watts_per_unit}]
    }
    close $table
    set power_source $top_power
} elseif {$top_spef ne "none"} {
    read_spef $top_spef
    set power_source "the tool's default activity, an estimate"
} else {
    estimate_parasitics -placement
    set power_source "the tool's default activity and placement parasitics, an estimate"
}

# PSM stops (PSM-0021) while M8 and M9 have no resistance. Sign-off takes
# 0.01 for both.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# LOAD
# Every instance gets its power times the scale, the slices from above and
# the top's own cells from the power file. Cells that it leaves out (taps,
# fill) and every cell without a file take the timer's figure. Coverage
# counts cells with an output. PSM finds an instance by its database name,
# which escapes brackets.
set scene [sta::cmd_scene]
set top_mw 0.0
set slice_count 0
set cells 0
set cells_listed 0
foreach inst [get_cells *] {
    set name [[sta::sta_to_db_inst $inst] getName]
    if {$name in $slices} {
        set_pdnsim_inst_power -inst $name -power [expr {$load_scale * $slice_mw / 1000}]
        incr slice_count
        continue
    }
    set full_name [get_full_name $inst]
    if {[llength [get_pins -quiet -of_objects $inst -filter "direction == output"]]} {
        incr cells
    }
    if {[dict exists $listed $full_name]} {
        set watts [dict get $listed $full_name]
        incr cells_listed
    } elseif {[catch {lindex [sta::instance_power $inst $scene] 3} watts]} {
        continue
    }
    set top_mw [expr {$top_mw + 1000 * $watts}]
    set_pdnsim_inst_power -inst $name -power [expr {$load_scale * $watts}]
}
if {$slice_count != [llength $slices]} {
    result inputs 0 "$slice_count of [llength $slices] slices found in $top_odb"
    finish
}
set total_mw [expr {$top_mw + $slice_count * $slice_mw}]
if {$top_power ne "none"} {
    if {$cells_listed < 0.9 * $cells} {
        result inputs 0 "$top_power gives the power of $cells_listed of the top's $cells cells"
        finish
    }
    append power_source ", $cells_listed of $cells cells listed"
}
puts [format "top load: own cells %.2f mW from %s" $top_mw $power_source]
puts [format "analysed load %.2f mW, at %.2f times %.2f mW" $total_mw $load_scale [expr {$load_scale * $total_mw}]]

# DROP PER RAIL
file mkdir $out_dir
set supply 0.70
foreach net $supply_nets {
    utl::teeStringBegin
    set crashed [catch {
        analyze_power_grid -net $net -corner TT -vsrc $bumps_dir/bumps_$net.loc \
            -voltage_file $out_dir/ir_$net.voltage.csv
    } message]
    set log [utl::teeStringEnd]
    if {$crashed || ![regexp {Worstcase IR drop:\s+([0-9.eE+-]+)\s*V} $log -> drop]} {
        result ir/$net 0 "no worst drop from the analysis: [string trim $message]"
        continue
    }

    # Drop at the slices' supply pins, which a slice's own drop adds to
    set rail [expr {$net eq "VDD" ? $supply : 0.0}]
    set slice_drop 0.0
    set voltages [open $out_dir/ir_$net.voltage.csv]
    gets $voltages
    while {[gets $voltages line] >= 0} {
        set fields [split $line ,]
        if {[string match u_slice_* [lindex $fields 0]]} {
            set slice_drop [expr {max($slice_drop, abs($rail - [lindex $fields end]))}]
        }
    }
    close $voltages

    set drop_pct [expr {100 * $drop / $supply}]
    result ir/$net [expr {$drop_pct <= $scaled_limit_pct}] [format \
        "%.2f mV, %.2f%% of %.2f V at %.2f times the analysed load, at most %.2f%% (%.1f%% at the analysed load), %.2f%% at the slice pins" \
        [expr {1000 * $drop}] $drop_pct $supply $load_scale $scaled_limit_pct $limit_pct [expr {100 * $slice_drop / $supply}]]
}
finish
