bht_top, repair inside the global router's incremental mode, and a first detailed route
=======================================================================================

Run ``bht_top_12_route``. Two pieces of work ran side by side on this machine, each on
the flow's own clock stage of run ``bht_top_11_route`` (``build/bht_top/4_cts.odb``, lane
fences of commit ``910d660``, flow files as at ``d611a36``):

- the global-route stage with its repair moved into the router's incremental mode, in a
  scratch folder on four threads (flow files of this commit);
- the first detailed route of the top, on eight threads, on the global-route stage
  database of commit ``9566c5d`` (setup -159.9 ps at SS, hold -5.2 ps at FF, 168 of
  overflow; run ``bht_top_11_route``), with ``flow/bht_top/route.tcl`` of commit
  ``7e97dea``.

Global route: repair in incremental mode
----------------------------------------

Cause. The stage of commit ``9566c5d`` repaired setup on its first route from -202.1 to
-77.0 ps and then legalized and routed the whole top again from the start. That second
route put the data nets round the response lanes again, and the repair's gains were
lost: -159.9 ps (TNS -12,582 ps), hold -5.2 ps, 168 of overflow against 61 after the first
route. The worst path after it (``u_ingress.g_port[1].arrival_data[7]_reg`` to
``lane_target[13]_reg``) ended in an ``OAI21x1`` driving 25 fF at a slew of 267 ps, a
load that the repair had been given on the first route's wires, not on these.

Fix (``flow/bht_top/global_route.tcl``). After the first route the stage repairs slew,
setup at SS and hold at FF, then legalizes between ``global_route -start_incremental``
and ``-end_incremental``, so that only the nets of moved cells are routed again, and
times the result with the clock nets' first-pass parasitics merged in again. Two such
rounds. While legalizing, every cell on a clock net is locked, so that the clock nets
keep the routes whose parasitics and guides the stage uses.

First try: locking every cell on a clock net stopped the stage in its final placement
check (``DPL-0033``): the repair had upsized eight registers in place (``SDFHx1`` to
``SDFHx2`` or ``SDFHx4``), and locked, they overlapped their neighbours and two tap
cells. Before that check it had read setup -78.0 ps after the first round and -47.3 ps
after the second, hold +0.8 ps. The flow now locks only the cells whose master is
unchanged since the first route; the others move with the rest, and their clock nets
(20 after the first round, 31 after the second) keep the full route's own routes,
parasitics and guides.

Result, scratch run of the stage with the flow files of this commit (about 80 minutes on
four threads):

=============================== ================== ==================
figure                          commit ``9566c5d``  this commit
=============================== ================== ==================
first route overflow            61                 61
after first repair, setup SS    -77.0 ps           -77.0 ps (same repair)
after round 1                   (second full route) -75.3 ps, hold +1.9 ps
setup WNS at SS, stage's end    -159.9 ps          -55.6 ps
setup TNS at SS                 -12,582.4 ps       -1,289.0 ps
hold WNS at FF                  -5.2 ps            +2.0 ps
overflow at the stage's end     168                not counted; congestion remains
cells of the top                                   51,790 (39.5% LVT, 54.1% RVT, 6.4% SLVT)
=============================== ================== ==================

The router's incremental mode prints no overflow table; it warns that congestion remains
(``GRT-0115``), so the stage's last figure is the first route's 61. The second round's
repair: 107 endpoints, 60 buffers inserted, 372 cells resized, -95.8 to -57.6 ps, then
3 hold buffers; legalization moved cells at most 5.6 um.

All twenty worst paths start at one register, ``u_ingress.g_port[1].arrival_data[14]_reg``
(launch clock 595.3 ps), and end at ``lane_target`` and ``chosen_slot`` registers whose
clocks arrive 68 to 101 ps earlier. On the placement's parasitics the launch register
sits under column 0's register tree (564.0 ps late) and the capture registers of the
worst path under column 2's (499.8 ps early, after the clock reconvergence pessimism of
27.7 ps): the trunk's branches below the spine's third buffer are not common, and the 5%
timing derate over those 330 ps of clock path makes up about 33 ps of the skew. These
paths cross from one column to another, so a better-balanced tree alone would not close
them.

A clock-net type that did nothing
---------------------------------

The nets behind the clock gates were made in the clock stage as copies of the gates'
output nets, which synthesis left as signal nets, and the first pass's segments put 22 mm
of them on M2 and M3 and 0.8 mm on M4, while the tree's own nets ran mostly on M4 and M5.
Typing those 1,735 nets as clock nets before the routes gave exactly the same first
route (demand 1,703,388, overflow 61): the global router keeps only non-leaf clock nets
to the clock layers, and a net that drives registers is a leaf. The change was taken out
again.

Detailed route, first pass
--------------------------

(Figures below are filled in as the route ends.)
