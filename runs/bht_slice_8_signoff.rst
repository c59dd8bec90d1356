bht_slice, signed off
=====================

Run ``bht_slice_8_signoff``: the slice rebuilt from synthesis with the lockup latch
buffers of commit ``64255dc`` (``make slice-final slice-views``, 8 threads), then
``signoff run signoff/bht_slice.toml --record -j 4`` on the committed bench of commit
``794b282``. The run took 39 minutes and ended::

    SIGNOFF PASS bht_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Each lockup latch now has a BUFx8 beside it, fed from the net two levels above the
leaves::

    [INFO FLW-0303] scan_lockup_3 clocked by scan_lockup_3_clock_buffer from clknet_2_2_0_clk_regs

=========================================== ================== ==================
figure                                      run 7              run 8
=========================================== ================== ==================
worst clock slew at TT                      60.8 ps (fail)     57.96 ps
setup WNS at SS, flow's SDC                 +9.2 ps            +10.6 ps
hold WNS at FF, flow's SDC                  +2.7 ps            +4.1 ps
routed signal wire                          168,911 um         168,727 um
cell area                                   3,890.3 um2        3,885.4 um2
power on the workload at TT                 16.26 mW           16.28 mW
IR drop, VDD and VSS                        0.30%              0.30% (2.12 mV)
=========================================== ================== ==================

Sign-off's own figures on this run: setup slack +10.6 ps and hold slack +4.1 ps over
every mode and corner, port skew at most 27.4 ps against 55.6 ps, coverage 97.9% of lines
and 96.5% of branches, mutants 28 of 30 and 17 of 20, and the bench's workload at 2,000
requests per 1,000 cycles. The figures went to ``runs/signoff.csv``, which later runs
compare against.

What failed or went unchecked:

- The DRC deck ran on 36 of the die's 117 windows, as sign-off draws them. It left 21,828
  markers in 13 rules that stock blocks break too, which are not judged.
- The equivalence and RTL checks compared with ``scan_en`` and ``test_mode`` at 0, and 23
  of 14,737 compare points rest on 20,000 random cycles, not a proof.
- Scan wiring on this database is 10.17% of the routed signal wire against 4%
  (``scripts/scan_wirelength.tcl``), an own check that sign-off does not make.
