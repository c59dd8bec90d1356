bht_slice, rebuilt on a new machine with the bench's new jtag captures
======================================================================

Run ``bht_slice_17_signoff``. The slice of commit ``45c15ef`` built from an empty build
folder on a new machine (``make signoff-slice-build``, eight threads, 40 minutes to the
final database; the layout pictures stopped once for the missing ``xvfb-run`` until
``make deps`` installed it) and read by ``signoff run signoff/bht_slice.toml -j 4`` with
every check (40 minutes beside the top's placement and clock stages). The slice's RTL and
flow are those of run ``bht_slice_16_signoff``. What changed since is the top's RTL (the
clock divider and the TAP) and the bench, whose jtag run now also captures
``BIST_STATUS`` across a core reset, so the bench, gate-level and mutant checks ran on
the new bench::

    SIGNOFF PASS bht_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
    goals, faults

The lock check applies here, since the run read the working checkout. The build
repeats run 16 to the figure:

============================== ====================== ======================
figure                         run 16                 this run
============================== ====================== ======================
setup, every mode, SS          +12.8 ps               +12.8 ps
hold, every mode, FF           +6.1 ps                +6.1 ps
clock slew at TT               52.784 ps              52.784 ps
drop, VDD and VSS              0.29%, 0.30%           0.29%, 0.30%
power                          16.03 mW               16.03 mW
signal wire                    166,271 um             166,270 um
lines and branches covered     98.6%, 98.2%           98.6%, 98.2%
mutants caught                 29 of 30, 19 of 20     29 of 30, 19 of 20
checks passed                  27                     28 (lock)
============================== ====================== ======================

The gate-level bench passed every run on the synthesized and final netlists from four
start states. The project's own checks on this build (``make check-slice-final``, whose
first step stops make on its miss, so the other two were run by hand after it) read as
in run 16: scan wiring 9.04% of the routed signal wire (15,023 of 166,271 um) against
4%, still pending as ``slice_scan_wiring``; SLVT 0.9% (227 of 25,932 cells); all eight
chains shift (602 and 603 flops).
