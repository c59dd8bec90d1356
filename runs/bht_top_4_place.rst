bht_top, placed on the 28-entry slice
=====================================

Run ``bht_top_4_place``: ``make top-place top-reports top-image`` with the flow of commit
``64255dc`` and the placement changes committed with this record, 4 threads. For the
first time the slice came in by the views of the routed 28-entry slice (LEF and one
Liberty view per corner, written by ``make slice-views`` from run
``bht_slice_8_signoff``'s database), so the die is 552.20 x 203.40 um and each slice's
clock pin shows 8.8 fF.

Cause
-----

The first placement on these views read -454.5 ps at SS after repair. Every failing path
was inside the response egress, from a lane's fill count or read pointer to the port
registers::

    Startpoint: u_rsp_egress.fill[8]_reg
    Endpoint: mesh_rsp1_data[19]_reg
                                -454.5   slack (VIOLATED)

The egress was not fenced. Its 2,715 registers spread over the whole spine (x from 1 to
549 um, mean 218 um), each lane's buffer near its slice's column, and the round-robin
choice between them crossed the die several times: one path ran through 18 cells placed
at x = 278, 315, 464, 518, 365, 324, 529, 438, 535, 343 and 284 um, about 1.8 mm of
wire. The plan puts the egress at the west ends of the north and south edge channels and
in the west channel.

Fix
---

Each row's lane buffers are fenced at the west end of its edge channel, and the lanes'
pointers, credits and port registers in the west channel beside it (port 0 north of the
spine, port 1 south). A first attempt drew each row's fence as one box from the west
edge to x = 100 um, which covers the corner slice. The placer spread cells over the
slice and legalization could not reach rows for 1,403 of them::

    [ERROR DPL-0036] Detailed placement failed.

The fences now stay clear of the slices: 463 um2 of cells in each 1,079 um2 lane fence
and about 103 um2 in each 965 um2 port fence.

Legalization then moved cells by 2.2 um on average (120 mm in all) and took the ingress's
slot choice from -19.8 ps at the end of repair to -84.0 ps. Setup is now repaired once
more on the legal placement, followed by another legalization, which moved cells by
0.0 um on average. A trial of that step on the earlier database gave -5.4 ps.

Results
-------

=================================== ================= ===================
                                    first placement   with the fences
=================================== ================= ===================
setup WNS at SS, ideal clocks       -454.5 ps         -6.3 ps
setup TNS                           -92,486.5 ps      -25.0 ps
hold WNS at FF                      +11.9 ps          +12.6 ps
placed cells                        47,686            47,674
=================================== ================= ===================

Func, capture, bist and jtag read the same setup and hold. Shift reads +802.5 ps. The
worst paths are the ingress's slot choice, from ``lane_valid[0]_reg`` to
``lane_target[7]_reg`` (-6.3 ps), and the egress port data (-3.2 ps). The floorplan check
passed every target (``all targets met``: channels of 12.0 um on the spine and 9.95 to
10.10 um between columns, no cell in a keep-out, 579 pins on their sides). The chains
hold 1,649 or 1,650 top flops and 4,792 slice flops each, 6,441 to 6,442 in all. SLVT
is 3.5% of the top's cells.

The early IR estimate on this database, with 15 mW drawn at each slice's M6 pins, reads
2.23% on VDD and 2.10% on VSS against 2.0%, with 1.30% and 1.24% at the slice pins. The
drops of 7.7% and 5.1% at the clock taps of run ``bht_top_1_place`` came from the 802.8 fF
clock pin of the placed slice's view and are gone.

What failed or went unchecked
-----------------------------

- Global placement diverged near its end and went back to an earlier iteration
  (``[WARNING GPL-0999] Revert to iter: 293 overflow: 0.244``), which is why legalization
  moved cells so far. The cause is not known.
- In capture mode the flow's report counts one unconstrained endpoint,
  ``u_column_0.slice_rst_n_reg/D``, whose only input in test mode is the ``rst_n`` pin.
  Its path is bounded by the reset's ``set_max_delay`` (8,861 ps of slack), and an early
  sign-off run on this database passed constrained (40 of 40), exceptions and sdc, noting
  ``timed by set_max_delay alone, with no port budget: axi_rst_n, rst_n``.
- The IR estimate exceeds 2.0% at the default activity of the top's cells.
