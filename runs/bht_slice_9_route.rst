bht_slice, M6 left to the top outside the SRAM block
===================================================

Runs ``bht_slice_9_route`` (stopped at global route) and ``bht_slice_10_route``: ``make
slice-final slice-views`` with the slice flow of this record, 4 threads (detailed route
8). The RTL and the floorplan are those of run ``bht_slice_8_signoff``.

Why
---

The top's global route overflows because its only horizontal routing is in three 12 um
channels (run ``bht_top_6_grt``). Over the slices it had M7 (vertical) but no horizontal
layer: the slice's abstract obstructed M1 to M6. In a global route of the top's
placement through a copy of the abstract without the M6 obstruction (the M6 supply pins
kept), the overflow after five iterations a round was 14,337. With the M6 obstruction
the same placement read 141,489 before any iteration, and on the older placement five
iterations a round had raised the overflow from 139,439 to 163,222, so iterations do not
clear it there. (The comment in ``flow/bht_slice/setup.tcl`` gives the first two figures
as a fall from one to the other.) The slice therefore gives M6 up to the top wherever it
can.

First attempt: no M6 for the slice
----------------------------------

Run ``bht_slice_9_route`` routed the slice's signals and clocks on M2 to M5 only, with M6
kept in the global router's range at no capacity. Its global route did not converge: it
was in its second round of 50 overflow iterations when it was stopped. A global route
of its clock-stage database with ten iterations a round left::

    M2              220937        115494           52.27%             2 /  0 / 320
    M4              231670         59121           25.52%             2 /  0 / 544
    Total           963472        353123           36.65%             5 /  4 / 967

and with an adjustment of 0.15 in place of 0.25, 324. All of it was horizontal, on edges
of no capacity between x = 40 and 80 um and y = 40 and 80 um: over the SRAM block
(x = 43.4 to 82.2 um, y = 40.5 to 82.5 um), which obstructs M1 to M4, so that without M6
no route could run east and west across it.

Second attempt: M6 over the SRAM block only
-------------------------------------------

The slice now routes on M2 to M6 as before, but after the power grid the floorplan
obstructs M6 for the slice's wires everywhere outside the box over the SRAM block,
widened by 1.08 um and run out to the far edge (x = 42.28 to 83.28 um, y = 39.43 um to
the edge). The global route of run ``bht_slice_10_route`` then had no overflow without
extra iterations::

    M4              231670         49691           21.45%             0 /  0 /  0
    M5              220147         14525            6.60%             0 /  0 /  0
    M6               28584         15438           54.01%             0 /  0 /  0

The script that writes the abstract for the top (``flow/bht_top/slice_views.tcl``) reads
the slice's routed wires from its DEF and stops if any signal or clock wire or via lies
on M6 outside that box. On the routed database of run ``bht_slice_8_signoff`` it
stopped as it should::

    [ERROR FLW-1102] 1653 signal or clock wires or vias of the slice lie on M6 outside
    42.282 39.432 83.282 83.7 um, where the top routes

It then writes the abstract with M6 obstructed over that box alone. A global route of the
top's placement through such an abstract left 15,263 of overflow after five iterations
a round (run ``bht_top_6_grt``).

The detailed router of this OpenROAD no longer takes ``-bottom_routing_layer`` and
``-top_routing_layer`` (DRT-0509); it follows ``set_routing_layers``, which both levels'
route and ECO stages now set.

Result
------

Run ``bht_slice_10_signoff`` is the whole sign-off run of that build (commit
``9e63210``, ``signoff run signoff/bht_slice.toml -j 4 --record``)::

    SIGNOFF PASS bht_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels,
    goals, faults, record

============================== ======================== ========================
figure                         ``bht_slice_8_signoff``  ``bht_slice_10_signoff``
============================== ======================== ========================
setup slack, worst mode, SS    +10.6 ps                 +3.5 ps
hold slack, worst mode, FF     +4.1 ps                  +3.4 ps
clock slew at TT               57.96 ps                 58.52 ps
routed cells                   25,335                   25,476
utilization                    53.1%                    53.2%
routed signal wire             168,727 um               170,347 um
of it on M6                    (whole slice)            8,813 um, over the SRAMs
power                          16.28 mW                 16.30 mW
IR drop                        0.30%                    0.30%
scan wiring (own check)        10.17%                   10.05%
============================== ======================== ========================

The routed slice missed setup by 4.1 ps on one endpoint before the ECO stage, which
repaired it and routed the slice again (0 violations). ``make scan-shift-slice`` passes
all eight chains of 599 flops on the new final netlist, and the SLVT share is 0.5%.
``runs/signoff.csv`` holds the run's figures.
