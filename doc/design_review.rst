Barranca-HT design review
=========================

The plan was reviewed before any design work by reviewers who had only the requirements
and the plan. They worked concrete cases through it and reported the faults they could
show, R1 to R16 below. After the fixes, a second reading of the plan found S1 to S5. M1
was found later by the protocol model and changed the slice decision. The fixes are in
the Barranca-HT implementation plan and the Barranca-HT interface specification.

A row is closed once its covering run has passed, and open otherwise, with what is
missing. The statuses rest on these runs:

- The bench's twelve runs pass sign-off's bench check on the RTL at both levels, and its
  gate-level check on the synthesized and final slice netlists (run
  ``bht_slice_8_signoff``, commit ``794b282``), so every bench run in the table passed
  there.
- Sign-off's mutant check catches 29 of 30 and 19 of 20 mutants at both levels (runs of
  commits ``b40d90a`` and ``e0d3df9``, again with the wider event counts of rows E1
  and E2, and again with the bench case of row E2), and its coverage check then reads
  98.6% of lines and 98.2% of branches at ``bht_slice`` and 99.5% and 99.5% at
  ``bht_top``. The saturation of the wider counts
  needs 65,535 waiting events, which no run reaches. The mutants left are a flipped XOR in the bucket
  hash, which only renames the filter buckets, an SRAM enable stuck at 1 in a retry
  queue (at both levels), which reads the SRAM on idle cycles, and a stuck DRAIN match
  in the BIST controller's timer, which shortens the drain but still raises the fail
  flags before done. None of the three was proved equivalent by the check. Since the
  divider runs through reset, the top's check (commit ``e4adb98``) catches 28 of 30: its
  draw also holds the divider's restart condition with ``divider_reset`` stuck at 0,
  which stops the divider in reset as before. From any start state that a bench run
  can set through the ports it behaves as the design does, so the bench cannot catch it,
  and ``make power-up-sim``, whose bad case is that divider, does.
- Both Murphi models passed every property with claims on commit ``791a689``.
- The four-state simulation and the workload at 24 and 48 entries ran on the RTL.
- The slice passed its whole sign-off run, the crossings check included. The top has
  only a dirty first detailed route (run ``bht_top_12_route``). A sign-off run read it
  (run ``bht_top_12_signoff``): its crossings check (13 of 13) and gate-level bench (24 of
  24) passed there, and its misses are in the pending list; it has no passing sign-off
  run.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 25 17 17

   * - row
     - failing case
     - severity
     - fix, or why none
     - covered by
     - status
   * - R1
     - Hotspot with a full tracker. Entries free at about 0.4 per cycle and each grant took
       a decision's slot on the slice's one response channel, so the slice decided 0.6 to
       0.7 requests per cycle, or never granted if decisions came first.
     - serious
     - A separate grant lane (``gnt_``) per slice, carried to the response egress.
     - hotspot run (``slice_requests_per_kcycle``, one grant per retry)
     - closed, 1,000 per kcycle (bound 990)
   * - R2
     - The two ports on slices 0 and 1, which share column 0. The column merged both onto
       one lane, so each slice ran at half rate.
     - serious
     - Every slice has its own response and grant lanes. Memory requests share one chain
       per row, and the row limit of one per cycle is specified.
     - pairs run (column pair at full rate, row pair at the stated limit)
     - closed, 1,000 and 1,000 per kcycle on the column pair, 1,000 on the row's memory
       port
   * - R3
     - Hot line with A live and B logged. When A deallocated, any newcomer for the line
       could be accepted before B's granted resend, at every handoff.
     - serious
     - New requests are held back behind logged ones (per bucket, see S1). A killed resend
       keeps its word at the head with its original age, and claims settle races between
       classes (M1).
     - forward-progress property of the protocol model, handoff run
     - closed, 56 cycles a handoff (bound 80), and the models
   * - R4
     - ``cfg_`` left the AXI registers on ``axi_clk`` for slices that have only ``clk``,
       and a one-cycle ``clk`` event was missed on every other edge.
     - serious
     - AXI register values are registered again on ``clk`` before any slice, events are
       counted on ``clk``, and a strobe becomes one ``clk`` pulse.
     - axi run (events on both ``axi_clk`` phases), crossings check at both levels
     - open, the axi run passed and the crossings check has not run
   * - R5
     - A 96-bit slice memory message plus the 3-bit slice number overflowed the 96-bit
       port.
     - minor
     - The slice's ``mem_`` message is 93 bits.
     - field compare on ``mem_reqN_data`` in every run
     - closed, every run
   * - R6
     - A slice dropping a registered ready stranded up to three requests past the
       steering stage.
     - minor
     - Every slice-to-top path that can stall is credit based, with buffers as deep as the
       loop.
     - backpressure run
     - closed
   * - R7
     - ``rst_n`` alone in mid-traffic. The mesh stop kept credits for slots that no longer
       existed, and a late deallocation could free a new occupant, giving one line two
       live entries.
     - serious
     - ``rst_n`` also resets the mesh stop's port logic and the memory pipeline's tracker
       state, and every receiver issues its credits afresh.
     - resets run, with the neighbour models reset by ``rst_n``
     - closed
   * - R8
     - ``jtag_trst_n`` low with ``jtag_tck`` parked. A TAP reset synchronous to TCK never
       reached Test-Logic-Reset.
     - serious
     - The TAP controller, instruction register and BIST control bits are non-scan flops
       reset asynchronously, timed in ``jtag`` mode.
     - jtag run, four-state simulation after reset
     - closed, and 14 of 14 control outputs known after reset on the RTL
   * - R9
     - BIST requested under traffic overwrote logged words, and its load added to that of
       the traffic.
     - serious
     - BIST waits for an idle cluster, and the top returns no request credit while it runs.
     - bist_traffic run
     - closed
   * - R10
     - With VDD and VSS alternating on the 50 um array, each rail's bump feeds twice the
       area first assumed, about 2.4 to 2.7% at the top against a share of 1.8%.
     - serious
     - Shares of 2.0% for the top and 0.4% for a slice, and M8 and M9 straps sized for the
       sparser bumps.
     - early IR run on the top floorplan, sign-off IR check at both levels
     - open, the early estimate on ``bht_top_1_place`` gives 1.09% (VDD) and 1.20% (VSS)
       at the slice pins but 7.7% and 5.1% at the clock tap buffers, which drive untreed
       slice clock pins. It is repeated once the slice has its tree.
   * - R11
     - A 30 um spine broke the 12 um channel limit, and a 12 um spine could not carry every
       bus.
     - serious
     - Every channel is at most 12 um, and the buses are shared out between the spine and
       the edge channels.
     - floorplan check, no overflow at the top's first global route
     - open, the floorplan check passed on ``bht_top_1_place`` and the global route has
       not run
   * - R12
     - About 135 south-edge signals against the 117 free M7 tracks of one 10 um channel.
     - minor
     - The pins spread under slices 3 and 5 and rise on M7 over them.
     - first global route of the top
     - open, not run
   * - R13
     - Four SRAMs turned to face the tracker need 168 um of a 102 um far edge.
     - minor
     - Upright in back-to-back pairs (R0 and MY), pins facing channels of about 5 um.
     - floorplan check (orientation, keep-outs), first placement of the slice
     - closed, ``bht_slice_1_place``
   * - R14
     - The die width was added up as 454 um where the stated channels give 458.
     - minor
     - The flow derives the die from the slice outline and the channel widths.
     - outline in the limits at RTL freeze, floorplan check
     - open, the die of ``bht_top_1_place`` is 571.64 x 209.88 um and the outline is not
       in the limits yet
   * - R15
     - First-in first-out ingress buffers. Both ports' oldest requests land on one slice in
       one cycle of eight, so the cluster sustained 1,875 requests per 1,000 cycles against
       the goal of 1,950.
     - serious
     - Each port issues its oldest request whose slice has an input credit, which keeps
       order per line.
     - workload run (``requests_per_kcycle``), order check per line
     - closed, 2,000 per kcycle (bound 1,950)
   * - R16
     - With deallocations after 64 cycles a 24-entry tracker filled a few percent of the
       time, so throughput was not the same from 24 to 48 entries.
     - minor
     - The workload returns each deallocation 40 cycles after its memory request, and the
       specification states this bound.
     - workload at 24 and at 48 entries (``scripts/throughput_entries.sh``)
     - closed, 1,994 per kcycle at 24 entries with 8 retries for a full tracker (cause 3),
       2,000 at 48
   * - S1
     - One address conflict made a slice retry every new request with its tracker nearly
       empty, until a queue overflowed with 31 entries free.
     - serious
     - The filter holds back only requests whose bucket has a logged request, and a grant
       goes out whenever a word is logged and an unreserved entry is free.
     - hazards run, protocol model
     - closed
   * - S2
     - Between a grant and its resend, a newcomer could take the line, without limit.
     - serious
     - The bucket's filter count is held until the resend is accepted, so a newcomer is
       retried with cause 4.
     - handoff and hazards runs, forward-progress property of the protocol model
     - closed
   * - S3
     - ``axi_rst_n`` asserted just before an ``axi_clk`` edge reached synchronous reset
       inputs and could corrupt the running domain.
     - serious
     - Each reset synchronizer is followed by two plain flops that reset the domain, so
       assertion is synchronous too.
     - resets run, crossings check (reset scheme) at both levels
     - open, the resets run passed and the crossings check has not run
   * - S4
     - The two ends of a credit link leave reset at different times, and the first credits
       meet a counter still in reset.
     - serious
     - Both sides of a mesh credit link wait 16 cycles after reset before sending credits.
       Links inside the cluster start full and exchange none.
     - resets run, with the mesh-stop model sending its credits as specified
     - closed
   * - S5
     - Two killed resends of one class return to the queue in reverse order.
     - serious
     - A class has at most one grant outstanding and its word stays at the head until its
       resend is accepted.
     - order property of the pipeline model, hazards run
     - closed
   * - M1
     - Hot line with B of class 0 killed once and C of class 1 logged. At every handover
       C's granted resend reached the slice before B's, took the line, asked again and was
       granted again, so B could lose the line for ever.
     - serious
     - Claims (interface specification, "Claims", hazard H16). A killed class claims its
       resend's bucket, and the line passes to killed words in the order of their kills.
     - both models, which find the trace without claims (``make model-unclaimed``), and
       the claims run, which fails on the RTL without claims
     - closed, the models pass at 1,149,830 and 493,550 states, and the delayed word gets
       the line at its second handover (``claim_handovers`` 2)
   * - C1
     - Claims review. A granted resend of a claiming class is rejected for a link parity
       error (cause 7) and its requester, reading the reject as one of a new request,
       sends it again as new. The class's grant stays outstanding and its claim is never
       released, so every class whose head word reaches that bucket stalls; the same
       follows if a requester drops a grant that arrives before its retry.
     - serious
     - The specification now states the requester's side: one resend for each grant, a
       rejected resend sent again under its grant, and requests sent again after a core
       reset. The slice does not withdraw an unused grant, and a grant time-out is not
       built.
     - claims run (a claiming resend rejected for parity and sent again 60 cycles later)
     - closed on the RTL for a requester that keeps the rules. The grant and the claim
       outlast the reject, a word of class 3 on another bucket is granted and accepted
       meanwhile, and the resend sent again is accepted, with the held-back class 2 word
       after it.
       A requester that drops a grant still holds its bucket back.
   * - C2
     - Claims review. A class whose head word is in a claimed bucket also holds back every
       word behind it, whatever their bucket, until the claim ends; the specification had
       said the cost fell on that bucket only.
     - minor
     - The specification now states the cost and its bound (the claimer's line
       deallocation plus one grant round trip). Claims by line address instead of bucket
       would narrow it at 168 more flops.
     - claims run
     - closed for the statement; the narrower claim is not built
   * - C3
     - Claims review. The release of a claim at a parity drop of the head word can never
       happen, because a claimer's word stays in flops at the head until its accept.
     - minor
     - The release was taken out of the specification and out of the RTL, where no input
       reached it.
     - none possible, and every bench run passes without the term
     - closed on the RTL. The slice has not been rebuilt without the term.
   * - C4
     - Claims review. Wording: rule 2's condition read as three alternatives, the hazard
       rows were out of order, and the plan's list of state updated at the end of the
       decision left out the claims.
     - minor
     - Corrected in the specification and the plan.
     - none needed
     - closed
   * - E1
     - Bench writing. Two ignored deallocations in one cycle give the slice two
       ``sts_dealloc_error`` events, but its pending count holds at most 7, so from the
       eighth cycle in a row of double errors one event a cycle is lost and
       ``DEALLOC_ERROR_COUNT`` counts low. Found by reading the RTL.
     - minor
     - The count holds 65,535, so an event is dropped only when those already waiting
       will saturate the counter, unless ``CLEAR`` is written before they have been
       reported. The specification states the lag and the limit.
     - hazards run (24 cycles of double errors, counted exactly)
     - closed on the RTL. The run reads 55 events, and with the count of 7 it read 38.
       The slice with the wider count signs off (run ``bht_slice_16_signoff``).
   * - E2
     - RTL reading. The dropped-word count behind ``sts_parity_error`` held 7 as well.
       Each of the four retry queues can drop a corrupt word every other cycle, so a run
       of corrupt words in several queues at once outruns the one-a-cycle report and
       ``PARITY_ERROR_COUNT`` counts low.
     - minor
     - The count holds 65,535, as the deallocation count does, and the specification
       states the lag and the limit for both.
     - hazards run (16 corrupt words behind the head of each of slice 0's four queues,
       two dropped a cycle for 30 cycles, counted exactly)
     - closed on the RTL. The run reads 64 dropped words, and with the count of 7 it
       read 41. The hazards run with the case passes on the synthesized and
       final slice netlists as well (sign-off run of commit ``336c01b``, SIGNOFF
       PASS).
