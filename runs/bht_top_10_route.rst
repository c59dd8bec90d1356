bht_top, the slice's own M6 wires as the top's blockages over the SRAM block
=============================================================================

Run ``bht_top_10_route``. The experiments in the first two sections were global routes
and a clock stage in scratch folders, on the clock-stage database of ``make top-cts``
on the flow of commit ``03ee0e9`` (the 2 ps hold margin, run ``bht_top_9_route``),
four threads, five overflow iterations, the flow's layer settings (0.25 on M2 to M5,
0.10 on M6 and M7). The flow's own stages on the new floorplan follow below.

Cause
-----

Run ``bht_top_9_route`` put the slice's M6 obstruction back over each SRAM block as one
routing blockage, so the top had no M6 there, and most of what its global route left
lay beside the blocks' east edges. The slice routes its own signals on M6 over the
SRAM block only (run ``bht_slice_10_signoff``): 520 segments, 8,813 um, on 379 of the
about 690 M6 tracks that cross the block. The other tracks are free, and the top can
take them.

Fix
---

The session that writes the slice abstract (``flow/bht_top/slice_views.tcl``) now also
lists the slice's M6 metal over the SRAM block: each wire widened by the half width of
the VIA56 pad (23 nm) at its sides and 16 nm at its ends, wires of a wider rule by the
M6 spacing as well, and each via pad and patch. It writes
``build/bht_slice/views/bht_slice_m6.txt``, one rectangle in database units a line
(1,569 rectangles); the abstract handed to integration is unchanged, byte for byte.
``flow/bht_top/floorplan.tcl`` reads that list, stops on an unparsed line, on a shape
outside the abstract's M6 obstruction or on an empty list, and creates the M5 box and
each M6 shape as routing blockages over each slice, mirrored with the south row (12,560
blockages).

Global route of the same clock-stage DEF:

====================================================== ============== ==============
figure                                                 whole box      slice's wires
====================================================== ============== ==============
overflow, five iterations                              1,426          879
  on M6                                                770            326
  on M2                                                216            184
  on M4                                                233            223
  on M7                                                131            83
router's M6 resources                                  2,073,832      2,234,347
====================================================== ============== ==============

Each route took about 6.7 minutes. What is left lies in the north and south edge
channels between the SRAM blocks' east edges of slices 0 and 1 (x = 93 um) and column
0's channel (x = 135.55 to 145.55 um), binned by 20 um of x: north 100 to 120 um 275,
south 152; north 120 to 140 um 162, south 194. Slice 0's memory requests (93 pins at
slice x = 58 to 65 um on the far edge) run east through that stretch to the first
memory stage, and the responses and grants of slices 2, 4 and 6 run west through it to
the egress's lanes.

Chain order by clock leaf (not kept)
------------------------------------

Run ``bht_top_9_route`` found that most hold buffers sit on the chains' shift paths. On
the clock-stage database above, 13,169 hops between neighbours of the top's chains
were counted: 2,933 join two flops of one clock leaf (32 of them buffered), 10,236 join
flops of different leaves (847 buffered), and 1,015 hold buffers sit on scan inputs. A
scratch clock stage ordered each chain again after the tree, grouping flops of one
leaf together within each chain's run of flops:

============================================ ================= =================
figure                                       placement order   grouped by leaf
============================================ ================= =================
hops within one clock leaf (of 13,122)       2,908             10,806
hold buffers, SS/FF session                  1,235             597
setup WNS at SS after the tree               -19.5 ps          -18.5 ps
length of the top's chain stitching          24.0 mm           52.3 mm
============================================ ================= =================

Grouping within windows of 32 flops gave 41.4 mm at placement. Shift hops whose capture
clock arrives 60 ps or more after the launch clock at FF were mostly buffered, those at
50 ps or less rarely, so an order that weighs the leaves' skew rather than the leaf
alone may keep most of the gain at less wire. The doubled chain wire counts against
the 4% scan-wiring limit and runs through the same channels that overflow, so the
order was not kept and the chains stay in placement order.
