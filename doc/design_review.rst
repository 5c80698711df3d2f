Design review
=============

The architecture of Kirkcaldy-VPF was reviewed twice before design work, each time by reviewers who had no part in it and had only the requirements and the architecture.
They worked concrete cases through it and reported only faults that they could show.
Each case below held for the architecture as it then stood and was fixed there.
The covering runs are testbench runs (``+test=NAME``), the bank pipeline model run by ``make model``, and flow runs recorded in runs/.

.. list-table:: First review
   :header-rows: 1
   :widths: 5 35 8 37 15

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - A miss response leaves bank 3 for port 0 in a cycle that port 0 leaves free, while a hit of port 1 reaches the same return register.
     - serious
     - A miss-return cycle is granted only when neither its port nor its bank has a demand in that pipeline slot.
     - ``+test=collide``, ``+test=collide``
   * - O2
     - Both ports stream into bank 0 at a 512-byte stride while a fill waits. Ranked above demand, the fill turns a held request into an 8-cycle hit. Ranked below, it never wins.
     - serious
     - Fills rank below demand. After a fill has waited 8 cycles both ports stop for three cycles, the first serving any held request and the others leaving the bank to the fill (third review, T8). An accepted request is delayed at most once.
     - ``+test=collide`` with the hit latency assertion
   * - O3
     - A demand reads the tag one cycle before the fill of its sector writes the slot and frees the entry, then attaches to the freed entry and is never answered.
     - serious
     - A lookup that misses is compared with the fill one stage behind it. A matching demand is answered from the fill and a matching prefetch is dropped.
     - bank pipeline model, ``+test=miss``, case file demand_at_fill
   * - O4
     - A unit-stride stream whose loads all merge with prefetches in flight gets only late reports, no credit back, and stops.
     - serious
     - Each issued prefetch returns one report (used, late, unused or dropped), and each report returns one credit.
     - ``+test=outrun``
   * - O5
     - A gather down a column at a 512-byte pitch sends four prefetches a cycle to bank 2, and a strided prefetch to bank 2 waits behind them past the loop bound.
     - serious
     - Strided prefetches take a bank's bus first. Gather addresses in one sector are merged, and gather prefetches wait in a 2-entry queue per bank and are dropped and counted when it is full.
     - ``+test=gather`` with the prefetch loop figure
   * - O6
     - Two arrays 64 KB apart map sector by sector onto the same bank and slot, so at most one of each pair hits.
     - moderate
     - The slot is hashed with the upper address bits and the tag is ``addr[47:16]``. The first hash, ``addr[15:9] ^ addr[22:16]``, was replaced (W1).
     - ``+test=workload``, with its arrays 64 KB apart
   * - L1
     - Seventeen back-to-back misses to bank 0 over a 100-cycle channel fill a 16-entry table, and the pipeline cannot stall the seventeenth.
     - serious
     - 32 entries with the last 8 kept for demand, and both ports stopped while a bank has 8 or fewer free. The table was enlarged again for C4.
     - ``+test=storm``
   * - L2
     - Prefetches that a bank drops as buffered or in flight never return their credit.
     - serious
     - Merged into O4 by the dropped report.
     - ``+test=outrun``
   * - L3
     - A fill cycle breaks the hit bound or never comes.
     - serious
     - Merged into O2.
     - ``+test=collide``
   * - L4
     - ``ldN_rsp_ready`` falls with seven responses on their way, and the response register is overwritten while valid is high.
     - serious
     - ``ldN_rsp_ready`` is a handshake and the response register holds. Later hits for that port are discarded and replayed from an 8-request history, and a replayed hit on a used sector returns no second credit. A response FIFO of 8 x 522 bits a port (about 16,000 cells) was rejected.
     - ``+test=backpressure``
   * - L5
     - After ``rst_n`` alone, a fill for a request from before the reset arrives after a new miss has taken the same entry, and is returned as the new sector.
     - serious
     - The channel controllers share ``clk`` and ``rst_n``, so no fill crosses a reset. A bank discards a fill whose entry is not in flight, and ``chN_fill_ready`` is 0 in reset.
     - ``+test=reset``
   * - B1
     - With each row's return register halfway to the north edge, three return stages overlap at a height of 400 um, about 3,130 wires, and M5 and M7 run out near 1,200.
     - serious
     - Each row's return is registered beside its row, and the rows merge onto one bus per port on the way north, which leaves one return bus per port at each height.
     - top global route congestion map
   * - B2
     - A fill and two colliding requests give an 8-cycle hit.
     - serious
     - Merged into O2.
     - ``+test=collide``
   * - B3
     - A bank's farthest sink is 192 um from its clock pin and needs at least 260 ps with an ICGx4, against 200 ps budgeted.
     - moderate
     - 270 ps at the top on a double-width M7 trunk, at most 300 ps in a bank with ICGx4 or larger gates, and the bank clock pin at the middle of the inner edge.
     - clock tree insertion script, bank placement
   * - B4
     - The return crossbar alone is about 5,200 flip-flops and 5,000 select cells, so the spine lands near 30,000 cells, and the range of ``STREAMS`` moves it by about 2,000.
     - moderate
     - The crossbar is budgeted on its own line and the spine's size is corrected at synthesis. ``STREAMS`` is 8, the least accepted, because every larger count moved the design further from the first estimate of 196,000 placed cells. The design measures about 36,000 cells a bank and 67,000 in the spine at synthesis and about 460,000 placed, against the requirements' 196,000, and the limits keep the requirements' figures, so the size stays open (Specification, section Size).
     - cell count per unit at synthesis (B4, T3), the size check of ``signoff run`` (66,878 cells in the spine, T13)

The first review did not recompute the IR-drop split.
It is derived in the Floorplan, section Power grid.

.. list-table:: Second review
   :header-rows: 1
   :widths: 5 35 8 37 15

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Bank 6 is granted a return cycle for miss response D while ``ld0_rsp_ready`` is high. The hit one cycle ahead fills the port response register, ready falls, and D arrives at a full register. D's request may have left the history, so it cannot be replayed.
     - serious
     - A miss response stays in its bank's in-flight entry until the spine acknowledges it. One that meets a full response register is acknowledged as not taken and is granted again later, and no grant goes to a port whose response register is full. (A skid register with one miss response in flight per port was built first and replaced after the third review, case T6.)
     - ``+test=backpressure``, with ready falling after a grant
   * - C2
     - Forty loads with different tags for one sector in flight all wait on one entry. ``ldN_req_ready`` stays high while the waiter storage overflows, and the extra loads are lost.
     - serious
     - Each merged demand takes an in-flight entry of its own as a waiter, counted against the reserve, and only the first sends a channel request. At the fill every waiter becomes response-pending. A fill that replaces a sector with responses still pending sends that sector back to be fetched again (third review, case T2).
     - ``+test=miss``
   * - C3
     - A stream ends with 16 sectors unread and its number is reused. The old used reports give the new stream 16 credits that it never spent. Waiting for the old credits instead can hold ``desc_ready`` low indefinitely.
     - serious
     - Every prefetch carries its stream's 8-bit generation, which each descriptor on that number advances, and a stream counts only reports of its own generation. A stream ends without waiting for its credits, and an outstanding count never falls below zero. (A 16-bit sequence window was planned first and changed after the third review, cases T5 and T10.)
     - ``+test=reuse``
   * - C4
     - With 24 prefetches in a 32-entry table, 8 entries are free and both ports stall. A bank can then hold only 23 prefetches, 184 in all, which sustains 1.84 sectors a cycle at a 100-cycle round trip, below the hit-rate target.
     - serious
     - 40 entries a bank, with prefetches stopped at 12 free and demand at 8, so 224 prefetches can be in flight while the ports run.
     - ``+test=workload`` with a 100-cycle channel, ``+test=storm``, bank placement
   * - C5
     - Port 1 hits bank 3 every cycle while bank 3 holds a miss response for port 0. Stopping port 0 alone frees its slot but not bank 3's return register, so the response waits without bound.
     - serious
     - An overdue miss response stops both ports for two cycles. The cycle after them leaves every bank and port free, and its miss-return grant goes to the overdue response. Only cycles in which its port's response register could take it count towards the 16.
     - ``+test=collide``

Every later change to the architecture gets the same review before it is built, by reviewers who had no part in it.
The fixes for the second review were reviewed a third time, by a reviewer who had only the requirements, the architecture and the list of changes.
Its cases are below, followed by a fault that the testbench found.

.. list-table:: Third review
   :header-rows: 1
   :widths: 5 35 8 37 15

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Both ports' hits are discarded under back-pressure, and 14 replays start while bank 0 has 8 free entries. They all miss, and the table overflows.
     - serious
     - Replays wait, as new requests do, while any bank reports its reserve and during an overdue window.
     - ``+test=backpressure``, ``+test=storm``
   * - T2
     - A fill waits for a slot whose sector still has a response pending for a port that the core holds not ready, and the channel's later fills queue behind it. If the core waits for one of those, nothing moves.
     - serious
     - A fill never waits for pending responses. It replaces the sector, and the pending requests for that sector are fetched again, one of them as the requester and the rest as its waiters. (The fill now first waits up to 48 cycles for them, so that sectors of one slot cannot displace each other for ever, and replaces the sector after that wait, so a core holding ``ldN_rsp_ready`` low still cannot stop the channel's fills.)
     - bank pipeline model, ``+test=backpressure``
   * - T3
     - A demand merges with a prefetch that ``qlevel`` keeps from being sent, and waits as long as the channel queue stays full.
     - serious
     - The merge promotes the request: it is sent at demand priority, ignoring ``qlevel``.
     - ``+test=apb`` (demand ahead of queued prefetches)
   * - T4
     - Nothing stops the spine from sending a bank more prefetches than its queue holds, and a lost prefetch never returns its credit.
     - serious
     - Already in the specification: a registered ``pf_ready`` that the stream select samples, with room for every prefetch still on its way.
     - ``+test=gather``, ``+test=storm``
   * - T5
     - A 16-bit sequence counter wraps inside a long stream, the window empties, and the stream stops.
     - serious
     - A descriptor issues at most 65,535 prefetches, the report check uses generations instead of windows, and the outstanding count saturates at zero.
     - ``+test=reuse``
   * - T6
     - With one miss response in flight per port, 32 late demands take five cycles each to answer, and the overdue rule keeps stopping the other port.
     - moderate
     - Acknowledged miss responses replace the skid, so miss responses flow at one a cycle, and waiting is counted only while the port can take a response.
     - ``+test=backpressure``, ``+test=collide``
   * - T7
     - Whether the skid or an arriving hit goes first into a free response register is not defined, and both orders fail.
     - moderate
     - Removed with the skid (T6).
     - ``+test=backpressure``
   * - T8
     - An overdue fill gets one free cycle, but reads the old tag word in one and writes in another, so it becomes overdue again.
     - moderate
     - An overdue fill stops both ports for three cycles, which leaves two consecutive free cycles at its bank.
     - ``+test=collide``
   * - T9
     - A stride that uses only the even banks needs about 37 entries a bank and more than one tag read a cycle, so it reaches about 1.44 hits a cycle.
     - moderate
     - None in the design. The hit-rate target is stated for traffic spread over all banks, which the workload run uses.
     - ``+test=workload``
   * - T10
     - A 16-bit window compare, a population count, the credit update and the eligibility compare do not fit one cycle.
     - moderate
     - Each report's match with its stream is registered the cycle before, and the generation check is an 8-bit equality.
     - top placement timing
   * - T11
     - Eight streams become eligible together, and plain round-robin selection reaches the last at the ninth edge.
     - moderate
     - Streams whose credit came from a hit are selected first.
     - ``+test=gather`` loop figure
   * - T12
     - Gather prefetches that take sequence numbers and are dropped in the spine would leak credit.
     - moderate
     - Gather streams have no credit limit, and their reports change no credit.
     - ``+test=gather``
   * - T13
     - A replay sent in the second low cycle of an overdue window takes the free cycle.
     - minor
     - Replays wait during windows (T1).
     - ``+test=collide``
   * - T14
     - A ``clk`` reset shorter than a ``pclk`` cycle can pass unseen by the APB side, and an access across it completes without an error.
     - minor
     - ``rst_n`` must be held for at least 40 ``clk`` cycles.
     - ``+test=reset``
   * - T15
     - A demand that takes the fill bypass leaves the used bit clear, so a later hit reports the same prefetch again.
     - minor
     - The bypass demand sets the used bit.
     - bank pipeline model

.. list-table:: Found by the testbench
   :header-rows: 1
   :widths: 5 35 8 37 15

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - Two arrays exactly 64 KB apart, streamed in step, share slots, because ``addr[15:9] ^ addr[22:16]`` moves the second array by one slot only. The workload then missed on almost every load.
     - serious
     - The slot is ``addr[15:9] ^ {addr[16], addr[22:17]}``, which puts the second array half the buffer away except where adding 64 KB carries into ``addr[22:17]``; across a 4 MB boundary the slot order is mirrored and the two arrays replace each other's sectors (Specification, section Bank organisation).
     - ``+test=workload`` with the arrays 64 KB apart
