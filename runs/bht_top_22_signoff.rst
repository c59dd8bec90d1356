bht_top, sign-off of run bht_top_22_eco's final database
========================================================

Run ``bht_top_22_signoff``. ``signoff run signoff/bht_top.toml -j 14 --out
build/signoff/top_22 --record`` on the final database, netlist, SPEF and GDS of run
``bht_top_22_eco`` (the ECO stage's second pass and FF session of commit ``0b02bcd`` on
the first pass of run ``bht_top_21_eco``), with the slice of run
``bht_slice_17_signoff``. Every check ran, ``drc`` among them, in one run of 31
minutes (01:28 to 01:59), and the run wrote its 28 figures to ``runs/signoff.csv``.

Verdict: ``SIGNOFF OPEN``, not signed off. 23 checks passed; open (failing, each under
its row in ``signoff/pending``) ``routing``, ``drc``, ``lvs``, ``slack``, ``clocks`` and
``electrical``; not applicable ``frozen``, ``antenna``, ``rebuilt``, ``faults`` and
``record`` (the figures were written, not compared). Nothing failed outside the pending
list; run ``bht_top_20_signoff`` failed ``structure`` and ``record`` as well.

Passed
------

=================== =====================================================================
check               figure
=================== =====================================================================
lock, design        locked limits unchanged; design.json true of the sources
bench, gatesim      16 of 16 bench items; 24 of 24 on the synthesized and final netlists
coverage            4 of 4 items (one point left out in ``bht_mbist``, with its reason)
mutants             28 of 30 (93.3%), 19 of 20 in control logic (95%)
size, structure     2 of 2; 7 of 7
equiv, rtl          6 of 6; 7 of 7
crossings           13 of 13
placement, macros   4 of 4; 7 of 7
grid, parasitics    7 of 7; 3 of 3
power               149.1 mW at TT on the workload, 100% of 197,066 pins annotated
ir                  1.40% on VDD (9.77 mV at ``clk_tap_1``), 1.31% on VSS, at most 2%
corners, sdc        20 of 20; 48 of 48
constrained         40 of 40
exceptions          3 of 3
levels, goals       the slice's run ``bht_slice_17_signoff`` stands; 2 of 2 goals
=================== =====================================================================

Open, with the cause
--------------------

- ``slack``: setup -72.3 ps at SS in func, capture, bist and jtag
  (``u_slice_7/gnt_valid`` to ``u_rsp_egress.write_pointer[47]_reg``; 174 of 29,272
  endpoints, TNS -4.74 ns); +107.5 ps at TT, +207.2 ps at FF. Hold passes in every mode:
  +1.3 ps at FF, +5.3 ps at TT, +7.5 ps at SS; output hold +38.4 ps at FF. The worst
  path's net runs 330 um along the south edge behind one BUFx12f, after the second
  pass's repair removed its repeaters (``runs/bht_top_22_eco.rst``).
- ``electrical``: slew over the limit on 31 pins at SS (30 at TT, 31 at FF) in every
  mode, worst 0.955 ns at ``wire4594/A`` against 320 ps, on that same net. On run
  ``bht_top_20_route``'s final 1,408 pins were over, on the scan enable's tree, which is
  now within the limit.
- ``routing``: 1,201 rule violations by the command's count (379 shorts on M3, 177
  end-of-line keep-outs on M2, 103 shorts on M2 and 84 spacing violations on M3 among
  them) and 430 shorts, most in the spine at x = 390 to 416 um and at its west end (x = 7
  um, y = 109 um); the router left 1,322.
- ``lvs``: 39 shorted nets in the GDS, VDD with VSS among them.
- ``drc``: the kit's deck on 236 of the die's 1,176 windows found 71 markers in 5 judged
  rules (M4.S.2 44, V4.S.1-2-3 14, M5.S.2 10, M6.S.2 2, V5.S.1-2-3 1), at the router's
  remaining violations in the spine at x = 392 to 414 um.
- ``clocks``: ``clk`` port skew 69.3 ps at SS against 55.6 ps (15 of 479 port
  registers; ``u_mem_stage_0_3.fill[2]_reg`` at 523.0 ps against a mean of 592.3 ps);
  clock slew 65.1 ps at TT against 60 ps on 24 of 13,313 register clock pins
  (``u_ingress.g_port[1].g_slot[9].request[42]_reg``), behind ingress clock gates
  (ICGx2) that each drive 10 registers over about 9 fF of wire.

Against run ``bht_top_20_signoff``: setup -218.4 to -72.3 ps, slew violations 1,408 to
31, routing violations 1,298 to 1,201, shorts 484 to 430, LVS shorts 43 to 39, DRC
markers 73 in 12 rules to 71 in 5.

Own checks on the same database
-------------------------------

``CHECKS=build/checks_run22``:

- ``make scan-shift-top``: all eight chains of 6,469 flops shift zeros, ones and random
  patterns (8 passed).
- ``make bist-final``: the clean run ends after 3,687 cycles with flags 00000000, and the
  faulty SRAM's run with 00400000 (2 passed).
- ``make slvt-share-top``: 3,289 of 52,316 cells, 6.3%, at most 32% (passed).
- ``make flat-timing``: setup -174.5 ps at SS (``dealloc_tag[21]_reg`` into slice 0's
  ``dealloc1_tag[9]_reg``), +107.4 ps at FF; hold +3.7 ps at SS and +0.2 ps at FF in
  func, -0.1 ps at SS and -1.5 ps at FF in shift (failed).
- ``make clock-insertion``: ``clk`` 650.0 ps at SS against 600 ps, skew 137.5 ps at SS
  and 108.6 ps at TT against 100 ps, 99.0 ps at FF; ``axi_clk`` 617.0 ps at SS against
  710 ps (failed).
- ``make scan-wiring-top``: 6.98% of the routed signal wire against 4% (failed).
- ``make ir-scaled`` with this run's power (``TOP_SIGNOFF_POWER``) and the slice's run
  ``bht_slice_17_signoff``: at 1.25 times the analysed load of 149.10 mW, 2.00% on VDD
  and 2.03% on VSS against 2.5% (passed).
