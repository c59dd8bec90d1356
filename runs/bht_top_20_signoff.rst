bht_top, sign-off of run bht_top_20_route's final database
==========================================================

Run ``bht_top_20_signoff``. ``signoff run signoff/bht_top.toml -j 6 --out
build/signoff/top_21 --only function,logic,layout,lvs,timing,project`` on the final
database, netlist, SPEF and GDS that ``make top-final`` made from run
``bht_top_20_route``'s ECO stage (flow of commit ``2859f16``, GDS rule of ``33b8b93``),
with the slice of run ``bht_slice_17_signoff``. Every check but ``drc`` ran; ``drc`` ran
on its own afterwards (below). The run took 38 minutes on six cores.

Verdict: ``SIGNOFF FAIL``, 22 checks passed; failed ``structure`` and ``record``; open
(failing under a pending row) ``routing``, ``lvs``, ``slack``, ``clocks`` and
``electrical``; not applicable ``frozen``, ``antenna``, ``rebuilt``, ``faults``. The
``drc`` check, run alone afterwards (``--only drc -j 4 --out build/signoff/top_20_drc``,
52 minutes), is open as well.

Passed
------

=================== =====================================================================
check               figure
=================== =====================================================================
lock, design        locked limits unchanged; design.json true of the sources
bench, gatesim      16 of 16 bench items; 24 of 24 on the synthesized and final netlists
coverage            99.5% of lines (859 of 863), 99.5% of branches
mutants             28 of 30 (93.3%), 19 of 20 in control logic (95%)
size                41,228 logic cells, at most 45,000
equiv, rtl          305 of 305 outputs and every register proved equal to the
                    synthesized netlist; against the RTL 13,561 of 13,567 registers
                    proved and 6 compared over 20,000 random cycles
crossings           13 of 13 (rst_n and bist_fail_flags listed, not verified)
placement, macros   legal; 7 of 7
grid                7 of 7
power               149 mW at TT on the workload (each slice at 16.03 mW), clock 8.6 mW
ir                  1.35% on VDD (9.48 mV, in slice 2), 1.31% on VSS, at most 2%
corners, sdc        20 of 20; 48 of 48
constrained         40 of 40
exceptions          3 of 3
levels, goals       the slice's run bht_slice_17_signoff stands; 2 of 2 goals
=================== =====================================================================

Failed and open, with the cause
-------------------------------

- ``structure``: every item passed, and the pending row ``bht_top:structure`` matched
  nothing, which the command fails. The row is removed.
- ``record``: ``runs/signoff.csv`` holds the figures of run ``bht_top_13_route``
  (setup -138.5 ps, 4,410 excepted endpoints); this run reads -218.4 ps and 4,418. The
  file is written by a run with ``--record``, which is kept for a run of every check.
- ``routing``: 1,298 rule violations by the command's count (409 shorts on M3, 180
  end-of-line keep-outs on M2, 127 shorts on M2 among them) and 484 shorts; the router
  left 1,373.
- ``lvs``: 43 shorted nets in the GDS, among them ``mesh_req1_data[3]`` and
  ``mesh_req0_data[6]`` with internal nets, and VDD with VSS.
- ``slack``: setup -218.4 ps at SS in func, capture, bist and jtag
  (``u_ingress.g_port[1].chosen_slot[15]_reg`` to ``req_data[551]_reg``; 199 of 29,272
  endpoints, TNS -11.72 ns); +17.1 ps at TT and +142.1 ps at FF. Hold passes in every
  mode: +1.9 ps at FF, +6.0 ps at TT, +8.4 ps at SS. The repair that changed these
  paths judged its new nets by wire-load models (``runs/bht_top_20_route.rst``).
- ``electrical``: slew over the limit on 1,408 pins at SS (805 at TT, 778 at FF) in
  every mode, worst 4.56 ns at the clock gates' SE pins in the ingress against 320 ps.
  The scan enable's tree drives them: the port's buffer, a BUFx2, drives 188 fF of wire
  to the tree's 16 upper buffers (1.30 ns at its output, 2.11 ns at the far end). The
  placement stage marks the tree don't-touch, and the functional mode's SDC, which the
  flow's repairs read, holds ``scan_en``, ``test_mode`` and ``jtag_trst_n`` constant;
  the resizer passes over such nets, so no stage repaired the tree's slew.
- ``drc``: the kit's deck on 236 of the die's 1,176 windows found 73 markers in 12
  judged rules (44 of M4.S.2, 6 of M5.S.2, 5 of V4.S.1-2-3, 4 of V3.S.2 among them), at
  the router's remaining violations: in the spine at x = 392 to 416 um, at its west end
  (x = 7 um, y = 108 um) and at (134.3, 6.8) um. One V6.S.1-2-3 remains, at one of
  those spots; the 61,011 of the first route (run ``bht_top_12_signoff``), in the
  grid's via arrays, are gone with the 78 nm cut pitch.
- ``clocks``: ``clk`` port skew 68.9 ps at SS against 55.6 ps (15 of 479 port
  registers; ``u_mem_stage_0_3.fill[2]_reg`` at 529.3 ps against a mean of 598.2 ps);
  clock slew 64.4 ps at TT against 60 ps on 20 of 13,313 register clock pins
  (``u_ingress.g_port[1].g_slot[9].request[42]_reg``).

Figures: clk insertion at the top's registers 598.2 ps at SS, 467.2 ps at TT, 393.6 ps
at FF; axi_clk 603.7 ps at SS; 52,085 placed cells, utilization 84.8% by the command's count;
981,056 um of wire; 215,180 cells through both levels.

Own checks on the same final database
-------------------------------------

Run on copies of this final netlist, SPEF and database, with the slice of run
``bht_slice_17_signoff`` (``make flat-timing``, ``clock-insertion``, ``scan-wiring-top``,
``slvt-share-top``, ``ir-scaled``, ``scan-shift-top`` and ``bist-final``, each with the
``FINAL_TOP_*`` variables pointing at the copies):

- flat timing, both levels with every slice's SPEF: 34 of 40 items pass. Setup -219.2 ps
  at SS in func, capture, bist and jtag (the path of the slack check above), +111.3 ps
  at FF; hold +2.1 ps at SS and +1.9 ps at FF in func; in shift, hold -2.6 ps at SS
  (``mesh_req0_data[38]`` into the ingress) and -1.4 ps at FF (``mem_dealloc0_data[1]``
  into the deallocation ingress), which the sign-off slack check passes.
- clock insertion: 15 of 18 pass. ``clk`` 655.3 ps at SS against 600 ps (516.6 ps at
  TT, 442.5 ps at FF); skew 136.4 ps at SS and 107.2 ps at TT against 100 ps (97.4 ps at
  FF), from ``u_mem_stage_0_3.fill[2]_reg`` to ``u_mem_stage_1_0.g_slot[1].request[57]_reg``;
  ``axi_clk`` 480.4 ps at TT and ``jtag_tck`` pass.
- scan shift: the eight top chains shift zeros, ones and random patterns intact, 6,469
  flops each with the slice's chains, on the flow's final netlists.
- BIST through the TAP: March C- passes in 3,687 cycles with clean SRAMs, and flags only
  the faulty SRAM (fail flags 00400000).
- scan wiring: 6.95% of the routed signal wire against 4% (68,199 of 981,056 um).
- SLVT share: 2,947 of 52,085 cells, 5.7%, against 32%.
- IR drop at 1.25 times the analysed load (this run's power per instance): 1.99% on VDD
  and 2.03% on VSS against 2.5%.
