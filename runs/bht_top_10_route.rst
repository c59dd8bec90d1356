bht_top, the slice's own M6 wires as the top's blockages over the SRAM block
=============================================================================

Run ``bht_top_10_route``. The experiments in the first two sections were global routes
and a clock stage in scratch folders, on the clock-stage database of ``make top-cts``
on the flow of commit ``03ee0e9`` (the 2 ps hold margin, run ``bht_top_9_route``),
four threads, five overflow iterations, the flow's layer settings (0.25 on M2 to M5,
0.10 on M6 and M7). The flow's own stages on the new floorplan follow below.

Cause
-----

Run ``bht_top_9_route`` put the slice's M6 obstruction back over each SRAM block as one
routing blockage, so the top had no M6 there, and most of what its global route left
lay beside the blocks' east edges. The slice routes its own signals on M6 over the
SRAM block only (run ``bht_slice_10_signoff``): 520 segments, 8,813 um, on 379 of the
about 690 M6 tracks that cross the block. The other tracks are free, and the top can
take them.

Fix
---

The session that writes the slice abstract (``flow/bht_top/slice_views.tcl``) now also
lists the slice's M6 metal over the SRAM block: each wire widened by the half width of
the VIA56 pad (23 nm) at its sides and 16 nm at its ends, wires of a wider rule by the
M6 spacing as well, and each via pad and patch. It writes
``build/bht_slice/views/bht_slice_m6.txt``, one rectangle in database units a line
(1,569 rectangles); the abstract handed to integration is unchanged, byte for byte.
``flow/bht_top/floorplan.tcl`` reads that list, stops on an unparsed line, on a shape
outside the abstract's M6 obstruction or on an empty list, and creates the M5 box and
each M6 shape as routing blockages over each slice, mirrored with the south row (12,560
blockages).

Global route of the same clock-stage DEF:

====================================================== ============== ==============
figure                                                 whole box      slice's wires
====================================================== ============== ==============
overflow, five iterations                              1,426          879
  on M6                                                770            326
  on M2                                                216            184
  on M4                                                233            223
  on M7                                                131            83
router's M6 resources                                  2,073,832      2,234,347
====================================================== ============== ==============

Each route took about 6.7 minutes. What is left lies in the north and south edge
channels between the SRAM blocks' east edges of slices 0 and 1 (x = 93 um) and column
0's channel (x = 135.55 to 145.55 um), binned by 20 um of x: north 100 to 120 um 275,
south 152; north 120 to 140 um 162, south 194. Slice 0's memory requests (93 pins at
slice x = 58 to 65 um on the far edge) run east through that stretch to the first
memory stage, and the responses and grants of slices 2, 4 and 6 run west through it to
the egress's lanes.

Chain order by clock leaf (not kept)
------------------------------------

Run ``bht_top_9_route`` found that most hold buffers sit on the chains' shift paths. On
the clock-stage database above, 13,169 hops between neighbours of the top's chains
were counted: 2,933 join two flops of one clock leaf (32 of them buffered), 10,236 join
flops of different leaves (847 buffered), and 1,015 hold buffers sit on scan inputs. A
scratch clock stage ordered each chain again after the tree, grouping flops of one
leaf together within each chain's run of flops:

============================================ ================= =================
figure                                       placement order   grouped by leaf
============================================ ================= =================
hops within one clock leaf (of 13,122)       2,908             10,806
hold buffers, SS/FF session                  1,235             597
setup WNS at SS after the tree               -19.5 ps          -18.5 ps
length of the top's chain stitching          24.0 mm           52.3 mm
============================================ ================= =================

Grouping within windows of 32 flops gave 41.4 mm at placement. Shift hops whose capture
clock arrives 60 ps or more after the launch clock at FF were mostly buffered, those at
50 ps or less rarely, so an order that weighs the leaves' skew rather than the leaf
alone may keep most of the gain at less wire. The doubled chain wire counts against
the 4% scan-wiring limit and runs through the same channels that overflow, so the
order was not kept and the chains stay in placement order.

The flow's stages on the new floorplan
--------------------------------------

``make top-cts`` from an empty build folder on commit ``f0b5ed9`` (four threads),
on the slice of run ``bht_slice_12_signoff``, repeated the earlier stages: placement
at -4.9 ps setup, the clock stage at -19.9 ps setup and +2.0 ps hold at FF, with 1,235
and 67 hold buffers. Its database was then routed globally as the flow's stage starts
(five overflow iterations, four threads, 16.7 minutes)::

    M2              758842        284149           37.45%             4 /  0 / 214
    M4              780135        374393           47.99%             4 /  0 / 246
    M6             2234347        485588           21.73%             3 /  0 / 256
    M7             2068506        211780           10.24%             0 /  3 / 82
    Total          7371104       1830958           24.84%            11 /  9 / 863

Setup at SS reads -239.8 ps on the global-route parasitics and hold at FF -57.4 ps,
against -19.9 and +2.0 ps on the placement's. The worst paths start in the ingress,
and the clock is most of the difference. On the path from
``u_ingress.g_port[0].chosen_slot[3]_reg`` to ``req_data[556]_reg`` (a scratch copy of
the same stage on the slice's views before its ECO, which gave the same route within
5%), the launch clock arrives at 762.0 ps against 572.1 ps on the placement's
parasitics, and the capture clock at 561.2 ps against 467.7 ps. Every trunk buffer is
5 to 37 ps slower, and the register leaf that clocks the ingress slot choice grows
from 71.7 to 134.6 ps::

    21   17.3   25.0   71.7  570.1 ^ clkbuf_leaf_17_clk_registers_2_y_regs/Y   (placement)
    21   18.3   31.6  134.6  758.0 ^ clkbuf_leaf_17_clk_registers_2_y_regs/Y   (global route)

A session that timed every clock buffer's output on the committed clock stage, first on
the placement's parasitics and then on the global route's, shows where the time goes.
The trunk keeps its delay up to the spine's second buffer and then loses it on the way
to the taps, and column 2's register tree loses most:

=================================== ============= ============= ==========
clock buffer output                 placement     global route  change
=================================== ============= ============= ==========
``clk_trunk_spine_2``               175.8 ps      176.1 ps      +0.2 ps
``clk_trunk_spine_3``               227.1 ps      243.6 ps      +16.5 ps
``clk_trunk_branch_1_2``            310.7 ps      356.9 ps      +46.1 ps
``clk_tap_0`` to ``clk_tap_3``      381 to 383 ps 443 to 476 ps +61 to +93 ps
``clk_registers_2``                 416.0 ps      513.2 ps      +97.2 ps
column 2's register leaves          542 to 578 ps 706 to 748 ps +140 to +170 ps
=================================== ============= ============= ==========

The guides of a global route of the lane fences' clock stage show why. The trunk's
buffers stand in the spine at y = 101.5 um, but the router took their nets down to
y = 74 to 85 um, over the south row's slices, in 45 to 75 pieces on every layer from
M1 to M7 (``clk_trunk_branch_1_2_y``: 75 pieces, 33 of them on M6, for three pins in
one line 135 um long). Each of those climbs costs a stack of vias, and the branch and
column buffers read 40 to 90 ps later for it. The trunk's nets have no rule of their
own and route among the signals. Next, they should get a route of their own along the
spine, or a rule and a layer range that keep them there, before the tree below them is
judged again.

In that copy, the restructured global-route stage (one route, ``repair_design``,
``repair_timing -max_passes 10``, hold, one final route) repaired 270 slew misses with
359 buffers, and then left setup at -261.4 ps on 813 endpoints; its setup repair had not
printed its first pass after 30 minutes and was stopped. Two router options were tried
on the same database: ``-critical_nets_percentage 10`` gave the same route (the same
wirelength and slack), and ``-use_cugr`` ended in two minutes with 86,977 of overflow.

Lanes of each slice in their own stretch
----------------------------------------

Most of the clock stage's overflow lies in the edge channels at x = 100 to 140 um. In
the scratch copy, most of the nets named in the overflowing gcells there (1,461 of
2,805) start and end within x = 100 to 150 um, and 711 of them reach registers of the
response egress, so the egress's own logic is too dense there, more than the wires that
pass through. The cells in each 10 um of the north edge channel on that clock-stage
database, as a share of its rows (egress cells in brackets):

============ ======= ======= ======= ======= ======= ======= ======= ======= =======
x, um        10      30      50      70      90      100     110     120     130
============ ======= ======= ======= ======= ======= ======= ======= ======= =======
north        41%     41%     38%     4%      44%     89%     89%     87%     91%
             (31%)   (29%)   (26%)   (0%)    (23%)   (55%)   (77%)   (78%)   (53%)
============ ======= ======= ======= ======= ======= ======= ======= ======= =======

The rows are even along the channel, so the placer packed the row's lanes against the
east end of their common fence. Each slice's lane now has a fence of its own, a quarter
of the row's stretch in the order of the columns (``flow/bht_top/place.tcl``). A global
route of the placement, five iterations:

================================================ ============== ==============
figure                                           one fence      a fence a lane
================================================ ============== ==============
overflow                                         726            266
  edge channels at x = 120 to 140 um             419            37
setup WNS at SS, placement parasitics            -4.9 ps        -7.0 ps
================================================ ============== ==============

``runs/bht_top_grt_overflow_lanes.png`` maps the second route. The clock stage on that
placement (a scratch folder with the same flow files, four threads) and its global
route, five iterations:

================================================ ============== ==============
figure                                           one fence      a fence a lane
================================================ ============== ==============
setup WNS at SS after the tree, placement        -19.9 ps       -6.6 ps
hold buffers, SS/FF and FF sessions              1,235 and 67   1,420 and 50
mean clk insertion at SS, the top's registers    548.1 ps       548.5 ps
global route, overflow                           863            106
global route, minutes                            16.7           7.7
setup WNS at SS, global-route parasitics         -239.8 ps      -225.0 ps
hold WNS at FF, global-route parasitics          -57.4 ps       -29.4 ps
================================================ ============== ==============

``runs/bht_top_grt_overflow_lanes_cts.png`` maps that route. What is left lies at the
spine's west end, where the ingress meets its pins (26), at the corner of column 0's
channel (about 30) and beside the spine at x = 360 to 410 um (about 25), so the
global route is now close to clean, and timing on its parasitics is what stops a
detailed route.

Stages changed but not yet run to their end
-------------------------------------------

- The global-route stage now routes once, repairs on that route's parasitics in the
  router's incremental mode, and routes again once with ten overflow iterations for
  the detailed router's guides, where it routed four times. It ran as far as its setup
  repair (above), which has no bound in time yet.
- The ECO stage now routes again only the nets whose pins the repair changed, in the
  global router's incremental mode, as the sign-off tool's closing notes describe for
  a routed block, where it destroyed every wire and routed the whole top again. It has
  not run: no routed top exists yet. The slice's ECO, which tried the same with a full
  global route first, met 357,925 markers and keeps destroying every wire.
