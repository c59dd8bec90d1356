bht_top, where the global route overflows and why
=================================================

Run ``bht_top_8_grt``: global routes of top placements, read from their DEF through the
slice abstract of run ``bht_slice_10_signoff``, with five overflow iterations a round
(``global_route -congestion_iterations 5 -allow_congestion``), four threads, each in a
folder of its own; the placements came from ``flow/bht_top/place.tcl`` as committed or
with the fence change named. The placement and clock stages of commit ``e5b6f31`` were
then run by ``make top-place top-cts``. Nothing was routed in detail. Overflow figures
below are the router's own totals (``Total`` row of its table) unless said otherwise;
maps were drawn from its congestion reports by ``scripts/overflow_map.py`` (``python3
scripts/overflow_map.py REPORT map.ppm``, then ``convert map.ppm -colors 64 map.png``);
the two pictures in ``runs/`` are generated files of that kind.

Where the overflow sits
-----------------------

On the placement of commit ``ea0cd66`` (fences of run ``bht_top_7_grt``, slice Liberty of
run ``bht_slice_10_signoff``) the route left::

    M6             1016196        371290           36.54%             7 /  0 / 8881
    Total          5583232       1702101           30.49%            24 / 20 / 15379

Drawn on 2 um tiles (``runs/bht_top_grt_overflow.png`` shows the same on the placement of
commit ``e5b6f31``: red where a tile is twelve or more tracks short, yellow one), almost
all of it is horizontal and lies in three places:

- beside the upright first memory stage in the channel east of column 0 (x = 135.6 to
  145.6 um, north and south of the spine), above all over slices 0 and 1 just west of
  that channel (x = 110 to 135 um) and in the edge channels there: more than half of
  the total;
- beside the ingress, which the placer puts upright in the channel east of column 2
  (x = 406.6 to 416.6 um) and along the spine, on the slices just west of that channel
  and in the spine at x = 300 to 425 um;
- at the spine's west end, where the request pins enter.

Over a slice only M6 runs east and west. The router's reports give such gcells a
capacity of 3 tracks (with 0 to 2 where the slice's M6 straps cross), against 19 to 24
in the channels, so every wire that leaves a 10 um upright strip sideways competes for
those few tracks. Counted from placement, 924 nets of the north half cross the line
x = 125 um (a lower bound of the tracks they need there); about 280 of them end in the
upright first stage, from slice 0's memory pins and from the spine.

What was tried
--------------

All rows are the router's total after five iterations a round.

=============================================================== ============= ==========
placement or route setting                                      overflow      kept
=============================================================== ============= ==========
placement of ``ea0cd66``, adjustment 0.25 on M2 to M7           15,379        (before)
same, adjustment 0.10 on M6 and M7                              9,358         yes
request pins 40 um past the spine (18 um before), 0.10          8,762         yes
first stages in the edge channels east of column 0, ingress     13,446        no
free (it moved upright into the channels east of columns 0
and 1), 0.10
the same with two of every three of the slice's M6 straps       11,635        no (trial
taken out of its abstract                                                     abstract)
egress lanes upright in the channel east of column 0 and        20,546        no
first stages along column 0's edge channels, 0.10
request pins 40 um, slice abstract with two of three M6         7,149         no (trial
straps out and the memory pins at the east end of the far                     abstract)
edge (deallocation pins moved west of them), 0.10
=============================================================== ============= ==========

The adjustment: M6 and M7 carry no pins at the top, so fewer of their tracks need to be
held back for pin access than on M2 to M5; the stock 0.25 stays on M2 to M5. With the
slice's M6 taken out of its abstract entirely the router's M6 resources rose from
1,421,242 to 1,769,874, so the slice's straps and SRAM block leave it about four fifths
of what M6 could give.

The slice with sparser M6 straps and its memory pins at the east end of the far edge was
built once to its ECO stage (``flow/bht_slice`` with ``-pitch 12.96`` on M6 and the far
edge's memory and deallocation groups swapped): its setup after the ECO stage was
-16.6 ps at SS on two endpoints, the lockup latch of chain 7 to ``scan_out[7]`` (TNS
-24.7 ps; the signed-off slice has +3.5 ps), so it was not kept and not signed off.

Global placement
----------------

Every top placement so far reverts to a snapshot of global placement at an overflow of
about 0.25 (iteration 293 to 296) after diverging. Placements with a new fence diverged
before any snapshot and stopped (GPL-0307 or GPL-0305):

- the ingress fenced with column 0's stage on the spine's west end (65%), or by port in
  the edge channels over column 1 (45%), or upright east of column 2 (74%);
- an empty stretch of edge channel kept by placement blockages: the placer counted each
  blockage as fixed area in every fence (column 0's fence read -11.7% utilization);
- a keep-out fence holding one unconnected filler (an empty fence stopped at the first
  iteration with GPL-0304);
- the ingress with columns 0 and 1 on the spine's west half, from the west channel to
  the centre (56%), as the plan places it: GPL-0305 after 2,160 iterations, the
  unfenced cells' overflow held at 0.69; with the ingress's whole combinational fan-in
  (5,541 gates) in that fence too (71%) the unfenced cells reached 0.19 and then the
  same error at 4,920 iterations; at a density of 0.75 and a stopping overflow of 0.2
  it stopped at 4,768 iterations but left the response egress spread out (-5.3 ns
  before repair), and was not routed;
- the first stages beside slice 0's memory pins in the edge channels over column 0
  (47%), with the egress lanes moved to the channels' west 65 um (59%): GPL-0305;
- a smaller ``-max_phi_coef`` (1.02) stopped one placement at GPL-0307 and took the
  ingress fence on the spine to a snapshot at iteration 870 with 7.4 times the wire
  length; a stopping overflow of 0.25 left that fence at 0.30 after 5,000 iterations
  (not routed). Inclusive fences in place of exclusive ones changed no iteration. A placement whose port fences left the west
  channel's middle free converged (no revert) but spread the ingress over the die:
  -4.9 ns before repair.

So the ingress, which has no stretch of channel near its pins large enough at a
density the placer reaches, goes where the placer leaves it.

Longer routes
-------------

Fifty overflow iterations of the placement of ``ea0cd66`` at 0.10 on M6 and M7, with a
report every five, read 10,914, 9,255 and 6,447 after 5, 10 and 15 iterations (sums
over the reports' gcells); the iterations then took over five minutes each and the run
was stopped. The same on the placement of ``e5b6f31`` read 10,042, 8,466 and 5,884, and
on the trial with the rearranged slice pins and sparser straps 8,123, 6,756 and 4,577. The flow's own
global route of the clock-stage database of ``ea0cd66`` at the same setting read 17,424
and 19,266 after 5 and 10 iterations and was stopped. A route with the CU-GR router
(``-use_cugr``) reported a global adjustment of 0% and ended with 79,606 of wire
overflow, a figure of another kind; it is not used.

Placement and clock tree of commit ``e5b6f31``
-------------------------------------------

``make top-place top-cts``, four threads. The placement equals, cell for cell, the one
routed above with the request pins 40 um past the spine (global placement reverted to
iteration 295 at an overflow of 0.247).

========================================= ==============
figure                                    value
========================================= ==============
placed cells                              47,303
setup WNS at SS, ideal clocks, placed     -4.9 ps
setup TNS at SS, placed                   -33.0 ps
SLVT share, placed                        3.1%
IR estimate, VDD and VSS, placed          2.26% and 1.87%
mean clk insertion, top registers, SS     548.1 ps
mean axi_clk insertion, SS                449.8 ps
latest clk register, 5% late derate       669.6 ps (``u_mem_stage_1_0.mem_credit_reg``)
earliest clk register, same               455.3 ps
setup WNS after the tree, flow's SDC      -19.5 ps (TNS -33.4 ps)
hold WNS at FF alone                      +7.9 ps
cells after the tree                      53,165
========================================= ==============

The latest register's clock was 631.6 ps in run ``bht_top_7_grt``; the register is in
the upright first stage of the south row. On this netlist with the routed slice's, the
eight top chains shift (6,441 to 6,442 flops, 239 s in Verilator) and BIST through the
TAP passes in 3,687 cycles and flags only the faulty SRAM.

A global route of this clock-stage database at 0.10 on M6 and M7 left::

    M6             1167673        434163           37.18%            11 /  0 / 15427
    Total          6121235       1902774           31.08%            29 / 19 / 20723

against 8,762 on its placement: the tree's 1,560 clock-gate clones and buffers add
their nets where the placement was already short, mostly beside the upright first
stages (``runs/bht_top_grt_overflow_cts.png``).

Next
----

The ingress has no place at the spine's west end that global placement reaches, and the
first memory stages have no room near slice 0's memory pins. Both call for more than a
fence: a slice abstract whose far edge puts the memory pins at its east end and leaves
more of M6 free (worth about a fifth of the overflow above, but its one build lost
setup on a lockup latch), a placement in which the unfenced logic can follow its fences
without diverging, or less top logic at the west end.

What failed or went unchecked
-----------------------------

- No global route of the top without overflow, so no detailed route, GDS or whole
  sign-off run of the top.
- The trial abstracts were edited copies of the signed-off slice's abstract (straps
  taken out, pins moved by whole M3 tracks); only the route's capacity was read from
  them.
- The latest top register's clock, 669.6 ps with the derate, is over the
  specification's 600 ps; skew through the hierarchy was not measured.
- Global placement did not converge on any top placement; every fence that gives the
  ingress a place of its own made it diverge.
