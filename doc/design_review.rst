..
   ------------------------------------------------------------------
   design_review.rst  findings of the plan review and their cover
   ------------------------------------------------------------------

===============================
quincy-hiz design review record
===============================


1 Review
========

The plan was reviewed before any design work, against the requirements alone,
by reviewers who had no part in it. They worked concrete cases through it,
recomputed its budgets and reported only faults that they could show, each with
its failing case. The plan was then changed as each fix below says, and no
requirement was eased. The specification contains every fix, in the form in
which it was built.

The review found these items sound: the macro area of 11,587 um2 a slice, the
word, frame and residency geometry, the bank swizzle, the payload widths,
4.5 Tpixel/s at two lanes, the latency of 5 cycles with two spare, the Q3 read
path, the grant path, the spine run, the top port budgets, the north-edge pin
count, the channel mouths, the scan load time and the size of the second
revision.

Later work changed the architecture in the five points of section 3.1. Those
changes are given the same review, and its findings are kept apart, in
section 3.2.


2 Findings
==========

The findings of the design review of the plan are listed below, each with its
failing case, severity, fix and the test or flow run that covers it. Tests are
named by their runs of the slice bench (``hiz_slice_tb``) or the top bench
(``quincy_hiz_tb``), models by the counterexamples of the specification,
section Protocol models (A to F from the pipeline model), and flow runs by
their record.

.. list-table::
   :header-rows: 1
   :widths: 7 30 9 30 24

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - Update U to block B is accepted in cycle n, query Q to B in n+1, and the other lane holds B's bank in n+2. Q reads the old word in n+3, U writes in n+4 and leaves the buffer, and Q compares in n+5 with nothing to match.
     - serious
     - Q3 matches the live slots of the write buffer on frame and block, and a match replaces the word read and the block-valid bit. The retired-write register of the first fix was dropped later (section 3, C-3).
     - slice ``test=conflict``, with the sequence at gaps of 0 to 2 cycles and the other lanes on the same bank, in a page and in a frame just allocated. The pipeline model's data check, and counterexample D for a register at the bank outputs.
   * - DR-2
     - Update U1 to page P waits at the buffer head under query traffic while update U2 to resident page P3 of the same set misses and evicts P. U1 then writes P's bounds into P3's frame, so queries to P3 cull against P's depths. A residency write or clear that removes P does the same.
     - serious
     - Every request in flight carries its frame and page. Committing an allocation, a residency write and a clear cancel every request in flight for the page that loses its tag.
     - slice ``test=alloc`` (eviction with writes buffered under bank starvation) and ``test=ring`` (residency write and clear with writes buffered). Counterexamples B and C.
   * - DR-3
     - A set holds resident pages A to D. An update to non-resident page N evicts A at once and is then dropped, so A's bounds are lost, and a stream of such updates empties the tags.
     - serious
     - The victim is taken only when the residency bit is 1. The plan's allocation register was dropped later, because every allocation is decided and committed in its one U2 cycle (section 3, C-4).
     - slice ``test=alloc`` (non-resident updates into a full set, then queries to A to D still cull)
   * - DR-4
     - With a toggle handshake between the clocks, a ring reset clears the request toggle, which the core takes for a new command. A core reset clears the acknowledge, so the core applies a stale packet again and the next packet passes unapplied.
     - serious
     - A four-phase level handshake whose idle state is where either reset returns it. The core copies the packet when it sees the request, applies an open request again after a core reset, and applies nothing before its reset and zero fill have ended. The read data is taken after the acknowledge falls, and a command withdrawn by a ring reset is applied without an acknowledge.
     - ``test=reset,kind=core``, ``test=reset,kind=ring`` and ``test=reset,kind=both`` on both benches, in each cycle of a handshake, from random start states, at the minimum length. The messages model, with its counterexample for resets that are too short.
   * - DR-5
     - M1 rails and M6 straps both run horizontally and M5 straps ran only over the banks, so nothing joined the grid to the cells of the logic band and the channels. One reserved M6 band of a third of the height would also leave each M5 strap bridging about 22 um each way, about 2.7% of drop by itself.
     - serious
     - M2 followpins, M5 straps across the whole core, and M6 straps outside reserved bands of at most 10 um.
     - grid and drop at the slice's first full pass, not yet run
   * - DR-6
     - Slice 3's write buffer is full, yet a two-entry register slice at the top accepts update U to block B in cycle t. A query to B accepted at t+1 enters the slice first and returns the old bounds at the top's ports.
     - serious
     - Single port registers with credit flow control, and equal fixed latency from the top's ports to each slice for queries and updates.
     - top ``test=order``, under slice backpressure
   * - DR-7
     - An update and a query to the same new page, accepted in one cycle, look up the tags together. The query misses and returns 0, while a rule that puts the update first expects its bounds.
     - moderate
     - A query accepted in the same cycle as an update, or earlier, may see the old or the new bounds. Only later queries are bound.
     - the checker of every slice run, ``test=conflict`` in particular, accepts either outcome in those cases only and checks later queries exactly
   * - DR-8
     - The top and the slices each synchronized ``rst_n`` and could leave reset a cycle apart, and the top's register slices took two transfers a port during the slices' reset and zero fill.
     - moderate
     - The top synchronizes each reset once and sends it to every slice from a register of its own, and its own registers take the reset one stage earlier, so that its ports are idle exactly while the slices are in reset. A slice grants no credit until its zero fill ends.
     - top ``test=reset,kind=core``, ``test=reset,kind=ring`` and ``test=reset,kind=both``, with no acceptance during or right after each reset and an access in the first cycle after each reset ends
   * - DR-9
     - Two-entry register slices on every port bit held 2 x (16 x 140 + 8 x 211 + 16 x 5) = 8,016 flops and about 4,000 multiplexers before repeaters, beyond the top's 14,000 cells.
     - moderate
     - Single port registers with credit flow control, as for DR-6.
     - run top-place-1, with 4,175 scan flops of the top's own at two lanes, and run top-place-3, with 10,914 cells of its own at synthesis at three lanes (section 3.2, R-4)
   * - DR-10
     - The split of the drop limit between the levels was not derived. With about 0.55 A for the die fed only along the spine, one M7 strap showed about 8% of drop.
     - moderate
     - The top's M7 straps are fed at every crossing with the chip's M8 straps, at most 21.6 um apart for each net, as the integration notes give. The limit is split as 0.75% in the slice and 2.25% in the top.
     - runs slice-signoff-2 and top-signoff-5: 0.54% in the slice, 1.92% on VDD and 1.98% on VSS in the top. At the first pitch of 21.6 um the top read 2.62% on VDD (run top-signoff-4), so the integration notes now ask for M8 straps at most 10.8 um apart for each net.
   * - DR-11
     - Rounding a tile maximum of 0xFFFFFF up to 16 bits gives 0x10000. Wrapped, every less test on that tile culls. Saturated, with culling at equality, a triangle at 0xFFFF80 is culled against 0xFFFFFF.
     - moderate
     - A stored bound is the 16-bit bucket (value >> 8), and a tile is culled only on a strict difference of buckets.
     - slice ``test=bucket``, at 0, 0xFFFFFF and equal buckets for both tests
   * - DR-12
     - At 3,500 cells a lane the slice came to 22,000 cells at two lanes and about 26,400 at three, so the LANES rule would choose three. About 830 flops and 16 adders a lane come nearer 5,000 cells.
     - moderate
     - The lane budget is derived again, giving about 25,000 cells at two lanes and 31,000 at three, and every figure that depends on LANES is worked for both. The rule stands. One lane would leave no stall path for the second revision and needs a rework first.
     - run lanes-count, at each value from 1 to 3, which chose three lanes (section 3, C-1)
   * - DR-13
     - Read literally, "a resident miss allocates at full range" covers queries too.
     - moderate, declined
     - None. A query that misses returns 0 whatever the residency, and allocating for it would evict a page with real bounds to hold full range. Only updates allocate, and the specification says so.
     - slice ``test=alloc``, where a query miss on a resident page leaves the set unchanged
   * - DR-14
     - The residency RAM has one port for update misses, ring accesses and the zero fill. With an update missing in every cycle a ring access found no free cycle, and one applied during the zero fill was overwritten.
     - minor
     - A ring command takes a cycle from the update lookup and waits until the zero fill has ended.
     - slice ``test=ring``, with residency writes under miss traffic and during the zero fill
   * - DR-15
     - In the second revision, a wait counter kept for the head only restarts with each new head, the update payload clock gate is off while the head waits, and chains stitched full leave no place for new flops.
     - minor
     - The wait is the number of cycles the head entry has requested its bank. The counter sits on a clock leaf that runs while the head waits, and the chains keep spare places.
     - slice ``test=conflict+stress`` and top ``test=stress`` on both revisions: in the base an update waits as long as the lanes hold its bank (6 updates in 1,500 cycles in the slice), in the second revision the probes read a longest head wait of 4 cycles (run revb-bench-1, run ms-1). The counter sits on the ungated leaf of ``u_update.bank_req`` and in ``clk`` chain 3, which had places to spare (record eco-revb-1).
   * - DR-16
     - The requirement has the top route the eight backend ports to the slices, while the plan wires port k to slice k.
     - minor, declined
     - None. A crossbar would let an update wait at the top behind another port while later queries passed it, which breaks the ordering rules at the top's ports, and its 8 x 211-bit selects exceed the top's estimate. The interface specification and the integration notes state that the backend sends each update on its slice's port.
     - top ``test=mapping``
   * - DR-17
     - About 5,400 flops at 0.29 to 0.36 um2 each leave about 0.06 um2 for each other cell within the planned 2,900 um2 of cells.
     - minor
     - The cell area is taken as about 3,800 um2, which gives a core near 211 x 140 um at 52%.
     - run lanes-count sets the cell count, and run slice-place-1 gave 51.9% starting utilization on a core of 207.25 x 138.24 um at two lanes. Run slice-place-3 gave 51.9% on 212.87 x 142.02 um at three lanes.


3 Review of the changes
=======================

3.1 Changes
-----------

The changes below were made after the review of the plan, each from a
synthesis count, a derivation or a protocol model. Each row gives the reason
and what was checked.

.. list-table::
   :header-rows: 1
   :widths: 7 20 35 38

   * - Change
     - What changed
     - Reason
     - Checked by
   * - C-1
     - ``LANES`` = 3
     - The rule of the specification, section Size and the LANES rule. The
       three-lane slice came to 25,144 cells, 856 from 26,000, against 5,506
       at two lanes.
     - Run lanes-count, at commits 514459c and 7a57266. Every figure that
       depends on ``LANES`` worked again for three lanes in the
       specification (cull rate, pins, scan chains, spine, outline). Slice and
       top ``test=workload`` measure the rate at three lanes.
   * - C-2
     - Write buffer of 6 slots instead of 4
     - With the credit window of three cycles and three updates in flight in
       a steady flow, 4 slots cannot sustain one update per cycle.
     - The arithmetic of the specification, section Write buffer. Slice
       ``test=workload`` (one update per cycle sustained) and
       ``test=conflict``. Counterexample F.
   * - C-3
     - No retired-write registers
     - The forwarding match is taken in Q3, the cycle after the read is
       issued, and every update that the read did not see is still in the
       buffer then.
     - The pipeline model as built, which has no retired-write registers,
       passes its data check, DR-1 included. Slice ``test=conflict`` (the
       DR-1 sequences). Counterexample D.
   * - C-4
     - No allocation register
     - Every update that misses reads its residency word in U1, so every
       allocation is decided and committed in its one U2 cycle, and the victim
       is taken only when the residency bit is 1.
     - The pipeline model (tags and words follow the in-order reference).
       Slice ``test=alloc`` (DR-3) and ``test=conflict`` (a frame just
       allocated). Counterexamples A and C.
   * - C-5
     - Reset minimums of 32 ``clk`` and 6 ``ring_clk`` cycles, and the
       power-up rule that ``ring_rst_n`` falls no later than ``rst_n`` rises
     - The provisional 4 ``clk`` cycles fell short of the 27 that the
       handshake needs, and 4 ``ring_clk`` cycles fall short of the 6 needed
       in mode ``shift``. The derivation is in the specification, section
       Minimum lengths. The power-up rule holds because the core copies a
       request only after its zero fill (specification, section Both resets
       and power-up).
     - The messages model. ``test=reset,kind=core``, ``test=reset,kind=ring``
       and ``test=reset,kind=both`` on both benches, at the minimum lengths,
       from random start states, and slice ``test=reset,kind=both`` for the
       power-up rule (section 3.2, R-1).

3.2 Findings
------------

The changes of section 3.1, and the other places where the implementation
departs from the plan, were reviewed in the same way. The findings are listed
below in the form of section 2, each with the change that it concerns.

.. list-table::
   :header-rows: 1
   :widths: 7 8 27 9 27 22

   * - Finding
     - Change
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R-1
     - C-5
     - A node holds a request, and both resets fall together at their minimum lengths, ``rst_n`` for 32 ``clk`` cycles and ``ring_rst_n`` for 6 ``ring_clk`` cycles. The ring reset reaches the node at 38 ns, but the core leaves reset at 33 ns and copies the packet, so a leftover command is applied.
     - moderate
     - The core copies a request only after its zero fill has ended (commit 4ef2d79), which keeps it about 233 ns behind its reset. The power-up rule is that ``ring_rst_n`` falls no later than ``rst_n`` rises.
     - slice ``test=reset,kind=both``
   * - R-2
     - C-2
     - The plan's fallback of a column register on the spine breaks the credit rule. The top then sees a ready two cycles old, and transfers arrive in cycles ``t`` to ``t+4``, which needs 8 write-buffer slots against the 6 built.
     - moderate
     - None built, because the spine closes in one cycle at placement. The specification, section Top, gives the slots and queue entries that a column register of W cycles needs.
     - none, no column register is built
   * - R-3
     - C-1
     - At three lanes the spine runs reach about 650 um, and the budget of 600 ps outside the slice had no margin.
     - moderate
     - None needed. Run top-place-3 met the budget with 2.2 ps to spare, with large repeaters in the first repair round. A register region for each column is the next step if routing loses it.
     - run top-place-3
   * - R-4
     - C-1
     - The top outgrows the plan. Run top-place-3 placed 35,278 cells of the top's own, about 17,500 of them repeaters on the spine buses, against the plan's estimate of 14,000.
     - moderate
     - None. The growth is recorded. Synthesis gives 10,914 cells, inside the size limit of sign-off.
     - run top-place-3
   * - R-5
     - C-4
     - The residency RAM was read for every update, while the requirements have it read only on a tag miss.
     - moderate
     - U1 looks each update up against the committed tags and reads residency only when the update is not a sure hit (commit 7b18faf). The U2 decision is unchanged, and ring commands may also take a cycle whose U1 holds a sure hit.
     - all slice and top runs pass on commit 7b18faf; slice ``test=covered`` meets a ring command that covers the page of a sure hit in U1, and top ``test=kill`` a command that frees a page's way in the cycle of its lookups
   * - R-6
     - C-3
     - The pipeline model still modelled the plan, so its passes did not speak for the slice as built.
     - moderate
     - The pipeline model was rewritten to the rules as built (commit 5161612).
     - ``hiz_pipeline`` and ``hiz_pipeline_credit`` pass, and counterexamples A to F each fail with their fix removed
   * - R-7
     - C-5
     - After a reset fell, ready stayed high at the top's query, update and ring ports for the first cycles, while the registers behind them were already in reset.
     - minor
     - The ready and valid registers at the top's ports take each reset from its synchronizer, so they fall after 3 edges, one before the logic behind them (commit 7b18faf). The slices' ring reset gained one stage.
     - top ``test=reset`` with ``kind=core``, ``kind=ring`` and ``kind=both``, from random start states, with the ring and core ports checked from the 3rd edge
   * - R-8
     - \-
     - In places the documents still described the plan instead of the design as built.
     - minor
     - The documents were brought to the design as built.
     - this record and the specification

The review found these sound: the ordering (the Q1 bypass, and the write buffer
live by Q3), DR-1 with the write one cycle before the query's grant, one cycle
after it and in the query's Q3, a newer update cancelling the older one,
evictions in Q1, Q2 and Q3, the reuse of a frame, the tags, the credit
arithmetic, the placing of ring commands, the idle top ports in reset, the
query arithmetic and the round robin of three lanes.


4 Second review of the plan
===========================

A second review read the plan and the requirements again and ran nothing. Its
five cases all hold for the plan as written, and none fails on the design as
built, because the changes of section 3.1 had already removed the structures
that they need. Each case was given a directed sequence in the slice run
``test=review`` and run on the design. The run checks only the slice's ports.
The probe build of that run (the simulator's ``xsim-probe`` target) adds reads
inside the slice, which show that each sequence reached its condition and
that a query takes its block-valid bit in its grant cycle. Each check was seen
to fail on a copy of the RTL with the fix removed.

.. list-table::
   :header-rows: 1
   :widths: 7 30 9 30 24

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-18
     - A set is full and its victim V holds tight bounds. An update to non-resident page P misses and starts an allocation of V's frame. A query to P accepted a cycle later hits the allocation register, reads V's word and culls P's plane against V's bounds, although a non-resident page must pass.
     - serious
     - No allocation register. U2 decides each update with its residency bit in one cycle, and the Q1 lookup takes that decision, so a dropped page misses and V keeps its tag and word. An allocation clears the frame's block-valid bits on the edge that commits it.
     - slice ``test=review``, case 1, for a drop and for an allocation over a victim. Pipeline model counterexample A.
   * - DR-19
     - With the write buffer empty and the banks idle, an update to non-resident P misses in a full set. It reaches the buffer head and writes P's bounds into the victim's frame before its residency bit returns, and the allocation is then abandoned.
     - serious
     - A slot becomes live, and may request its bank, only on the edge that ends its U2 cycle, when the decision is known. A dropped update never requests a bank.
     - slice ``test=review``, case 2, with three drops in a full set and no bank write
   * - DR-20
     - Updates A to D miss on four pages in consecutive cycles, and each allocation holds the next miss in U1. Hit E, accepted after them, is not yet in the write buffer when a later query to its block matches, so the query uses the old bounds, and the update rate falls below one a cycle.
     - serious
     - No update waits in U1. Every update is decided in its own U2 cycle against the tags left by the one before it.
     - slice ``test=review``, case 3, in four variants of sets and residency, and 29 updates in 29 cycles with ``update_ready`` high throughout
   * - DR-21
     - Queries hold bank 0, and updates to bank 0 fill the write buffer. The credit counts an input queue that forwarding does not search, so update X to bank 5 waits there, and a later query to X's block reads the old word.
     - serious
     - No input queue. An update takes its write-buffer slot when it is accepted, the credit counts slots only, and each slot is live two cycles after acceptance, before the Q3 of any later query.
     - slice ``test=review``, case 4, with bank 0 held by two lanes for 40 cycles and queries to X from 1 to 20 cycles after it. At the top the port registers add one cycle to queries and updates alike, so the slice run covers the mechanism.
   * - DR-22
     - In the second revision, a query takes its block-valid bit at its tag lookup and then waits in Q2. The aged update wins the bank, writes and leaves the buffer before the query's match, so the query uses full range and misses the update.
     - moderate
     - A query takes its block-valid bit and its bank word in the cycle in which its read is granted, in both revisions. The base design already does so.
     - slice ``test=review``, case 5, with writes at the edge that ends the lookup, and its stalled form, which the base grant rule never reaches. The pipeline model's second-revision run, and counterexample G for the bit taken at the first request. In the second revision, ``test=review`` with ``review_only=6`` in the probe build, which checks that the block is written while the query waits in Q2 (run revb-bench-1).


5 Review of the second revision
===============================

The change of the grant rule (specification, section 13) was reviewed before
it was built into the routed slice, by a review that had no part in it. It
read the requirements and only the sections that the change touches: the
query lane, update pipe, write buffer, bank arbitration, ordering,
forwarding and cancellation, resets, clocking, scan and clock gating, and the
second revision in the specification, and credit, latency and concurrent
requests in the interface specification. It read no RTL, bench or script and
ran nothing. It worked six cases through the change cycle by cycle: the
latency bound when a lane loses to an aged update, a query stalled in Q2
while the aged update writes and leaves the buffer, back-to-back aged updates
to one bank, a core reset during a wait, the counter's clock leaf gated while
the head waits, and the counter's flops in shift mode. It reported only
faults that it could show, listed below in the form of section 2. The
specification now holds each fix.

.. list-table::
   :header-rows: 1
   :widths: 7 30 9 30 24

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-23
     - One lane sends a query to bank b in every cycle, and one update U to bank b enters an empty write buffer. Every second-revision run that was listed (the stalled ``test=review`` among them) passes on the base design too, since in the base design the query reads first and then matches the live U in Q3. No run checks when the head is granted, so a counter that ages at 3, never clears or stops would pass.
     - serious
     - The benches check the grant rule itself: on the head's request and grant, the head is granted in its fifth request cycle, no earlier and no later, and never over a requesting lane before that; at the ports, the first late result is that of the query accepted five cycles after U's first request. The same checks fail on the base design.
     - second revision: the head-wait assertion of both benches and the stress run; see section 5.1
   * - DR-24
     - The specification did not say what clears the wait counter or whether the core reset does. A counter cleared only by a grant, without a reset, lets the first update after a reset during a wait, or the head after a cancelled head, or after a scan load, win after 0 or 1 lost cycles.
     - moderate
     - Section 13: the count returns to 0 on any cycle in which the head is granted or presents no request, the core reset clears it, and the head is aged at a count of 4 or more. Section 6.2 lists the counter.
     - second revision: section 5.1
   * - DR-25
     - The counter's flops on a gated leaf, such as the update payload's, stop counting while the buffer takes no update, and the head then waits without bound.
     - moderate
     - Sections 13 and 7.3: the counter sits on the ungated ``clk`` leaf that drives ``u_update.bank_req``, behind no clock gate.
     - second revision: the ECO stage's leaf check; see section 5.1
   * - DR-26
     - The chain with the most room is chain 10, which shifts on ``ring_clk``. The counter's ``clk`` flops stitched there would cross two asynchronous clocks inside one chain.
     - moderate
     - Sections 13 and 7.2: the counter goes into one of the ``clk`` chains 0 to 9.
     - second revision: the scan shift simulation of the ECO'd slice and the chain check of the ECO stage; see section 5.1
   * - DR-27
     - Three lanes stream to one bank and the head is aged while lane 1 leads. Whether the turn pointer holds, moves past the leader or counts the head as a fourth requester was left open, and lane 1 then waits 3, 5 or 4 cycles.
     - minor
     - Section 3.5: in a cycle in which the head wins the bank, the pointer does not move and the lane that was first keeps its turn.
     - second revision: section 5.1

The review found these sound: a query stalled in Q2 while the aged update
writes sees it, since the bank has one port and the read comes after the
write, and a query granted before the write matches the live slot in Q3;
block-valid bits taken in the grant cycle; ordering rules 1 to 4 and the
interface's outcomes for one block and one bank; the update credit, its
threshold and ``update_ready``, and the query credit; no update waits more
than four lost cycles at the head and no lane starves, since lanes keep at
least four of every five cycles of a contested bank; a back-to-back head's
count starting at its first request; the latency figures of 5 and 7 cycles,
since a lost grant to an aged update counts as a bank conflict; one cycle of
arbitration with no new stall path; a ring reset alone leaving the counter
running; and three new flops fitting any ``clk`` chain.

5.1 Covering runs
-----------------

The runs that cover each finding of the second revision's review are
listed below, with what they leave open.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Finding
     - Covered by
     - Left open
   * - DR-23
     - The probe builds of both benches (``make sim-slice-revb``, ``make
       sim-top-revb``, among ``make signoff``'s own checks) hold every
       slice's head to at most four cycles of requesting its bank without
       a grant, in every run; the stress run requires at least one update
       accepted for each five cycles while every lane holds the bank, and
       review case 4 each update to take the bank once. A copy of the RTL
       without the aged grant fails the probe in 11 of the 12 slice runs
       and sign-off's bench in the stress run and case 4 (run
       revb-bench-1).
     - No run checks that the head is never granted over a requesting lane
       before its fifth request cycle, nor the exact cycle of the first
       late result at the ports.
   * - DR-24
     - The counter is cleared by the core reset and by every cycle without
       a wait (eco/revb_rtl.patch). The four-state reset runs of the
       second revision's RTL and netlists (``make revb-xreset``, ``make
       revb-top-xreset``) leave no control output unknown after reset; a
       counter without reset starts unknown there and should fail them,
       which was not tried on a bad copy. The
       reset runs of both benches reset the core in mid-traffic, with the
       probes watching each head.
     - No run cancels the head in mid-wait and checks that the next head
       waits its full four cycles, and no run loads the counter by scan
       before a reset.
   * - DR-25
     - The ECO stage puts the counter on the leaf of ``u_update.bank_req``
       and stops unless only buffers lie between that leaf and ``clk``
       (record eco-revb-1); sign-off's clock checks of the second
       revision's slice pass.
     - The stage's leaf check was not seen to fail on a bad input.
   * - DR-26
     - The ECO stage stitches the counter into ``clk`` chain 3 (632 to 635
       flops), and the scan shift simulation of the second revision's
       slice and top (``make revb-scan-shift``, ``make
       revb-top-scan-shift``) shifts every chain; sign-off's crossing check
       of the second revision's slice passes.
     - \-
   * - DR-27
     - In the RTL the aged head masks the lanes' requests before the
       arbiter, so no lane is granted and the turn pointer keeps its value;
       equivalence proves the ECO'd netlist equal to that RTL. The turn
       order bench of the second revision judges the lanes' contention
       after each aged win on every bank against the held pointer (run
       ms-4).
     - \-


6 Review of the release 1.1 top floorplan
=========================================

The top's floorplan of release 1.1 (specification, sections 9.7 to 9.9 and 10)
lowered the spine from 193.86 um to 133.38 um by counting the slices' reserved
M6 bands as capacity for the top's buses. The changed sections were reviewed
by a review that had no part in them and read only the requirements and those
sections. It worked four asked cases (slot and track counts, the longest bus at
SS and FF, the drop at the farthest slice, a band shared by both rows' buses)
and reported the faults below. The review read the plan as it stood after the
global routes of runs top-fp-1 to top-fp-11, with a spine of 133.38 um. The
fixes and the later runs took the spine to 149.04 um (specification, section
9.7).

.. list-table::
   :header-rows: 1
   :widths: 7 30 9 30 24

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-28
     - The height counts 75% of the band tracks, but the busiest cut lies 60 um in from the west edge, where both ends of every wire are in the spine, and the global routes put under 1% of the bands' track length to use. That cut carries 3,740 to 3,890 nets on the spine's 4,863 tracks, 77 to 80%, against the rule's 50%. The same rule at that cut gives 152.9 um with the band credit and 213.4 um without.
     - high
     - The specification now says that the band credit is not borne out: the router keeps the buses in the spine. At 133.65 um the busiest cut filled 79% of the spine's M4 and M6 tracks and detailed routing did not complete, so release 1.1 counts no band and lets the buses take 65% of the spine's tracks: 149.04 um, 393,291 um2, which misses the area target (pending row ``top_area``).
     - Runs top-fp-12 (133.65 um, detailed route stopped at 92,896 violations after 15 passes) and top-fp-16 (149.04 um, routed); the top's sign-off run top-signoff-6 on top-fp-16.
   * - DR-29
     - The plan called 133.38 um the lowest height at which the global route met timing, but the floorplan it adopts read -3.6 ps at global route (run top-fp-11), and the only run at that height that met timing (top-fp-1) used band pins that were given up.
     - high
     - The claim is removed. Section 9.9 gives every run's figures at global route and, where it was run, after detailed route, and the height is judged on the routed and extracted layout.
     - Runs top-fp-8, top-fp-9, top-fp-12 and top-fp-13 to top-fp-16 (detailed route and extraction).
   * - DR-30
     - The longest register-to-slice run is about 707 um. At the repeater delays of run top-fp-4 (55 to 65 ps a stage, ten stages) it takes 578 to 683 ps with the late derate before the register's clock-to-output, against 600 ps outside the slice; section 11.3 still spoke of 800 um.
     - high
     - Section 11.3 gives the run of the new floorplan (about 710 um) and the routed slack of that path. The repairs meet it with fewer, larger stages where the spine has room; the routed figure decides.
     - Run top-signoff-6: +41.3 ps setup at SS on the routed top of 149.04 um; flat timing across both levels, +43.1 ps from the top to a slice at SS. After the stage that makes SLVT cells LVT (record top-vt-1), run ms-2: +4.5 ps at sign-off and +5.4 ps flat, on a register-to-slice bus of 13 buffers and an inverter, the kind of path that this case is about (pending row vt_margin).
   * - DR-31
     - Every column of a row holds the west column's 733 and 732 band tracks, so a cut crosses 1,465, not 1,470. 75% of 1,465 is 1,098, which needs 495 rows, not 494.
     - medium
     - The floorplan counts only the whole pitches that fit in a band's room, 146 a band and 730 a slice, whatever the slice's place on the track grid: 1,460 across a cut, 1,095 counted, 495 rows, 133.65 um, and a die of 379,622 um2.
     - Run top-fp-12 (floorplan log). Release 1.1 no longer counts the bands (DR-28).
   * - DR-32
     - A bus wire reaches a band only by a climb on M7 over the slice and back, through at least four V6 transitions, and a long wire must come back to the spine every 150 to 225 um for a repeater. The plan counted the M7 drops to the pins but not these climbs, and a south-row bus in a north band would take up to 882 of the 911 M7 tracks over a query stretch.
     - medium
     - Section 9.8 counts the climbs with the drops, keeps each row's buses in that row's bands, and says that a band wire can be repeated only where it comes back to the spine.
     - No run routes buses in the bands (under 1% of their length); nothing to cover beyond the counts.
   * - DR-33
     - M7 beside a wire wider than 0.033 um needs 0.072 um of spacing, so each 0.544 um strap blocks 11.25 tracks, not 10.5: 11.46 tracks a um, 911 over a query stretch and 1,133 over an update stretch.
     - medium
     - Figures corrected in section 9.8. The drops still fit (441 and 213 wires).
     - Arithmetic only.
   * - DR-34
     - A 10.8 um segment of an M7 strap feeds 5.4 x 10.8 um of slice at 3.65 uA/um2 and drops 0.2 to 0.4 mV, yet the top's drop read 13.4 mV at 10.8 um and 18.3 mV at 21.6 um, so the M7 straps are not what sets it, and the reason given for the split of the limit (the top's straps carry all eight slices' current) does not hold.
     - medium
     - Section 10 no longer gives that reason or says which part of the grid sets the drop. The top's drop is measured by sign-off on the new outline, at the same strap pitches and with the same source points at the chip's M8 crossings. Which term dominates is not known and is listed as open.
     - Run top-signoff-6: 1.92% on VDD and 1.92% on VSS on the new outline, against 1.92% and 1.98% in release 1.0.
   * - DR-35
     - Section 9.8 cited the derates of section 11.3 (they are in 11.1); 9.9 said every overflowed edge had free tracks without a source; 11.3 gave two margins for one path; section 10 gave 22 um where a third of 142.02 um, halved, is 23.7 um; the drop's reference voltage was not stated.
     - low
     - Corrected. The router's own report states that the edges over its adjusted capacity had free tracks. The drop is taken against the nominal 0.7 V, as sign-off states it.
     - \-

The review found these sound: the band sizing (740 tracks, five bands of 148
tracks of 9.472 um), the cut counts, the spine's track density, the outline
(888.192 um wide, 12.4% below the first revision), the west and east edge
slots and the ring and scan ends, the pin stretches and longest runs, the port
register regions, the west margin's vertical tracks, the port budgets, the
macro power and the drop limits, and hold at FF on the shortest
register-to-slice paths, which rest on hold buffers in the spine's rows.

7 Review of the release 1.2 band plan
=====================================

The band plan of the specification, section 9.10, was reviewed by a review
that had no part in it and read only the requirements and sections 9.5 to
9.10, 10 and 11, with the floorplan scripts and their logs for facts. It
worked five asked cases (sites, tracks and via stacks in the channel at one
band; the longest band path at SS and FF with the derates; a band's climb and
drop against the M7 straps; coupling to the slice; the drop on the straps)
and reported the findings below against the plan as it stood after run
band-7 (record top-fp-bands).

.. list-table::
   :header-rows: 1
   :widths: 7 30 9 30 24

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-36
     - The cell between a register and its band wire is the INVx1 of synthesis, of the regular threshold, on a net held from repair: 333 to 508 ps of slew at the slice pin, and 49.5 fF against its limit of 46.08 fF toward a result port.
     - high
     - The port regions stage makes every cell that drives a band wire an LVT INVx8 or BUFx12f and holds its size.
     - Run band-9: no band wire's driver over its capacitance limit, and no slice pin over the slew limit.
   * - DR-37
     - The result mask wires fell to the band farthest from the spine, so the slice's outputs drove 134 um of M7 and 68 um of M6, 308 ps of slew by hand and up to 351 ps at global route.
     - high
     - The result mask wires take the band nearest the spine.
     - Run band-9: no result pin over the slew limit.
   * - DR-38
     - An input crosses 224 to 229 um of M6 unrepeated from the constraints' BUFx4; the trial read over 320 ps of slew at 654 of 706 landing buffers.
     - high
     - A BUFx12f in the west margin beside each band drives the band wire from the port. The routed layouts showed that this does not suffice: the wire alone gives close to 300 ps, since sign-off's extraction hangs its 54 fF of coupling at the segment's far end, and 50 inputs kept 320 to 430 ps (run band-9). Every third track in place of every second lowers the coupling (run band-10).
     - Runs band-7 (166 pins over the limit), band-9 (50) and band-10.
   * - DR-39
     - The channel's cells take their supply through one M5 strap of each net, and the farthest band has a bridge on one side only: 16 to 46 mV of drop by hand at 0.1 to 0.5 toggles a cycle, against the top's share of 15.75 mV.
     - high
     - A bridge now stands beyond the outermost band too, so each band's rows have one on both sides (40 bridges with 80 vias in band-9). The M5 straps are not joined to the M7 straps along the band wires' free tracks. The drop is judged by sign-off's check of the routed top.
     - Sign-off's drop analysis of the top, where a band layout is signed off.
   * - DR-40
     - The spine is sized at the busiest cut, but the release 1.1 runs that did not complete failed in the middle of the spine, where the cut between columns 1 and 2 carries 2,908 wires in every plan: 62.2% of the tracks at 128.25 um, over the 59.7% at which run top-fp-12 did not complete.
     - high
     - The middle cut is not relieved. Runs band-7 and band-9 completed detailed routing at 128.25 um with no violation but the supply bridges' vias (band-7), so the middle of the spine routes at that fill with the band plan's repairs; run band-10, at 130.68 um, routed far slower.
     - Runs band-7, band-9 and band-10 (detailed routing).
   * - DR-41
     - The drops over the packed pins of bands 0 to 3 take 86 to 97% of the free M7 tracks there, not the 40% of the average.
     - medium
     - No change: the drops routed with no violation.
     - Runs band-7 and band-9 (detailed routing).
   * - DR-42
     - The flat check with both levels extracted together counts coupling as load; it shows no crosstalk delay, which is not judged at either level. The first band track runs 64 nm from a slice M6 wire at the band's edge.
     - medium
     - The first and last track of each band stay free. Crosstalk stays unjudged at both levels (README, open items).
     - Not covered: the plan was given up before a flat check with the band wires extracted together with the slice's ran on a band layout.
   * - DR-43
     - The channel's count leaves out end caps, the stronger drivers and the clock and scan buffers: about 3,050 of 7,521 sites at one band, 41%.
     - low
     - Section 9.10 counts them.
     - Placement of runs band-7 and band-9.
   * - DR-44
     - The port nets are held to M6 alone, so a landing buffer outside its track's row needs a way off the layer, and the regions are dissolved after global placement.
     - medium
     - No change: the router reached every such pin.
     - Runs band-7 and band-9 (detailed routing).
   * - DR-45
     - Section 9.10 cited records that did not exist.
     - high
     - Records rc-correlation-1 and top-fp-bands are in runs/. No record of a flat check with both levels extracted together exists: none ran on a band layout before the plan was given up.
     - \-
   * - DR-46
     - Section 9.10 named a routing command that only the layout tool has.
     - high
     - The section speaks of a routing-layer range for each net.
     - \-
   * - DR-47
     - Sections 9.6, 9.8, 10 and 11.3 and the integration notes still described the release 1.1 floorplan.
     - low
     - Section 9.10 states where the band plan departs from them; they describe the released floorplan.
     - \-
   * - DR-48
     - The slices snap to a 48 nm grid: the channels came out 7.032, 4.968 and 5.016 um, and slice 3 ended 18 nm beyond the core.
     - low
     - The floorplan puts each slice on that grid and takes the die's width from the snapped places.
     - Run band-9 (floorplan log).
   * - DR-49
     - The plan says nothing of the clock and scan of the 730 channel registers, 5.8 to 138 um from the spine.
     - low
     - The tree builder reaches them and the chains are stitched by place, as for the spine's registers; their clock comes late, which the landing buffers let hold repair pad (DR-38).
     - Runs band-5 to band-9 (clock tree and hold repair).
