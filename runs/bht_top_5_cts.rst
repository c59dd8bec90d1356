bht_top, clock tree and a congested global route
================================================

Run ``bht_top_5_cts``: ``make top-cts`` and then ``make top-final`` on the placement of run
``bht_top_4_place``, with the clock and routing stages of commit ``b6ace35``, 4 threads.
The run reached the clock tree. Its global route was stopped in the router's overflow
iterations, and nothing was routed in detail.

Clock tree
----------

The clock stage clones every clock gate until none drives more than 10 registers or
spans more than 20 um, as in the slice (199 gates, 1,353 clones). Each column tap also
drives a root buffer in the north and south edge channels, and 2,002 clock sinks moved to
the nearest of these roots. The tree builder then works below the twelve register roots
and on ``jtag_tck``. Hold is repaired in a second session with the FF corner alone,
because a session holding SS and FF gives ``axi_clk``, a generated clock, the other
corner's latency at its captures (in a trial this inserted 5,963 hold buffers and left
-357 ps of setup).

======================================== ====================
figure                                   after the tree
======================================== ====================
mean clk insertion, top registers, SS    595.9 ps
mean clk insertion, top registers, FF    381.8 ps
mean axi_clk insertion, SS and FF        481.6 and 364.5 ps
setup WNS at SS, flow's SDC              -13.2 ps
hold WNS at FF alone                     +7.7 ps
hold buffers                             3,619 and 187
cells                                    53,849
======================================== ====================

The mean insertion at SS is 4 ps inside the specification's 600 ps for every register.
Timed with the 5% late derate, the latest top register's clock arrives at 668.7 ps
(``u_mem_stage_0_0.g_slot[3].request[1]_reg``); the figure without derates was not taken. Most of it is the trunk: 14 BUFx12f at a 60 um step
reach the taps at about 400 ps at SS. A trial with every other trunk buffer removed
saved about 50 ps at the slice pins.

Global route
------------

The global route spent 23 minutes in the router's overflow iterations and had reached
iteration 15 of 50 when it was stopped::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 15/50

A congestion run limited to five iterations on a trial placement of the same netlist
(the egress fenced in the west channel only) ended with 146,421 of overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              759156        393689           51.86%            20 /  2 / 49311
    M3              876877        415762           47.41%             2 / 16 / 63205
    M4              780135        414986           53.19%            16 /  1 / 19699
    M7              421200         45758           10.86%             0 /  5 / 756
    Total          4021683       1641017           40.80%            49 / 32 / 146421

Average use is only 41%. Of the overflow listed in its congestion report, 91% lies on
grid edges of zero capacity over the slices, which block M2 to M6, and the rest at the
west ends of the channels. Summed over 50 x 25 um tiles, the west 100 um of the die holds
most of it (2,400 to 3,200 per tile beside the west edge). There the ingress (3,329
registers) and the response egress (2,772 registers), with the lanes that reach them
from every slice, share the 10 um west channel and the channels' west ends.

Cause and next step
-------------------

The top's own logic is about three times the plan's estimate (44,272 synthesized cells
against 15,000), and after the tree the channels hold 84.8% of their area in cells. The
west end of the die cannot carry the ingress, the egress and their lanes in 10 to 12 um
channels. No router setting absorbs overflow of this size. The fix lies in the floorplan
and placement: less cell area in the west channels (fewer gate clones, whose fanout limit
can rise, and the egress's lane buffers moved out of the west end), or a different
arrangement of the ingress and egress within the 12 um limit on channels. Each idea is to
be judged at global route before any detailed routing.

What failed or went unchecked
-----------------------------

- No detailed route, ECO stage, GDS, extraction or whole sign-off run of the top.
- The congestion figures above come from the trial placement, not from this run's
  placement, whose global route was stopped before it reported.
- ``make clock-insertion`` ran on this tree's netlist with the routed slice's SPEF but
  no top SPEF, so the top's trunk and tree wires had no delay. It read 444.6 ps latest
  clk insertion at SS and a skew of 139.8 ps at SS, 108.2 ps at TT and 90.9 ps at FF,
  from ``dealloc_valid[0]_reg`` at the top to an SRAM clock pin in ``u_slice_0``, and
  failed its parasitics lines. These figures are not the tree's own.
