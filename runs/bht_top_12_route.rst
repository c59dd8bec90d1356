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

The route stage (``flow/bht_top/route.tcl`` of commit ``7e97dea``) ran directly, on eight
threads, on the global-route stage database of commit ``9566c5d``; the router stops after
its fourth iteration (``-droute_end_iter 3``), since at the top each of its first
iterations takes about an hour. Tool lines, ``build/bht_top/logs/5_route.log``:

============================== ============ ========== ===========
step                           elapsed      violations peak memory
============================== ============ ========== ===========
pin access                     13 min                  1.2 GB
iteration 0                    62 min       76,215     23.5 GB
iteration 1                    78 min       31,316     24.5 GB
iteration 2                    45 min       28,737
iteration 3                    63 min       16,729
whole route, with fill         4 h 23 min
============================== ============ ========== ===========

After iteration 3 (``DRT-0199``), by layer: M2 5,149, M3 4,309, M4 4,076, V3 783, V4 491,
M5 1,364, M6 305, the rest under 200 each; by kind, eolKeepOut 7,247, shorts 4,228 (M2
1,793, M3 1,026, M4 912), metal spacing 2,089, cut spacing 1,278, end-of-line 1,548.
Wire 1,000,705 um (M2 144,157, M3 182,097, M4 225,442, M5 94,771, M6 242,017, M7
112,218), 913,764 vias, 69,736 fill cells. The top has 51,705 cells (39.7% LVT, 54.3%
RVT, 5.9% SLVT) at a core utilization of 84.7% with the slices counted (about a third of
the core outside the slices). Iteration 2 took the violations only from
31,316 to 28,737, and most of them stay on M2 to M4, the layers nearest the cells' pins,
which points at crowding of the low layers rather than at too few
iterations. Where in the channels they lie was not mapped in this run.

Final database, netlist and GDS, without the ECO stage
------------------------------------------------------

``flow/bht_top/final.tcl`` ran in a scratch folder on the route stage's database as the
ECO stage's output (the ECO stage did not run: its repair and routing would have taken
longer than the session had left), and the GDS was streamed with the same KLayout call as
the make rule, with the slice's GDS. Extraction took under two minutes (53,172 nets);
the stream reported no orphan cell and no missing via. This is the top's first GDS; it
is dirty (16,729 router violations, shorts among them), and no sign-off run has read it.

Timing on the extracted parasitics, one mode and corner a session with the slices' SS
and FF views (``flow/bht_top/final.tcl``):

========== ============ ============= =========== ============
mode       setup SS     setup FF      hold SS     hold FF
========== ============ ============= =========== ============
func       -247.0 ps    +106.3 ps     -15.2 ps    -17.1 ps
capture    -247.0 ps    +168.6 ps     -15.2 ps    -17.1 ps
bist       -247.0 ps    +106.3 ps     -15.2 ps    -17.1 ps
shift      +795.3 ps    +956.5 ps     -390.8 ps   -321.7 ps
jtag       -247.0 ps    +106.3 ps     -15.2 ps    -17.1 ps
========== ============ ============= =========== ============

(TNS at SS: func -35,654 ps, capture -25,398 ps, bist -35,331 ps; hold TNS at FF -1,098 ps
in func.) Setup is 87 ps worse than on the stage's global-route parasitics (-159.9 ps):
the worst paths run from ``lane_valid[0]_reg`` (launch clock 668.9 ps) to ``lane_target``
registers (553.9 to 569.8 ps), with 1,257 ps of data path, on wires that the detailed
router detoured round the congestion. In shift mode the worst hold paths run from
``axi_clk`` registers of ``u_axi_regs`` to ``clk`` registers on the same chain
(``u_axi_regs.scratch[31]_reg`` to ``clear_reg/SI``, -390.8 ps at SS): the report gives
``axi_clk`` a clock network delay of 0.1 ps in that mode, against 637.2 ps for the
capture's ``clk``. Whether the shift mode's ``axi_clk`` is defined where its latency is
lost, or the chain crossing lacks a lockup latch there, was not settled in this run; it
is listed as a miss.

Own checks on this final netlist and SPEF with the slice's final files
(``make clock-insertion``):

======================= ============= ============= ============= ===========
figure                  SS            TT            FF            limit
======================= ============= ============= ============= ===========
``clk`` insertion       676.0 ps      540.8 ps      464.3 ps      600 ps
``clk`` skew            138.1 ps      109.5 ps      93.7 ps       100 ps
``axi_clk`` insertion   648.8 ps      516.0 ps      440.8 ps      710 ps
======================= ============= ============= ============= ===========

The latest ``clk`` sink is an SRAM clock pin in slice 5 and the earliest a register of
``u_mem_stage_1_3`` (51,584 sinks). The check's parasitics item fails: two nets are only
partly annotated, as the route has opens.

Flat timing of both levels' final netlists with every slice's SPEF (``make flat-timing``,
OpenSTA, one mode and corner a session):

========== ============ ============= =========== ============
mode       setup SS     setup FF      hold SS     hold FF
========== ============ ============= =========== ============
func       -365.8 ps    -46.7 ps      -12.7 ps    -15.3 ps
capture    -365.8 ps    -46.7 ps      -12.7 ps    -15.3 ps
bist       -365.8 ps    -46.7 ps      -12.7 ps    -15.3 ps
shift      +795.3 ps    +956.5 ps     -9.5 ps     -14.4 ps
jtag       -365.8 ps    -46.7 ps      -12.7 ps    -15.3 ps
========== ============ ============= =========== ============

The worst setup path at both corners runs from the top's ``dealloc_tag[9]_reg`` into
slice 1 (``u_slice_1/dealloc0_tag[9]_reg/D``), a path that the top's own reports, which
see the slice through its timing view, do not show as worst; a setup miss at FF points
to a very long or open route on that net, as two nets of the route are only partly
annotated. The worst hold path runs from the input ``mesh_req1_data[68]`` to
``u_ingress.g_port[1].arrival_data[68]_reg``. Flat timing reads the shift mode's hold at
-9.5 ps at SS, not the -390.8 ps of the top's own report, which points at the way the
top's session defines ``axi_clk`` in that mode rather than at the chains.

``make slvt-share-top``: 3,065 of 51,707 cells SLVT, 5.9%, passes (at most 32%).
``make scan-wiring-top``: 68,491 um of the 1,000,705 um of routed signal wire lies on scan
nets, 6.84% against 4% (14,986 scan nets, 13,223 of them shared with other loads); it
fails.

``make scan-shift-top`` on this top netlist with the routed slice netlist of run
``bht_slice_10_signoff``: all eight chains (6,441 and 6,442 flops) pass, zeros, ones and
random patterns intact (254 s).

``make bist-final`` on the same two netlists: March C- through the TAP ends after 3,687
cycles with no fail flag, and with one SRAM's read data at fault flags only that SRAM
(``00400000``); 652 s, most of it the build.

Pictures: ``runs/bht_top_route.png`` (the routed top, supply straps hidden) and
``runs/bht_top_route_paths.png`` (the worst setup paths at SS on the extracted
parasitics), drawn by ``flow/lib/image.tcl`` and ``flow/bht_top/image_paths.tcl`` and
reduced with ImageMagick's ``convert -resize -colors 64``.

Next
----

- Run the committed global-route stage in the flow and route it: it starts 104 ps better
  in setup than the database routed here.
- Map where the violations lie, and give the channels' low layers more room there
  before the detailed route.
- Find why ``axi_clk`` has no latency in the shift mode's reports.
