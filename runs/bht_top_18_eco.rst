bht_top, the ECO stage on the route of run bht_top_17_grt and pins without access points
========================================================================================

Run ``bht_top_18_eco``. ``flow/bht_top/eco.tcl`` on eight threads, in the scratch
folder of run ``bht_top_17_grt`` (``BUILD_ROOT`` set), on its detailed route (10,384
router violations after four iterations) and that route's extracted parasitics, with the
flow files of commit ``5357536`` and the changes to ``eco.tcl`` below. ``make top-route``
at ``5357536`` rebuilt the placement and the clock stage of run ``bht_top_16_place``
exactly (compared by ``odb`` dumps of every cell and net), so this route is the flow's
route at that commit.

The repair
----------

The opening timing and the repair are the same in every attempt below:

=========================================== ====================================
figure                                      value
=========================================== ====================================
routed, extracted: setup WNS at SS          -141.1 ps (``u_ingress.credit_count[29]_reg``
                                            to ``lane_target[8]_reg``, see
                                            ``runs/bht_top_19_grt.rst``)
routed, extracted: hold WNS at FF           -10.6 ps
slew violations                             1,395
slew repair                                 40 resized, 214 buffers in 167 nets
setup repair, ten passes                    -140.0 to -85.5 ps (368 to 21 endpoints);
                                            617 resized (490 of them to another
                                            threshold), 28 clones, 191 pin swaps
hold repair                                 206 buffers, -12.0 to +2.0 ps
legalization                                1,062 cells moved, 51,062 locked
nets changed by the repair                  2,951 of 53,607
=========================================== ====================================

The repair cannot reach the setup target on this route; its worst paths are those of
the ingress's credit loop, which run ``bht_top_19_grt`` shortens at placement.

DRT-1231
--------

The router's first iteration stopped three times with a pin without an access point,
each time a scan-enable pin of a register that the repair had not changed:

- with the 2,951 changed nets routed again: ``u_rsp_egress.g_lane[4].g_slot[3].response[0]_reg/SE``,
  at 10% of iteration 0, after 2 minutes;
- with every net of a cell within 0.5 um and one row of a changed cell routed again as
  well (13,814 nets in all): ``u_mem_stage_0_2.g_slot[5].request[34]_reg/SE``, at 40% of
  iteration 0, after 9 minutes;
- starting again after the 22 nets round that register had lost their wires:
  ``u_rsp_egress.g_lane[3].g_slot[0].grant[15]_reg/SE``, at 50 to 60% of iteration 0.

The router's pin access before each attempt reported no pin without access points
(``#stdCellPinNoAp = 0``), and the cause inside the router was not traced. What the three
pins share is the scan enable's tree, whose nets of up to 172 pins cross many of the
router's work regions, and the fix follows that class of pin. The stage now destroys the
wires of every net that reaches a scan-enable pin (405 nets besides the changed ones),
and this run kept a loop that, should DRT-1231 come again, destroyed the nets round the
failing pin's cell and started the route again in the same session, at most ten times.
That loop was seen to restart in the last case above, but a restart keeps the failed
attempt's markers (run ``bht_top_19_grt``), and the stage now stops instead, lists the
cell, and runs again in a fresh session (``flow/bht_top/eco.tcl``, PINS WITHOUT ACCESS
POINTS).

With the scan-enable nets rerouted the first iteration ran to its end without DRT-1231,
and so did the second (on the route of run ``bht_top_19_grt`` the same stage still
stopped once, on a ``D`` pin, and its restart in the same session kept the failed
attempt's markers; see that run's record):

=========== ============ ==========
iteration   violations   elapsed
=========== ============ ==========
0           53,084       21 min 28 s
1           21,493       22 min 54 s
2           stopped      at 60%, 19,391
=========== ============ ==========

The run was stopped in its third iteration by the kernel's out-of-memory killer
(``Killed process 5651 (openroad.bin) total-vm:27452980kB``): the detailed route of run
``bht_top_19_grt``, started beside it on eight more threads, held 21 GB, and the two
routers needed more than the machine's 47 GB. No ECO database, final database, netlist,
SPEF or GDS came of this run, and no sign-off run or own check read one. Two detailed
routes of the top do not fit in this machine's memory at once; the top's router runs one
at a time.

Hold figures
------------

The hold figures of the global-route and ECO stages in this record leave out the
captures on ``axi_clk`` (the AXI4-Lite slave, ``CTRL``, ``SCRATCH`` and
``axi_clk_phase``), which those stages' two-corner sessions exclude from hold because
the generated clock's latency mixes the corners there. They were timed and repaired only
by the clock stage's session at FF alone. Both stages now end with a session at FF alone
that times and repairs every endpoint (run ``bht_top_20_route``).
