bht_top, global route across the slices
=======================================

Run ``bht_top_7_grt``: the top's floorplan, placement and clock stages with the flow of
commit ``9e63210``, 4 threads, in a folder of its own, on the slice abstract that leaves
M6 to the top outside the SRAM block (the abstract of run ``bht_slice_10_route``; the
file used was written by hand from the abstract of run ``bht_slice_8_signoff`` before
that run ended, and equals the new one in every shape). The slice's Liberty views were
still those of run ``bht_slice_8_signoff``. Then global routes of the clock-stage
database. Nothing was routed in detail.

Placement and clock tree
------------------------

The fences are those of commit ``d9fee43``: each row's first memory stage upright in the
channel east of column 0, the egress lanes along all of column 0's edge channels and the
per-slice counters in the column stages. The placement equals, cell for cell, the first
placement of run ``bht_top_6_grt`` (the same setup WNS and TNS); global placement
reverted to its snapshot at iteration 293 (overflow 0.247), as it does on every top
placement so far.

========================================= ==============
figure                                    value
========================================= ==============
setup WNS at SS, ideal clocks, placed     -7.2 ps
setup TNS at SS, placed                   -32.7 ps
mean clk insertion, top registers, SS     547.2 ps
mean axi_clk insertion, SS                452.9 ps
latest clk register, 5% late derate       631.6 ps
setup WNS after the tree, flow's SDC      -33.8 ps
hold WNS at FF alone                      +7.5 ps
IR estimate, VDD and VSS, placed          2.34% and 2.01%
========================================= ==============

Global route
------------

The flow's global route (``flow/bht_top/global_route.tcl``, 50 overflow iterations) was
still in iteration 18 after 41 minutes, at about two minutes an iteration, and was
stopped so that its results could be recorded in this session.

A global route of the same placement before the clock tree (the first placement of run
``bht_top_6_grt``, read from its DEF through the same abstract), with five overflow
iterations a round, left::

    M2              761151        310579           40.80%             7 /  1 / 2727
    M4              780135        398762           51.11%             7 /  1 / 2771
    M6             1016196        373611           36.77%             7 /  1 / 8703
    Total          5583229       1701419           30.47%            24 / 21 / 15263

where with the slice's M6 obstructed the same placement read 141,403 before any
iteration (on the older placement five iterations a round raised 139,439 to 163,222). Summed over 25 um tiles, what remains
sits where the first memory stages leave the channel east of column 0 for the edge
channels (about 2,450 in each of the two tiles at x = 125 um), at the spine's west end
(802) and in the spine between x = 325 and 425 um, where the ingress had spread to the
channel between columns 2 and 3 (about 450 to 525 a tile).

A route of the clock-stage database read from its DEF, with 30 iterations a round, had
not ended when this record was written.

What failed or went unchecked
-----------------------------

- No global route of the top without overflow, so no detailed route, GDS or whole
  sign-off run of the top.
- The placement and clock stages ran on the slice's earlier Liberty views; ``make``
  places the top again on the new ones.
- The latest register's clock (631.6 ps with the derate) is over the specification's
  600 ps.
