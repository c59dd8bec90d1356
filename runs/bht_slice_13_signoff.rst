bht_slice, signed off again on a new machine
============================================

Run ``bht_slice_13_signoff``: ``make slice-views`` and ``make slice-final`` from an empty
build folder on commit ``6fd379c`` (eight threads a stage; the machine had been replaced
and held none of the earlier builds), then ``signoff run signoff/bht_slice.toml -j 3``.
The slice's flow files are those of run ``bht_slice_12_signoff``. The run ended::

    SIGNOFF PASS bht_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The build repeated runs 10 and 12: setup slack +3.5 ps and hold slack +3.4 ps over every
mode and corner, 16.298 mW on the workload, 3,901.1 um² of cells, 170,350 um of routed
signal wire, 22,971 synthesized cells; the record check found every figure of
``runs/signoff.csv`` for the slice unchanged (29 of 29). The whole run took 37 minutes
beside the top's placement trials.

On the same machine ``make slice-final`` first stopped at the layout pictures, since
``xvfb-run`` was not installed; ``make deps`` now installs it (commit ``4520e6c``).

What went unchecked is as in run ``bht_slice_12_signoff``: the DRC deck ran on a draw of
the die's windows, 13 rules that stock blocks break too are not judged, and slice scan
wiring (own check) still misses 4%.
