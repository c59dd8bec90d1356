bht_top, clock nets routed first at global route
================================================

Run ``bht_top_11_route``. The clock stage is the flow's own, from ``make top-cts`` on the
lane fences of commit ``910d660`` (flow files as at ``d611a36``), four threads. The
experiments below ran in scratch folders on copies of its database, or, where named, of
the clock stage of commit ``f0b5ed9`` (before the lane fences), with the flow's layer
settings (0.25 on M2 to M5, 0.10 on M6 and M7).

Clock stage
-----------

The clock stage repeats the scratch clock stage of run ``bht_top_10_route`` exactly:
1,420 hold buffers in the two-corner session and 50 in the FF session, setup -6.56 ps at
SS on the placement's parasitics (TNS -9.75 ps), hold +0.66 ps at FF; 199 clock gates
and 1,534 clones, 2,012 sinks on the edge roots. The tree took 40 minutes.

Cause
-----

Run ``bht_top_10_route`` found the trunk's nets taken off the spine by the global
router. Timing every clock buffer's output on the placement's parasitics, on those of a
first global route (five overflow iterations), and on the same route with the trunk's
nets given a straight route of their own along the spine (one via stack at each pin to
M6 and one M6 wire between the outermost pins, read back into the router with
``grt::read_segments``):

=================================== ============= ============= ==============
clock buffer output, SS             placement     global route  trunk straight
=================================== ============= ============= ==============
``clk_trunk_spine_3``               227.1 ps      222.9 ps      195.1 ps
``clk_trunk_branch_0_2``            311.8 ps      312.8 ps      248.2 ps
``clk_tap_0`` to ``clk_tap_3``      381 to 383 ps 384 to 391 ps 296 to 299 ps
``clk_registers_0`` to ``_3``       414 to 416 ps 419 to 429 ps 331 to 336 ps
=================================== ============= ============= ==============

(That table is of a route with no overflow iterations on the clock stage of ``f0b5ed9``,
where the trunk had not yet been detoured.) A straight M6 trunk is about 85 ps faster
than the placement's estimate, which prices clock wire as M5. On the same database, a
route with five iterations read setup -239.8 ps before and -224.2 ps after the trunk
was straightened, and the global-route stage's setup repair, which had not finished its
first pass in 30 minutes in run ``bht_top_10_route``, then ended its ten passes in under
25 minutes at -63.6 ps on 36 endpoints.

On the lane fences' clock stage, straightening the trunk alone took the first route's
setup from -225.0 to -206.8 ps (hold -29.4 to -21.7 ps). The flow's global-route stage
with it repaired 136 slew violations (176 buffers) and setup from -206.8 to -35.0 ps
on 19 endpoints (428 buffers inserted, 339 removed, 1,573 cells resized, 1,315 of them
to a faster threshold voltage), put in 403 hold buffers (+2.0 ps), and routed again from
the start with ten iterations: 179 of overflow, setup -225.9 ps, TNS -19,535 ps, hold
-67.1 ps, so the stage stopped on its floor (FLW-0801). Between the two routes the
launch clock of the worst paths (``lane_valid[0]_reg``, the egress's lane state) moved
from 523.3 to 601.9 ps and their capture clocks by 14 ps, while their data delay fell by
14 ps: the second route had detoured the register trees' own nets differently.

The worst 400 setup endpoints of the first route, against the placement's parasitics
(11 of them among the placement's own 13 violating endpoints): the data delay grew by
119 ps (median), the launch clock came 24 ps earlier and the capture clock 59 ps
earlier. The launch registers of the worst paths (``lane_valid``, the ingress's
``chosen_slot``) sit behind clock gates and read 100 to 117 ps after their capture
registers (``lane_target``, ``req_data``), against 65 to 76 ps on the placement.

Fix
---

``flow/bht_top/clock_route.tcl`` routes the clock nets first. Before each full route of
the global-route stage, every net of a clock network that the timer finds
(``sta::find_all_clk_nets``, 2,128 nets) is routed alone, the other 50,654 signal nets
marked special for that route, which the router skips. After the full route, the clock
nets' segments are replaced by those of the first pass and read back into the router,
and their guides in the database, which the detailed router follows, are made from the
same segments, a cell-sized box around each as the router makes them. The full route
still routes the clock nets as well, so that the signals count clock wire where it
chose to put it. The separate trunk route was dropped in favour of this, since the
trunk's nets are clock nets and route straight when routed alone.

On a first route of the lane fences' clock stage (scratch copy): the clock nets alone
took 13 seconds of routing; the full route left 61 of overflow; with the clock nets'
own routes the taps read 402 to 406 ps (475 to 495 ps on the full route's clock
routes), setup -212.0 ps against -254.7 ps on the full route's, and hold -16.5 ps
against -74.5 ps.

The flow's global-route stage with the clock nets routed first (run directly, so that the
stage's database was kept when it stopped on its floor):

============================================ ====================== ======================
figure                                       trunk straight only    clock nets first
============================================ ====================== ======================
first route, overflow after five iterations  106                    61
setup before repair, SS                      -206.8 ps, 535 endp.   -185.9 ps, 516 endp.
slew repair                                  176 buffers            188 buffers
setup after repair (ten passes)              -35.0 ps, 19 endp.     -47.0 ps, 86 endp.
hold buffers, FF                             403                    111
second route, overflow after ten iterations  179                    185
setup on the second route, SS                -225.9 ps              -202.9 ps
setup TNS on the second route                -19,535 ps             -18,080 ps
hold on the second route, FF                 -67.1 ps               -1.3 ps
============================================ ====================== ======================

With the clock nets' own routes, the clock arrivals repeat between the routes (the
capture clock of ``lane_target[11]_reg`` reads 508.2 ps on the scratch copy's first
route and on the stage's second route), and hold on the second route is -1.3 ps
instead of -67.1 ps. Setup still falls from -47.0 to -202.9 ps between the routes, now
on data: the worst path (``u_ingress.g_port[1].arrival_data[24]_reg`` to
``lane_target[11]_reg``) ends in an ``OAI21x1`` that drives 26.8 fF at a slew of
286.5 ps, a net that the second route took round the congested lanes. The next
endpoints, at -127 ps, are the response egress's write pointers, reached from the
core reset synchronizer's retiming flop through its fanout tree (data 1,140 ps). Only
two endpoints lie below -144 ps.

A second repair round on the second route (not kept)
----------------------------------------------------

A scratch session loaded the stage's database, routed it again as the stage does (the
same 185 of overflow and the same -202.90 ps and -18,080.3 ps, so the route repeats at
four threads), and began a second round inside the router's incremental mode, as the
stock flow repairs: slew (104 buffers on 62 nets), then setup on 314 endpoints. Setup
read -290.1 ps after the slew repair, and the router stopped in the setup repair with::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (545, 16) usage=65535 limit=3900

``grt::read_segments`` sets up the router's nets again, so its edge usage no longer
matches the routes that it then rips up for the repaired nets, and a count wraps below
zero. The stage's own first repair runs the same way and did not stop, but its
incremental routes after the clock nets' routes are read back are not reliable either:
so the stage no longer reads segments back into the router (next section).

Clock parasitics instead of clock segments
------------------------------------------

``flow/bht_top/clock_route.tcl`` now keeps, from the clock nets' own route, their
segments and their estimated parasitics (``estimate_parasitics -global_routing
-spef_file``, one SPEF a corner, 2,128 nets). After each full route its own estimate
is written out the same way, each clock net's section is replaced by the first pass's,
and the merged SPEF is read back for each corner; ``read_spef`` of the clock nets
alone was tried first and dropped the other nets' parasitics (setup read +99.9 ps, as
on the clock nets' route with the signals unrouted). The router keeps the state of its
full route, so that the repairs route the nets they change incrementally and those nets
are estimated again from the router. After the stage's last route, the clock nets'
guides in the database are made from the first pass's segments. On a scratch copy, with
the clock nets' SPEF read back after a full route, taps 0 and 2 read 404.8 and 402.1 ps
against 405.9 and 403.3 ps on the clock nets' own route (389.4 and 392.0 ps on the full
route's clock routes, with no overflow iterations).

The flow's global-route stage on it (``flow/bht_top/global_route.tcl`` at commit
``9566c5d``, run directly so that its database was kept when it stopped on its floor):

============================================ ========================
figure                                       clock parasitics merged
============================================ ========================
first route, overflow after five iterations  61
setup before repair, SS                      -202.1 ps
slew repair                                  166 buffers on 96 nets
setup after repair (ten passes)              -77.0 ps, 157 endpoints
hold buffers, FF                             138 (+2.0 ps)
second route, overflow after ten iterations  168
setup on the second route, SS                -159.9 ps
setup TNS on the second route                -12,582.4 ps
hold on the second route, FF                 -5.2 ps
============================================ ========================

The setup repair, now on routes that the router keeps up to date with its congestion,
ends at -77.0 ps rather than -47.0 ps. The worst path on the second route again starts
at the ingress (``u_ingress.g_port[1].arrival_data[7]_reg``, launched at 602.8 ps) and
ends at the response lanes' ``lane_target[13]_reg`` (captured at 508.1 ps), with
1,120.8 ps of data: 95 ps of the miss is skew between the ingress's gated registers and
the lanes' registers, and the rest is data that the second route lengthened. The stage
stopped on its floor (FLW-0801), so the top has no detailed route from it.

What is left for the next runs: the skew between gated and free register trees (the
tree builder does not balance the clock gates' branches against the free ones, 70 to
110 ps on these paths), the data nets that each full route detours anew round the
lanes (setup falls from -77.0 to -159.9 ps between the routes; a repair inside the
router's incremental mode, as the stock flow does, in place of the second full route,
has not been run), and 168 of overflow.

Detailed route trial (not finished)
-----------------------------------

``flow/bht_top/route.tcl`` ran, eight threads, on the stage database of the
``grt::read_segments`` version above (setup -202.9 ps, 185 of overflow), to learn what
the detailed router makes of a route of this kind. Its first iteration took about 75
minutes and left 75,051 violations (99,676 in run ``bht_top_9_route``, on a route with
2,262 of overflow); its second iteration took about 80 minutes more and left 31,478.
The run went on past this record. It is a trial on a database that the flow no longer makes, not a flow result.
