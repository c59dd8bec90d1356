Barranca-HT implementation plan
===============================

Barranca-HT is the home tracker of one memory-controller cluster of our mesh server
processor, and the chip carries four of them. The cluster takes coherent requests from
the mesh stop on two ports, sends each line address to one of eight slices, and answers
every request with an accept, a retry or a reject. An accepted request holds a tracker
entry and goes on to the memory and snoop pipeline, which later returns a deallocation
for that entry. A retried request is logged in the retry queue of its class, and a freed
entry goes back to the oldest logged requester of a class as a credit grant. What is
seen at the ports, the registers and the TAP is defined in the Barranca-HT interface
specification. This plan describes how the cluster is built and how we check it.

The design has two levels. ``bht_slice`` is hardened once and placed eight times.
``bht_top`` holds the top's own logic, the eight slices and every external port. The
same names are used for the RTL modules, the flow folders and the sign-off
configurations.

Each slice contains a tracker of ``TRACKER_ENTRIES`` entries in flops (28, set from the
first synthesis counts, see Size) with a
full address compare per entry, an allocation arbiter, a starvation-grant scheduler, the
logged-line filter, four retry queues on 256x32 SRAMs, and the registers of its ports.
It decides one request per cycle. The top contains the mesh ingress with its hash, a
register stage per column on the spine, the response egress, the row memory chains, the
deallocation ingress, the event counters, the AXI4-Lite registers, the TAP, the BIST
controller, the clock divider and the reset synchronizers.

The kit is ASAP7. Setup is timed at SS (0.63 V, 100 C), hold at SS and FF, and power
at TT.

Clocks, resets and modes
------------------------

============ =================================== ====================== =================================
clock        source                              period                 drives
============ =================================== ====================== =================================
``clk``      port ``clk``, south-west corner     1.111 ns, and 10 ns in every register but the TAP and
                                                 shift mode             the AXI4-Lite slave
``axi_clk``  ``bht_clock_div`` in the top's      2.222 ns               the AXI4-Lite slave and ``CTRL``
             centre, a clock gate on ``clk``
             whose enable toggles every cycle
``jtag_tck`` port ``jtag_tck``                   20 ns, asynchronous    the TAP
============ =================================== ====================== =================================

The generated clock ``axi_clk`` is defined on the output of the divider's clock gate.
In shift mode ``scan_en`` forces that gate on, so the AXI4-Lite registers shift at the
``clk`` rate. Because ``axi_clk`` is made from ``clk``, the two are timed as one domain.
Every value that leaves the AXI4-Lite registers is registered again on ``clk`` before it
reaches a slice, every event is counted on ``clk`` and read as a level, and a write to
``CLEAR`` becomes one ``clk`` pulse. No slice port is on ``axi_clk``.

The only asynchronous crossings are between ``jtag_tck`` and ``clk``. ``BIST_CTRL.run``
enters the BIST controller through ``bht_sync`` (two flops), and the controller's
running, done and fail bits return to the TAP through ``bht_sync`` as well. The fail
flags are stable whenever done is set, so they cross as data qualified by done. The SDC
bounds each crossing with ``set_max_delay -ignore_clock_latency`` of one ``clk`` period
and a false hold check.

``rst_n`` and ``axi_rst_n`` each enter a ``bht_reset_sync`` on ``clk`` followed by two
plain flops, and the logic of the domain is reset only from the second flop. Reset
therefore reaches the logic on a clock edge when it is asserted as well as when it is
released. The registers use this reset synchronously, because ASAP7 has no scan flop with
an asynchronous reset. In test mode the pins bypass the synchronizers so that the tester
controls reset. The column stage registers the core reset once more, and each slice
registers its ``rst_n`` input, so the slices enter and leave reset two cycles after the
top's own logic. Nothing is sent to a slice in those two cycles, because the mesh stop
gets no request credit for 16 cycles after reset. The TAP controller, its instruction
register and the BIST control bits are non-scan flops that ``jtag_trst_n`` resets
asynchronously. What a reset of one domain alone does is given in the interface
specification, section "Resets".

Both levels are signed off in the same five modes. The BIST select is the BIST
controller's select register in the top and the ``bist_enable`` port of a slice.

=========== ============= =========== ================= ============ ===============================================
mode        ``test_mode`` ``scan_en`` ``jtag_trst_n``   BIST select  what it times
=========== ============= =========== ================= ============ ===============================================
``func``    0             0           0                 0            traffic at 900 MHz, the AXI4-Lite registers and
                                                                     their ``clk`` copies, with the TAP held in reset
``shift``   1             1           free              0            scan load and unload with ``clk`` at 10 ns,
                                                                     the lockup latches and hold between branches
``capture`` 1             0           free              0            at-speed capture with the SRAM bypass and the
                                                                     reset bypass on
``bist``    0             0           free              1            March C- at speed from the controller through
                                                                     the column stages to every SRAM and back
``jtag``    0             0           free              free         the TAP, the recovery and removal of
                                                                     ``jtag_trst_n``, and the crossings between the
                                                                     TAP and the BIST controller
=========== ============= =========== ================= ============ ===============================================

``jtag_tck`` is defined in every mode. A slice has no TAP and no ``axi_clk``, so in its
``jtag`` mode it carries the values that the top drives into it in that mode.

The slice
---------

==================== ========================= ===============================================================
unit                 module                    content
==================== ========================= ===============================================================
tracker              ``bht_tracker``           ``TRACKER_ENTRIES`` entries in flops, each with the 42-bit line
                                               address, the request fields, the tag generation and its state,
                                               one comparator per entry, and the order in which accepted
                                               entries are sent on ``mem_``
allocation arbiter   ``bht_alloc``             the decision table of the interface specification, lowest free
                                               entry for a new request, conflict kill, free vector update,
                                               the claims of killed resends
starvation-grant     ``bht_sched``             class eligibility, starvation promotion and round-robin, highest
scheduler                                      free entry for the grant
logged-line filter   ``bht_filter``            64 bucket counts of 11 bits (a bucket can hold every word of
                                               the four queues) and a registered nonzero flag per bucket
retry queues         ``bht_retry_queue`` (4)   one per class, each on ``bht_sram_256x32``, with its head word
                                               in a register
port registers       ``bht_slice_io``          a register on every port, the 8-slot input buffer, the output
                                               registers and the credit counters of ``rsp_``, ``gnt_`` and
                                               ``mem_``
==================== ========================= ===============================================================

The SRAM is the kit's ``fakeram7_256x32`` (8.36 x 42 um, single port, all pins on one
edge on M4, typical Liberty only). ``bht_sram_256x32`` holds the BIST multiplexer, the
read-data comparator with its sticky fail flag, the parity check on read data, and a
test-mode bypass so that capture never sees unknown read data. Clock gates and
synchronizers are used only through ``bht_clock_gate``, ``bht_sync`` and
``bht_reset_sync``.

A retry queue keeps its head word in a register in front of the SRAM, so that the
decision and the scheduler read it without an SRAM access. A push and a pop come from one
decision, so they never share a cycle. A push takes the SRAM port before a refill of the
head, and a pop reads the next word at once. A pop happens only when a granted resend of
that class is accepted, at most once per grant round trip, so a refill never waits long
and a push is never stalled.

Forward progress
~~~~~~~~~~~~~~~~

A logged requester must get its line in the end, however hot the line is. Three rules of
the interface specification (section "Slice decision") see to it:

- The logged-line filter retries a new request whose bucket holds a logged request, and
  keeps the count up until that request's resend is accepted. No newcomer overtakes a
  logged requester of its own class.
- A granted resend that hits a live entry is killed (cause 5). It returns its reserved
  entry, and its word stays at the head of its class queue with its original age.
- A class whose granted resend is killed claims the bucket of the resend's address.
  Another class's granted resend to that bucket is then killed too, unless its own class
  holds an older claim. A claim ends when the class's resend is accepted, or at a core
  reset.

The filter holds back new requests only. Without claims the protocol model found a killed
word that loses its line to another class's granted resends at every handover (the
Barranca-HT design review, row M1). With claims the line passes to killed words in the
order of their kills, so a killed word loses it at most once to each other class. While a
bucket is claimed, the other classes' resends to any line of it are retried, and such a
class also holds back the words behind its head, whatever their bucket, until the claim
ends (the Barranca-HT design review, row C2). The allocation arbiter keeps a valid bit and a bucket
per class, with the order in which the classes claimed, and compares the resend's bucket
with them beside the filter lookup.

Decision pipeline
~~~~~~~~~~~~~~~~~

The decision takes one cycle, as the specification fixes it. Splitting it would let one
entry be granted twice. The cycles below count from the request on the mesh pins (see
the top's pipeline).

===== ================ ===========================================================================
cycle stage            work
===== ================ ===========================================================================
4     input            the request is in the slice input register, or waits in the input buffer
4     decide           address compare against every entry, filter lookup, outcome, allocation or
                       kill, free vector update and the grant choice, all registered at the end
5     write            entry fields written, word pushed, filter count updated, response and grant
                       registers loaded
6     output           ``rsp_`` and ``gnt_`` output registers drive the far-edge pins
===== ================ ===========================================================================

These are all the bypasses and stalls of the pipeline, and the pipeline model contains
exactly these:

- The entry allocated in a cycle is compared in the next cycle from the address held in
  the decision register, because its own fields are written only at the end of that next
  cycle.
- The nonzero flag of a bucket, read in a cycle, includes the count change of the
  previous decision, whether it logged a word or accepted a granted resend.
- A deallocation is not bypassed. The entry it frees still hits in the cycle of the
  deallocation and is free from the next cycle (hazard H1).
- The free vector, the reservations, the outstanding-grant flags, the queue heads and the
  claims (valid bits, buckets and claim order) are updated at the end of the decision
  cycle, so the next decision needs no bypass for them.
- The only stall is a decision without a free response credit. The request then stays in
  the input buffer.
- A grant waits for a free entry and a grant credit, and a memory request for a memory
  credit. Neither stalls the decision.

The decision's budget at SS is derived from the kit's SS Liberty for ``SDFHx1`` at a
clock slew of 50 ps and a load of 5 fF.

=========================================================================== ==========
item                                                                        ps
=========================================================================== ==========
clock period                                                                1,111
setup of the capturing flop                                                 -30
setup uncertainty                                                           -35
5% derate on the unshared clock paths at launch and capture (about 100 ps)  -10
left for clock-to-output, logic and wire, with the 5% late derate           1,036
the same without derate (divided by 1.05)                                   987
clock-to-output                                                             -80
left for logic and wire                                                     905
=========================================================================== ==========

Planned use of it, with ASAP7 LVT gates at 25 to 35 ps each at SS:

===================================================================== =========== =============
step                                                                  levels      ps (planned)
===================================================================== =========== =============
address fan-out from the input register to 33 comparators             3 + 100 um  110
42-bit compare                                                        4           120
hit over all entries, with the filter lookup and claims beside it     3           75
outcome, including the last-free-entry rule                           4           120
allocation or kill, free vector next state and entry enables          4 + fan-out 150
total                                                                             575
===================================================================== =========== =============

That leaves about 330 ps for wire and for repair. The first free entry for a new request
and the highest free entry for a grant are found from the registered free vector, beside
the compare and not after it.

Flops and the clock tree are LVT, and logic is LVT and RVT. SLVT is left to timing
repair, which spends it only on failing paths and so keeps it under the specification's
32% of cells at each level. Paths into and out of an SRAM carry a 10% derate, because the
SRAM has only a typical view, and its inputs need hold buffers in the 5 um channels in
front of its pins at every corner.

The top
-------

======================== ======================== ===============================================================
unit                     module                   place and content
======================== ======================== ===============================================================
mesh ingress             ``bht_ingress``          spine, west end over columns 0 and 1: ingress registers, two
                                                  16-slot buffers, parity check, ``bht_hash``, out-of-order
                                                  issue, the slice input credit counters, request credit return
column stage             ``bht_spine_column`` (4) spine at each column: registers the request buses, the
                                                  configuration, the BIST commands and the core reset for its two
                                                  slices, and returns their credits, status and fail flags
response egress          ``bht_rsp_egress``       west ends of the north and south edge channels and the west
                                                  channel: the receive buffers of every ``rsp_`` and ``gnt_`` lane,
                                                  the merge onto the two response ports, response credits
memory chain stage       ``bht_mem_stage`` (8)    edge channel in front of each slice: the 6-slot buffer of its
                                                  ``mem_`` lane and one register of its row's chain, shared
                                                  round-robin. The stage of column 3 drives ``mem_reqN``
deallocation ingress     ``bht_dealloc_ingress``  east channel: parity check, routing to the named slice's row
event counters           ``bht_counters``         spine centre: the counters of the AXI4-Lite registers, on ``clk``
AXI4-Lite registers      ``bht_axi_regs``         spine centre: the slave and ``CTRL``
TAP                      ``bht_tap``              spine centre: IEEE 1149.1 with BYPASS, IDCODE and the BIST
                                                  data registers
BIST controller          ``bht_mbist``            spine centre: idle wait, credit hold, March C- sequence
clock divider            ``bht_clock_div``        spine centre: ``axi_clk`` and ``axi_clk_phase``
reset synchronizers      ``bht_reset_sync``       spine centre: ``rst_n`` and ``axi_rst_n``
======================== ======================== ===============================================================

Request and response pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===== ============================================================ ==================================
cycle register                                                     place
===== ============================================================ ==================================
0     request on the ``mesh_reqN`` pins                            west edge at the spine
1     ingress register, into the port's buffer                     spine, west end
2     parity, hash and out-of-order issue, steering register       spine, west end
3     column register                                              spine, at the slice's column
4     slice input register                                         slice, spine edge
5     decision register                                            slice
6     slice response register                                      slice, far edge
7     receive buffer of the lane (the lane register)               west end of the edge channel
8     egress register drives ``mesh_rspN``                         west channel
===== ============================================================ ==================================

Eight cycles leave two of the ten that the specification allows. A grant is chosen in a
decision cycle and follows the same path as a response from the output register on.

The tracker sends an entry on ``mem_`` only once its fields are written, a cycle after the
decision register. An accepted request's memory request therefore leaves the slice's
``mem_`` register in cycle 7 at the earliest, enters the lane buffer of its chain stage in
cycle 8 and the chain register of its column in cycle 9, and passes one chain register per
column further east. The chain register of column 3 drives the ``mem_reqN`` pins, so the
request is there in cycle 9 (column 3) to 12 (column 0). A deallocation on the pins in
cycle 0 is in the ingress register in cycle 1, in the row register in cycle 2 and in
the slice's input register in cycle 3, so its entry is free for decisions from cycle 4.

No stage crosses more than about 400 um (see "Partition port budgets").

Throughput
~~~~~~~~~~

The goal is 1,950 requests per 1,000 cycles with both ports busy and addresses spread
over all slices. The two request ports bound the cluster at 2,000.

With first-in first-out buffers at the ingress, both ports' oldest requests go to the
same slice in one cycle out of eight. A slice takes one request per cycle, so one port
loses that cycle and the cluster sustains 1,875. Each port therefore issues its oldest
buffered request whose slice has an input credit and is not taken by the other port in
that cycle. Requests to one line go to one slice, and among requests for one slice the
oldest always goes first, so order per line holds without an address compare. When both
ports want the same slice they take turns, and the other port issues its next candidate.

At full rate about 10 requests wait in each port's buffer (16 slots less the 6 of the
credit loop, below). A port then issues nothing only if all of them go to the slice the
other port takes, with a probability of about (1/8)^10 per cycle, or to slices that are
out of input credits. A slice receives on average 0.25 requests per cycle and returns
each credit 6 cycles later, so it runs out of its 8 credits only in the hotspot case. The
ingress therefore issues two requests in practically every cycle.

Each slice decides up to one request per cycle and is offered 0.25, and the egress sends
two messages per cycle, one per response port, which covers every decision as long as
there are no retries.

The memory side is the other bound. Each row's chain carries one request per cycle, and
with addresses spread evenly each row receives on average one accepted request per cycle
at 2,000, or 975 per 1,000 cycles at the goal. With independent random addresses the
split between the rows changes from cycle to cycle (both requests go to the north row in
one cycle out of four), so each row's backlog follows a random walk with no drift at
full rate. Its largest value over t cycles is about sqrt(4t/pi), about 65 requests over
a run of 3,400 cycles, and the backlog waits as live entries in the row's four trackers.
That is about 16 entries per slice on top of the 13 of the deallocation loop (see
"Size"), so even a 32-entry tracker fills now and then and retries requests with cause 3,
and with cause 4 behind a logged word. Accepts then fall short of 2,000 by about the
retried share, because the backlogged row still drains one request every cycle.

The workload therefore uses independent random lines, so that it exercises the
out-of-order issue, counts accepts of new requests and of granted resends, and allows
retries with causes 3 and 4. Addresses that kept the two rows even in every cycle would
leave no backlog, but they would also never put both ports' oldest requests on one
slice. The interface specification states the goal for traffic without retries, which
independent random lines cannot guarantee at full rate.

Credit loops and buffer depths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every path between a slice and the top that can stall uses credits, with the count at the
sender and a receiving buffer at least as deep as the loop. No ready crosses the slice
boundary. The depths are the interface specification's (sections "Credit links to the
mesh stop" and "Slice ports").

================== ========= ====================== ======= ================================================
link               buffer    loop                   cycles  why the depth is enough
================== ========= ====================== ======= ================================================
mesh request       16 slots  issue, credit out,     4 + 2   6 slots carry one request per cycle round the
                   per port  mesh stop (2 assumed),         loop, and about 10 stay buffered as the window
                             request in, issuable           for out-of-order issue
slice input        8 slots   issue, column, slice   6       one request per cycle into one slice needs 6,
``req_``                     input, decision,               and 2 spare cover the cycles lost when the two
                             credit out, column             ports take turns
``rsp_``, ``gnt_`` 6 slots   slice output, receive  5       one message per cycle on each lane, with one
                             buffer, egress, credit         slot spare for a cycle in which the egress takes
                             back, slice counter            the other row's messages
``mem_``           6 slots   slice output, column   5       the chain serves each slice at least one cycle
                             buffer, chain, credit          in four when its row is busy, so the buffer fills
                             back, slice counter            and the entries wait in the tracker
================== ========= ====================== ======= ================================================

The mesh request credits start 16 cycles after reset ends, as the interface specification
states, because the two ends of a mesh link can leave reset up to 4 cycles apart. The
links inside the cluster leave reset from the same core reset, so their counters start
full and no credit is exchanged at reset. The response credits come from the mesh stop.
For one response per cycle on each port the mesh stop must give at least as many credits
as its loop is long, which we expect to be about 6.

Floorplan
---------

Slice outline
~~~~~~~~~~~~~

The slice outline follows from its cells and its four SRAMs at 53% utilization (cells,
taps and macros over the core), as a 3:2 rectangle. The cell area comes from the cell
count in "Size": scan flops are ``SDFHx1`` at 1.35 x 0.27 um, and the other cells average
about 0.09 um² with the kit's ``xp`` cells barred.

=========================================================== ============
item                                                        um² (planned)
=========================================================== ============
5,100 scan flops at 0.36 um²                                1,860
16,900 other cells at about 0.09 um²                        1,520
taps (one per 25 um of row, with end caps)                  50
four SRAMs of 8.36 x 42 um                                  1,405
sum                                                         4,835
core at 53%                                                 9,120
3:2 outline with the core 1.08 um inside it                 119.9 x 79.9 um
=========================================================== ============

The floorplan script applies the same rule to the synthesized netlist. It adds the scan
twin of every flop and the lockup latches, takes 15% more for repair, the clock tree and
hold buffers, adds the SRAMs, divides by 53% less the taps' share, and rounds the height
up to a 0.54 um step so that both sides fall on the row and site grids. The slice has no
ring, because its supply pins are its M6 straps (see "Power").

The first placement (run ``bht_slice_1_place``, commit ``ea61b26``) sized the outline by
this rule from 4,719 um² of synthesized area, cells and SRAMs, and came out at
130.41 x 86.94 um. The 15% is held for repair and the clock tree, which had not run, so
the placement reached 47.5% utilization against 53%. Its floorplan check passed. At 28
tracker entries (run ``bht_slice_2_place``, commit ``e78b877``) the outline is
126.36 x 84.24 um and the slice placed at 48.4%. Later builds came out at 125.55 x
83.70 um, and the wider event counts of commit ``7acca15`` took the outline back to
126.36 x 84.24 um at 48.7% (run ``bht_slice_15_signoff``). The outline joins the
specification's limits at RTL freeze, and it is not declared there yet.

The north row (slices 0, 2, 4, 6) is placed R0 with its spine edge facing south, and the
south row (1, 3, 5, 7) is placed MX, so every slice's spine edge faces the spine and its
far edge faces the die edge. Slice ``s`` sits in column ``s/2``, counted from the west.
MX keeps west and east, so the response pins of every slice face the west egress and its
deallocation pins face the east.

Inside a slice the four SRAMs stand upright against the far edge, in the middle, as two
back-to-back pairs (R0 with its pins to the west, MY with its pins to the east). The
pairs are parted by a channel of 5.4 um that the two inner pin sides face, and the two
outer pin sides face the logic rows. The channel is kept free of logic for the SRAMs'
hold buffers. The block of four takes 38.8 um of the far edge. The tracker, the arbiter,
the scheduler and the filter fill the band between the SRAMs and the spine edge, and each
retry queue's logic sits beside its SRAM.

::

       far edge:   rsp_   gnt_              mem_                         dealloc0_ dealloc1_
      +-------------------------------------------------------------------------------+
      |                      +------+------+-----+------+------+                      |
      |   queue logic,       | SRAM | SRAM |     | SRAM | SRAM |   queue logic,       |
      |   port registers     |  R0  |  MY  | 5.4 |  R0  |  MY  |   port registers     |
      |                      |      |      |     |      |      |                      |
      |                      +------+------+-----+------+------+                      |
      |            tracker, allocation arbiter, scheduler, logged-line filter         |
      +-------------------------------------------------------------------------------+
       spine edge:  req_      clk rst_n      cfg_ sts_      bist_    (scan spread)   119.9 um

In the planned outline the slice is 79.9 um tall, and the SRAMs are 42 um of it.

Die
~~~

The die holds two rows of four slices with every channel at most 12 um, the spine
included. We take 12 um for the spine and for the north and south edge channels, and
10 um between columns and at the west and east edges.

================================================================ =======================
dimension                                                        um (planned)
================================================================ =======================
width: 4 slices of 119.9, 3 channels and 2 edge channels of 10   529.5
height: 2 slices of 79.9, the spine and 2 edge channels of 12    195.8
die                                                              529.5 x 195.8 (0.104 mm²)
slices                                                           8 x 9,581 um²
channels                                                         27,050 um²
================================================================ =======================

The flow sizes the die by the same sum from the slice's abstract and these channel widths.
With the first placed slice (32 entries), run ``bht_top_1_place`` (commit ``f60dbdf``)
has a die of 571.64 x 209.88 um, and its floorplan check passes with every channel at most
12 um. The 28-entry slice gives a die of about 555.4 x 204.5 um by the same sum; the top has
not been placed on it yet.

::

     y = 195.8 +---------------------------------------------------------------------+
               |                   north edge channel, 12 um                         |
               |  +-----------+    +-----------+    +-----------+    +-----------+   |
               |  |  slice 0  |    |  slice 2  |    |  slice 4  |    |  slice 6  |   |
               |  |    R0     |    |    R0     |    |    R0     |    |    R0     |   |
               |  +-----------+    +-----------+    +-----------+    +-----------+   |
       mesh -> |  ingress, column 0  column 1    centre    column 2     column 3     | <- memory
               |  +-----------+    +-----------+    +-----------+    +-----------+   |    pipeline
               |  |  slice 1  |    |  slice 3  |    |  slice 5  |    |  slice 7  |   |
               |  |    MX     |    |    MX     |    |    MX     |    |    MX     |   |
               |  +-----------+    +-----------+    +-----------+    +-----------+   |
               |                   south edge channel, 12 um                         |
     y = 0     +---------------------------------------------------------------------+
             clk, rst_n                AXI4-Lite, TAP and scan pins           x = 529.5 um

The top's own cells (see "Size") take about 5,800 um², 21% of the channels. They are
placed where the data flow puts them, and the rest of the channel area is repeaters and
routing.

=============================================== ============================== ========= ========= =====
cells                                           region                         region    cells     share
                                                                               um²       um²
                                                                                         (planned)
=============================================== ============================== ========= ========= =====
mesh ingress, column stages 0 and 1             spine over columns 0 and 1     3,000     1,300     43%
``rsp_`` and ``gnt_`` receive buffers, egress,  west channel and the edge      4,960     1,720     35%
``mem_`` chain stages of column 0               channels in front of column 0
``mem_`` chain stage of columns 1 to 3          edge channel in front of the   1,440     260       18%
                                                column, each
AXI4-Lite registers, counters, TAP, BIST        spine centre and the channel   2,680     400       15%
controller, divider, synchronizers              between columns 1 and 2
column stage 2 or 3                             spine over the column, each    1,440     80        6%
deallocation ingress                            east channel                   1,960     130       7%
=============================================== ============================== ========= ========= =====

Pins
~~~~

The slice's pins, by edge, from the port table of the interface specification (section
"Slice ports"):

=========== ====== ======================================================================
edge        pins   ports
=========== ====== ======================================================================
spine       122    ``clk``, ``rst_n``, ``req_`` (74), ``cfg_`` (5), ``sts_`` (6),
                   ``bist_`` (17), scan (18)
far         176    ``rsp_`` (30), ``gnt_`` (25), ``mem_`` (95), ``dealloc0_`` and
                   ``dealloc1_`` (26)
=========== ====== ======================================================================

Both are horizontal edges, so the pins are on M3 and M5, grouped west to east in the
order of the table, with scan pin pair ``k`` over the eighth of the slice that chain
``k`` covers. The responses and grants lead west to the response egress, the memory
requests and deallocations east. M5 passes over the SRAMs, so the far-edge pins can use
the whole edge.

The top's pins, by edge, from the port table of the interface specification (section
"Top ports"):

================= ====== ===================================================================
edge              pins   ports
================= ====== ===================================================================
south-west corner 2      ``clk`` and ``rst_n``, on the south edge under the west channel
west              216    ``mesh_req0_`` and ``mesh_req1_`` (148) around the spine's west end,
                         ``mesh_rsp0_`` (34) north of them and ``mesh_rsp1_`` (34) south
east              230    ``mem_req0_`` (98) on the north half, ``mem_req1_`` (98) on the south
                         half, ``mem_dealloc0_`` and ``mem_dealloc1_`` (34) around the spine's
                         east end
south             131    AXI4-Lite (108 with ``axi_rst_n`` and ``axi_clk_phase``), TAP (5) and
                         scan (18), spread under slices 3 and 5
================= ====== ===================================================================

West and east pins are on M4 and south pins on M5. The 148 request pins take about
28 um at every fourth M4 track, centred on the spine, and reach it through the west
channel. The south nets rise to M7 and run north over slices 3 and 5 to the spine centre.
Each of those slices offers about 1,870 M7 tracks, of which the straps take a fifth.

Routing tracks
~~~~~~~~~~~~~~

The top routes signals on M2 to M7. M4 (0.048 um pitch) and M6 (0.064 um) run east and
west, and M5 (0.048 um) and M7 (0.064 um) north and south. A 12 um channel therefore
has 250 M4 and 187 M6 tracks, 437 in all. A 10 um channel has 208 M5 and 156 M7
tracks, of which the M7 straps (see "Power") take about 30, leaving 334. The lanes longer
than 200 um run on M6, which has about half the resistance of M4.

================= ================================= ============================================ ======= =========
channel           busiest cut                       signals                                      number  share
================= ================================= ============================================ ======= =========
spine             beside the centre                 request buses 152, credits 4, status 24,     225     51%
                                                    BIST fail flags 16, BIST commands 13,
                                                    configuration 5, scan 10, reset 1
north or south    between columns 0 and 1           ``rsp_`` and ``gnt_`` lanes of three slices  292     67%
edge                                                165, memory chain 97, deallocations 30
west              between a corner and the egress   one row's eight ``rsp_`` and ``gnt_`` lanes  about   72%
                                                    or buffer heads, about 8 x 30                240
================= ================================= ============================================ ======= =========

The first global route of the top checks these shares. It found them about twice too
low: a lower bound of each channel's horizontal demand from the placed top
(``scripts/channel_cuts.py``) reached 950 nets against about 520 tracks (M2 included) at
the spine's west end, where the ingress meets its pins, in both edge channels between
x = 75 and 140 um, where the egress's lane buffers meet the first memory stages, and at
the spine's centre (run ``bht_top_6_grt``). No arrangement of fences inside the channels
brought the overflow below 135,000.

The top therefore also routes across the slices. A slice's own signals and clocks use M6
only over its SRAM block (x = 42.28 to 83.28 um, from y = 39.43 um to the far edge),
where the SRAMs obstruct M1 to M4 and nothing else could run east and west; elsewhere its
M6 holds nothing but its supply straps, which are its M6 pins. The top then has M6 (east
and west, between those straps, about 80% of its tracks) over the rest of every slice,
and M7 (north and south) over all of it. On the placement of run ``bht_top_6_grt`` this
left 15,263 of overflow after five iterations a round (14,337 with all of M6 free), where
with M6 obstructed the same placement read 141,489 before any iteration, and where
iterations had raised the older placement's overflow from 139,439 to 163,222. The
slice's abstract obstructs M6 over the SRAM block alone, and the script that writes it
stops if any signal or clock wire of the slice lies on M6 outside that box.

Most of what remained was an artifact of the global router. It halves a layer's
capacity over any block that obstructs the layer below it, to leave room for wide vias
down to the block's pins, so every slice cost M6 about five of its eight tracks a gcell
(at an adjustment of 0.10) and each SRAM block cost M7 half of its own, although no top
wire takes a via down to a slice. The top's floorplan therefore reads a copy of the
slice abstract without its M5 and M6 obstructions and places the same rectangles as
routing blockages over each slice, which both routers keep to; the abstract handed on
is unchanged. On the clock-stage database of run ``bht_top_8_grt`` the overflow after
five iterations a round fell from 20,723 to 2,284, and on its placement from 8,762 to
814 (run ``bht_top_9_route``).

What is left lies mostly beside the east edges of the SRAM blocks of slices 0 and 1 (x =
90 to 110 um) and above them, where the top has no M6 over the slice, and at the corner
of column 0's channel: the response egress's lanes and their read logic fill that
stretch of channel, and slice 0's memory requests and the lanes of slices 2, 4 and 6
pass through it. Fencing the lanes on either side of the blocks placed without
divergence but routed worse (5,117 and 20,734 on the placement). The clock stage's hold
buffers add to it: with a hold margin of 8 ps it put in 3,264, most of them one a hop on
the chains' shift paths, and with 2 ps, the flow's margin now, 1,302, which left 1,426
of overflow at the clock stage on the same placement. Over the SRAM block the top now
takes the M6 tracks that the slice's own wires leave: the abstract's session lists the
slice's M6 wires and via pads there, and the floorplan blocks those shapes rather than
the whole block, which left 879 of overflow on the same clock-stage database, most of
it in the edge channels between the blocks' east edges and column 0's channel (run
``bht_top_10_route``). There the placer had packed the four lanes of each row against
the east end of their common fence, so each slice's lane now has a quarter of the
row's stretch, in the order of the columns, which took a global route of the placement
from 726 to 266 of overflow, and of the clock stage from 863 to 106. Timing on the global
route's parasitics is now what stops a detailed route. The router detoured the clock
trunk off the spine and routed the register trees differently in each pass, so the
clock nets are now routed alone before each full route and timed and guided on those
routes (run ``bht_top_11_route``). A second full route after the repair detoured the
data nets anew (setup -159.9 ps), so the repair and its legalization now run inside the
router's incremental mode, with the cells on clock nets held in place, and the stage
ends at -55.6 ps (TNS -1,289 ps) and +2.0 ps of hold (run ``bht_top_12_route``). Its
worst paths run from an ingress register under column 0's register tree to registers
under column 2's, whose clock paths part below the spine's third trunk buffer. A chain order grouped by clock leaf halved the hold buffers but
doubled the chains' wire, and was not kept. The mesh request pins stand 40 um
past the spine, and M6 and M7 have an adjustment of 0.10, since they carry no pins at
the top. The ingress still places where the placer leaves it, upright east of column 2:
every fence that gave it its planned place (the spine over columns 0 and 1, with or
without its own logic, or the edge channels over column 1) made global placement
diverge.

The first detailed route (run ``bht_top_12_route``) left 16,729 violations after four
iterations, and the second, on the repaired global-route stage, 19,300 (run
``bht_top_13_route``). They cluster in the spine between x = 378 and 420 um, beside and
inside column 2's channel, and at the spine's west end and where column 0's channel meets
the edge channels. Most are end-of-line keep-outs, shorts and spacing on M2 to M4. The
channels as a whole are not full: the utilization of 84.8% in the runs table counts the
slices, and the top's own cells fill about a third of the core outside them. The
crowding is local (run ``bht_top_14_place``, ``scripts/pin_density.tcl``): in 5 um bins
the placement has 110 bins over 16 signal pins per um², up to 25.5, in the spine at x =
380 to 435 um and up column 2's channel, where the ingress's read multiplexers place;
the slice, which routes clean, has one bin over 16 and none over 18. Global placement
keeps the cells that no fence holds out of every fence, inclusive or exclusive, so those
cells, the ingress among them, may place only in
the spine outside the column and centre stages and in column channels 1 and 2, while the
memory, deallocation and response-port fences hold 2 to 25% of their area in cells. One
site of padding in global placement halved the crowded bins but left the multiplexers'
densest bin, routed its first iteration only 8% cleaner with more violations in the hot
spot, and cost 73 ps of setup at global route, so it was not taken. Column channels of 12
um, the limit, left the crowding as it was (99 bins over 16 pins per um², 27 over 20)
and cost 32 ps of setup at placement. Global placement never spreads the region outside the fences: its
overflow stalls near 0.39, the placer stops on divergence and reverts to a snapshot,
while the free room beside the spine is cut into strips by the stages' fences and
column 1's channel stays nearly empty. A target density of 0.5 cut the crowded bins
from 110 to 39 but left the hot spot (6% fewer first-iteration violations there) and
ended the global-route stage at -94.9 ps, and fencing the ingress's data path by bit,
in the spine or in column channels 1 and 2, pushed its slot choice apart and cost 71 to
396 ps of setup at placement (run ``bht_top_15_place``). Cells fill 46% of the spine,
and the ingress (about 1,900 um² with its slot choice) is more than a stretch between
two stages holds. Twelve slots per port instead of 16 kept the workload at 2,000 and cut
the crowded bins by a quarter, and with a density of 0.5 as well left 40 bins over 16
pins per um², mostly the repair's wire buffers on the lanes' broadcast. The slot
choice's structure and those buffers are what remains to judge.

On the slice of run ``bht_slice_16_signoff`` the cause of the crowding is plain (run
``bht_top_16_place``). After the initial placement most of the free logic lies over the
slices, and global placement diverges while it pushes those cells back into the
channels. It reverts to a snapshot at an overflow of 0.25, which is legalized as it
stands, so the ingress stays crowded into the spine at x = 380 to 420 um and column 2's
channel. No setting of the placer converged. A second placement with each free cell
fenced into the stretch of spine or channel where the first had left it converged and
halved the crowded bins (76 over 16 pins per um² against 125), but it held the logic at
the spine's west end in the spine, beside the mesh request pins, and a global route of
it overflowed there (8,786 against 276). It was reverted. A home for that logic in the
west channel, and lane drivers spread over more than one column channel, are what such
a placement still needs.

Clock tree
----------

The clock enters at the south-west corner from the mesh stop's clock spine. A pre-placed
trunk of ``BUFx12f`` every 120 um runs north in the west channel to the spine and east
along the spine to its centre. There it splits into two branches and then into one tap
(``BUFx16f``) per column, so that every tap sees the same length of trunk, about 560 um.
Each tap drives the two slice clock pins of its column and the column's registers. The
edge channels are fed from the taps through the channels between columns, the west
egress from the taps of column 0, and the east channel from the tap of column 3.

==================================================== =============== ==============
clock path                                           limit           planned
==================================================== =============== ==============
``clk`` pin to a slice clock pin (top trunk)                         400 ps
slice clock pin to its registers and SRAM clock pins                 150 to 190 ps
``clk`` pin to any register                          600 ps          550 to 600 ps
``clk`` pin to an ``axi_clk`` register               710 ps          550 to 600 ps
``jtag_tck`` pin to a TAP register                   600 ps          about 150 ps
skew between any two registers, through both levels  100 ps          50 ps
==================================================== =============== ==============

Where an edge root has few sinks spread along its channel, the tree builder's last
buffer drove sinks 60 to 140 um away (138.6 ps of slew at TT on placement parasitics at
``u_mem_stage_1_0.mem_credit_reg``, 180.8 ps once routed), whatever the cluster diameter.
The clock stage therefore gives every sink farther than 30 um from its tree buffer a
leaf buffer of its own, the far sinks grouped as the gate clones are (run
``bht_top_14_place``: 261 sinks, 55 leaves, no clock pin over 60 ps at TT on placement
parasitics).

The top's own registers, the ``axi_clk`` registers included, are padded to the slices'
total so that skew through the hierarchy stays within the specification's limit. The
SRAM clock pins hang on the register tree, not on a separate macro tree, so that the
SRAMs are clocked with the logic beside them. ``jtag_tck`` has a small tree of its own
in the centre, and its crossings are bounded rather than balanced.

Power
-----

A slice routes on M1 to M6, its signals on M6 only over its SRAM block (see "Routing
tracks"). It has the M1 and M2 rails of its rows, M5 straps (0.12 um wide at a 2.16 um
pitch) that also pick up the SRAMs' M4 supply pins, and M6 straps (0.288 um at 4.32 um)
over its whole area, which are its supply pins and, outside the SRAM block, the only
shapes on its M6. The top routes
signals on M2 to M7 and places M7 straps (0.544 um, a VDD and VSS pair every 5.4 um)
over the whole die, joined to the slices' M6 pins. The channel rows' M1 and M2 rails
join the M7 straps through via stacks, so that no M4 to M6 track in a channel is given to
power. M8 (east and west) and M9 (north and south) carry power only, with straps of
1.6 um, a VDD and VSS pair every 10 um, which puts two straps of each rail under every
bump pad.

The supply enters from package bumps on a 50 um array, VDD and VSS alternating, so the
bumps of one rail are 70.7 um apart on the diagonal and each feeds about 5,000 um² inside
the array. Each bump is a feed point on the M9 straps under its 16 um pad. The array is
centred on the die, and the planned die holds 10 columns and 3 rows of bumps, 15 per
rail.

Drops add through the levels, so we share the specification's 3% per rail at 1.25 times
the load as 2.5% for the top and 0.5% for a slice. At the analysed load that is 2.0% for
the top and 0.4% for a slice, the limits in each level's sign-off configuration.

The analysed load is the heavier of full traffic and BIST on all 32 SRAMs, each SRAM
drawing 2.0 mW when accessed every cycle. The two never add, because BIST starts only
on an idle cluster and the top returns no request credit while it runs (interface
specification, section "BIST"). The sign-off IR check takes the workload's power and
adds 2.0 mW to every SRAM. That sum is at least the heavier of the two loads, since under
BIST the trackers and lanes are idle and only the BIST broadcast and the wrappers'
comparators switch beside the SRAMs.

================================================ ========= ======= ============
load at TT (planned)                             per slice top     cluster
================================================ ========= ======= ============
full traffic (workload)                          4 mW      10 mW   42 mW
BIST                                             10.5 mW   6 mW    90 mW
analysed: workload plus 2.0 mW per SRAM          12 mW     10 mW   106 mW
================================================ ========= ======= ============

The traffic figures rest on about 1.3 uW per flop clocked every cycle (the clock-pin
energy of ``SDFHx1`` in the kit's TT Liberty and its share of the tree), with the
tracker entries, the filter counts and the buffers behind clock gates. At the analysed
load each VDD bump carries about 10 mA on average, and the SRAM columns at the slices'
far edges are the densest load. The power check of the final netlist replaces these
figures, and an early IR run on the top floorplan, with the real bumps as feed points,
confirms the grid before routing.

Test
----

Every flop but the reset synchronizers and the TAP is a scan flop, and the clock gates
have a test enable. Each slice has eight chains, stitched in placement order and
balanced to one flop, about 640 flops each (planned). Each ends in a lockup latch
(``DLLx1``) before its ``scan_out`` pin. Top chain ``k`` runs from ``scan_in[k]``
through a top segment of about 1,570 flops and then through chain ``k`` of every slice
in the serpentine order 0, 1, 3, 2, 4, 5, 7, 6, and back to ``scan_out[k]``. A lockup
latch sits wherever a chain leaves one clock branch or level for another, so a slice
clocked later than the top segment before it cannot break shift hold at the joint. The top segments are balanced to one flop, and the
slices' chains are equal, so the eight full chains (about 6,700 flops) differ by far less
than the specification's 1%. One load takes about 67 us at 100 MHz. No chain ends on the
first stage of a synchronizer.

Scan wiring must stay within 4% of each level's routed signal wirelength. A chain that
follows the rows costs about 1.5 um of wire per flop, since the flops are 1.35 um wide,
so a slice needs about 7,700 um. The routed total is known only after the first route,
and this is the test target most likely to bind at both levels.

BIST runs March C- on all 32 SRAMs at once, at speed. It is started and read back through
the TAP, as the interface specification describes (sections "BIST" and "TAP"). The
controller broadcasts the operation, address and pattern through the column stages to
the slices' ``bist_`` ports, every SRAM wrapper compares its own read data, and each
slice returns one sticky fail flag per SRAM. A run is 2,560 operations, one per cycle,
plus the few cycles of the broadcast.

Partition port budgets
----------------------

Every slice port is registered inside the slice, next to its pin. A slice input
therefore arrives 500 ps after the clock, and a slice output must be valid 600 ps before
the next edge, both counted from the mean clock arrival at the slice's port registers.
The budgets leave the top enough for its longest lane, about 400 um from the west end of
an edge channel to the far-edge pins of slice 6 or 7, or from the east channel to the
far-edge pins of slice 0 or 1. On M6 with a ``BUFx6f`` every 150 um a lane costs about
50 ps per 100 um at SS (the kit's SS Liberty with the platform's M6 resistance and
capacitance), so 400 um takes about 200 ps, or 210 ps derated.

======================================================= ============== ==============
item                                                    slice input    slice output
======================================================= ============== ==============
budget                                                  500 ps after   600 ps before
                                                        the clock      the next edge
top's clock-to-output, derated                          84
400 um of lane, derated                                 210            210
top's setup and setup uncertainty                                      65
skew between the top's register and the slice's         100            100
top's part (planned)                                    394            375
left to the slice, after its setup and uncertainty      546            476
slice's part, one register beside the pin (planned)     about 50       about 120
======================================================= ============== ==============

The input side is the tighter, because it carries the top's clock-to-output. Both leave
the top about 100 ps or more beside the full skew allowance, and both leave the slice
several hundred picoseconds that a pin-side register does not need. The minimum delays
are 0, and hold across the boundary is judged by the flat timing run.

Size
----

A slice is planned at 22,000 cells with 32 tracker entries. The count comes from the
storage the interface specification implies.

================================================================ ======== ============
unit                                                             flops    other cells
================================================================ ======== ============
tracker, 32 entries of 90 bits (address, request fields,         2,880    5,000
timestamp, generation, state), comparators and send select
allocation arbiter and scheduler                                 150      900
logged-line filter, 64 counts of 11 bits                         700      2,300
retry queues and SRAM wrappers                                   650      2,400
port registers, input buffer, output registers, counters         720      1,500
buffering, hold buffers and clock tree                                    4,800
slice                                                            5,100    16,900
================================================================ ======== ============

An entry costs about 210 cells and 44 um² of cells, so ``TRACKER_ENTRIES`` from 24 to 48
gives about 20,300 to 25,400 cells, and the outline is derived again for a count other
than 32.

The throughput goal holds across that range, provided deallocations return within 40
cycles of their memory requests, the bound that the workload uses. An
entry then lives about 50 cycles from its accept (5 to 8 cycles to the memory pins, 40
to the deallocation and 4 more to free it), so a slice at 0.25 requests per cycle holds about 13
entries on average. A 24-entry tracker keeps 11 entries for fluctuation and the rows'
memory backlog, so it retries a larger share of the workload than a 32-entry one without
losing the goal. With longer deallocations the occupancy grows in proportion and the
retried share with it.

The first synthesis set the size. With the flow's synthesis script the slice came to
24,758 cells at 32 entries, 22,975 at 28 and 21,351 at 24 (runs record "Tracker size").
The placed count was 0.976 of the synthesized one at 32 entries, so 28 entries, at about
22,400 placed cells, come nearest the planned 22,000, and ``TRACKER_ENTRIES`` is 28. The
workload gives 2,000 requests per 1,000 cycles with no retry at 28 entries.

The specification estimates 15,000 cells for the top's own logic. Our count is higher,
about 25,500 cells, because the credit scheme puts about 9,500 flops into buffers.

=================================================================== ======== ============
unit                                                                flops    other cells
=================================================================== ======== ============
mesh ingress, 2 x 16 slots of 75 bits with issue order              2,600    2,800
lane receive buffers, 8 slices x 6 slots x (28 + 23 + 93) bits      6,900    2,900
pipeline registers of the spine, lanes, chains and egresses         2,400    2,000
AXI4-Lite registers, TAP, BIST controller, divider, synchronizers   700      1,500
buffering, hold buffers and clock tree                                       3,700
top                                                                 12,600   12,900
=================================================================== ======== ============

The cluster is then about 201,500 cells and 32 SRAMs.

The first synthesis of the top (run ``bht_top_1_place``, commit ``f60dbdf``) gave 44,241
cells for its own logic, mostly in the buffers of the credit loops. That is just inside
the 45,000 synthesized cells that the specification's size limit allows the top, so the
top has almost no room to grow. The die does not follow the top's count. The flow fixes
it from the slice outline and the channel widths (see "Die"), and the top's cells are
placed in the channels.

Verification
------------

Models
~~~~~~

The retry and grant protocol is model-checked in Murphi before the slice RTL is written,
at the smallest size at which requests collide, in two models. The protocol model
(``model/bht_protocol.m``) covers the messages between requesters, a slice and the
memory pipeline, and any message that a state does not expect is an error. The pipeline
model (``model/bht_pipeline.m``) covers the slice cycle by cycle with all its tables and
only the bypasses and stalls listed under "Decision pipeline". Both check that no line
has two live entries, that no entry is granted twice, that no credit or grant is lost,
that order holds within a class, that there is no deadlock, and that every logged
requester is accepted in the end. ``make model`` runs them outside CI (rumur, C compiled
with ``-O2 -mcx16``). A model that runs past five minutes is cut down, and its file says
what it leaves out. Each counterexample becomes a directed case of the testbench. The
one found so far, a killed word that loses its line at every handover, became the claim
rule (see "Forward progress") and the claims run, and ``make model-unclaimed`` checks that
both models still find it when claims are left out.

Reference model and testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reference model is written from the interface specification, before the RTL, and
predicts every response, grant, memory request and register value. The self-checking
top-level testbench uses it, with models of the mesh stop and the memory pipeline that
keep the obligations of the interface specification. It is written by someone other
than the RTL's author. Its scoreboard compares order where the specification fixes it
and compares sets where the specification leaves order free. A slice is tested where it
stands, through the top's bench.

=============== ===========================================================================================
run             what it does and checks
=============== ===========================================================================================
workload        both ports offered a request every cycle, independent random lines over all slices,
                memory always ready, each deallocation 40 cycles after its memory request. Prints
                ``FIGURE requests_per_kcycle`` (accepts of new requests and resends) over a steady
                window, with retries of cause 3 or 4 allowed. Its activity gives power.
hotspot         both ports to one slice until its tracker fills. Prints ``FIGURE
                slice_requests_per_kcycle`` (decisions), and checks that each retry is followed by
                exactly one grant
pairs           the two ports on the two slices of one column, both at full rate, then on two slices of
                one row, limited to one memory request per cycle and shared round-robin
handoff         many requesters on one hot line. No newcomer overtakes a logged requester of its own
                class, order holds within each class, and each handoff of the line takes at most 80
                cycles (below)
backpressure    the mesh withholds response credits and the memory pipeline drops ready in mid-traffic,
                with nothing lost or duplicated
resets          each reset alone in mid-traffic, with the neighbour models reset with ``rst_n`` and the
                mesh-stop model sending its credits as specified, and an access in the first cycle after
                each reset ends
axi             every register, counters against traffic, single-cycle events on both ``axi_clk`` phases,
                ``CLEAR`` and ``CTRL`` under traffic
jtag            ``jtag_trst_n`` released with ``jtag_tck`` parked, IDCODE, BYPASS, and a BIST run
                started and read back through the TAP
bist_traffic    a BIST run requested under traffic waits for idle and loses no logged requester, and
                resets during BIST
hazards         latency, the hazard table and the cases of the second reading of the plan, and every
                model counterexample
grants          round-robin grants across classes, oldest first within one, and starvation promotion
claims          a hot line shared by two classes, with one requester's resends delayed, must pass to
                that requester by the second handover after its first kill (prints ``FIGURE
                claim_handovers``). Claims pass the line in the order of the kills (H16), and a core
                reset clears them
=============== ===========================================================================================

A handoff takes about 64 cycles with a 40-cycle deallocation and the memory always ready.
From the accept, the memory request reaches the pins within 8 cycles, the deallocation
comes 40 cycles later and reaches the slice within 4, the grant reaches a mesh port within
6 cycles of the free entry, the requester resends at once and the resend is decided 5
cycles after it is on the pins. The run allows 80 cycles, because a resend killed by
another class's accept of the line costs one more grant round trip of about 16 cycles.

Every run passes on the RTL and, through sign-off, on the synthesized and final netlists,
so the BIST run is also the final-netlist BIST simulation. The workload at 24 and at 48
entries is a separate build of the bench with ``TRACKER_ENTRIES`` changed, outside
sign-off. Both figures must meet the goal, and the workload also prints its retries.

Own scripts and checks
~~~~~~~~~~~~~~~~~~~~~~

Sign-off judges function, logic, timing per mode and corner, layout, power, IR drop, DRC
and LVS at each level, and the throughput goals from the bench's figures. Our own
scripts cover the rest.

=========================================================== ====================================================
target (where it is planned)                                check
=========================================================== ====================================================
insertion delay and skew through both levels (Clock tree)   flat timing of both final netlists with their SPEF,
                                                            every mode at SS and FF, boundary paths included
chains shift (Test)                                         scan shift simulation of every chain at both
                                                            levels, on the final netlists
chain balance and scan wiring share (Test)                  chain and wirelength report on each routed database
no control output unknown after reset                       short four-state simulation in Icarus, both levels
SLVT share per level                                        cell count on each final netlist
utilization, channels, keep-outs, pin sides, macro          floorplan check, in CI on the placed slice and at
orientation, chains, routing layers (Floorplan)             sign-off on both final databases
=========================================================== ====================================================

CI runs on every landing: sign-off's lock, design, bench, mutant and coverage checks at
both levels, the slice's flow through global placement, ``signoff run --early`` on each
level, and the floorplan check.
``make signoff`` rebuilds both levels from a clean checkout to GDS and runs sign-off and
these scripts.

RTL freeze
~~~~~~~~~~

The RTL is frozen as it stands at commit ``08182fa``, which every later build has used.
Coverage joined CI at commit ``794b282`` (99.3% of lines and 98.9% of branches at
``bht_top``, 97.9% and 96.5% at ``bht_slice``), and the freeze was declared at commit
``64f55bb``. From then on an
RTL change needs a reason from a report, a review row or a failing test, named in its
commit message. Review rows C1, C3, E1 and E2 were such reasons for commit ``7acca15``,
which widened the slice's counts of waiting status events from 7 to 65,535 and took out
a claim release that no input reaches.

Estimates until measured
------------------------

These figures are planned, and the runs that measure them go in runs/:

- Cell counts and areas after repair and the clock tree. The first synthesis and
  placement of both levels already replace our estimates as the inputs of the slice
  outline, the die and the top's size (sections "Slice outline", "Die" and "Size").
- The top's cells in the channels and the channel track shares, until the first global
  route of the top.
- The decision's timing and the lane delays, until the clock trees are built. The first
  placements are timed with ideal clocks only.
- Clock insertion delays and skew, until the trees are built.
- Power and IR drop, until the workload runs on a final netlist. The SRAM has only a
  typical view and an abstract layout, so every SRAM timing and power figure is an
  estimate even after sign-off.
- The scan wiring share, until the first route.
- The mesh stop's credit turnaround of 2 cycles, which the mesh request loop assumes.
