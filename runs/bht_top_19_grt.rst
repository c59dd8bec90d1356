bht_top, the ingress's credit counts out of the centre's fence
===============================================================

Run ``bht_top_19_grt``. The top's placement, clock and global-route stages of the flow
of commit ``5357536``, with one change to ``flow/bht_top/place.tcl``, in a scratch
folder (a worktree whose ``build`` folder held the floorplan of ``make top-route`` at
``5357536``), on four threads as the flow runs them: placement 6 minutes, clock stage 16
minutes, global-route stage 27 minutes. The comparison is the flow's own global-route
stage at ``5357536`` (run ``bht_top_17_grt``, scratch folder ``g6adj``); ``make
top-route`` at ``5357536`` rebuilt the floorplan, placement and clock stage of run
``bht_top_16_place`` exactly (every cell's master, place and orientation and every net's
pins compared by ``odb`` dumps), so that folder's global-route stage is the flow's.

Where the routed top's worst path runs
--------------------------------------

On the route of run ``bht_top_17_grt`` with its extracted parasitics at SS (the ECO
stage's opening timing, ``runs/bht_top_18_eco.rst``) the worst path has -141.1 ps::

    Startpoint: u_ingress.credit_count[29]_reg
    Endpoint: lane_target[8]_reg
       615.4 ^ u_ingress.credit_count[29]_reg/CLK (SDFHx4_ASAP7_75t_L)
    10   31.4  114.6   94.1  709.5 ^ u_ingress.credit_count[29]_reg/QN
     4    5.4   42.0   81.4  790.9 ^ _45009_/Y (AND3x2_ASAP7_75t_SL)
    10   13.7   43.3   45.2  836.1 ^ load_slew3553/Y (BUFx6f_ASAP7_75t_R)
    10   14.4   45.4   56.6  892.7 ^ wire3552/Y (BUFx6f_ASAP7_75t_R)
    11   13.1   41.9   57.8  950.5 ^ wire3551/Y (BUFx6f_ASAP7_75t_R)
    ...
     1   21.7  228.5   60.2 1757.0 ^ _49627_/Y (OAI21x1_ASAP7_75t_SL)
                            1779.5   data arrival time
                            -141.1   slack (VIOLATED)

The data path is 1,164 ps, three wire buffers among it. The registers of the loop that
decides each cycle's issue (the ingress's slice credit counts, its lanes and its slot
choice) lay far apart on the placement:

=================================== ==================== ==================
registers (placement of run 16)     x (um)               y (um)
=================================== ==================== ==================
``u_ingress.credit_count``, 32      298.3 to 305.8       97.5 to 106.7
``u_ingress.credit_owed``, 10       312.6 to 318.7       97.5 to 103.4
``lane_valid``, 2                   395.3 to 417.4       104.5 to 106.7
``lane_target``, 16                 327.0 to 419.7       100.2 to 106.7
``u_ingress.first_port``            404.6                103.1
port 0 ``chosen_slot``, 16          399.0 to 411.7       70.2 to 104.2
=================================== ==================== ==================

The credit counts sat inside the centre's fence (x = 247.7 to 307.7 um), against its
east edge. The centre's fence took its registers by the pattern ``*_count*``, which
matched, besides the centre's own counters, ``u_ingress.credit_count`` (32 registers),
``u_ingress.start_count`` (4) and ``u_rsp_egress.credit_count`` (10). The last are the
response egress's port credits, which the fences of the response ports name in their own
patterns and never got, since the centre is fenced first.

The change
----------

The centre's fence names its counters one by one (``reject_count*``,
``parity_error_count*``, ``dealloc_error_count*``, beside ``counted_busy*``). The
ingress's counts now place freely with the rest of the ingress, and the egress's
credits go to the response ports' fences (119 registers each, 114 before); the centre
holds 277 registers (323 before).

========================================== ============== ============== ==============
figure                                     run 17 (flow   this run       trial: the
                                           of 5357536)                   ingress's
                                                                         control fenced
========================================== ============== ============== ==============
placement, setup WNS at SS                 -5.6 ps        -5.6 ps        -122.3 ps
placement, setup TNS                       -46.4 ps       -41.1 ps       -2,693.6 ps
``u_ingress.credit_count``, x              298.3 to 305.8 326.8 to 443.5 359.7 to 365.4
``lane_target``, x                         327.0 to 419.7 362.1 to 419.1 358.9 to 429.0
port 0 ``chosen_slot``, x                  399.0 to 411.7 363.1 to 408.2 360.0 to 369.4
first full route, overflow                 655            1,051          not run
repair round 1, setup WNS                  -97.0 ps       -33.5 ps       not run
stage's end, setup WNS at SS               -53.7 ps       -4.1 ps        not run
stage's end, setup TNS                     -307.4 ps      -15.5 ps       not run
stage's end, hold WNS at FF                +2.0 ps        +2.0 ps        not run
cells                                      51,692         51,712         not run
first route's congestion report, overflow  631            1,208          not run
the same, x 360 to 440, y 80 to 120 um     371            869            not run
========================================== ============== ============== ==============

The global-route stage now ends 4.1 ps short, above the floor of -30 ps for a detailed
route, and warns no more (``FLW-0801``). Its failing paths are few and short: from port
0's ``chosen_slot[12]_reg`` through the lane data to ``req_data[547]_reg`` and
``req_data[475]_reg`` in column 0's stage, 330 um west (-4.1 and -3.0 ps, eight wire
buffers), and from ``lane_valid[1]_reg`` to port 1's ``chosen_slot`` registers (-3.3 to
-2.0 ps).

The cost is routing room where the loop now gathers. The credit counts and their
logic, with the credit returns of all eight slices, moved from the centre into the spine
between columns 2 and 3, and the congestion report of the stage's first full route
counts 869 of overflow in the 40 um window at x = 360 to 440 um, y =
80 to 120 um, against 371 (1,208 against 631 over the die). The detailed route decides
whether the timing is bought too dearly there (below).

The trial of the last column fenced the ingress's control registers (credit counts,
lanes, slot choice, slot ages and valid bits; 611 registers and the 5,642 cells that
feed them alone, 764 um² in 1,300 um², 59%) in the spine between the stages of columns 2
and 3. The spine is 12 um high, so the fence drew the two ports' halves 60 to 100 um
apart along it, and the response egress's round-robin choice lost its path through that
stretch: -122.3 ps at placement (``u_rsp_egress.read_pointer[45]_reg`` to
``mesh_rsp0_data[31]_reg``), and -74.3 ps from ``lane_valid[1]_reg`` to port 1's
``chosen_slot``. It was stopped after placement and is not taken.

Detailed route
--------------

``flow/bht_top/route.tcl`` on eight threads on this run's global-route stage, beside the
ECO stage of run ``bht_top_18_eco`` on eight more.
It took 1 h 47 min, its first iteration beside that ECO stage (which the out-of-memory
killer stopped as this iteration ended) and the other three alone:

=========== ================== ==================
iteration   run bht_top_17     this run
=========== ================== ==================
0           63,330             67,619
1           22,438             27,670
2           21,631             27,396
3           10,384             16,545
=========== ================== ==================

Counts of the router's report by location (markers by the lower left
corner of their box):

======================================= ============== ==============
where                                   run 17         this run
======================================= ============== ==============
whole die                               10,384         16,545
spine, y = 90 to 114 um                 9,019          15,097
spine, x = 360 to 460 um                7,921          13,841
======================================= ============== ==============

The rest of the die holds about 2,500 in both. The timing gained at global route is
bought with routing room in the stretch of the spine where the loop now gathers, as the
first route's overflow foretold. The picture of this route is
``runs/bht_top_19_route.png`` (supply nets hidden); its densest wiring is where the
channel between columns 2 and 3 meets the spine.

Routed timing
-------------

Extracted (``flow/bht_top/extract.tcl``, one minute) and timed at SS as the ECO stage
opens, the route reads -147.8 ps of setup and -11.4 ps of hold at FF, with 1,555 slew
violations. The credit loop is no longer the worst: the ten worst endpoints are the lane
data into the column stages' ``req_data`` registers, 330 um from the ingress (-147.8 ps,
port 1's ``chosen_slot[5]_reg`` to ``req_data[552]_reg`` in column 3), and
``lane_valid[0]_reg`` into the enables of port 0's slot clock gates (-140.0 ps). On the
first, the select's fanout tree to the 72 data bits' multiplexers takes 357 ps in four
buffers of 30 to 41 fF each, and the lane wire to column 3 eight wire buffers and 465
ps; the same path read -4.1 ps on the global route's parasitics (``chosen_slot[12]`` to
``req_data[547]``), so the detailed route's detours round the hot spot cost most of the
difference. The ECO stage's repair on the incremental global route took setup to -30.3
ps (363 to 16 endpoints; -85.5 ps on run 17's route) and hold to +2.0 ps.

ECO stage
---------

``flow/bht_top/eco.tcl`` of commit ``40a57fc`` on eight threads on this route, alone on
the machine. With every scan-enable net rerouted (395 nets besides the 3,258 that the
repair changed), the router's first iteration still stopped, at 80% after 18 minutes,
with DRT-1231 on a pin of another kind, ``u_ingress.g_port[1].g_slot[5].request[61]_reg/D``.
The stage's loop destroyed the 19 nets round that register and started the route again,
which then ran on. The restarted iteration counted from the failed attempt's 53,552
markers and ended at 126,561 violations, about 73,000 more, so the router keeps the
failed attempt's markers, and perhaps its partial wires, across a restart in one
session; run ``bht_top_18_eco`` ended its first iteration at 53,084 without a restart.
The second and third iterations of the restarted route ended at 90,396 and 87,238
violations (21,493 after the second in run ``bht_top_18_eco``), so the restart is not
clean: the failed attempt's wires seem to stay as well. The scan-enable rerouting does
not remove DRT-1231 either. The stage now lists the failing pin's cell, stops with
``FLW-0910``, and the make rule runs it again in a fresh session that first destroys the
nets round every listed cell, at most ten times; that form has not run yet. This run
was stopped in its fourth iteration to free the machine for the last CI run; no ECO
database came of it.

Hold figures
------------

The hold figures of the global-route and ECO stages in this record leave out the
captures on ``axi_clk`` (the AXI4-Lite slave, ``CTRL``, ``SCRATCH`` and
``axi_clk_phase``), which those stages' two-corner sessions exclude from hold because
the generated clock's latency mixes the corners there. They were timed and repaired only
by the clock stage's session at FF alone. Both stages now end with a session at FF alone
that times and repairs every endpoint (run ``bht_top_20_route``).
