bht_slice, first whole sign-off run
===================================

Run ``bht_slice_7_signoff``: ``make slice-final slice-views`` at commit ``a992b72`` from an
empty build folder, 8 threads, then ``signoff run signoff/bht_slice.toml -j 4`` on the
result, with bench changes for coverage still uncommitted in the working tree. The build
repeated run ``bht_slice_6_route`` with the slew margin before extraction.

======================== ============ ============ ============ ============
stage                    setup WNS    hold WNS     cells        utilization
======================== ============ ============ ============ ============
placed, ideal clocks     +0.8 ps      n/a          22,437       49.0%
after the tree           +0.6 ps      +0.2 ps      25,208       53.0%
global route             +0.3 ps      +8.0 ps      25,334       53.0%
routed, extracted        +9.2 ps      +2.7 ps      25,335       53.1%
======================== ============ ============ ============ ============

Setup is at SS and hold at FF, in the flow's own SDC. The global route had no overflow
(212,792 um), and detailed routing took 24 minutes and ended with no violation
(168,911 um). With the slew margin, extraction found no slew or capacitance violation,
so the ECO stage left the routed database as it was::

    [INFO FLW-0501] routed: setup WNS 9.2 ps at SS, hold WNS 2.7 ps at FF, 0 slew and 0 capacitance violations

The whole sign-off run took 42 minutes and ended::

    SIGNOFF FAIL bht_slice (not signed off): 26 passed; failed: clocks, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Timing (90 of 90 slack items), electrical, sdc, constrained, exceptions, drc (36 of 117
windows, 21,937 markers in 13 rules that stock blocks break), lvs, equiv, rtl, gatesim,
bench, coverage, mutants, power (16.26 mW on the workload at TT) and ir passed. Two
failures remain.

- ``clocks``: ``fail slew/func/TT: 60.792 ps (at most 60), scan_lockup_3/CLK; 2 of 4800
  pins over``, the same in every mode. The lockup latches of chains 2 and 3 hung on
  ``clkbuf_3_4__f_clk_regs``, a BUFx16f that also drives twelve leaf buffers, at the end
  of branches of 11 and 19 um. The buffer is already the largest clock buffer, and a
  buffer of its own on that net would clock the latch about 20 ps later, while
  ``scan_out[3]`` had only 8.1 ps of setup slack. Each latch now gets a BUFx8 beside it,
  fed from the net one level further up, which clocks it earlier than before.
- ``record``: ``runs/signoff.csv has no row for bht_slice``. The row is written by a run
  with ``--record``.

Scan wiring on this database was 10.15% of the routed signal wire against 4%
(``scripts/scan_wirelength.tcl``: 17,136 of 168,911 um), against 8.69% in run
``bht_slice_5_route``. SLVT was 0.6% of cells. The bench's run of the same RTL gave 2,000
requests per 1,000 cycles.

What failed or went unchecked: clock slew and record as above. The bench changes in the
working tree were not yet committed, so coverage and mutants will be read again.
