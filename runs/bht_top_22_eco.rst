bht_top, a second ECO pass on the first pass's route
=====================================================

Run ``bht_top_22_eco``. The ECO stage of commit ``0b02bcd`` from its second pass on,
eight threads for routing, with the slice of run ``bht_slice_17_signoff``: the second
pass (``ECO_PASS=2``) read the main session's routed database and its extraction from run
``bht_top_21_eco`` (the first pass, flow of commit ``d92725b``, on run
``bht_top_20_route``'s route), and the FF session and the final stage followed. The
commands were the make rule's from its second pass on, run by hand, since ``make
top-route`` would have started again from the first pass; they are kept in
``runs/scripts/bht_top_22_eco.sh``, which runs at commit ``0b02bcd`` on the first
pass's database, outside the build and CI. The flow of the next commit, ``ce15be9``,
changes the stage again (below), so ``make top-route`` there does not repeat this run.

What changed in the stage
-------------------------

- Second pass. After the first pass's route and extraction the two-corner session runs
  once more on its own database (``flow/bht_top/eco.tcl``, SECOND PASS), so that the
  repair reads the first pass's changed nets as the router laid them, detours round the
  spine included. Its route's later iterations repair the first route's violations
  again.
- Estimate of changed nets. The nets that a repair changes are estimated from
  placement at 1.2 times the kit's signal wire resistance and capacitance. On the 1,872
  nets that run ``bht_top_21_eco``'s repair changed, the extracted wire capacitance of
  its route was 1.11 times the estimate for nets under 1 fF (663 nets), 1.26 for 1 to 3
  fF (211), 1.32 for 3 to 10 fF (582), 1.26 for 10 to 30 fF (407) and 1.36 above (9).
  With ideal clocks, of that route's 40 worst extracted setup endpoints at SS, the
  estimate of every net at the kit's RC put 26 among its own 400 worst, 29 to 168 ps
  optimistic (73 ps on average); at 1.2 times, 24, from 64 ps pessimistic to 17 ps
  optimistic (18 ps pessimistic on average); at 1.3 times, 24, 21 to 129 ps
  pessimistic.
- Pins without access points. A stop lists every pin that the router names (run 21's
  FF session named two at once), the second pass starts from the first pass's list and
  the FF session from the second pass's.

Second pass, repair phase
-------------------------

21:35 to 21:43::

    after the first ECO route, extracted: setup WNS -96.9 ps at SS, hold WNS -268.1 ps
    at FF on every endpoint (-1.4 ps without the captures on axi_clk), 59 slew and 0
    capacitance violations
    slew repair without case analysis: 59 slew violations before, 0 after

Slew: 71 buffers on 62 nets, one cell resized. Setup, by the repair's own count: -80.2
ps at SS when it started (after the slew buffers), -239.7 ps after its 719 iterations,
-219.3 ps at its end with 60 endpoints left (endpoint TNS -2,372 ps); 75 buffers
removed, 120 inserted, 637 cells resized (506 of them to another threshold voltage), 3
clones, 89 pin swaps. Hold: 29 buffers, +2.0 ps at FF. 1,820 nets changed, 219 new
cells.

The repair's worst endpoint at its end, ``u_rsp_egress.write_pointer[46]_reg``, lies
behind a buffer removal (below).

Second pass, route phase
------------------------

21:56 to 23:19, one attempt, no stop. The 1,820 changed nets, 469 more nets that reach
scan-enable pins and 18 nets round the cell that the first pass listed
(``u_ingress.g_port[1].g_slot[13].request[52]_reg``) lost their wires. Router
violations after iterations 0 to 5: 29,426, 5,904, 4,748, 2,009, 1,301, 1,080 (the
first pass: 29,025 to 802).

Extracted, with the SS corner alone (a session of its own on copies of ``5_2_eco.odb``
and ``5_2_eco.spef`` of the second pass, reading the functional SDC)::

    setup WNS -71.7 ps, TNS -4,673 ps at SS; 31 slew violations

against -96.9 ps, TNS -7,427 ps and 56 after the first pass.

- Worst path: ``u_slice_7/gnt_valid`` into ``u_rsp_egress.write_pointer[47]_reg``,
  -71.7 ps. In the first pass's database a chain of repeaters (``wire4598`` at x = 440
  um, ``wire4597`` at 354 um, down to ``wire4594`` at 107 um and ``wire4593`` at 24 um)
  carried it along the die's south edge. The second pass's repair removed the middle
  repeaters (its 75 buffer removals), which left ``net4597`` 330 um long behind one
  BUFx12f: 71.7 fF extracted against 17.7 fF before, and 446.7 ps of delay at
  ``wire4594``.
- Next: ``lane_valid[1]_reg`` into ``lane_target[13]_reg``, -70.3 ps, with its launch
  clock at 652.3 ps and its capture clock at 518.0 ps, that is 134 ps of clock skew
  against the path (the clock-insertion row: skew 136.4 ps at SS on run 20's final).

A session on the repaired database before its route, with every net estimated at 1.2
times and the extracted SPEF read over the estimate, read -49.9 ps. That reading is
not the repair's: ``read_spef`` puts the old extraction on every changed net that kept
its name, ``net4597`` among them (17.7 fF where 330 um of wire now lies), so such a
session is optimistic wherever a repair removed a buffer.

Trial: no buffer removal
------------------------

The second pass's repair phase again, in a scratch folder on the same database, with
``repair_timing -skip_buffer_removal`` (an edited copy of ``eco.tcl``): the same slew
repair, then setup -80.2 ps at start, -47.4 ps after 624 iterations and -72.8 ps at its
end (``req_data[550]_reg``, 13 endpoints left, endpoint TNS -226 ps), 89 buffers in,
606 cells resized, none removed. It was not routed.

FF session
----------

Repair phase 23:20 to 23:22: hold -0.7 ps at FF alone on every endpoint, 11 hold
buffers, 22 nets changed. Route phase, starting from the second pass's list of one cell,
with the nets of every cell within 1 um and one row of the 11 new cells rerouted (263):

- attempts 1 to 3 (23:22 to 00:20) stopped with DRT-1231 at the end of the router's
  first iteration, on the SE pins of ``u_rsp_egress.g_lane[1].g_slot[3].response[0]_reg``
  and ``u_ingress.g_port[1].g_slot[6].request[65]_reg`` (one stop),
  ``u_mem_stage_1_3.g_slot[0].request[42]_reg`` and
  ``u_rsp_egress.g_lane[5].g_slot[1].response[15]_reg``. Two of these cells stopped run
  21's FF session too.
- attempt 4 (00:20 to 01:13), with five cells listed and 193 nets round them rerouted:
  4,789, 1,401 and 1,322 router violations after iterations 0 to 2.

The FF session of this commit did not route the nets that reach scan-enable pins again;
commit ``ce15be9`` makes it do so, as the main session does.

Final database
--------------

01:13 to 01:21: 52,314 cells (L 39.2%, R 54.6%, SL 6.3%), 84.9% of the core outside
the slices. The final stage's reports, extracted, one mode and corner a session, the
slices by their views:

- func, capture, bist and jtag: setup -72.3 ps at SS (TNS -4,735 ps in func), +207.2
  ps at FF; hold +7.5 ps at SS, +1.3 ps at FF.
- shift: setup +870.8 ps at SS, +988.4 ps at FF; hold -7.9 ps at SS (TNS -15.8 ps) and
  -9.8 ps at FF (TNS -500.3 ps). The flow's hold repairs read the functional mode only.

Clock insertion at the top's registers: ``clk`` 592.3 ps at SS and 388.9 ps at FF,
``axi_clk`` 597.7 ps and 386.2 ps. The layout and the worst setup paths at SS are in
``runs/bht_top_22_final.png`` and ``runs/bht_top_22_final_paths.png``; the path from
slice 7 along the south edge shows in the second.

Against run ``bht_top_20_route``'s final (the ECO stage of ``2859f16``): setup -218.4 ps
at SS to -72.3 ps, TNS -11.72 ns to -4.74 ns; shift hold at FF -9.8 ps in both. The
router's count of violations at the end of the stage is 1,322 against 1,373.

The sign-off run on this final database is run ``bht_top_22_signoff``
(``runs/bht_top_22_signoff.rst``).

Left open
---------

- Setup misses by 72.3 ps at SS. The worst path's net is the second pass's buffer
  removal; the next lies behind 134 ps of clock skew, which no ECO stage touches. The
  stage of commit ``ce15be9`` removes no buffer and routes the scan-enable nets in its
  FF session as well; it has not been run.
- 1,322 router violations remain, in the spine where column 2's channel meets it and at
  its west end, as before the stage.
- Shift hold at FF in the final stage's reports (-9.8 ps) is read with the flow's SDC;
  sign-off's slack check reads hold met in every mode (+1.3 ps at FF), and flat timing
  -1.5 ps in shift at FF.
