bht_slice, signed off again from a clean build
==============================================

Run ``bht_slice_12_signoff``: ``make slice-views`` and the slice's GDS from an empty
build folder on commit ``e0d3df9`` (eight threads a stage), then ``signoff run
signoff/bht_slice.toml -j 6 --record``. The flow is that of run ``bht_slice_10_signoff``;
the bench has the new checks that answer three slice mutants (grant order of words
logged in consecutive decisions, a retention fault in every SRAM model in the jtag run,
and the SRAM bypass of every retry queue in test mode). The run ended::

    SIGNOFF PASS bht_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The build repeated run 10 exactly: the same routed setup miss before the ECO stage
(``routed: setup WNS -4.1 ps at SS, hold WNS 3.8 ps at FF``), the same 1,569 M6 shapes
over the SRAM block in the abstract's list, and the same figures in
``runs/signoff.csv``, which the record left unchanged.

====================================== ======================= =======================
figure                                 run 10 (``9e63210``)    run 12 (``e0d3df9``)
====================================== ======================= =======================
setup slack, every mode and corner     +3.5 ps                 +3.5 ps
hold slack, every mode and corner      +3.4 ps                 +3.4 ps
power on the workload                  16.30 mW                16.30 mW
routed signal wire                     170,347 um              170,347 um
mutants, general and control           28 of 30, 17 of 20      29 of 30, 19 of 20
lines and branches covered             97.9%, 96.5%            98.6%, 98.2%
BIST run on the bench                  3,687 cycles            4,503 cycles
====================================== ======================= =======================

The two mutants left are a flipped XOR in the bucket hash (``bht_pkg.sv`` line 101),
which only renames the 64 filter buckets, and an SRAM enable stuck at 1 in one retry
queue, which reads the SRAM on idle cycles; neither was proved equivalent by the check.

What went unchecked: as before, the DRC deck ran on 36 of 117 windows and left 21,652
markers in 13 rules that stock blocks break too, and slice scan wiring (own check)
still misses 4%.
