bht_slice, memory-request pins east of the SRAM block (not kept)
===============================================================

Run ``bht_slice_11_signoff``: ``make slice-final slice-views`` and ``signoff run
signoff/bht_slice.toml -j 8 --record`` in a folder of its own, on commit ``9b4b4cd`` with
one change to ``flow/bht_slice/floorplan.tcl``: the far edge's ``mem_`` group in the
span 0.68 to 0.80 of the edge (0.46 to 0.80 before), so that its pins start east of the
SRAM block (x = 91.3 to 100.4 um, against 58.0 to 64.8 um). Synthesis was that of run
``bht_slice_10_signoff``.

Why
---

Above the SRAM block the top has no M6 over the slice, and slice 0's and slice 1's
memory requests ran east through the edge channel's stretch there to the first memory
stage (``runs/bht_top_9_route.rst``). A trial abstract with the pins moved so had left
no overflow above the SRAM blocks at the top's placement.

Result
------

=========================================== ==================== ====================
figure                                      run 10 (signed off)  run 11
=========================================== ==================== ====================
setup slack, every mode and corner          +3.5 ps              +5.5 ps
hold slack, every mode and corner           +3.4 ps              +4.6 ps
clock slew at the registers, TT             58.52 ps             60.496 ps
placed cells, routed                        25,476               25,081
utilization                                 53.2%                52.4%
power                                       16.30 mW             15.81 mW
IR drop                                     0.30%                0.35%
routed wire                                 170,347 um           155,273 um
=========================================== ==================== ====================

Sign-off: ``SIGNOFF FAIL``, 25 checks passed and ``clocks`` failed::

    fail slew/func/TT: 60.496 ps (at most 60), u_tracker.g_entry[21].request[15]_reg/CLK; 11 of 4800 pins over

At the top, its views gave a placement with -3.7 ps setup whose global route left
1,409 of overflow after one round, against 861 for the placement on run 10's views. The
clock stage on it, with the 2 ps hold margin, put in 1,659 hold buffers, and its global
route left 2,469 after five iterations a round, against 1,302 buffers and 1,426 on run
10's views. The pins' move did not show the gain that the trial abstract had suggested.

The change was not kept: the slice stays that of run ``bht_slice_10_signoff``.
