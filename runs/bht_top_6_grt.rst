bht_top, why the global route overflows
========================================

Run ``bht_top_6_grt``: global routes of the top with congestion allowed, read at the
router's resource table, its overflow and a lower bound of each channel's horizontal
wiring, on the clock-stage database of run ``bht_top_5_cts`` and on new placements made
with the flow of this record, 4 threads. Nothing was routed in detail. The record answers
the question that run ``bht_top_5_cts`` left open, why 90% of the overflow lay over the
slices while M7 carried 10%, and measures what remains once that is mended.

M7 had no capacity over the slices
----------------------------------

The router's resource table for the top, routed on M2 to M7 as before::

    Layer     Direction    Resources     Resources    Reduction (%)
    M6         Horizontal     773773        534848          30.88%
    M7         Vertical       617604        421200          31.80%

M7 runs over the whole die, with 8,628 tracks, yet its original resources are about a
fifth of that: the same share as M2, which the slices do block. With the power grid's
special wires removed from the session, M7 read 789,562, so the straps are not the cause.
The slices' abstract obstructs M1 to M6 only, yet the router counted M7 over them as
blocked too. M7 was the top layer of the routing range, with the slice's obstruction
right below it; with one more layer in the range (below) the router gives M7 its tracks
over the slices, so the blocking comes from M7 being the last layer of the range above an
obstructed one. Over the slices the top therefore had no routing layer at all, so every
route between channels either detoured or was laid on blocked edges, which is where the
overflow of run ``bht_top_5_cts`` sat.

With M8 kept in the router's range at zero capacity (an adjustment of 1.0, so that no
route uses it) and detailed routing still stopped at M7, the table reads::

    M7         Vertical      1293848        921058          28.81%
    M8         Horizontal    1655130             0          100.00%

This is now in the flow (``set_level_layers`` in ``flow/bht_top/setup.tcl``).

What remains
------------

Global routes of the same clock-stage database with no overflow iterations, and then with
five a round as in run ``bht_top_5_cts``:

====================================== ================ ================
database and layer range               no iterations    five a round
====================================== ================ ================
``bht_top_5_cts``, M2 to M7            180,659          245,345
``bht_top_5_cts``, M2 to M8 (M8 empty) 139,439          163,222
====================================== ================ ================

With M7 open, M7 carries 18.8% and most overflow moves to M6 (106,002) and M4 (16,497):
horizontal layers. Over the slices no horizontal layer exists for the top (M2 to M6 are
the slice's, M8 and M9 carry power), so every horizontal route runs in the spine or one of
the two edge channels, each 12 um high.

``scripts/channel_cuts.py`` (its pins come from ``scripts/channel_cuts.tcl``) counts, for
every vertical cut line, the nets with pins on both sides in one channel. Each such net
needs at least one horizontal track there, so the count is a lower bound of that
channel's horizontal demand. A 12 um channel has about 520 tracks on M2, M4 and M6 after
the 0.25 adjustment and the M2 rails. On the placement of run ``bht_top_5_cts`` the
script exits 2, with the worst cut at 950 (its first failing input), and the cuts over
520 lie in three places:

- the west end of the spine (up to about 700), where the ingress meets its pins;
- both edge channels between x = 75 and 140 um (up to 905), where the response egress's
  lane buffers end and the first memory stage begins;
- the spine around the centre (up to 950), with the configuration, status, counter and
  BIST units of all eight slices.

These counts are lower bounds: pin access, Steiner branches and detours add to them.

Placement changes tried
-----------------------

A first change fenced each row's first memory stage upright in the channel east of
column 0, spread the egress lanes over the whole west column, and moved each slice's
event counters to its column's stretch of the spine. With the channel wholly fenced, the
top region's global placement ran all 5,000 iterations at an overflow of 0.55 without
converging, and repair then inserted 23,970 buffers; that run was stopped. With the
channel's 24 um next to the spine left free it converged as before (it reverted to its
snapshot at iteration 293, overflow 0.247), but the three counters that sum events over
all slices had followed the per-slice counters out to the columns and left -302 ps. With
only the per-slice counters and event registers moved, the placement read -7.2 ps setup
at SS after repair.

On that placement the worst cut is 916. The edge channels' peak moved east to the mouth
of the channel that holds the first stage (830 at x = 135 um), the centre fell from 950 to
673, and the ingress spread east along the spine to the channel between columns 2 and 3
(877 at x = 405 um): of its 3,329 registers, 531 lay there. The router's overflow with no
iterations is 141,403, no better than the 139,439 of the old placement.

A third placement kept the old fences and moved only the per-slice counters and event
registers: -4.5 ps setup at placement, worst cut 958 (the edge channels' peak at
x = 105 um is back), and 135,537 of overflow with no iterations. None of the three is
worth its change, so the fences stay as they were (their script is unchanged by this
record).

Two checks of the remedy that the numbers point to, both on that placement and with no
overflow iterations, through a copy of the slice's abstract:

=============================================== ============ ============
slice abstract                                  M6 resources overflow
=============================================== ============ ============
as written (M6 obstructed)                      773,773      141,489
M6 obstructed in 2.16 um bands, half of it free 948,503      112,465
M6 free                                         1,560,058    63,011
=============================================== ============ ============

Even with all of M6 over the slices given to the top, 63,011 of overflow remains, most of
it on M2 and M4 in the channels, where the cells and their pins sit.

Clock trunk
-----------

The clock stage ran on the first of these placements (first stage in the channel, 4
threads) with the trunk's buffers every 120 um in place of 60 um, as a trial on run
``bht_top_4_place`` had suggested. Against run ``bht_top_5_cts``:

======================================== =========== ===========
figure at SS                             60 um step  120 um step
======================================== =========== ===========
mean clk insertion, top registers        595.9 ps    547.2 ps
mean axi_clk insertion, top registers    481.6 ps    452.9 ps
latest clk register, 5% late derate      668.7 ps    631.6 ps
setup WNS after the tree, flow's SDC     -13.2 ps    -33.8 ps
hold WNS at FF alone                     +7.7 ps     +7.5 ps
======================================== =========== ===========

The latest register (``u_mem_stage_1_0.g_slot[4].request[41]_reg``) is still above
600 ps with the derate. The 120 um step is now in the flow; the setup figure belongs to
that placement, whose ingress had spread east.

Diagnosis
---------

The top's own logic (44,272 cells at synthesis, three times the plan's 15,000) needs
more horizontal wiring than three 12 um channels carry at its west end and its centre.
No placement inside the present fences, and no router setting, removes overflow of this
size. The remedy is one of, or a mix of:

- less wiring at the west end: the ingress holds 16 request slots a port, each selected
  into the lane register through a 16-way multiplexer of 72 bits, and the egress's two
  port multiplexers each read all sixteen lanes, so both units gather several hundred
  bits into one stretch of channel;
- horizontal tracks over the slices: a slice routed with M6 kept free in bands, and an
  abstract that shows the bands, gives the top horizontal capacity where it has none now.

Each of these changes the slice or the RTL, and each is to be judged at global route
before any detailed routing.

What failed or went unchecked
-----------------------------

- The top has no global route without overflow, so no detailed route, GDS or whole
  sign-off run.
- The counts of ``channel_cuts.py`` ignore vertical routing inside the column channels
  and count a net that joins several channels apart.
- The 0.25 adjustment and the 520-track estimate were not checked against a detailed
  route.

Since
-----

The second remedy was taken: the slice now leaves M6 to the top outside its SRAM block
(runs ``bht_slice_9_route`` and ``bht_slice_10_signoff``), and the top's global route on
that abstract is recorded in ``runs/bht_top_7_grt.rst``.
