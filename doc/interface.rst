Barranca-HT interface specification
===================================

Barranca-HT answers every coherent request from the mesh stop with an accept, a retry
or a reject, and later with at most one grant. This note defines what is seen at the
ports of ``bht_top`` and ``bht_slice`` and at the AXI4-Lite registers and the TAP,
fully enough to build a reference model and a self-checking testbench from it.

All multi-bit fields are little-endian (bit 0 is the least significant bit).
"Even parity over bits [a:b]" means that the XOR of those bits, parity bit included, is 0.

Messages
--------

Mesh request (``mesh_reqN_data[71:0]``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======== ========== ===========================================================
bits     field      meaning
======== ========== ===========================================================
[41:0]   address    line address
[50:42]  requester  mesh agent that sent the request
[62:51]  txn        transaction ID, unique per requester while outstanding
[67:63]  opcode     passed to the memory pipeline unchanged
[69:68]  class      request class 0 to 3, one retry queue each
[70]     resend     1 on a resend after a grant
[71]     parity     even parity over [71:0]
======== ========== ===========================================================

The slice number is ``slice[k] = XOR of address[i] for all i with i mod 3 = k`` (k = 0, 1, 2).
Every request to one line therefore goes to one slice.

Mesh response (``mesh_rspN_data[31:0]``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======== ========== ===========================================================
bits     field      meaning
======== ========== ===========================================================
[8:0]    requester  copied from the request or the logged word
[20:9]   txn        copied from the request or the logged word
[22:21]  kind       0 accept, 1 retry, 2 grant, 3 reject
[24:23]  class      class of the request
[27:25]  cause      see the table below
[30:28]  slice      slice that decided
[31]     parity     even parity over [31:0]
======== ========== ===========================================================

===== ====== ======================================================================
cause kind   meaning
===== ====== ======================================================================
0     accept new request accepted; also the cause of every grant
1     accept granted resend accepted into its reserved entry
2     retry  the line is live in the tracker (address hit); request logged
3     retry  no unreserved free entry; request logged
4     retry  the line has a logged requester (logged-line filter); request logged
5     retry  granted resend killed by an address hit or a claim; its word stays at the head
6     reject class queue full; the request is not logged
7     reject request parity error; counted as a reject, nothing else happens
===== ====== ======================================================================

A requester that gets a retry waits for its grant and then resends the same request with
``resend`` = 1. It sends one resend for each grant it receives, even a grant that arrives
before the retry it answers, since the order between them on the mesh ports is free. After
a reject of a new request it may send the request again as a new request. After a reject
of a resend (cause 7, a parity error on the link) it sends the resend again, with
``resend`` = 1, under the grant it still holds. A core reset discards every logged request
and every grant, so a requester whose request was outstanding at the reset sends it again
as a new request.

Memory request (``mem_reqN_data[95:0]``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======== ========== ===========================================================
bits     field      meaning
======== ========== ===========================================================
[41:0]   address    from the request
[50:42]  requester  from the request
[62:51]  txn        from the request
[67:63]  opcode     from the request
[69:68]  class      from the request
[70]     resend     1 if the request was a granted resend
[82:71]  tag        tracker entry tag (below)
[91:83]  timestamp  bits [8:0] of the slice cycle counter at the accept
[92]     parity     even parity over [92:0]
[95:93]  slice      slice number, added by the top
======== ========== ===========================================================

The slice's own ``mem_data[92:0]`` is bits [92:0] of this message.
The tag holds the entry index in its low ``E = clog2(TRACKER_ENTRIES)`` bits and the
entry's generation in bits [11:E]. The generation of an entry counts up by one, modulo
its width, at every allocation of that entry, and is 0 after reset, so the first
allocation of an entry after reset carries generation 1.

Deallocation (``mem_deallocN_data[15:0]``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======== ========== ===========================================================
bits     field      meaning
======== ========== ===========================================================
[11:0]   tag        the tag of the memory request
[14:12]  slice      the slice of the memory request
[15]     parity     even parity over [15:0]
======== ========== ===========================================================

Retry word (one 32-bit SRAM word)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======== ========== ===========================================================
bits     field      meaning
======== ========== ===========================================================
[8:0]    requester  from the request
[20:9]   txn        from the request
[25:21]  opcode     from the request
[30:26]  age        bits [9:5] of the slice cycle counter when first logged
[31]     parity     even parity over [31:0]
======== ========== ===========================================================

Top ports
---------

All ports are on ``clk`` unless stated. Credit ports carry one credit per cycle in which
they are 1.

=========================== ===== ==== ==================================================
port                        dir   edge meaning
=========================== ===== ==== ==================================================
``clk``                     in    SW   core clock, 900 MHz
``rst_n``                   in    SW   cluster core reset, active low, asynchronous assert
``mesh_req0_data[71:0]``    in    W    request, valid when ``mesh_req0_valid``
``mesh_req0_valid``         in    W    one request per cycle; needs a credit
``mesh_req0_credit``        out   W    one request buffer slot freed
``mesh_rsp0_data[31:0]``    out   W    response, valid when ``mesh_rsp0_valid``
``mesh_rsp0_valid``         out   W    sent only with a credit
``mesh_rsp0_credit``        in    W    one response buffer slot freed at the mesh stop
``mem_req0_data[95:0]``     out   E    memory request of the north row (slices 0, 2, 4, 6)
``mem_req0_valid``          out   E    held with stable data until ``mem_req0_ready``
``mem_req0_ready``          in    E    transfer in a cycle with valid and ready
``mem_dealloc0_data[15:0]`` in    E    deallocation, valid when ``mem_dealloc0_valid``
``mem_dealloc0_valid``      in    E    one per cycle, never stalled
``axi_*``                   both  S    AXI4-Lite slave on ``axi_clk`` (below)
``axi_rst_n``               in    S    AXI4-Lite reset, active low
``axi_clk_phase``           out   S    toggles at every ``axi_clk`` rising edge
``jtag_tck``                in    S    TAP clock, 50 MHz, asynchronous
``jtag_tms``, ``jtag_tdi``  in    S    IEEE 1149.1
``jtag_tdo``                out   S    changes on the falling edge of ``jtag_tck``
``jtag_trst_n``             in    S    TAP reset, active low, asynchronous
``scan_in[7:0]``            in    S    scan chain inputs
``scan_out[7:0]``           out   S    scan chain outputs
``scan_en``                 in    S    shift enable
``test_mode``               in    S    scan test mode
=========================== ===== ==== ==================================================

The ``mesh_req1_``, ``mesh_rsp1_``, ``mem_req1_`` (south row: slices 1, 3, 5, 7) and
``mem_dealloc1_`` ports are the same as their port 0 twins.

The AXI4-Lite ports are ``axi_awaddr[11:0]``, ``axi_awvalid``, ``axi_awready``,
``axi_wdata[31:0]``, ``axi_wstrb[3:0]``, ``axi_wvalid``, ``axi_wready``,
``axi_bresp[1:0]``, ``axi_bvalid``, ``axi_bready``, ``axi_araddr[11:0]``, ``axi_arvalid``,
``axi_arready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``, ``axi_rvalid`` and ``axi_rready``.

Credit links to the mesh stop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each request port has a 16-entry buffer in the cluster. The mesh stop starts with no
request credits. The cluster sends 16 credit pulses on ``mesh_reqN_credit``, one per cycle,
starting 16 cycles after its core reset ends, and then one pulse for every buffer slot
that frees. The mesh stop sends its response credits in the same way, starting no earlier
than 16 cycles after ``rst_n`` rises, so that no pulse meets a counter still in reset
whatever the two ends' release delays (at most 4 cycles here). The cluster accepts up to
31 response credits per port. A request sent without a credit, or a response credit beyond
31, is a protocol error of the mesh stop and its outcome is undefined.

Both response ports are equal. Every response or grant can leave on either port. The order
between messages of different slices is free, and so is the order between a slice's
responses and its grants. A slice's responses leave in the order of its decisions, and its
grants in the order in which they were issued. When two messages of one such stream leave in
one cycle, the one on port 0 is the earlier.

Slice ports (``bht_slice``)
---------------------------

Parameter ``TRACKER_ENTRIES`` (24 to 48). Every port is on ``clk``, and every input and
output is registered inside the slice.

=============================== ===== ===== ==================================================
port                            dir   edge  meaning
=============================== ===== ===== ==================================================
``clk``                         in    spine core clock
``rst_n``                       in    spine core reset, active low, used synchronously
``req_valid``                   in    spine request valid; needs a credit
``req_data[71:0]``              in    spine mesh request layout; bit 71 is 1 if the top found bad parity
``req_credit``                  out   spine one input buffer slot freed (8 slots, counted by the top)
``cfg_starve_threshold[4:0]``   in    spine starvation threshold in units of 32 cycles; 0 disables
``sts_busy``                    out   spine an entry is live or reserved, a word is logged or a request is buffered
``sts_accept``                  out   spine one-cycle pulse per accept
``sts_retry``                   out   spine one-cycle pulse per retry
``sts_reject``                  out   spine one-cycle pulse per reject
``sts_dealloc_error``           out   spine one-cycle pulse per ignored deallocation
``sts_parity_error``            out   spine one-cycle pulse per dropped retry word
``bist_enable``                 in    spine the SRAMs are driven by the BIST commands
``bist_valid``                  in    spine one SRAM operation on all four SRAMs
``bist_write``                  in    spine 1 write, 0 read and compare
``bist_addr[7:0]``              in    spine word address
``bist_pattern``                in    spine data background, copied to all 32 bits
``bist_clear``                  in    spine clears the fail flags
``bist_fail[3:0]``              out   spine sticky fail flag of each SRAM (queue = class)
``scan_in[7:0]``                in    spine scan chain inputs
``scan_out[7:0]``               out   spine scan chain outputs
``scan_en``                     in    spine shift enable
``test_mode``                   in    spine scan test mode
``rsp_valid``                   out   far   response valid; needs a credit
``rsp_data[27:0]``              out   far   mesh response bits [27:0]
``rsp_credit``                  in    far   one top response slot freed
``gnt_valid``                   out   far   grant valid; needs a credit
``gnt_data[22:0]``              out   far   requester [8:0], txn [20:9], class [22:21]
``gnt_credit``                  in    far   one top grant slot freed
``mem_valid``                   out   far   memory request valid; needs a credit
``mem_data[92:0]``              out   far   memory request bits [92:0]
``mem_credit``                  in    far   one top memory slot freed
``dealloc0_valid``              in    far   deallocation from ``mem_dealloc0``
``dealloc0_data[11:0]``         in    far   tag
``dealloc1_valid``, ``_data``   in    far   deallocation from ``mem_dealloc1``
=============================== ===== ===== ==================================================

Every slice-to-top path that can stall uses credits, with the count at the sender. Each
counter starts at the depth of its receiving buffer (``req_``: 8 in the slice; ``rsp_``,
``gnt_``, ``mem_``: 6 each in the top) when both ends leave the same core reset, so no
credit is exchanged at reset.

Slice decision
--------------

A slice decides one request per cycle, in the order in which its requests arrive. A request
is decided only when a response credit is free. Each entry of the tracker is free, reserved
(held for a granted resend) or live (allocated, until its deallocation).

Let R be the request decided in a cycle. R is a *granted resend* when ``resend`` = 1, its
class has a grant outstanding, and the word at the head of that class queue has R's
requester and txn. Any other request is a *new* request, a resend without a matching grant
included. The outcome is the first row that applies:

=== ======================================== ================= ===================================
#   condition                                response          state change
=== ======================================== ================= ===================================
1   bit 71 set (bad parity)                  reject, cause 7   none
2   granted resend with an address hit, or   retry, cause 5    reserved entry freed, grant no longer
    whose bucket another class has claimed                     outstanding, word stays at the head,
                                                               its class claims the bucket if it
                                                               holds no claim
3   granted resend, otherwise                accept, cause 1   reserved entry becomes live, head word
                                                               popped, filter count decremented,
                                                               its class's claim released
4   new, address hit                         retry, cause 2    logged
5   new, filter count of its bucket not 0    retry, cause 4    logged
6   new, no free entry left for it           retry, cause 3    logged
7   new, otherwise                           accept, cause 0   lowest-numbered free entry becomes live
=== ======================================== ================= ===================================

*Logged* means the word is pushed at the tail of its class queue and the filter count of the
request's bucket goes up by one. If the class queue already holds 256 words plus the words
in its flops (the queue's capacity, ``QUEUE_WORDS`` = 257), the request is instead rejected
with cause 6 and nothing is logged.

An *address hit* is a live entry with the same 42-bit address. An entry that became live in
the previous cycle counts. An entry freed by a deallocation in the same cycle still counts
(rule H1 below).

The *logged-line filter* keeps one count per bucket of 64. The bucket of an address is
``bucket[j] = XOR of address[i] for all i with i mod 7 = j`` (j = 0 to 5). A count is the
number of logged requests of that bucket whose resend has not yet been accepted. It holds a
new request back behind an older logged request to the same line, including while that
request's grant and resend are in flight, and lets requests to other buckets through while
entries are free.

Grants
~~~~~~

In each cycle, independently of the decision, the slice issues at most one grant. A class
is eligible when its queue is not empty and it has no grant outstanding. A word pushed
into an empty class queue makes its class eligible from the second cycle after its
decision. A grant needs a free entry and a grant credit. The grant reserves the
highest-numbered free entry and is sent for the word at the head of the class queue. The
word stays at the head until its resend is accepted, so a class has at most one grant
outstanding and its words are granted and accepted in the order in which they were logged.

Among eligible classes, a class whose head word has waited at least
``cfg_starve_threshold`` units of 32 cycles (``(counter[9:5] - age) mod 32``) is promoted.
Promoted classes come first. Within the promoted classes, and otherwise among all eligible
classes, the choice is round-robin, starting after the class granted last. After a core
reset the search starts at class 0.

If a grant and a new request want the last free entry in the same cycle, the grant takes
it and the request is retried with cause 3.

A granted resend killed by rule 2 leaves its word at the head with its original age,
so the class is eligible again at once and may be granted again while the line stays live.

Claims
~~~~~~

The filter holds back new requests only. Without more, a word whose resend was killed could
lose its line at every handover to the granted resends of other classes, without limit
(the counterexample in "Model checking of the retry and grant protocol"). Claims pass the
line to killed words in the order in which they were killed:

- When a granted resend of class c is killed (rule 2) and class c holds no claim, class c
  claims the filter bucket of the resend's address. Claims are ranked by the cycle in which
  they are made.
- A granted resend's bucket is claimed by another class when some other class holds a claim
  on that bucket and the resend's own class holds no older claim on it.
- A class releases its claim when its granted resend is accepted (rule 3). After a core
  reset no class holds a claim. A claimer's word stays at the head of its queue, in flops,
  until that accept, so it is never dropped for parity while the claim is held.

The oldest claimer of a bucket is then held back only by a live entry, which its deallocation
ends, so a killed word loses its line at most once to each other class. While a bucket is
claimed, other classes' resends to any line of that bucket are retried. Because a class
grants its words one at a time in logging order, such a class also holds back the words
behind its head, whatever their bucket, until the claim ends. The cost is therefore bounded
by the claimer's wait, the deallocation of the line it waits for plus one grant round trip,
and it falls on every class whose head word is in the claimed bucket.

A requester that never resends under a grant (against the requester rules above) leaves its
class's grant outstanding and, if that class holds a claim, holds back the other classes'
words in that bucket as well. The slice does not withdraw such a grant.

Memory requests and deallocations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each accepted request is sent on ``mem_`` from its entry, in the order of the accepts,
as soon as a memory credit is free. A deallocation frees its entry if the entry is live,
its memory request has been sent and the tag's generation matches. Otherwise it is ignored
and ``sts_dealloc_error`` pulses. Two deallocations can arrive in one cycle.

A retry word that fails its parity when it comes out of the SRAM is dropped and
``sts_parity_error`` pulses. Its filter count is not decremented, so its bucket keeps
holding new requests back until the next core reset. They are still logged and granted,
so this costs throughput on that bucket only.

Top behaviour
-------------

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

Without contention, a request on the pins in cycle 0 gets its response on a response port
in cycle 8 (the bound is 10). Each request port takes one request per cycle. Each port
issues to the slices the oldest buffered request whose slice has an input credit, so a busy
slice does not block requests to other slices. Requests to one line keep their order.
When both ports want one slice in one cycle, they take turns.

The cluster accepts at least 1,950 requests per 1,000 cycles when both ports offer a
request every cycle, the line addresses are distinct and spread evenly over the eight slices
(so that each row's memory port carries half), the memory pipeline is always ready and each
deallocation returns 40 cycles after its memory request. Under that load a slice holds about
14 live entries, each for about 55 cycles. A tracker of 28 entries or more then never fills
and no request is retried. A 24-entry tracker fills now and then, and the few requests that
find it full are retried with cause 3, without lowering the accept rate below the bound. With
addresses drawn at random instead, the two rows' shares drift apart, a row's memory port
can fall behind for a while, and some requests are then retried with cause 3; the accept
rate stays near the bound but is not promised. One slice decides at least 990 requests
per 1,000 cycles when both ports send to it. Each row's memory requests share one port, so
accepted traffic confined to one row is limited to one request per cycle by that port; the
four slices of a row share it round-robin.

Deallocation ingress
~~~~~~~~~~~~~~~~~~~~

A deallocation with bad parity is dropped and counted in ``DEALLOC_ERROR_COUNT``. Otherwise
it goes to the slice that its ``slice`` field names, ``mem_dealloc0`` to that slice's
``dealloc0_`` and ``mem_dealloc1`` to its ``dealloc1_``.

Resets
~~~~~~

``rst_n`` and ``axi_rst_n`` are asserted asynchronously. Each enters a synchronizer on
``clk`` whose output is followed by two plain registers, and the domain's logic is reset
only from the second, so that a reset takes effect 3 cycles after its pin falls and ends 3
to 4 cycles after its pin rises, at a clock edge. A pulse of any width on either pin
resets its domain. From the fall of ``axi_rst_n`` until its reset ends, the AXI4-Lite
master keeps its valids low and ignores ``axi_bvalid`` and ``axi_rvalid``. In test mode
the pins reset the logic directly. ``jtag_trst_n`` resets the TAP controller, its
instruction register and the BIST control bits asynchronously.

================= ==================================================================================
reset alone       effect
================= ==================================================================================
``rst_n``         Trackers, queues, filters, credits, buffers, event counters, the BIST controller and
                  its fail flags return to their reset state, so a BIST run in progress is abandoned.
                  No request is buffered, ``mesh_reqN_credit`` stays 0 until 16 cycles after the reset
                  ends, ``mem_reqN_valid`` is 0, and deallocations are ignored. The AXI registers and
                  the TAP keep their state, and AXI4-Lite transfers go on.
``axi_rst_n``     The AXI4-Lite slave, ``CTRL`` and ``SCRATCH`` return to reset, and a transfer in
                  progress is lost. ``axi_awready``, ``axi_wready`` and ``axi_arready`` are 0 from
                  3 cycles after the pin falls until the reset ends. The slices see the default
                  threshold 3 cycles after it ends. Traffic goes on.
``jtag_trst_n``   The TAP goes to Test-Logic-Reset with ``IDCODE`` selected and clears ``BIST_CTRL``.
                  A BIST run already started goes on to its end. Traffic goes on.
================= ==================================================================================

The divider that makes ``axi_clk`` runs through every reset, so the AXI4-Lite slave,
``CTRL``, ``SCRATCH`` and ``axi_clk_phase`` are reset by their own clock whatever state
the divider powered up in. When both resets have been asserted together, the divider
starts again from a fixed phase as the first of them ends, which can lengthen one low
time of ``axi_clk``.

After ``rst_n`` the neighbours, whose port logic shares this reset, issue their credits
afresh, and no deallocation of an entry allocated before the reset can arrive.

BIST
~~~~

BIST runs March C- on all 32 SRAMs at once: up(w0); up(r0, w1); up(r1, w0); down(r0, w1);
down(r1, w0); up(r0). A run starts when ``BIST_CTRL.run`` rises (through the TAP). The
controller then waits until the cluster is idle: every slice not busy, no request buffered
in the top, and no response, grant or memory request in the top. Only then does it start,
and from then on the top returns no mesh request credits and issues no buffered request to
a slice, until the run ends. Requests sent with credits the mesh stop already holds are
buffered and issued after the run. A run that starts before the 16 initial credits have
been sent holds back the rest until it ends. At the end every queue is empty, as before. A
run takes 10 x 256 operations and some cycles more. Under traffic that never stops, the
run waits.

Each SRAM wrapper compares the read data against the expected pattern and keeps a sticky
fail flag. The flags are cleared when a run starts.

A rise of ``run`` while a run waits or runs is ignored. The outcome of a rise of ``run``
during a core reset is free.

AXI4-Lite registers
-------------------

The slave takes one write and one read at a time. A write completes with ``axi_bresp`` 0
(OKAY), or 2 (SLVERR) at an address that is not writable. A read returns 0 with ``axi_rresp``
2 at an address not in the table. Byte strobes apply to writable registers. Counters are
16 bits, saturate at 0xFFFF, count on ``clk`` and are read as levels. Bits that the table
does not name read 0, and ``CLEAR`` reads 0 with OKAY.

======= ======================= ===== ========== ==================================================
offset  register                type  reset      content
======= ======================= ===== ========== ==================================================
0x000   ``ID``                  RO    0x42485401 identification
0x004   ``CTRL``                RW    0x00000008 [4:0] starvation threshold, units of 32 cycles
0x008   ``STATUS``              RO    0          [7:0] slice busy, [8] BIST running, [9] BIST done,
                                                 [10] any BIST fail flag
0x00C   ``CLEAR``               WO    -          writing 1 to bit 0 clears every counter, once
0x010   ``REJECT_COUNT``        RO    0          rejects of all slices
0x014   ``DEALLOC_ERROR_COUNT`` RO    0          ignored deallocations, parity drops at the top included
0x018   ``PARITY_ERROR_COUNT``  RO    0          dropped retry words of all slices
0x01C   ``BIST_FAIL``           RO    0          fail flag of SRAM ``4 * s + c`` (slice s, class c)
0x020   ``SCRATCH``             RW    0          32 bits with no effect, for a test of the register path
0x040   ``ACCEPT_COUNT[s]``     RO    0          accepts of slice s, at 0x040 + 4 * s
0x060   ``RETRY_COUNT[s]``      RO    0          retries of slice s, at 0x060 + 4 * s
======= ======================= ===== ========== ==================================================

``CTRL`` is registered again on ``clk`` before it reaches the slices, so a write takes
effect at most 3 cycles after the write response. A write to ``CLEAR`` is one ``clk``
pulse however the ``axi_clk`` phase falls. An event in the same cycle as that pulse is
lost. ``axi_clk_phase`` lets a master on ``clk`` find the rising edges of ``axi_clk``:
it changes right after each one.

A slice reports its ignored deallocations on ``sts_dealloc_error`` and its dropped retry
words on ``sts_parity_error``, one event a cycle on each. Two deallocations and four
dropped words can come in one cycle, so the surplus waits in a count of up to 65,535 in
the slice and is reported later. ``DEALLOC_ERROR_COUNT`` and ``PARITY_ERROR_COUNT`` can
therefore trail the events by as many cycles as are waiting, and events still waiting when
``CLEAR`` is written are counted after it. An event is dropped only while its count is
full, and the 65,535 events then waiting are enough to saturate the counter, so, unless
``CLEAR`` has been written since an event was dropped, a reading below 0xFFFF misses no
event once the waiting ones have been reported.

TAP
---

The TAP follows IEEE 1149.1 for its controller, instruction register, BYPASS and IDCODE.
It has no boundary-scan register, so SAMPLE, PRELOAD and EXTEST are not provided. The
instruction register is 4 bits wide, and every code not in the table selects BYPASS, the
all-zeros code included.

=============== ====== ======= ===================================================================
instruction     code   length  data register
=============== ====== ======= ===================================================================
``IDCODE``      0x1    32      0x1B47A001 (version 1, part 0xB47A); selected at Test-Logic-Reset
``BIST_CTRL``   0x8    1       [0] run; a rise starts a BIST run
``BIST_STATUS`` 0x9    34      [0] running, [1] done, [33:2] fail flags (``BIST_FAIL`` order)
``BYPASS``      0xF    1       0
=============== ====== ======= ===================================================================

``running`` is 1 from the rise of ``run`` until the run ends, the wait for an idle cluster
included. ``BIST_STATUS`` is captured in Capture-DR from synchronized copies. ``BIST_CTRL``
captures its current value. ``done`` stays set
until the next run starts. The fail flags are stable whenever ``done`` is read as 1.

Hazards and their outcomes
--------------------------

==== ================================================= ==========================================================
#    case                                              outcome
==== ================================================= ==========================================================
H1   request and deallocation of the matching entry    the decision sees the entry live: the request is retried
     in one cycle                                      (cause 2) and logged, and is granted later
H2   both ports carry one line address in one cycle    both go to one slice; the order between the ports is free,
                                                       and the second decided gets a hit
H3   both ports target one slice in one cycle          the ports take turns for the slice's credits; order free
H4   last free entry wanted by a grant and a new       the grant takes it; the request is retried (cause 3)
     request
H5   a retry and the later grant for one requester     they leave on different lanes; the retry always leaves the
                                                       slice first, but the order on the mesh ports is free
H6   push and pop of one class queue in one cycle      cannot happen: both come from the one decision of a cycle.
                                                       The head word is kept in flops, and a push takes the single
                                                       SRAM port ahead of the refill of the head
H7   full class queue                                  the request is rejected with cause 6
H8   deallocation of an entry that is not live, or     ignored, ``sts_dealloc_error`` pulses
     not yet sent, or of an old generation
H9   one entry deallocated on both ports in one cycle  each is judged as in H8, port 0's first, so the entry is
                                                       freed at most once
H10  configuration write under traffic                 the new threshold applies from the cycle it reaches the
                                                       slice; no decision is lost
H11  reset of one domain while the others run          see the reset table
H12  BIST start under traffic                          the run waits for idle; no logged requester is lost
H13  reset during BIST                                 ``rst_n`` abandons the run; ``jtag_trst_n`` and
                                                       ``axi_rst_n`` do not affect it
H14  two killed resends of one class                   cannot happen: a class has one grant outstanding
H15  new request to a line whose logged requester's    retried by the filter (cause 4) and logged behind it, so
     grant or resend is in flight                      within a class the older requester is granted first
H16  killed resends of several classes to one line     the line goes to them in the order of their claims
==== ================================================= ==========================================================
