bht_top, where the detailed router's hot spot comes from, placement trials, and far clock sinks
==============================================================================================

Run ``bht_top_14_place``. The machine had been replaced, so the slice was rebuilt first
(run ``bht_slice_13_signoff``) and the top's floorplan and placement were made again by
``make top-place`` on commit ``6fd379c``. Trials of global placement, the clock stage and
the global-route stage then ran side by side in scratch folders on four threads each
(``BUILD_ROOT`` set, the flow's files otherwise unchanged), and the first detailed-route
iteration on eight threads, one at a time.

Two faults of the flow came out on the way, both in commit ``f3b75d9``, which had never
run: the scan enable's tree buffers were marked dont-touch before they joined the supply
nets, and ``global_connect`` passes over dont-touch cells, so placement stopped in its
supply check (``FLW-0107 net564_tree_1_15/VDD is on no supply net``; fixed in commit
``4520e6c``); and the clock stage's gate clones could not connect their ``SE`` pins to
that dont-touch tree (``ODB-0373``; the stage now opens the net for the clone's pin alone).

What the channels hold
----------------------

The figure of 84.8% in the runs table is the core's utilization with the slices counted.
``scripts/pin_density.tcl`` counts the top's own cells: 8,608 um² after placement, 32.4%
of the core outside the slices, and 9,483 um² (35.7%) after the global-route stage. The
crowding is local. In bins of 5 um, the placement has 110 bins with more than 16 signal
pins per um² and 21 with more than 20; the worst, 25.5, lies in the spine at x = 410 um,
and the densest stretch runs from x = 380 to 435 um in the spine and up column 2's
channel, where the ingress places between the fences of columns 2 and 3. The bins there
hold the ingress's read multiplexers (one 5 um bin held 65 ``OA33x2`` cells of seven
pins each) and the repair buffers on their outputs. The slice's routed placement, which
routes clean, has one bin over 16 (16.1) and none over 18. The first iteration of a
detailed route of this top's global-route stage put its violations in the same place:
5,913 of the 51,095 that its report locates lie in the spine between x = 360 and 460 um,
the four 20 um tiles around x = 380 to 420 um, y = 80 to 120 um, the densest of the die.

Global placement trials
-----------------------

Each trial changes only the ``global_placement`` options of ``flow/bht_top/place.tcl``
(``-density 0.6`` in the flow), and ends with the stage's own repair and legalization; a
global route of five overflow iterations on the placement follows, at the flow's
adjustments.

======================================= ========= ========= ========= ========== ====================
trial                                   setup WNS setup TNS overflow  wirelength bins over 16, 20 and
                                        (ps, SS)  (ps)                (mm)       24 pins per um²
======================================= ========= ========= ========= ========== ====================
flow (``-density 0.6``)                 -7.0      -37       239       1.04       110, 21, 4
``-routability_driven``                 -4.5      -41       794       1.15       107, 10, 0
``-pad_left 1 -pad_right 1``            -9.7      -42       207       1.13       48, 9, 1
``-density 0.5 -routability_driven``    -33.1     -181      1,021     1.27       35, 2, 0
padding and ``-routability_driven``     -41.7     -114      1,283     1.27       43, 4, 0
``-pad_left 2 -pad_right 2``            -278.6    -11,702   469       1.32       32, 4, 1
padding and ``-timing_driven``          -140.2    -640                           60, 29, 12
======================================= ========= ========= ========= ========== ====================

With two sites of padding global placement diverged and reverted to a snapshot at an
overflow of 0.249 (``GPL-0999``); the flow's own placement reverts too, as every top
placement has. Padding legalization as well (``set_placement_padding -global``, as the
slice does) stopped the stage in its placement check (``DPL-0033``): the clock trunk's
fixed buffers do not keep one site from their neighbours. Routability-driven placement
moved the ingress west, to x = 195 to 330 um, and raised the overflow.

One site of padding in global placement halves the crowded bins at a small cost in
overflow and setup at placement; it leaves one bin of the ingress's multiplexers at 30.8
pins per um².

Clock and global-route stages
-----------------------------

The flow's placement and the padded one, each through the clock stage and the
global-route stage:

=================================== ================== ==================
figure                              flow               padding
=================================== ================== ==================
clock stage, setup WNS and TNS, SS  -6.6 ps, -9.8 ps   -37.4 ps, -85.1 ps
clock stage, hold WNS at FF         +0.7 ps            +0.5 ps
mean clk insertion, SS              548.5 ps           549.7 ps
first global route, overflow        129                131
stage's end, setup WNS, SS          -35.1 ps           -108.5 ps
stage's end, setup TNS              -430 ps            -3,035 ps
stage's end, hold WNS, FF           +2.0 ps            +2.0 ps
bins over 16, 20 and 24 pins/um²    140, 26, 9         61, 14, 1
first detailed-route iteration      81,809 violations  75,409 violations
its located violations, spine       5,913 of 51,095    6,600 of 49,691
x = 360 to 460 um
=================================== ================== ==================

Padding did not take the hot spot away: its first detailed-route iteration left 8% fewer
violations over the die, but more in the spine between x = 360 and 460 um, now worst at
x = 420 to 440 um around the ingress's multiplexer bin of 30.8 pins per um², and the
global-route stage ended 73 ps further from setup. The flow keeps its placement, and
padding is not taken.

The cause lies in the fences. Global placement keeps the cells that no fence holds out of
every fence (a trial with every fence made inclusive rather than exclusive placed every
cell as the flow does, to the same slack), so those cells (the ingress, whose read multiplexers are the densest logic of the top, the spine's
counters and the repair buffers) may place only in what the fences leave: the spine
outside the column and centre stages, column channels 1 and 2, and the first 24 um of
column channel 0 beside the spine. The edge channels' memory fences hold 25% of their
area in cells, the east channel's deallocation fence 2% and the west channel's response
ports 11%, while the ingress crowds the spine. A trial that kept a soft placement
blockage over the spine from x = 375 to 445 um during global placement stopped at once
(``GPL-0301 Utilization 107.750 % exceeds 100%``): the cells outside the fences had no
room left for it.

Far clock sinks
---------------

Runs ``bht_top_12_signoff`` and ``bht_top_13_route`` failed the clock slew limit at TT
(60 ps) on 86 and 92 clock pins, worst at ``u_mem_stage_1_0.mem_credit_reg``. On this
clock stage, on placement parasitics at TT, 69 register clock pins read over 60 ps, the
worst 138.6 ps at that register, whose buffer (``clkbuf_2_3_0_clk_registers_0_south_y_regs``)
stands 140.7 um away and drives 14 registers spread along the south edge channel. Where
an edge root has few sinks spread along its channel, the tree builder's last buffer
drives sinks 60 to 140 um away, whatever the cluster diameter (40 um). The clock stage now
gives every sink farther than 30 um from its tree buffer a leaf buffer of its own, the
far sinks grouped as the gate clones are (at most ten, 20 um across), on the same net
(commit ``543d401``). On the padded placement it found 228 such sinks and added 51
``BUFx8`` leaves; clock pins over 60 ps at TT went from 87 to none, mean insertion from
549.7 to 550.2 ps at SS, and the global-route stage ended at -106.4 ps setup (TNS -3,699
ps) and +2.0 ps hold, with 105 of overflow after its first route.

On the flow's own placement (the build folder's ``3_place.odb``), the new clock stage
found 261 far sinks and added 55 leaves; no register clock pin reads over 60 ps at TT on
placement parasitics (69 before), mean ``clk`` insertion 548.9 ps at SS. Its
global-route stage, with the flow's files of commit ``543d401``:

=================================== ==================
figure                              value
=================================== ==================
clock stage, setup WNS and TNS, SS  -6.6 ps, -8.4 ps
clock stage, hold WNS at FF         +0.7 ps
first global route, overflow        126
repair round 1, setup and hold      -68.9 ps, -0.9 ps
stage's end, setup WNS, SS          -25.2 ps (floor -30 ps)
stage's end, setup TNS              -275.1 ps
stage's end, hold WNS, FF           +2.0 ps
cells                               51,871 (39.9% LVT, 54.1% RVT, 6.0% SLVT)
bins over 16, 20 and 24 pins/um²    139, 26, 8
=================================== ==================

This is the first global-route stage of the top that ends above the flow's floor for a
detailed route (FLW-0801 no longer warns), and it is the database that the next detailed
route starts from. It has not been routed in detail: the route takes over four hours at
eight threads, more than this session had left. Its hot spot is the one that runs
``bht_top_12_route`` and ``bht_top_13_route`` could not route clean, so a clean detailed
route is not expected of it.

Next
----

The hot spot needs room for the cells outside the fences beside the spine, or the
multiplexers spread within it. Two trials from the floorplan on were judged at
placement: every fence inclusive rather than exclusive placed every cell as the flow
does (setup -7.0 ps, the same 110 crowded bins), and column channels of 12 um, the
specification's limit, left the crowding as it was (99 bins over 16 pins per um², 27
over 20 and 6 over 24, against 110, 21 and 4) at -38.6 ps of setup (TNS -509 ps); its
floorplan also left some slice straps without a via to M7 (``PDN-0110``). Neither was
taken further.

Why the multiplexers stay crowded: the log of the flow's global placement shows the
top-level region, which holds the 2,845 um² of cells outside the fences in 6,434 um² of
free area (44%), never spreading: its overflow falls to about 0.39 by iteration 280,
rises again, and the placer stops on divergence (``GPL-0323``) and reverts to its
snapshot of iteration 288 (``GPL-0999``, overflow 0.250 as it reports it). At iteration
290 the fenced regions read 0.17 to 0.34, the top-level region 0.39, the worst. The free area is cut by the fences into strips of the spine and
of column channels 1 and 2, and the ingress's cells, once in the strip between the
stages of columns 2 and 3, find no path round the fences to the free room elsewhere
(column 1's channel stays nearly empty). Slower penalty growth
(``-max_phi_coef 1.02``) diverged near the same overflow and stopped the stage
(``GPL-0307``); a ten times higher initial density penalty diverged at iteration 260
and reverted likewise. Narrower stage fences in the spine (22 um for each column's stage instead of 28,
48 um for the centre instead of 60, each still under the target density) freed only
short pieces of spine between them and made the crowding worse (120 bins over 16 pins
per um², 38 over 20, 11 over 24; setup -7.8 ps), so the strips' length, not their sum,
is what binds. Fencing the ingress's two ports into column 1's channel, north and south of
the spine (the one stretch outside every fence that stays empty), put 1,640 registers
and 664 um² of cells into each 953 um² box (70%, above the target density of 0.6):
global placement diverged with 3.7 times the flow's wirelength, repair left setup at
-1,716 ps, and legalization failed (``DPL-0036``). The ingress holds 3,280 registers,
too many for a channel of 10 um. The next trials are fences that leave the logic outside them a
contiguous home beside the spine, judged by the top-level region's overflow at the end
of global placement, the crowded bins and the first detailed-route iteration.

