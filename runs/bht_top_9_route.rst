bht_top, the global router's capacity over the slices
=====================================================

Run ``bht_top_9_route``: the top's floorplan, placement and clock stages by ``make
top-place top-cts`` on commit ``4c3fe32``, four threads, and the global-route stage of
``make top-route`` on commits ``0eefcf2`` and ``329b23f``, both stopped in their repair.
The experiments below were global routes of the placement and clock-stage DEFs of runs
``bht_top_8_grt`` (commit ``e5b6f31``) and ``bht_top_9_route``, each in a folder of its
own, with the flow's layer settings and five overflow iterations a round. The
placement and the clock tree have the cell counts and slacks of run ``bht_top_8_grt``
(47,303 placed cells, -4.9 ps placed, -19.5 ps after the tree, +7.9 ps hold at FF).

Cause
-----

Over a slice the router gave M6 about 3 tracks a gcell (0.57 um) where the layer has 8
at the adjustment of 0.10, and the slice's own M6 shapes did not explain it. Routes of
the placement with no overflow iteration, with the slice abstract changed one layer at
a time, gave the router's M6 resources:

=================================================================== ============ ==========
slice abstract                                                      M6 resources overflow
=================================================================== ============ ==========
as written (M1 to M5 obstructed, M6 over the SRAM block, M6 straps) 1,167,673    47,953
without its M6 supply pins                                          1,299,733    44,655
without any M6 shape                                                1,432,015    43,806
without any M6 shape and without the M5 obstruction                 2,666,985    20,548
as written, M5 obstruction as a routing blockage over each slice    2,072,680    23,570
=================================================================== ============ ==========

The router halves a layer's capacity wherever a block obstructs the layer below it,
when the layer's default via is wide against its pitch (its "transition layers",
meant to leave room for vias down to a macro's pins). M6 qualifies in this kit, so
every slice cost M6 half its tracks for its M5 obstruction, and M7 half its tracks over
each SRAM block for its M6 one. No top wire takes a via down to a slice, so the cut
bought nothing here.

Fix
---

``flow/bht_top/floorplan.tcl`` now reads a copy of the slice abstract without its M5
and M6 obstructions (``build/bht_top/bht_slice_route.lef``) and creates the same two
rectangles as routing blockages over each placed slice, mirrored with the south row.
Both routers keep to block blockages, global placement does not read them (the
placement has the same cell count and slack as that of run ``bht_top_8_grt``), and the
abstract handed to integration and to sign-off is unchanged.

================================================================ =========== ===========
global route, five overflow iterations a round                   before      after
================================================================ =========== ===========
placement of ``e5b6f31``, M5 blockage only, one round            8,762       814
clock-stage database of ``e5b6f31``, M5 blockage only            20,723      3,159
clock-stage database of ``e5b6f31``, M5 and M6 blockages         20,723      2,284
placement of run ``bht_top_9_route`` (M5 and M6), one round                  861
================================================================ =========== ===========

``runs/bht_top_grt_overflow.png`` maps the last of these.

One run of fifty iterations on the clock-stage database with both blockages read
7,495, 2,845 and 2,429 after 5, 10 and 15 iterations (sums over the reports), so the
flow's global route now runs rounds of five and goes on with the congestion left
(commit ``0eefcf2``).

What is left
------------

On the clock-stage database (2,284) most of what is left, about 1,540, lies beside the
east edges of slice 0's and slice 1's SRAM blocks and where they meet the edge channels
(x = 90 to 110 um), where the top has no M6 over the block; about 340 lies at the
corner of column 0's channel and the edge channels (x = 130 to 140 um), where the first
memory stage stands, and about 190 above the blocks (x = 80 to 90 um). Most of the nets
named in the gcells above and beside the blocks (879 of 1,015) belong to the response
egress's lanes and the logic between them, which the fence spreads along the whole
edge channel over column 0; slice 0's memory requests and the lanes of slices 2, 4 and
6 pass through the same stretch. On the placement the blocks' edges read under 50 and
the corner of column 0's channel about 570, so the clock stage's additions (below)
make most of the difference.

Two trials moved the lanes out of that stretch, each placed from the floorplan of
commit ``4c3fe32`` and routed globally for one round of five iterations (the
committed placement, 861):

============================================================== ========= ==========
lane fences                                                    overflow  setup WNS
                                                                         placed
============================================================== ========= ==========
as committed: all lanes along the edge channel over column 0   861       -4.9 ps
lanes of slices 0 to 3 with the port registers in the west     20,734    -8.6 ps
channel, lanes of 4 to 7 west of the SRAM blocks (35%, 46%)
lanes of slices 0 to 3 west of the SRAM blocks, of 4 to 7      5,117     -199.5 ps
east of them (46% each)
============================================================== ========= ==========

Both placed without divergence but routed worse: the lanes of the far slices and the
read logic between the lanes and the ports then crossed the stretch above the SRAM
blocks, and in the second the egress's choice among the lanes spanned both fences.
Neither was kept.

The flow's global route
-----------------------

``make top-route`` on the clock-stage database left 2,262 after its first route (six to
eight minutes), with setup at -287.0 ps and TNS -63.4 ns at SS on the global-route
parasitics (-19.5 ps on the placement's), and hold -54.8 ps at FF. The worst paths are
in the ingress, whose nets detour around the congestion (a ``NAND2x1`` driving 29 fF
with a 335 ps slew), with their launch clocks 120 to 190 ps later than their capture
clocks. ``repair_design`` then took 17 minutes (452 buffers), and the router's
incremental mode after it ran past 25 minutes, so the stage now routes again from the
start after each repair (10.6 minutes, 3,205 of overflow with the new buffers; commit
``329b23f``). Its ``repair_timing`` on 903 failing endpoints had not finished its first
pass after 45 minutes, and the run was stopped. ``runs/bht_top_grt_overflow_cts.png``
is the map of the first route's report.

Hold buffers
------------

The clock-stage database holds 3,264 hold buffers, most of them on paths that start
and end in one unit, where that unit's registers see clocks over a wide range (SS,
placement parasitics, 5% derate):

===================== ========= ================= ====================== ============
unit                  registers clock arrival ps  hold buffers, ending   starting
===================== ========= ================= ====================== ============
``u_ingress``         4,038     502.5 to 590.3    1,288                  1,238
``u_mem_stage_*``     5,765     509.2 to 669.6    1,079                  1,067
``u_rsp_egress``      2,941     535.3 to 630.3    347                    339
===================== ========= ================= ====================== ============

2,821 of the 3,264 end on a scan input, the next flop's ``SI`` in a chain (131 end on a
data input and 308 on a gate), so the shift paths between neighbours in a chain take
most of them; the flow's SDC leaves the scan enable free so that these paths are timed.
312 of them stand in the north half's hot area, the channel east of column 0 and the
edge channel from x = 95 um, with the egress's lanes and the first memory stage.

Why neighbours in a chain need so much hold padding was not settled: their clock
arrivals at FF differ by 40 to 60 ps with the derates on both sides (13,112 hops), which
the common clock path largely cancels. A trial with the
tree builder's ``-balance_levels`` built the same tree (the same -403.3 ps before
repair) and was stopped. A chain order that keeps neighbours on one clock leaf, or a
tree that balances each unit's registers, may remove many of these buffers and part of
the congestion with them.

Hold margin
-----------

The clock stage repaired hold at FF with a margin of 8 ps on top of the 8 ps of
uncertainty; before that repair the worst hold slack was -175.2 ps but the TNS only
-5.75 ns over 2,623 endpoints, so most endpoints were a few ps short and took one
buffer each. The clock stage run again on the same placement with a margin of 2 ps
(scratch folder, commit ``9b4b4cd`` with that one setting changed):

============================================= =============== ===============
figure                                        margin 8 ps     margin 2 ps
============================================= =============== ===============
hold buffers, both sessions                   3,264           1,302
global route of the clock-stage database,     2,284           1,426
five iterations a round
============================================= =============== ===============

The flow now uses 2 ps (``flow/bht_top/setup.tcl``); the ECO stage on the routed top
repairs hold again on extracted parasitics. ``make top-cts`` on the flow of commit
``03ee0e9`` gave the same clock stage: 1,235 and 67 hold buffers, 51,304 cells, hold
+2.0 ps at FF.

Detailed route trial
--------------------

The first route, without any repair, was routed in detail in a scratch folder (eight
threads) to see what the overflow costs: iteration 0 took 33 minutes and 24 GB and
ended with 99,676 violations; iteration 1 read 79,141 at its half-way point after 20
minutes. At that rate the route would need hours more and was not run to its end.

Memory pins east of the SRAM block
----------------------------------

A trial abstract with the slice's memory-request pins moved 37.0 um east along the far
edge (x = 95.0 to 101.8 um, clear of the SRAM block; the slice itself not rebuilt) gave
a placement with -3.0 ps setup, whose global route left 761 against 861 for the
committed placement routed the same way (one round). Its map has no overflow above the
SRAM blocks; what is left lies at the corner of column 0's channel and the edge channels
and at the spine's west end. A slice built with its pins there
(``runs/bht_slice_11_signoff.rst``, not signed off) gave 1,409 at placement and 2,469 at
the clock stage with the 2 ps hold margin, against 861 and 1,426 on the signed-off
slice's views, so the move was not kept.

Next
----

Find why the chains' shift paths still take most of the hold buffers and cut that
number further (chain order by clock leaf, or balanced trees per unit), then judge the
route again at the clock stage, where the SRAM blocks' east edges are the largest part
left; make the global-route stage's repair fit in time; start detailed routing
only once the clock-stage route has no overflow.
