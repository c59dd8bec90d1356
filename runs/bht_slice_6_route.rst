bht_slice, routed at the target utilization
===========================================

Run ``bht_slice_6_route``: ``make slice-final`` at commit ``6f93180`` with the ECO script
changed, 8 threads. The floorplan took the 11.2%
growth of run ``bht_slice_5_route`` and came to 125.55 x 83.70 um. The SDC was read after
the parasitics at every stage, and the lockup latches hung one level up the register tree.

======================== ============ ============ ============ ============
stage                    setup WNS    hold WNS     cell um2     utilization
======================== ============ ============ ============ ============
placed, ideal clocks     +9.3 ps      +0.1 ps      3,480.8      49.0%
after the tree           +0.6 ps      +0.2 ps                   53.0%
global route             +0.5 ps      +8.0 ps                   53.0%
routed, extracted        +7.1 ps      +1.4 ps      3,886.0      53.1%
======================== ============ ============ ============ ============

Setup at SS and hold at FF, in the flow's own SDC; the placed figures are those of run
``bht_slice_3_place``, which placed the same inputs. The routed slice lands at 53.1%; cell
area grew 11.6% from placement. Mean insertion was 200.1 ps at SS and 119.6 ps at FF, with
638 gate clones and 1,773 hold buffers after the tree and 115 more at global route. The
global route had no overflow (212,721 um), and detailed routing took 40 minutes and ended
with no violation. Extraction read setup 6.6 ps better than the global route's estimate.

The routed timing by mode, from ``make slice-final``::

    level bht_slice, stage 6_final, mode func, period 1111 ps
    unconstrained endpoints 0
    setup WNS 7.1 ps at SS
    hold WNS 1.4 ps at FF

Func, capture, bist and jtag read the same; shift had +897.7 ps and +6.2 ps. The worst
setup path now runs from ``scan_lockup_7`` to ``scan_out[7]``, and meets.

With no timing miss the ECO stage left the routed database as it was, but 37 clock-gate
``SE`` pins still had up to 0.396 ns of slew at SS against 0.32 ns, so the slice is
repaired to a slew margin before extraction and the ECO stage now also repairs slew and
capacitance. A sign-off run of this database with ``--only`` gatesim, equiv, rtl,
structure, crossings, antenna, power, ir and size passed all of them (antenna N/A): 16.3 mW
on the workload at TT, of which 10.2 mW in the SRAMs, and a drop of 0.30% (2.13 mV) against
0.4%, worst beside ``sram_clock_buffer_1``.

What failed or went unchecked: the slew on the scan enable's nets, as above; the whole
sign-off run was left for the next build.
