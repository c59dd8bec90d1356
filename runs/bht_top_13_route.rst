bht_top, detailed route of the repaired global-route stage, and its sign-off run
===============================================================================

Run ``bht_top_13_route``. ``flow/bht_top/route.tcl`` on eight threads on the flow's own
global-route stage database of run ``bht_top_12_route`` (repair inside the router's
incremental mode, flow files of commit ``ed72960``: setup -55.6 ps at SS, TNS -1,289 ps,
hold +2.0 ps at FF, 51,790 cells), with the routed slice of run ``bht_slice_10_signoff``.
The route stopped, as the flow sets, after its fourth iteration. Its final database,
netlist, SPEF and GDS were then made in a scratch folder by ``flow/bht_top/final.tcl``
without the ECO stage, and ``signoff run`` read them (every check but ``drc``, with the
configuration as it stood before commit ``6e520fc``, and ``--record``). The databases of this run were
on a machine that was replaced before the next session; the figures below are those
printed at the time, and the layout pictures of this run were not kept. The pictures in
``runs/bht_top_route.png`` and ``runs/bht_top_route_paths.png`` are of run
``bht_top_12_route``.

Detailed route
--------------

=============== ================== ==================
iteration       run bht_top_12     this run
=============== ================== ==================
0               76,215             81,262
1               31,316             36,167
2               28,737             32,362
3               16,729             19,300
whole route     4 h 23 min         4 h 34 min
=============== ================== ==================

The repaired global route (-55.6 ps against -159.9 ps) did not route cleaner: it carries
the repair's buffers and upsized cells in the same channels. The violations lie where those of run ``bht_top_12_route`` lay, in the spine
beside and inside column 2's channel (x = 378 to 420 um) and at the spine's west end and
column 0's junctions with the edge channels.

Sign-off run on the dirty route
-------------------------------

19 checks passed, among them bench, coverage, mutants, gatesim, crossings, equiv, rtl,
macros, power (151 mW at TT), ir (1.45% on VDD), goals and record. The constant-output
aliases of ``scan_out[0]`` were gone (commit ``bf82317``), so equiv and rtl passed;
``structure`` still flagged ``axi_bresp[0]``, ``axi_rresp[0]`` and ``mem_req0_data[93]``
as constant outputs, which the RTL drives low, and the configuration now lists them
(commit ``6e520fc``). A run of ``structure`` with that list was started on the same
database and its result was lost with the machine, so the item stays pending.

Misses, with their figures:

=================== ========================================================================
check               figure
=================== ========================================================================
routing             18,785 violations by the command's count, 4,587 shorts
lvs                 437 shorted nets in the GDS
slack               setup -138.5 ps at SS (``u_ingress.g_port[1].chosen_slot[12]_reg`` to
                    ``req_data[572]_reg``; 432 endpoints, TNS -22.07 ns); hold -13.4 ps at
                    SS, -13.7 ps at TT, -17.9 ps at FF (``mesh_req1_data[24]`` and ``[37]``
                    to the ingress's ``arrival_data`` registers)
clocks              ``clk`` port skew 71.8 ps at SS against 55.6 ps; clock slew 180.8 ps at
                    TT against 60 ps on 92 pins (``u_mem_stage_1_0.mem_credit_reg``, a
                    register far from the rest of its leaf buffer's cluster)
electrical          slew over its limit on 1,513 pins at SS, worst 3.57 ns, on the scan
                    enable's tree (this placement predates commit ``f3b75d9``, which keeps
                    timing repair off that tree)
structure           constant outputs, now listed (above)
=================== ========================================================================

Placed cells 51,792, cell area 9,479 um²; the core's utilization, which counts the
slices, is 84.8%, so the top's own cells fill about 36% of the core outside the slices.

Own checks on the same route
----------------------------

Each with the slice's final SPEF, on the extracted route:

==================================== ======================================================
check                                figure
==================================== ======================================================
``make flat-timing``                 setup -207.6 ps at SS (``dealloc_tag[11]_reg`` into
                                     ``u_slice_0``), +96.0 ps at FF; hold -11.4 ps at SS,
                                     -15.9 ps at FF; shift hold -7.9 ps at SS, -14.8 ps
                                     at FF; every net fully annotated
``make clock-insertion``             ``clk`` 676.0 ps at SS, 541.0 ps at TT, 464.3 ps at FF
                                     against 600 ps; skew 140.3 ps at SS, 111.9 ps at TT,
                                     95.9 ps at FF against 100 ps; ``axi_clk`` 642.8 ps
                                     against 710 ps
``make scan-wiring-top``             6.86% of routed signal wire against 4%
``make slvt-share-top``              6.4% against 32%
``make scan-shift-top``              eight chains shift intact
``make bist-final``                  March C- through the TAP passes in 3,687 cycles and
                                     flags only the faulty SRAM
==================================== ======================================================

Diagnosis
---------

The detailed router cannot realize in the spine's hot spot what the global router
counts as capacity at an adjustment of 0.25 among pins that dense. The channels as a
whole are not full: the figure of 84.8% counts the slices. The crowding is local, and is
measured on the next placement (run ``bht_top_14_place``).
