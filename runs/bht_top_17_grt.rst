bht_top, clock layers, global-route adjustments and placement trials on the new slice
====================================================================================

Run ``bht_top_17_grt``. The build folder of run ``bht_top_16_place`` was still on the
machine, so every trial below starts from the flow's own databases of that run (commit
``4fd8351``, whose flow files are those of ``48ec74b``): its placement, its clock stage
and its global-route stage, copied into scratch folders (``BUILD_ROOT``). Placement
trials ran on four threads and were judged by ``scripts/pin_density.tcl`` (5 um bins),
setup at placement and a global route of five overflow iterations at the flow's
adjustments. Detailed-route trials ran the router's first iteration only
(``-droute_end_iter 0``) on ten threads.

Where the setup of the global-route stage goes
----------------------------------------------

All twenty failing endpoints of the stage (setup -53.9 ps, TNS -422.7 ps) start at one
register, ``u_ingress.credit_count[4]_reg``, and end at the lane registers or the
ports' ``chosen_slot`` registers. On the clock stage's placement parasitics the same
path has +386.6 ps; on the stage's routes its data path is 1,073 ps against 654 ps,
because the nets of the slot choice detour round the crowded spine at x = 380 to 420
um, where an ``INVx1`` drives 23 fF at 256 ps of slew::

     7   23.1  255.6  118.5  860.6 ^ _45070_/Y (INVx1_ASAP7_75t_SL)
    15   39.9  122.7   80.8  941.3 ^ _45153_/Y (AND2x4_ASAP7_75t_SL)

Launch and capture sit on two leaf buffers of column 2's spine root, 26 um apart, and
read 583.5 ps and 504.7 ps on the stage's first-pass clock routes. The leaf nets run on
M2 and M3 (the global router keeps the clock layer range only for nets that reach no
register), 38 um of wire on the launch leaf against 20 um on the capture leaf.

Clock nets on M6 and M7
-----------------------

The trunk's nets ran on M4 and M5 (``clk_trunk_spine_3_y``, 139 um on M4) though the
range was M4 to M7, and M4 has 1.6 times the resistance of M7 in the kit's RC table.
The clock stage's database was routed again with the clock nets alone, as the
global-route stage's first pass does, with the clock range M4 to M7 and with M6 to M7,
and timed at SS on those routes:

=================================== ================= =================
arrival at SS, first-pass routes    clock M4 to M7    clock M6 to M7
=================================== ================= =================
``clk_tap_0`` input                 376.1 ps          321.2 ps
``u_slice_0/clk``                   420.1 ps          365.0 ps
``u_slice_6/clk``                   419.6 ps          364.8 ps
the top's registers, mean of roots  573.6 to 634.6 ps 490.9 to 573.0 ps
the top's registers, latest         656.1 ps          596.1 ps
=================================== ================= =================

The clock range of the top is now M6 to M7 (``flow/bht_top/setup.tcl``). The spread
within one register root (up to 80 ps) is unchanged, since it comes from the tree below
the roots and from leaf nets on M2 and M3.

Placement trials
----------------

=================================================== ========= ========= ======== ==================
placement (flow's placement, one change)            setup WNS setup TNS overflow bins over 16, 20
                                                    (ps, SS)  (ps)               and 24 pins per um²
=================================================== ========= ========= ======== ==================
flow (run ``bht_top_16_place``)                     -5.6      -46.4     276      125, 35, 5
two sites of padding on cells in bins over 60%,     not timed           368      98, 14, 0
legalized again
one site on every movable cell                      -22.5     -394.6    341      117, 26, 2
two sites in bins over 50%                          -40.1     -718.0    1,832    64, 11, 0
three sites in bins over 60%                        -50.2     -1,885.7  3,359    39, 7, 0
two passes, response ports kept 40 um from the      -3.3      -4.1      8,088    75, 12, 2
spine, the west channel there free for the ingress
two passes, response ports free, the west channel   -5.0      -19.6     717      78, 9, 2
one stretch a side
the same, the free logic kept west of the centre    -803.1    -152,826  19,768   108, 30, 14
the same, column channels 1 and 2 only 24 um from   -96.9     -167.4    756      67, 10, 0
the spine
=================================================== ========= ========= ======== ==================

Padding lowers the pin density only by pushing cells into neighbouring bins, which costs
overflow and setup. The two-pass placement (``bht_top_16_place``) keeps the first
pass's division of the free logic, and the crowding of column channel 2 with the
ingress's slot choice stays: with the response ports held to the west channel's ends,
the overflow moves to the fences' edges (x = 0 to 20 um, y = 40 and 140 um, vertical);
with them free, 717 remain, at the west end and in the corners where the response lanes
turn into the west channel. Confining the free logic to the west half or the spine
spreads the slot choice too far for one cycle. None is taken.

First detailed-route iteration and the low layers
-------------------------------------------------

The global-route stage's database of run ``bht_top_16_place`` was routed globally once
more (five overflow iterations) and then through the router's first iteration, once at
the flow's adjustments and once with M2, M3 and M4 at 0.5, 0.4 and 0.3:

=================================== ================= =================
figure                              0.25, M6-M7 0.10  0.5, 0.4, 0.3 on
                                                      M2 to M4
=================================== ================= =================
global route, overflow              93                519
violations after iteration 0        74,153            56,819
in the spine, y = 90 to 114 um      26,204 (capped)   20,294 (capped)
elapsed, ten threads                22 min            21 min
=================================== ================= =================

The router's report keeps at most 10,000 markers of each kind, so the located counts are
lower bounds.

The adjustments are now the flow's (``pin_layer_adjustments`` in
``flow/bht_top/setup.tcl``, used by the global-route stage and the ECO stage's
incremental route).

The global-route stage with both changes
----------------------------------------

The flow's global-route stage ran on the clock stage of run ``bht_top_16_place``, in a
scratch folder on four threads (28 minutes each), first with the new clock range alone
and then with the adjustments as well:

=================================== ============== ============== ==============
figure                              run 16         clock M6-M7    clock M6-M7,
                                                                  adjustments
=================================== ============== ============== ==============
first full route, overflow          196            100            655
repair round 1, setup WNS           -74.4 ps       -77.7 ps       -97.0 ps
stage's end, setup WNS, SS          -53.9 ps       -52.4 ps       -53.7 ps
stage's end, setup TNS              -422.7 ps      -249.2 ps      -307.4 ps
stage's end, hold WNS, FF           +1.3 ps        +2.0 ps        +2.0 ps
cells                               51,953         51,690         51,692
=================================== ============== ============== ==============

Both stay below the stage's floor of -30 ps (``FLW-0801``). With the clock range alone
the worst path runs from ``lane_valid[0]_reg`` through the slot choice to
``lane_target[2]_reg``, 68 um apart on two branches of column 2's spine root. The capture clock reads 454.7 ps early
(5% derate) against 542.3 ps late at the launch, of which the common path takes back
51.9 ps, and the last gate, an ``AOI21x1``, drives 18.1 fF at 191 ps of slew. Every
failing path of the stage's report (10 of its 20 in the first, all 20 in the second)
ends at an ingress lane or ``chosen_slot`` register.

Eight mesh buffer slots again
-----------------------------

In a scratch worktree with ``MESH_BUFFER_SLOTS`` at 8 the top synthesized to 37,878 cells
(5,831 um², against 44,272 and 6,840 um² with 16 slots). Its first global placement
reverted on divergence at iteration 300 with an HPWL of 2.0e9 (7.5e8 with 16 slots), the
flow's legalization then stopped with ``DPL-0036``, and the two-pass placement read
-2,221.4 ps at placement. The smaller ingress left the column channels nearly empty in
the first pass (channel 2 held 56 and 52 um² against 271 and 220), but this placement
was not examined further, and the slot count stays at 16.

Detailed route of the new global-route stage
--------------------------------------------

The flow's route stage (``flow/bht_top/route.tcl``, eight threads, four iterations) ran
on the global-route stage with both changes, in its scratch folder:

=================================== =========== =========== ===========
figure                              run 12      run 13      this run
=================================== =========== =========== ===========
violations after iteration 0        76,215      81,262      63,330
after iteration 1                   31,316      36,167      22,438
after iteration 2                   28,737      32,362      21,631
after iteration 3                   16,729      19,300      10,384
elapsed, with pin access            4 h 23 min  4 h 34 min  1 h 34 min
=================================== =========== =========== ===========

Runs 12 and 13 were on the previous slice and their own placements, so the columns
compare the flow's stages rather than one database. Of the 10,384 violations left
(``5_route_drc.rpt``), 7,921 lie in the spine between x = 360 and 460 um, nearly all in
the four 20 um tiles at x = 380 to 440 um and y = 80 to 120 um, where column 2's channel
meets the spine and the ingress's slot choice and its repair buffers crowd (3,483 in the
tile at x = 380 um, y = 100 um alone). The rest of the die holds about 2,400, none of
its tiles over 310. By kind: end-of-line keep-out 3,846, shorts 3,447, metal spacing
1,063; by layer M3 3,580, M2 2,584, M4 2,073.

Three sites of padding on the 4,366 cells of the window x = 365 to 445 um, y = 70 to
130 um, legalized again on the flow's placement, emptied the window's crowded bins (the
densest left, 24.3 signal pins per um², lie in column 2's channel at y = 45 to 65 um) at
an overflow of 301 against 276, but setup at placement fell from -5.6 to -109.4 ps (TNS
-3,915 ps), since the slot choice spreads with its cells. It is not taken.

ECO stage
---------

The ECO stage (``flow/bht_top/eco.tcl``) read the route's extracted parasitics::

    [INFO FLW-0901] routed: setup WNS -141.1 ps at SS, hold WNS -10.6 ps at FF, 1395 slew and 0 capacitance violations
    [INFO FLW-0902] 2951 of 53607 nets changed by the repair are routed again

and its detailed route stopped at once in its first iteration::

    [ERROR DRT-1231] Pin u_rsp_egress.g_lane\[4\].g_slot\[3\].response\[0\]_reg/SE does not have access point

The pin is a scan-enable pin of a response lane register, on a net whose wires the stage
kept. The stage must destroy the wires of the nets that reach such pins as well, and run
the router again; that change and a rerun did not fit in this session, so there is no
ECO database, final database, netlist or GDS of this route. The routed database is in
the scratch folder only.

The picture ``runs/bht_top_17_route.png`` (``flow/lib/image.tcl`` on the route stage's
database) shows the routed top of this run.

Not run
-------

No sign-off run, flat timing, clock insertion, scan or BIST simulation read this route,
since it has no final database. The flow's own build folder still holds the placement of
run ``bht_top_16_place``; the stages of this run were made in scratch folders.

Hold figures
------------

The hold figures of the global-route and ECO stages in this record leave out the
captures on ``axi_clk`` (the AXI4-Lite slave, ``CTRL``, ``SCRATCH`` and
``axi_clk_phase``), which those stages' two-corner sessions exclude from hold because
the generated clock's latency mixes the corners there. They were timed and repaired only
by the clock stage's session at FF alone. Both stages now end with a session at FF alone
that times and repairs every endpoint (run ``bht_top_20_route``).
