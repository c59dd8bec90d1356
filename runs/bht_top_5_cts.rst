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

A separate global route of this run's clock-stage database, with five overflow
iterations a round and congestion allowed, took 45 minutes and ended with 245,345 of
overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              759657        458862           60.40%            27 /  1 / 104517
    M3              876877        477052           54.40%             2 / 22 / 76905
    M4              780135        432197           55.40%            20 /  2 / 35540
    M5              649467        191272           29.45%             2 /  9 / 13803
    M6              534848        226125           42.28%            15 /  1 / 10990
    M7              421200         42536           10.10%             1 /  4 / 3590
    Total          4022184       1828044           45.45%            67 / 39 / 245345

Average use is only 45%, and M7, the one layer that crosses the slices, carries 10%. Of
the overflow listed in the congestion report, 90% lies on grid edges of zero capacity
over the slices, which block M2 to M6. Summed over 50 x 25 um tiles, two areas hold most
of it:

- the west 150 um (up to 3,917 a tile), where the ingress (3,329 registers) and the
  response egress (2,772 registers, fenced at the west ends of the edge channels and in
  the west channel) meet all their lanes;
- the spine centre between x = 250 and 400 um (up to 2,363 a tile), where the centre's
  registers, the column stages and the south pins' nets to the AXI4-Lite, TAP and BIST
  units cross.

A trial placement of the same netlist with only the egress's ports fenced, routed the
same way, gave 146,421, mostly at the west end.

Cause and next step
-------------------

The top's own logic is about three times the plan's estimate (44,272 synthesized cells
against 15,000), and the flow's utilization figure reads 84.8% after the tree. The west
end and the spine centre cannot carry their units and lanes in 10 to 12 um channels as
placed, and no router setting absorbs overflow of this size. The fix lies in the
floorplan and placement: less cell area in the crowded channels (fewer gate clones, whose
fanout limit can rise, and the egress's lane buffers moved out of the west end), the
south pins' nets kept on M7 over the slices, or a different arrangement of the ingress,
egress and centre units within the 12 um limit on channels. Each idea is to be judged at
global route before any detailed routing.

What failed or went unchecked
-----------------------------

- No detailed route, ECO stage, GDS, extraction or whole sign-off run of the top.
- Why the router spends 90% of its overflow on edges over the slices while M7 stays at
  10% has not been found. The slice's LEF obstructs M1 to M6 only, so M7 is open over
  the slices.
- ``make clock-insertion`` ran on this tree's netlist with the routed slice's SPEF but
  no top SPEF, so the top's trunk and tree wires had no delay. It read 444.6 ps latest
  clk insertion at SS and a skew of 139.8 ps at SS, 108.2 ps at TT and 90.9 ps at FF,
  from ``dealloc_valid[0]_reg`` at the top to an SRAM clock pin in ``u_slice_0``, and
  failed its parasitics lines. These figures are not the tree's own.
