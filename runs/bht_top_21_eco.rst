bht_top, the ECO stage again on run bht_top_20_route's route
=============================================================

Run ``bht_top_21_eco``. The ECO stage of commit ``d92725b`` on the detailed route and
extracted SPEF of run ``bht_top_20_route`` (``5_route.odb``, unchanged), eight threads
for routing, with the slice of run ``bht_slice_17_signoff``. The run that it replaces
read -218.4 ps of setup at SS on its final database, and its sign-off run found the
scan enable's tree 4.2 ns over the slew limit (``runs/bht_top_20_signoff.rst``).

What changed in the stage
-------------------------

- Parasitics of changed nets. The stage's repair read the extracted SPEF alone, so the
  resizer judged every net that it made or changed by wire-load models (EST-0027), that
  is with no wire. The final's worst path shows the result: a BUFx3 that the repair put
  in drives 40 fF of wire to a slew of 357 ps, and a BUFx2 one to 437 ps. The repair now
  estimates every net from placement first and reads the SPEF over that estimate, so
  nets with extracted parasitics keep them and changed nets fall back to their placement
  estimate. A trial session on ``5_route.odb`` read setup -92.9 ps with the SPEF, -5.8
  ps with placement estimates alone and -92.9 ps again with the SPEF read over them. On
  the worst path the extracted data path took 142 ps longer than the estimate (991
  against 849 ps), and on the five worst paths the extracted loads of nets over 5 fF
  were 15% higher, so the estimate of a changed net is still optimistic.
- Two processes. In this OpenROAD the global router's incremental mode refuses a session
  with placement estimates (``EST-0104``, and ``GRT-0703`` in repair when the estimate
  followed ``global_route -start_incremental``). The repair phase now saves the repaired
  database with the list of changed nets, and the route phase reads it, marks each
  changed net for the incremental global route by taking a pin off and putting it back,
  and makes each new net again, since the router learns of nets only as they are made
  (its first run left 476 new nets with no route guide, ``FLW-0916``). A stop on a pin
  without an access point now reruns only the route phase.
- Scan enable tree. The placement stage marks the tree don't-touch, and the functional
  SDC that the flow's repairs read holds ``scan_en``, ``test_mode`` and ``jtag_trst_n``
  constant, which makes the resizer pass over those nets. With the mark lifted alone
  the slew repair left 1,352 of 1,371 violations (that repair was stopped); with the
  case analysis lifted as well it left none by estimate. The mark is set again on the
  tree and its new buffers before timing repair.
- Don't-touch and the database. Moving a pin of a marked cell or net stops the database
  (``ODB-0370``, ``ODB-0372``), and ``global_connect`` skips marked cells (``ODB-0383``):
  the route phase lifts the mark for each and sets it again.
- The FF session destroys the wires round its new cells before its first route, where
  run ``bht_top_20_route``'s stopped four times on scan-enable pins next to them, and
  writes its line of ``5_2_eco.txt`` once.

Repair phase
------------

``make top-route`` (16:03 to 16:16)::

    [INFO FLW-0901] routed: setup WNS -92.9 ps at SS, hold WNS -270.2 ps at FF on every
    endpoint (-11.5 ps without the captures on axi_clk), 1371 slew and 0 capacitance
    violations
    slew repair without case analysis: 1371 slew violations before, 0 after;
    1086 cells and nets of the scan enable's tree marked don't-touch

Slew and capacitance: 278 and 1 violations found, 352 buffers on 229 nets, 70 cells
resized. Setup: -92.9 ps to -14.2 ps at SS by the repair's own count (291 endpoints,
3 left, 34.4 ps of endpoint TNS), with 192 cells resized, 26 buffers in, 14 out, 4
clones and 57 pin swaps; no EST-0027. Hold: 201 buffers, +2.0 ps at FF. The repair
changed 1,872 nets and added 585 cells.

Route phase
-----------

The route phase's first three runs stopped in its own steps, before the router: on a
don't-touch cell (``ODB-0370``), on the 476 new nets without a guide (``FLW-0916``) and
on a don't-touch net (``ODB-0372``). Each was mended in ``flow/bht_top/eco_route.tcl``
and the route phase started again, by the make rule's commands run by hand, from the
same repaired database. The 1,872 changed nets and 372 more nets that reach scan-enable
pins lost their wires.

- Attempt 1 stopped with DRT-1231 on the D pin of
  ``u_ingress.g_port[1].g_slot[13].request[52]_reg``, the pin on which run
  ``bht_top_20_route``'s ECO stage first stopped too, 30 minutes in.
- Attempt 2 (16:50 to 18:18), with the 30 nets round that cell routed again: 29,025,
  5,691, 4,935, 2,106, 1,182 and 802 violations after iterations 0 to 5 (30,681 to
  1,220 in run ``bht_top_20_route``). The stage then stopped on ``check_supply``: 106
  cells marked don't-touch, the tree's new buffers among them, were on no supply net,
  since ``global_connect`` had skipped them. No database was saved.
- Attempt 3, from 18:37, kept attempt 1's list of cells and connected the marked cells:
  the same 29,025 to 802 violations, and the main session's database was saved at 20:04
  and extracted.

Extracted, with the main session's SPEF and the SS corner alone (a session of its own
on copies of ``5_2_eco.odb`` and ``5_2_eco.spef``, reading the functional SDC)::

    setup WNS -96.9 ps, TNS -7,427 ps at SS; 56 slew violations

against -218.4 ps and TNS -11,715 ps on run ``bht_top_20_route``'s final, and 1,408
slew violations at SS in its sign-off run. The worst path is again port 1's
``chosen_slot`` into ``req_data[551]_reg``; its buffers are now sized for their wires
(``wire8180``, a BUFx2 in run 20, is a BUFx16f), but two wire segments cost 166 and
130 ps round the spine, so the repair's -14.2 ps was 83 ps optimistic, and setup stands
where it was before the stage (-92.9 ps). The slew that remains is at most 380 ps
against 320 ps, on clock-gate SE and enable pins in the ingress and one wire buffer.
The FF session's line reads hold -1.4 ps at FF alone on every endpoint; it inserted 21
hold buffers, and its attempt 1 stopped with DRT-1231 on the SE pin of
``u_rsp_egress.g_lane[4].g_slot[0].response[0]_reg``, the pin on which run 20's FF
session first stopped as well, so these pins are not next to the new buffers.

Left open
---------

At this record's commit the FF session's route, the final stage and a sign-off run on
this stage's database had not ended.
