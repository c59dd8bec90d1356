source flow/lib/setup.tcl
source flow/lib/stage.tcl

# The machine is shared, so the top runs on four threads.
set_thread_count 4

set level bht_top
set supply_nets {VDD VSS}
set corners {SS TT FF}

# INPUTS
proc from_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set top_netlist [from_env TOP_NETLIST build/bht_top/1_synth.v]
set slice_views [from_env SLICE_VIEWS build/bht_slice/views]
set reports_dir [level_dir bht_top]/reports

# SLICES
# Slice s sits in column s/2 from the west; even slices form the north row.
set slices {}
for {set s 0} {$s < 8} {incr s} {
    lappend slices u_slice_$s
}
set columns 4

# FLOORPLAN
# Channels in um. The north row is placed as drawn, with its spine edge to
# the south, and the south row is mirrored about x, so that every slice's
# spine edge faces the spine.
set spine_channel 12.0
set edge_channel 12.0
set column_channel 10.0
set side_channel 10.0
set north_orient R0
set south_orient MX
set slice_halo 1.08
set core_margin 1.08

# MODES
set mode_sdc {}
foreach name {func shift capture bist jtag} {
    dict set mode_sdc $name constraints/bht_top/$name.sdc
}
set flow_sdc [dict get $mode_sdc func]

# SCAN
# The TAP's flops run on jtag_tck and its controller is reset by jtag_trst_n,
# so none of them is on a chain. Flops with an asynchronous reset have no
# scan twin and stay as they are without a pattern.
set scan_chains 8
set scan_keep_out {*reset_sync* u_tap.*}
set scan_sync_pattern {*first_stage*}

# CLOCK TREE
# LVT buffers, as in the slice. The trunk and taps come from placement; the
# builder makes the trees below the register roots and on the TAP clock, and
# takes the clock gates as macro sinks.
set tap_clock_port jtag_tck
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_cluster_size 20
set clock_cluster_diameter 40
set clock_gate_fanout 10
set clock_gate_span 20
set clock_gate_cluster_size 12
set clock_gate_cluster_diameter 30

# REPAIR
# Hold is repaired at FF with this margin in ps, on top of the 8 ps of
# uncertainty. At 8 ps the clock stage put in 3,264 hold buffers, most of
# them one a hop on the chains' shift paths, and the global route of that
# database left 2,284 of overflow; at 2 ps it put in 1,302 and left 1,426
# (runs/bht_top_9_route.rst). The routed top's ECO stage repairs what routing
# moves. Slew is repaired to a margin in percent until the top is extracted,
# because the scan enable's nets to the gate clones read slower extracted
# than estimated in the slice.
set hold_margin 2
set slew_margin 25

# ROUTING
# M7 crosses the slices, which stop at M6; M8 and M9 carry power only.
# A global route whose setup WNS at SS lies below the floor, in ps, is not
# worth a detailed route for closure; the stage warns (FLW-0801), and the
# first full pass routes on so that every check runs once on a GDS.
set signal_layers M2-M7
# The global router keeps this range for every clock net but the leaf nets,
# which reach their registers on the signal range. Trunk and tree nets on
# M6 and M7, which have about 60% of the resistance of M4 and M5, took the
# slices' clock pins from 420 to 365 ps at SS on the clock stage's
# first-pass clock routes, and the top's registers from 546-656 to 489-596
# ps (runs/bht_top_17_grt.rst).
set clock_layers M6-M7
set route_adjustment 0.25
# The lowest layers carry the cells' pins, and the detailed router's
# violations gather there. With these adjustments on M2 to M4 the first
# detailed-route iteration of the global-route stage of run bht_top_16_place
# left 56,819 violations against 74,153 (runs/bht_top_17_grt.rst).
set pin_layer_adjustments {M2 0.5 M3 0.4 M4 0.3}
set route_setup_floor -30

# FILL
# Each threshold flavour has fill of its own, and a gap takes the flavour of
# its neighbours' implant.
set fill_cells {}
foreach flavour {L R SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}

# With M2 to M7 as its range, the global router gave M7 no capacity over the
# slices, whose abstract obstructs M1 to M6 only, so that no route crossed a
# slice (run bht_top_6_grt). With M8 in the range M7 keeps its tracks there.
# M8 therefore stays in the global router's range with no capacity, so that
# no route uses it, and detailed routing stops at M7.
set global_route_layers M2-M8
proc set_level_layers {} {
    set_routing_layers -signal $::global_route_layers -clock $::clock_layers
    set_global_routing_layer_adjustment M8 1.0
}

# Cell Liberty of every corner named, with the slice's view of each.
proc read_top_liberty {corners} {
    global slice_views
    read_kit_liberty $corners {}
    foreach corner $corners {
        read_liberty -corner $corner $slice_views/bht_slice_$corner.lib
    }
}

proc load_top_stage {stage corners} {
    global level
    read_top_liberty $corners
    read_db [stage_db $level $stage]
    set_kit_rc
}
