bht_slice, first routed slice
=============================

Run ``bht_slice_5_route``: ``make slice-final`` on the 28-entry slice, placed at commit
``08182fa`` and routed at ``b2cc164``, both with uncommitted flow changes, 8 threads. The
floorplan had been sized for 53% with the 10.8% growth that the 32-entry trials of run
``bht_slice_4_cts`` measured from placement to global route, rounded up to the next
0.54 um of height: 126.36 x 84.24 um.

The first global route stopped in its second repair round, which ran inside the router's
incremental mode::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (91, 66) usage=65535 limit=3300

The repairs now run outside that mode, which brackets only the legalization, as the stock
flow does. The second attempt routed with no overflow (207,433 um) and met setup between
registers (+0.9 ps). Detailed routing took 35 minutes and ended with no violation.

========================= ============ ============ ============
stage                     cells        cell um2     utilization
========================= ============ ============ ============
placed                    22,441       3,481.5      48.4%
after the tree            25,212                    52.2%
routed                    25,305       3,869.8      52.2%
========================= ============ ============ ============

Cell area grew by 11.2% from placement to route: 604 clock-gate clones, the tree, 1,888
hold buffers after the tree and 91 more at global route, and repair. The floorplan now
takes that growth and rounds the height to the nearest step, which gave 125.55 x 83.70 um
for the next run.

Three faults showed on this database:

- The SDC was read with the tree built before any wire had a parasitic estimate. The mean
  arrival came out at 122 ps at SS instead of 194 ps, and the port budgets counted from a
  register clocked at 229 ps. Every stage now estimates or extracts first and reads the
  SDC after.
- Each chain's lockup latch sat on its last flop's leaf and opened 43 ps after the mean,
  so all eight ``scan_out`` paths missed in the functional modes. signoff read
  ``output_setup/func/SS: -0.019961 ns ... 8 of 166 endpoints miss``. The latches now
  hang one level up the register tree.
- The ECO stage destroyed the wires of the 270 nets that its repair touched and routed
  again. The router took every net for new, reached 357,925 markers in its first pass and
  stopped with broken nets (``checkConnectivity break``). An ECO now destroys every signal
  wire and routes the whole slice on the new guides.

A trial sign-off of this database (``--only`` layout, decks and timing, 2 cores) passed
grid, lvs, placement, routing, macros, drc, corners, parasitics, clocks, sdc, constrained
and exceptions. The deck ran on 36 of 117 windows and left 22,035 markers in 14 rules
that stock blocks break. Besides the scan outputs, it failed electrical: 55 clock-gate
``SE`` pins at SS had up to 0.384 ns of slew against 0.32, on the scan enable's nets to
the gate clones, which the global route's estimate had passed.

Scan wiring on this database was 8.69% of the routed signal wire against 4%
(``scripts/scan_wirelength.tcl``): 14,235 um of 163,759 um. Split by the sinks that each
net serves, the scan enable's tree took 7,378 um, the extra wire of the shared
``QN`` to ``SI`` nets 5,083 um and the scan-only nets of the chains 1,773 um. SLVT was
0.6% of cells.

What failed or went unchecked: the ECO stage, as above; the function, logic, power and
ir checks did not run on this database.
