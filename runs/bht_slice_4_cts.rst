bht_slice, clock tree trials
============================

Trial runs of ``flow/bht_slice/clock.tcl`` and ``global_route.tcl`` on a copy of the
32-entry placed slice (the placement of run ``bht_slice_1_place`` repeated with the fixed
stitching), built at commit ``dde71b9`` with uncommitted flow changes, 8 threads, in a
scratch folder. They decided the structure of the slice's clock tree.

The first tree was the tool's own, with LVT buffers (BUFx4, x8, x12), sink clusters of 20
within 50 um, the clock wire on M5 and the SRAMs' clock pins hung on the register tree
after the build. The tree builder took the 52 clock gates as macro sinks and built a tree
of its own below each gated net::

    [INFO CTS-0011]  Clock net "clk" for macros has 52 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 1279 sinks.
    [INFO CTS-0010]  Clock net "u_tracker.g_entry\[9\].entry_clk" has 89 sinks.
    [INFO CTS-0033] Balancing latency for clock clk
    [INFO CTS-0036]  inserted 16 delay buffers

The tracker is placed bit by bit across its entries, so each entry's 88 registers lay over
about 90 x 53 um. Gated paths ran through seven buffers and the gate, the register tree was
padded to match, and mean insertion came to 258.5 ps at SS. At global route one leaf net
of entry 11 spanned 65 um with 64 fF, its registers saw a 757 ps clock slew, and hold read
-244 ps at FF. Setup was -316 ps before repair and -218 ps after, so the run stopped at the
global-route floor.

We then cloned every clock gate until none drives more than 10 registers or spans more
than 20 um, each clone at the centre of its group on the gate's own enable, and gave the
tree only the core clock's net (``-clk_nets clk``), so that each gate is a leaf. Gates
and registers got cluster settings of their own, and the buffers became BUFx8, x12 and
x16f. Each variant was built on the same placement and measured at SS with placement
parasitics, before repair:

======================================== ========== ============= ============
variant                                  mean (ps)  range (ps)    clock cells
======================================== ========== ============= ============
no clones, clusters of 40 within 60 um   255.8      232 to 288    842
clones of 15, trees below every gate     265.1      234 to 300    1,694
clones of 15, tree on the clock net only 226.8      200 to 284    227
as above, clusters of 30, gates of 12    217.2      185 to 278    134
clones of 10 within 20 um, gates of 8    205.0      178 to 228    236
clones of 10 within 20 um, gates of 12   203.5      147 to 224    206
======================================== ========== ============= ============

The last row is the flow's setting. Over the whole clock stage it gave:

================================ ==================== ====================
                                 tool's tree          cloned gates
================================ ==================== ====================
mean insertion SS / FF           258.5 / 150.9 ps     203.5 / 121.1 ps
clock gates                      52                   704
hold buffers after the tree      2,331                1,683
setup WNS after repair           -45.5 ps             -15.3 ps
global route, setup before       -315.7 ps            -51.0 ps
global route, setup after repair -217.9 ps            -34.0 ps
================================ ==================== ====================

With the clones the global route's worst path was the one-cycle decision, from
``head_request[22]_reg`` through the address compare to ``live[22]_reg``, launched at
228 ps and captured at 189 ps. Setup repair had reached -12.9 ps before hold repair and
legalization, so the global-route stage now repairs twice.

Insertion stays above the plan's 170 ps inside the slice. About 24 to 31 ps of it is the
SDC's driving cell on the clock port. The gates stay ICGx2, the only gate that the scan
shift simulation has a model of, and each one driving ten registers takes 47 to 95 ps at
SS.

What failed or went unchecked: these trials ended at global route, on the 32-entry
design. Nothing was routed in detail, and the clock slew at TT was not measured here.
