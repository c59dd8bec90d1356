bht_top, new RTL of the divider and the TAP, and a placement that falls back later
=================================================================================

Run ``bht_top_20_route``. The top of commit ``45c15ef`` (the divider that runs through
reset and the TAP's held copy of the BIST fail flags) built by ``make top-route`` from
an empty build folder on a new machine, on the slice of run ``bht_slice_17_signoff``,
four threads for placement, clock and global route and eight for the detailed route.
Beside the flow's placement, a trial in a worktree placed the same floorplan with one
change to ``flow/bht_top/place.tcl`` (``global_placement -max_phi_coef 1.03``) and took
it through the clock stage and the first round of the global-route stage's repair. The
trial was better at every step, so the flow's route was stopped ten minutes in, the
change was committed (``917a3f8``), and the trial's placement and clock stage, the
flow's at that commit, went on through the flow's global-route and route stages.

Synthesis gave 44,336 cells (44,286 with the first form of the divider's mend).

Placement
---------

The top's global placement diverges on the free logic's region (``GPL-0323``) and falls
back to the snapshot with the least wirelength. The density penalty's growth decides
where that snapshot lies:

============================================ ================ ================
figure                                       default (1.05)   1.03
============================================ ================ ================
divergence, fallback snapshot                iter 289, 0.245  iter 494, 0.248
placement, setup WNS at SS                   -4.4 ps          -3.4 ps
after the tree, setup WNS at SS              -34.6 ps         -3.3 ps
after the tree, hold WNS at FF (FF session)  +1.9 ps          +1.8 ps
first full global route, overflow            593              317
its report, x 360-440, y 80-120 um           393              34
repair round 1, setup WNS at SS              -83.2 ps         -34.4 ps
global-route stage's end, setup WNS at SS    -61.6 ps         see below
============================================ ================ ================

The congestion report's overflow in the spine's hot spot, where column 2's channel meets
the spine, was 869 in run ``bht_top_19_grt`` and 371 in run ``bht_top_17_grt``. A third
placement at 1.01 did not converge in 5,000 iterations (overflow 0.51 in the free logic's
region, so that region cannot be spread to the target at any penalty) and was stopped;
one that kept going after the divergence (``-disable_revert_if_diverge``) stopped with
``GPL-0307``, the placer's advice being a smaller ``max_phi_coef``. With the default, the
worst path after the global-route repair ran from ``lane_valid[1]_reg`` through 17
levels of the ingress's slot choice into port 1's ``chosen_slot[7]_reg`` (-236.7 ps
before the repair, a data path of 1,176 ps).

``runs/bht_top_20_grt_overflow.png`` maps the first full global route's overflow in 2 um
tiles (yellow one track short, red twelve or more), the default's placement above and
this run's below: the stretch where column 2's channel meets the spine is nearly clear,
and what is left lies at the spine's west end, where the ingress meets its pins.

Global route
------------

The stage now ends with a session at FF alone (``CORNER=FF``), which times the stage's
database on its global-route guides with every endpoint, the captures on ``axi_clk``
among them, and repairs hold there. The two-corner session before it leaves those
captures out of hold, since it mixes the generated clock's latency between the corners::

    setup WNS -7.2 ps at SS
    setup TNS -20.2 ps at SS
    hold WNS 2.0 ps at FF, captures on axi_clk left out (two corners)
    hold WNS 1.4 ps at FF alone, every endpoint, before its repair
    hold WNS 2.1 ps at FF alone, every endpoint

The FF session found three endpoints within the 2 ps hold margin and inserted three
buffers (one minute). The stage ends 7.2 ps short of setup, above the floor of -30 ps
for a detailed route, on the ingress's slot choice (``u_ingress.g_port[1].arrival_data``
to ``chosen_slot``, 17 levels). The top has 51,581 cells at the stage's end, 5.3% of
them SLVT.

============================================ ================ ================
figure                                       run 19           this run
============================================ ================ ================
first full route, overflow                   1,051            317
its report, x 360-440, y 80-120 um           869              27
repair round 1, setup WNS at SS              -33.5 ps         -34.4 ps
stage's end, setup WNS at SS                 -4.1 ps          -7.2 ps
stage's end, setup TNS at SS                 -15.5 ps         -20.2 ps
stage's end, hold at FF, two corners         +2.0 ps          +2.0 ps
stage's end, hold at FF alone, every endpoint not timed       +2.1 ps
============================================ ================ ================

Detailed route
--------------

``flow/bht_top/route.tcl`` on eight threads, 1 h 42 min, alone on the machine but for
short sessions:

=========== ================== ==================
iteration   run bht_top_19     this run
=========== ================== ==================
0           67,619             51,756
1           27,670             12,455
2           27,396             11,750
3           16,545             2,585
=========== ================== ==================

Of the 2,585 violations left (1,082 shorts, 681 end-of-line keep-outs and 357 metal
spacings among them; 1,379 on M3 and 669 on M2), 986 lie in the spine's old hot spot
(x = 360 to 440 um, y = 80 to 120 um; 13,841 between x = 360 and 460 um in run 19) and
322 at the spine's west end (x = 0 to 40 um). The routed top is in
``runs/bht_top_20_route.png``.

Extracted (the stage's SPEF) and timed with one corner a session, the route reads::

    ROUTED setup WNS -92.9 ps at SS alone        (TNS -9,665 ps)
    ROUTED hold WNS -9.5 ps at SS alone
    ROUTED hold WNS -12.3 ps at FF alone, every endpoint   (TNS -374 ps)

The worst setup path runs from ``lane_valid[1]_reg`` to the enable of port 1's slot 3
clock gate, with four wire buffers that cost 480 ps round the spine. The worst hold paths
at FF are the mesh request ports into the ingress's ``arrival_data`` registers (-12.3
ps), and one capture on ``axi_clk`` misses as well: ``axi_bvalid_reg`` to
``axi_awready_reg``, -0.2 ps, which the two-corner sessions would have left to no stage.

ECO stage
---------

``make top-route`` ran the ECO stage on this route with the flow of commit ``2859f16``
(the flow files of ``917a3f8`` in content). Its opening line reads hold on every
endpoint before the exception on ``axi_clk`` is set::

    [INFO FLW-0901] routed: setup WNS -92.9 ps at SS, hold WNS -270.2 ps at FF on every
    endpoint (-11.5 ps without the captures on axi_clk), 1371 slew and 0 capacitance
    violations

The -270.2 ps is the two-corner session's reading of the captures on ``axi_clk`` with
the slow corner's latency at the capture; at FF alone they read -0.2 ps (above).

Main session (``CORNER=SS_FF``): 241 buffers on 194 nets for slew, setup repair from
-92.9 ps to -22.9 ps by its own estimate, 213 hold buffers (-11.5 ps to +2.0 ps); 2,034
changed nets and 399 scan-enable nets routed again. The resizer printed EST-0027 (no
estimated parasitics, wire load models used) before each repair, so the nets that it
changed were judged without their wires, and its setup figure is optimistic (see the
final stage). Attempt 1 stopped with DRT-1231 on the D pin of
``u_ingress.g_port[1].g_slot[13].request[52]_reg``; attempt 2 routed on: 30,681, 6,944,
5,893, 2,687, 1,756 and 1,220 violations after iterations 0 to 5.

FF session (``CORNER=FF``), its first run on a routed top: extracted, hold on every
endpoint read -2.1 ps; it inserted 35 hold buffers and routed 70 nets again. Attempts 1
to 4 stopped with DRT-1231 on scan-enable pins of registers next to the new buffers
(two egress and ingress slot registers, ``axi_rdata[15]_reg``); attempt 5, with the nets
round those four cells routed again, ended: 2,538, 1,433 and 1,373 violations after
iterations 0 to 2. The stage took from 08:45 to 12:19 on eight threads. Its report file
``5_2_eco.txt`` repeats the FF session's line once for each attempt.

Final stage
-----------

``make top-final`` on that database: 52,083 cells before fill. The GDS rule first stopped
on a duplicate macro ``bht_slice``: KLayout's DEF reader reads every LEF file in the DEF's
folder, ``bht_slice_route.lef`` among them, and the rule named the slice's LEF as well.
The rule now names only the kit's LEF files (this commit), and the GDS streamed.

Routed timing of the final database, extracted, one mode and corner a session
(``reports/6_final_MODE_CORNER.rpt``)::

    func, capture, bist   SS: setup -218.4 ps (TNS -11,715 ps in func), hold +8.4 ps
    func, capture, bist   FF: setup +142.1 ps, hold +1.9 ps
    shift                 SS: hold -9.2 ps;  FF: hold -9.8 ps (TNS -545.7 ps)
    clk insertion at the top's registers 393.6 ps, axi_clk 390.8 ps (func, SS)

Setup is worse than before the stage (-92.9 ps): the worst paths run from
``u_ingress.g_port[1].chosen_slot[15]_reg`` to ``req_data[551]_reg`` (-218.4 ps) and from
``lane_valid[1]_reg`` to ``lane_target[13]_reg`` (-170.9 ps), nets that the repair
changed on wire-load estimates and the router then laid round the crowded spine. The
worst shift hold path starts at ``jtag_trst_n`` into ``u_tap.dr_shift[6]_reg``. The worst
setup paths at SS on the extracted final database are drawn in
``runs/bht_top_20_final_paths.png`` (``make top-final``): several leave the spine and run
in loops of 50 to 150 um over slices 0, 2 and 4 before they return to it. These paths
have not been read further.

What was not run
----------------

The top's sign-off run, flat timing, clock insertion, scan shift and BIST on these
final netlists have not been run. The slice's sign-off run is ``bht_slice_17_signoff``.
