# INPUTS
proc from_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set top_netlist [from_env TOP_NETLIST build/bht_top/6_final.v]
set slice_netlist [from_env SLICE_NETLIST build/bht_slice/6_final.v]
# A SPEF named "none" leaves that level's wires out, and its parasitics line fails.
set top_spef [from_env TOP_SPEF build/bht_top/6_final.spef]
set slice_spef [from_env SLICE_SPEF build/bht_slice/6_final.spef]
set kit_lib_dir [from_env FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
set out_dir [from_env OUT build/flat_timing]

set slices {}
for {set s 0} {$s < 8} {incr s} {
    lappend slices u_slice_$s
}

# LIMITS
# The specification's clock targets in ps, through both levels.
set insertion_limits {clk 600 axi_clk 710 jtag_tck 600}
set skew_limit 100
set skew_clock clk

# SESSIONS
# One corner a session, because with several loaded a generated clock's
# latency mixes them. Setup and hold are judged at every corner named.
set parts [from_env PART "timing clocks"]
set modes [from_env MODES "func shift capture bist jtag"]
set timing_corners [from_env CORNERS "SS FF"]
set clock_corners [from_env CLOCK_CORNERS "SS TT FF"]
set clock_mode [from_env CLOCK_MODE func]
set jobs [from_env JOBS 3]

proc result {name ok detail} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
}

proc finite {value} {
    return [expr {[string is double -strict $value] && ![string match -nocase *inf* $value]}]
}

proc level_of {name} {
    if {[regexp {^(u_slice_\d+)/} $name -> slice]} {
        return $slice
    }
    return top
}

# Runs a command with the tool's report captured, prints the report into the
# session log and returns it.
proc captured {command} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $command} message]
    set log [sta::redirect_string_end]
    puts -nonewline $log
    if {$failed} {
        error $message
    }
    return $log
}

# PARASITICS
# All files are read with no timing query between them. A slice's SPEF that
# joins a top net is lost on a driver whose network the timer has already
# reduced.
proc read_parasitics {} {
    global top_spef slice_spef slices
    if {$top_spef ne "none"} {
        read_spef $top_spef
    }
    if {$slice_spef ne "none"} {
        foreach slice $slices {
            read_spef -path $slice $slice_spef
        }
    }
}

# FLAT DESIGN
proc load_flat {mode corner} {
    global kit_lib_dir top_netlist slice_netlist top_spef slice_spef slices

    set liberty {}
    foreach vt {LVT RVT SLVT} {
        foreach {group date extension} {
            AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz
            SEQ 220123 .lib SIMPLE 211120 .lib.gz
        } {
            lappend liberty $kit_lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}${extension}
        }
    }
    # The SRAM has a typical view only, read at every corner.
    lappend liberty $kit_lib_dir/fakeram7_256x32.lib
    set sdc [from_env SDC_$mode constraints/bht_top/$mode.sdc]
    foreach file [concat $liberty [list $top_netlist $slice_netlist $sdc]] {
        if {![file readable $file]} {
            error "$file is missing"
        }
    }
    foreach spef [list $top_spef $slice_spef] {
        if {$spef ne "none" && ![file readable $spef]} {
            error "$spef is missing"
        }
    }

    foreach file $liberty {
        read_liberty $file
    }
    read_verilog $slice_netlist
    read_verilog $top_netlist
    sta::redirect_string_begin
    set linked [link_design -no_black_boxes bht_top]
    set log [sta::redirect_string_end]
    puts -nonewline $log
    if {!$linked} {
        set miss "link_design failed"
        regexp -line {^Warning.*$} $log miss
        error "the netlists do not link: [string trim $miss]"
    }
    foreach slice $slices {
        set cell [get_cells -quiet $slice]
        if {![llength $cell] || [get_property $cell ref_name] ne "bht_slice"
            || ![get_property $cell is_hierarchical]} {
            error "$slice is not linked to the slice's netlist"
        }
    }

    # CONSTRAINTS
    # The SDC reads the clocks as built, so they are propagated, and sets the
    # port budgets from the mean clock arrival of the extracted trees. The
    # parasitics are read again after it, because the timer takes a load set
    # after them only once they are read anew.
    read_parasitics
    set ::clock_tree_built 1
    set log [captured [list read_sdc $sdc]]
    set misses [regexp -all -inline -line {^Warning.*(?:not found|no valid objects).*$} $log]
    if {[llength $misses]} {
        error "$sdc matches nothing with: [lindex $misses 0]"
    }

    # SRAM DERATE
    # The top's SDC times a slice by its Liberty view, so the slice's own
    # derate on its SRAMs, which have a typical view only, is set here.
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x32]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x32]

    # SHIFT
    # OpenSTA passes no rising clock edge through an ICG whose SE is held at
    # 1, which would leave every register behind a clock gate untimed in
    # shift. scan_en reaches only the gates' SE and the scan flops' SE, so the
    # scan flops get its value directly, the gates' SE is left free, and the
    # gates' enable checks, which do not apply while SE is 1, are disabled.
    if {$mode eq "shift"} {
        set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
        set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*" *]
        unset_case_analysis [get_ports scan_en]
        set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
        set_disable_timing -from CLK -to ENA $gates
        set_disable_timing -from CLK -to SE $gates
        puts "shift: scan_en set on [llength $scan_flops] scan flops, [llength $gates] clock gates left open"
    }

    read_parasitics
}

# Every driver of a loaded net carries parasitics from both levels' files.
# The tree's dummy loads (clkload*) drive no net and have none, so drivers
# without a load are counted apart. Past the cap the SPEF clearly failed to
# annotate, and the drivers are not looked at one by one.
proc check_parasitics {name} {
    global top_spef slice_spef
    set missing {}
    foreach {level spef} [list bht_top $top_spef bht_slice $slice_spef] {
        if {$spef eq "none"} {
            lappend missing $level
        }
    }
    set log [captured {report_parasitic_annotation}]
    if {![regexp {Found (\d+) unannotated drivers} $log -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $log -> partial]} {
        result parasitics/$name 0 "no annotation counts in the report"
        return
    }
    set cap 2000
    set loaded {}
    set unloaded 0
    if {$unannotated > $cap} {
        set detail "$unannotated drivers without parasitics, more than the $cap looked at one by one, $partial partially annotated"
    } else {
        set log [captured {report_parasitic_annotation -report_unannotated}]
        set first [string first "unannotated drivers." $log]
        set last [string first "Found" $log $first]
        foreach pin [regexp -all -inline {\S+} [string range $log [expr {$first + 20}] [expr {$last - 1}]]] {
            set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
            set loads {}
            if {[llength $net] && $net ne "NULL"} {
                set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
            }
            if {[llength [get_ports -quiet $pin]] || [llength $loads]} {
                lappend loaded $pin
            } else {
                incr unloaded
            }
        }
        set detail "[llength $loaded] loaded drivers without parasitics, $partial partially annotated, $unloaded unloaded drivers without"
    }
    if {[llength $loaded]} {
        append detail ", such as [join [lrange $loaded 0 2] {, }]"
    }
    if {[llength $missing]} {
        append detail ", and no SPEF read for [join $missing { and }]"
    }
    result parasitics/$name [expr {$unannotated <= $cap && ![llength $loaded] && $partial == 0 && ![llength $missing]}] $detail
}

# Registers whose clock pin no clock reaches are untimed.
proc check_clocked {name} {
    set registers [all_registers -clock_pins]
    set unclocked {}
    foreach pin $registers {
        if {![finite [get_property $pin arrival_max_rise]]} {
            lappend unclocked [get_full_name $pin]
        }
    }
    result clocked/$name [expr {[llength $registers] > 0 && [llength $unclocked] == 0}] \
        "[llength $unclocked] of [llength $registers] register clock pins reached by no clock[expr {[llength $unclocked] ? ", such as [join [lrange $unclocked 0 2] {, }]" : ""}]"
}

proc check_slack {name} {
    foreach {check side} {setup max hold min} {
        set wns [sta::worst_slack -$side]
        if {![finite $wns] || $wns > 1e20} {
            result $check/$name 0 "no paths found"
            continue
        }
        set tns [sta::total_negative_slack -$side]
        set worst [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
        set from [get_full_name [[[$worst path] start_path] pin]]
        set to [get_full_name [$worst pin]]
        result $check/$name [expr {$wns >= 0}] [format "WNS %.1f ps, TNS %.1f ps, worst path %s to %s (%s)" \
            $wns $tns $from $to [$worst check_role]]
    }
}

# Insertion delay is the clock's nominal arrival at each register, from the
# clk pin, with the derates taken off. Skew is the spread of those arrivals
# over the core clock's registers in the top and all eight slices. clk also
# reaches the axi_clk registers through the divider, so they count under
# axi_clk alone.
proc check_clocks {name} {
    global insertion_limits skew_limit skew_clock
    unset_timing_derate
    sta::worst_slack -max
    set divided {}
    foreach pin [all_registers -clock axi_clk -clock_pins] {
        dict set divided [get_full_name $pin] 1
    }
    dict for {clock limit} $insertion_limits {
        set latest -1e30
        set earliest 1e30
        set pins {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            if {$clock ne "axi_clk" && [dict exists $divided [get_full_name $pin]]} continue
            lappend pins $pin
        }
        set half_period [expr {[get_property [get_clocks $clock] period] / 2}]
        foreach pin $pins {
            set late [get_property $pin arrival_max_rise]
            set early [get_property $pin arrival_min_rise]
            set fall [get_property $pin arrival_max_fall]
            if {![finite $late] || ![finite $early] || ![finite $fall]} continue
            # A pin behind an inversion rises on the clock's falling edge.
            if {$late > $fall} {
                set late [expr {$late - $half_period}]
                set early [expr {$early - $half_period}]
            }
            if {$late > $latest} {
                set latest $late
                set latest_pin [get_full_name $pin]
            }
            if {$early < $earliest} {
                set earliest $early
                set earliest_pin [get_full_name $pin]
            }
        }
        if {![llength $pins] || $latest < -1e29} {
            result insertion/$clock/$name 0 "no register of $clock has a clock arrival"
            continue
        }
        result insertion/$clock/$name [expr {$latest <= $limit}] [format \
            "%.1f ps at %s (%s), earliest %.1f ps, %d registers, at most %d ps" \
            $latest $latest_pin [level_of $latest_pin] $earliest [llength $pins] $limit]
        if {$clock eq $skew_clock} {
            set skew [expr {$latest - $earliest}]
            result skew/$clock/$name [expr {$skew <= $skew_limit}] [format \
                "%.1f ps from %s (%s) to %s (%s), at most %d ps" \
                $skew $earliest_pin [level_of $earliest_pin] $latest_pin [level_of $latest_pin] $skew_limit]
        }
    }
}

# SESSION
# A session of one mode at one corner, started by the run below.
if {[info exists ::env(FLAT_SESSION)]} {
    lassign $::env(FLAT_SESSION) kind mode corner
    set name $mode/$corner
    sta::set_thread_count 1
    suppress_msg 1212
    if {[catch {load_flat $mode $corner} message]} {
        result inputs/$name 0 $message
    } elseif {$kind eq "timing"} {
        check_parasitics $name
        check_slack $name
        check_clocked $name
    } else {
        check_parasitics $name
        check_clocked $name
        check_clocks $name
    }
    puts "SESSION DONE"
    exit 0
}

# RUN
# Sessions run side by side as separate processes, each on one thread.
set sessions {}
if {"timing" in $parts} {
    foreach mode $modes {
        foreach corner $timing_corners {
            lappend sessions [list timing $mode $corner]
        }
    }
}
if {"clocks" in $parts} {
    foreach corner $clock_corners {
        lappend sessions [list clocks $clock_mode $corner]
    }
}
file mkdir $out_dir

# Each session's output goes to its log as it comes.
proc drain {pipe session} {
    global output logs finished
    set text [read $pipe]
    append output($session) $text
    puts -nonewline $logs($session) $text
    flush $logs($session)
    if {[eof $pipe]} {
        fconfigure $pipe -blocking 1
        catch {close $pipe}
        close $logs($session)
        lappend finished $session
    }
}

set passed 0
set failed 0
set queue $sessions
set running 0
set finished {}
while {[llength $queue] || $running} {
    while {$running < $jobs && [llength $queue]} {
        set session [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set output($session) ""
        set logs($session) [open $out_dir/[join $session _].log w]
        set ::env(FLAT_SESSION) $session
        set pipe [open |[list [info nameofexecutable] -no_init -no_splash -exit [info script] 2>@1] r]
        fconfigure $pipe -blocking 0
        fileevent $pipe readable [list drain $pipe $session]
        incr running
    }
    vwait finished
    foreach session $finished {
        incr running -1
        set lines [regexp -all -inline -line {^(?:PASS|FAIL) .*$} $output($session)]
        if {![string match "*SESSION DONE*" $output($session)]} {
            lappend lines "FAIL session/[join [lrange $session 1 end] /]: the [lindex $session 0] session ended early, see $out_dir/[join $session _].log"
        }
        foreach line $lines {
            puts $line
            if {[string match PASS* $line]} {
                incr passed
            } else {
                incr failed
            }
        }
    }
    set finished {}
}
if {$passed + $failed == 0} {
    puts "FAIL inputs: no session was run for parts $parts"
    incr failed
}
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
