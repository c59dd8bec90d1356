Barranca-HT integration notes
=============================

The chip team receives Barranca-HT as one hardened block, ``bht_top``, which contains the
eight ``bht_slice`` partitions and the 32 retry-queue SRAMs. The chip places four copies,
one beside each memory controller pair. Its ports and their behaviour are defined in the
Barranca-HT interface specification, and its floorplan, clocking and power in the
Barranca-HT implementation plan. These notes cover what the chip needs from us and what
we need from the chip.

Both levels are synthesized and placed, the slice in run ``bht_slice_1_place`` (commit
``ea61b26``) and the top in run ``bht_top_1_place`` (commit ``f60dbdf``), and the RTL
passes the bench. Clock trees, routing and the hand-off views are still to come, so the
views, sizes and figures below are planned unless a run is named.

Hand-off views
--------------

All views are built by the Makefile from a clean checkout, for both levels.

====================== ===================================================== ===========
view                   content                                               status
====================== ===================================================== ===========
GDS                    ``bht_top`` with the slices and SRAMs merged           planned
LEF                    ``bht_top`` abstract: outline, pins, signal blockage   planned
                       on M1 to M7, M8 and M9 supply straps
Liberty                ``bht_top`` at SS (0.63 V, 100 C), TT (0.70 V, 25 C)  planned
                       and FF (0.77 V, 0 C)
netlist                final Verilog of ``bht_top`` and ``bht_slice``         planned
SPEF                   each level at each corner                             planned
SDC                    one per mode: ``func``, ``shift``, ``capture``,        planned
                       ``bist``, ``jtag``
scan definitions       for each chain at each level its ports, length,       planned
                       cell order and lockup latches
partition abstracts    ``bht_slice`` LEF and Liberty per corner, for         first cut
                       timing inside the cluster. The top's first
                       placement read a LEF and an SS Liberty view of the
                       placed slice, before its clock tree.
====================== ===================================================== ===========

Each Liberty view is written in a session of its own corner, from constraints without a
driving cell on the clock port, so that its clock-to-output is that corner's. The SRAMs
are the kit's ``fakeram7_256x32``, which has only a typical timing view and an abstract
layout. Every SRAM timing and power figure in these views is therefore an estimate, and
the GDS holds the SRAMs' abstract cells.

Placing the cluster
-------------------

The cluster is placed R0, with its west edge toward the mesh stop, its east edge toward
the memory and snoop pipeline, and its south edge toward the sources of AXI4-Lite, the
TAP and scan. MX (mirrored north to south) is electrically the same and moves the south
pins and the clock entry to the north. Other orientations take the mesh pins away from
the mesh stop and are not supported. The first placement of the top gives a die of
571.64 x 209.88 um, from the first placed slice and the channel widths of the plan
(section "Floorplan"). It is fixed when the slice outline joins the limits at RTL freeze.

The clock enters at the south-west corner. The ``clk`` pin must be driven from the mesh
stop's clock spine, because the mesh port budgets of 500 ps assume that the mesh stop's
port registers see the clock as late as ours, up to 600 ps after the point that drives
our ``clk`` pin. ``jtag_tck`` needs no balance with ``clk``.

The cluster routes signals up to M7 and fills M8 and M9 with its supply straps, so chip
signals do not cross it.

Obligations of the mesh stop
----------------------------

- It shares the cluster's ``rst_n``, so that its port logic is reset with the cluster.
  The two ends may leave reset up to 4 cycles apart.
- It starts with no request credits, sends a request only with a credit, and takes the 16
  credits that the cluster sends from 16 cycles after reset (interface specification,
  section "Credit links to the mesh stop").
- It sends its response credits no earlier than 16 cycles after ``rst_n`` rises, and never
  more than 31 per port. For one response per cycle on a port it needs about 6 buffer
  slots there.
- It takes responses and grants on either port, in the order rules of that section.

Obligations of the memory and snoop pipeline
--------------------------------------------

- It shares the cluster's ``rst_n``, so that its tracker state is reset with the cluster,
  and it never returns a deallocation for a memory request from before that reset.
- It returns exactly one deallocation for each memory request it has taken, on either
  ``mem_deallocN`` port, with the tag and slice of that request and good parity.
- It never stalls a deallocation port, and takes ``mem_reqN`` under valid and ready, with
  the data held while valid waits.
- The tracker size assumes that deallocations return within 40 cycles of their memory
  requests (the plan, section "Size"). Longer delays keep entries live longer, and the
  cluster then retries more requests for lack of a free entry.
- Each row's memory requests come from one port, so traffic confined to one row is
  limited to one request per cycle.

AXI4-Lite master
----------------

The AXI4-Lite slave runs on ``axi_clk``, half the core clock, made inside the cluster.
The master sits in the core domain and must move its outputs and sample ours only at
``axi_clk`` rising edges. ``axi_clk_phase`` changes right after each of those edges, so
the master launches in the ``clk`` cycle after a change of ``axi_clk_phase`` and samples
at the next rising edge of ``axi_clk``. The port budgets are 900 ps against ``axi_clk``.
``axi_rst_n`` resets the slave alone (interface specification, section "Resets").

``SCRATCH`` (offset 0x020) is a 32-bit read-write register with no effect, so the chip
can test its register path to each cluster. It is in the RTL, and the bench's axi run
writes and reads it back.

TAP
---

The TAP follows IEEE 1149.1 for its controller, instruction register, BYPASS and IDCODE,
so the four clusters can be chained on the chip's TAP chain. It has no boundary-scan
register, so SAMPLE, PRELOAD and EXTEST are not provided. Its instructions and registers
are in the interface specification, section "TAP". ``jtag_tck`` runs at up to 50 MHz,
``jtag_trst_n`` resets the TAP asynchronously, and ``jtag_tdo`` changes on the falling
edge of ``jtag_tck``. During scan test the tester holds ``jtag_trst_n`` low.

BIST
----

A BIST run tests all 32 SRAMs with March C- at speed. Through the TAP:

1. Load ``BIST_CTRL``, shift 1 into its data register, and update. The rise of the run bit
   starts the run, so a second run needs a 0 shifted in first.
2. The controller waits until the cluster is idle, stops returning mesh request credits,
   runs, and returns the credits after the end.
3. Load ``BIST_STATUS`` and poll until done is 1. The fail flags are then stable.

A run takes 10 x 256 operations at one per cycle after the cluster becomes idle, and it
waits while traffic never stops. In the bench's jtag run on the RTL (commit ``cfdd493``),
a run started and polled through the TAP took 4,503 ``clk`` cycles. ``rst_n`` abandons a
run. The same status is readable over AXI4-Lite in ``STATUS`` and ``BIST_FAIL``.

Scan
----

Each of the eight chains runs from ``scan_in[k]`` to ``scan_out[k]`` through the top and
every slice, and shifts at up to 100 MHz with ``test_mode`` and ``scan_en`` at 1.
Capture uses ``test_mode`` 1 and ``scan_en`` 0 at the functional clock. The chain lengths
and cell order are in the scan definitions.

Supply bumps
------------

VDD and VSS enter from package bumps on a 50 um array, alternating, with a pad of 16 um.
Our grid assumes the array centred on the cluster, with VDD at the array's south-west
site, and takes the supply from the bumps alone. The M9 straps run under the bump
columns at a 10 um pitch, so the chip's array must line up with them when the cluster is
placed.

Our IR budget runs from the bumps to the cells, 2.5% for the top and 0.5% for a slice at
1.25 times the heavier of full traffic and BIST. Drop in the package and bumps is the
chip's.

Not yet built
-------------

- Every view in the table above, the partition abstracts beyond their first cut.
- The final die size, which follows the slice's routed growth.
- The bump alignment, which needs the chip's array and pad size.
- The figures after clock trees and routing: timing, insertion delay, power, IR drop and
  chain lengths.
