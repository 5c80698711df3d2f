Specification
=============

Kirkcaldy-VPF is the stream prefetch and buffer unit of one vector core, built in ASAP7 for a 909 ps clock at the slow corner (SS, 0.63 V, 100 C).
It is built at two levels: eight copies of one hardened bank partition, ``vpf_bank`` (instances ``u_bank0`` to ``u_bank7``), in two columns around a spine of top-level logic, ``vpf_top``.
What is seen at the ports and registers is given in interface.rst.
This document gives the design behind it.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Units
     - SRAMs
   * - ``vpf_bank``
     - lookup pipeline, valid and used bits, tag array, data array, in-flight table, prefetch and gather queues, channel request arbiter, fill intake, event outputs
     - 4 ``fakeram7_64x256`` (data), 1 ``fakeregfile_128x64`` (tag)
   * - ``vpf_top``
     - two load-port front ends with replay history, request distribution, return crossbar, descriptor intake, stride history table, stream engine, gather expander, prefetch router, counters, APB register file and its crossings, reset synchronizers
     - 2 ``fakeram7_128x64`` (stride history)

Every SRAM, clock gate and synchronizer is instantiated through a wrapper: ``vpf_sram_64x256``, ``vpf_sram_128x64``, ``vpf_regfile_128x64``, ``vpf_clock_gate``, ``vpf_sync`` and ``vpf_reset_sync``.

Bank organisation
-----------------

A bank holds 128 sector slots.
The slot of a sector is ``addr[15:9] ^ {addr[16], addr[22:17]}`` and its tag is ``addr[47:16]``.
Address bit 16 flips the top slot bit, so two arrays 64 KB apart, streamed together, use slots half the buffer apart while the lower one lies in the lower 64 KB of an aligned 128 KB region, and each can hold a window of up to 63 blocks of 512 bytes without replacing the other's sectors.
Where the lower one lies in the 64 KB below a boundary of 128 KB, 256 KB, 512 KB, 1 MB or 2 MB and of no larger power of two, adding 64 KB carries into ``addr[22:17]``, and the window that fits is 63, 61, 57, 49 or 33 blocks.
Across a 4 MB boundary the slot order is mirrored (the block at ``addr[15:9] == x`` below it and the one at ``127 - x`` above it share a slot), so a stream whose window crosses it replaces its own sectors, and two arrays 64 KB apart on either side of it replace each other's.
With ``addr[15:9] ^ addr[22:16]`` such an array moves by one slot only, and two streams in step replace each other's sectors.
Each data macro holds one 256-bit half of 64 slots: slot bit 6 selects the macro pair and slot bits 5:0 the word, so a hit or a fill uses the two macros of one half.
The tag macro holds one word per slot, and the valid and used bits are flip-flops beside it.

.. list-table:: Tag word
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - tag, ``addr[47:16]``
   * - 35:32
     - stream of the prefetch that filled the slot
   * - 59:36
     - sequence number of that prefetch
   * - 60
     - 1 if a prefetch filled the slot
   * - 63:61
     - 0

Bank interface
--------------

The spine sends a bank its demand, miss-return grants and prefetches, and the bank answers on its return, event and status outputs.
Addresses on ``dmd_addr`` and ``pf_addr`` are ``addr[47:9]``; the bank's own number, ``cfg_bank_id``, supplies ``addr[8:6]`` on its channel requests.
Every bank output is driven from a register, and every bank input is registered in the bank, except ``cfg_*``, which are static between writes.

.. list-table::
   :header-rows: 1

   * - Signals
     - Direction
     - Meaning
   * - ``dmd_valid``, ``dmd_port``, ``dmd_addr``, ``dmd_tag``, ``dmd_rid``, ``dmd_stream``, ``dmd_index``
     - in
     - one demand lookup; ``dmd_rid`` is the request's place in its port's replay history
   * - ``slot_valid``, ``slot_port``
     - in
     - a miss-return grant: in this cycle no demand is sent to this bank and none to that port, so the bank may send one miss response for that port; the bank sends nothing when no response is ready by then
   * - ``slot_ack_valid``, ``slot_ack_entry``, ``slot_ack_taken``
     - in
     - the port response register took (1) or refused (0) the miss response of that entry; a taken entry is freed, a refused one is granted again
   * - ``pf_valid``, ``pf_addr``, ``pf_stream``, ``pf_seq``, ``pf_ready``
     - in, out
     - one prefetch; strided and gather prefetches share the bus
   * - ``ret_valid``, ``ret_port``, ``ret_hit``, ``ret_tag``, ``ret_rid``, ``ret_stream``, ``ret_index``, ``ret_data``, ``ret_entry``
     - out
     - one response; ``ret_hit`` is 1 for a hit and 0 for a miss response, whose in-flight entry is ``ret_entry``
   * - ``ret_pending``
     - out
     - bit N: a miss response for port N is waiting for a grant
   * - ``evt_valid``, ``evt_kind``, ``evt_stream``, ``evt_seq``
     - out
     - one report (used, late, unused, dropped) a cycle, used and late first
   * - ``evt_hit``, ``evt_miss``, ``evt_demand_sent``, ``evt_pf_sent``, ``evt_stale_fill``
     - out
     - one-cycle pulses to the counters
   * - ``evt_reserve_low``
     - out
     - the bank has 8 or fewer free in-flight entries
   * - ``evt_fill_overdue``
     - out
     - a fill has waited 8 cycles or more for the arrays
   * - ``cfg_bank_id``, ``cfg_qlevel_limit``
     - in
     - the bank's number (tied at the top) and its channel's queue limit
   * - ``ch_*``
     - in, out
     - the channel port, as ``chN_*`` at the top

``pf_ready`` is a registered output, 1 while the bank's prefetch queue has room for every prefetch that the spine can still send after seeing it.
The spine's stream select register samples ``pf_ready`` directly, and two registers (the router register and the bank's queue) lie between the select and the queue, so the bank sets ``pf_ready`` to 0 while fewer than 4 queue entries are free.
The spine sends a bank at most one prefetch a cycle, strided first, and only when it samples that bank's ``pf_ready`` at 1.

Hit pipeline
------------

Edges are counted from the request's transfer at the load port, edge 0.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Place
   * - 0
     - port request register
     - spine, north edge
   * - 1
     - bank request register (``dmd_*`` registered)
     - bank, inner edge
   * - 2
     - tag and data SRAMs read in parallel, valid and used bits read
     - bank
   * - 3
     - return register (``ret_*``) and report register (``evt_*``)
     - bank, inner edge
   * - 4
     - row return register, one per port
     - spine, beside the bank's row
   * - 5
     - port response register
     - spine, north edge

The response is presented from edge 5 and transferred at edge 6, so a hit takes 6 cycles, or 7 when it was held once.
Between edges 4 and 5 the four rows merge onto one bus per port.
A miss-return grant takes the place of a demand in this pipeline: it is sent with edge 1, the bank reads the waiting sector's slot at edge 2, and the response follows the same registers.
The cycle after the tag read only decides hit or miss and loads the return, report and channel request registers.
The in-flight table's state, its free count, the report queue's pointers and the used bit that a hit sets are updated at edge 4, with bypasses for the lookup one edge behind, so dropped and unused reports leave the bank one cycle after the lookup or fill that makes them.
A fill is written in a cycle without demand or grant, once the sector that it replaces has no miss response waiting for a return cycle or on its way to a port, or after it has waited 48 cycles for them (``RESPONSE_WAIT`` in rtl/vpf_bank_fill.sv); those cycles do not count toward an overdue fill.

Prefetch loop
-------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - 2
     - the hit is looked up in the bank
   * - 3
     - bank report register (``evt_*``)
   * - 4
     - spine report register
   * - 5
     - credit update and eligibility compare for all streams
   * - 6
     - stream select and address generation
   * - 7
     - prefetch router register, in the target bank's row
   * - 8
     - bank prefetch queue
   * - 9
     - prefetch lookup in the tag array, when no demand or fill needs it
   * - 10
     - channel request register
   * - 11
     - ``chN_req_valid`` sampled 1 by the channel

The loop, from the lookup at edge 2 to the queue at edge 8, is 6 cycles against the bound of 8.

Stage budgets
-------------

Every register-to-register stage must close at the slow corner.
A stage whose path delay is ``D`` after the clock-to-output of its launching flip-flop meets setup when 1.05 x (93 + D) <= 909 - 27 - 40, so ``D`` may be about 710 ps.

.. list-table:: Inputs
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - clock-to-output of SDFHx1 into 3 fF
     - 93 ps
     - kit Liberty, RVT, SS
   * - setup of SDFHx1
     - 40 ps
     - kit Liberty, RVT, SS
   * - SRAM clock to data, setup and hold
     - 218 ps (240 ps with the 10% derate), 50 ps, 50 ps
     - kit SRAM views, typical only
   * - one gate level
     - about 28 ps
     - estimate
   * - repeated wire on M7, BUFx8 every 300 um
     - about 50 ps per 100 um
     - estimate from Liberty and the kit's RC table
   * - repeated wire on M5 or M6, BUFx4f every 150 um
     - about 70 ps per 100 um
     - estimate from Liberty and the kit's RC table
   * - hold buffers on an SRAM input
     - up to 5 x 25 ps at the slow corner
     - Floorplan, section Bank partition

Distances are Manhattan lengths in the first estimate's placement (Floorplan, section Block outline and channels), to the farthest bank of each stage.
The estimates are replaced by the slack of the first placed and routed databases.

.. list-table:: Hit pipeline
   :header-rows: 1

   * - Edges
     - Crossing
     - Distance
     - Wire
     - Logic
     - Path
   * - 0 to 1
     - port request register (north edge) to bank request register of bank 6 or 7
     - 490 + 55 = 545 um
     - 275 ps
     - bank compare of both ports, held-request select, per-bank mux, 6 levels, 170 ps
     - 445 ps
   * - 1 to 2
     - bank request register to the tag and data macro inputs
     - 150 um
     - 105 ps
     - slot hash, half select, enables, 4 levels, 110 ps, hold buffers 125 ps, SRAM setup 10 ps over a flip-flop's
     - 350 ps
   * - 2 to 3
     - SRAM outputs to the return register at the inner edge
     - 130 um
     - 90 ps
     - SRAM 240 ps, tag compare and valid for the hit flag, 6 levels, 170 ps
     - 500 ps
   * - 3 to 4
     - return register to the row return register
     - 55 + 30 = 85 um
     - 60 ps
     - port select of the two banks, clock gate enable, 2 levels, 55 ps
     - 115 ps
   * - 4 to 5
     - row return register of row 3 to the port response register
     - 490 + 30 = 520 um
     - 260 ps
     - merge of four rows, discard or refusal decision, input select, 6 levels, 170 ps
     - 430 ps

The two long crossings (0 to 1 and 4 to 5) each use about 60% of the stage.
The return register and the row return register split the path from the arrays to the north edge into a short crossing out of the bank and one long crossing of the spine, each within one stage.

.. list-table:: Prefetch loop
   :header-rows: 1

   * - Edges
     - Crossing
     - Distance
     - Wire
     - Logic
     - Path
   * - 2 to 3
     - tag macro to the bank report register
     - 40 um
     - 30 ps
     - SRAM 240 ps, used and prefetch bits, hit, report select, 5 levels, 140 ps
     - 410 ps
   * - 3 to 4
     - bank report register of row 0 or 3 to the spine report register beside the stream engine
     - 215 + 55 = 270 um
     - 135 ps
     - generation compare of each report with each stream (8-bit equality), about 6 levels, 170 ps
     - 585 ps
   * - 4 to 5
     - credit update and eligibility compare, inside the engine
     - 50 um
     - 35 ps
     - per stream, match 8 reports, count, add to credit, compare with distance, 17 levels, 475 ps
     - 510 ps
   * - 5 to 6
     - stream select and address generation, inside the engine
     - 50 um
     - 35 ps
     - two eligible streams to different banks with ``pf_ready``, bus select, 10 levels, 280 ps
     - 315 ps
   * - 6 to 7
     - stream select register to the router register in row 0 or 3
     - 235 + 35 = 270 um
     - 135 ps
     - bank decode, strided-first bus select, 3 levels, 85 ps
     - 220 ps
   * - 7 to 8
     - router register to the bank prefetch queue
     - 80 um
     - 55 ps
     - queue write select, 2 levels, 55 ps
     - 110 ps
   * - 8 to 9
     - queue head to the tag macro address
     - 40 um
     - 30 ps
     - tag port priority, 4 levels, 110 ps, hold buffers 125 ps, SRAM setup 10 ps
     - 275 ps
   * - 9 to 10
     - tag macro to the channel request register at the outer edge
     - 120 um
     - 85 ps
     - SRAM 240 ps, tag compare, drop on a valid slot or in-flight match, demand-first select, 9 levels, 255 ps
     - 580 ps

The generation compare of each report with each stream sits in the crossing stage from the bank report register, because the credit update stage has no room for it.
Each stream's next bank is held in a register ahead of the select, and its next address is added over two cycles in split halves, so the select waits for neither.
The in-flight match for a prefetch lookup starts from the queue head at edge 9, in parallel with the tag read.

The port registers take the remaining part of the period after the outside delay.

.. list-table:: Port stages
   :header-rows: 1

   * - Port
     - Outside delay
     - Inside, input
     - Inside, output
   * - load ports
     - 364 ps
     - 909 - 364 - 27 - 40 = 478 ps
     - 909 - 364 - 27 - 93 = 425 ps
   * - descriptor port
     - 409 ps
     - 433 ps
     - 380 ps
   * - channel ports
     - 318 ps
     - 524 ps
     - 471 ps

Each port register is placed beside its pin, within about 60 um, so that the rest of the stage is left for its logic.
``ldN_rsp_ready`` must reach the load enables of 530 response bits and the discard decision in 478 ps, of which a four-level buffer tree and its wire take about 120 ps.

In-flight table size
--------------------

A bank's in-flight table must hold every prefetch and demand that is on its way through the channel.
The table is sized by the number in flight.

.. list-table::
   :header-rows: 1

   * - Figure
     - Arithmetic
     - Value
   * - sectors in flight at 2 a cycle and a 100-cycle round trip
     - 2 x 100
     - 200
   * - per bank, spread evenly
     - 200 / 8
     - 25
   * - life of a prefetch entry (request register, round trip, fill read and write)
     - 1 + 100 + 2
     - 103 cycles
   * - per bank over that life
     - 2 x 103 / 8
     - 25.75
   * - prefetch entries, ``ENTRIES`` less ``PF_STOP_FREE``
     - 40 - 12
     - 28
   * - rate that 28 prefetch entries a bank sustain
     - 8 x 28 / 103
     - 2.17 sectors a cycle

The demand reserve follows from the time it takes the ports to stop after a bank runs low.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 0
     - demand A is transferred at its load port
   * - 1
     - A is in the bank request register
   * - 2
     - A misses in the arrays
   * - 3
     - A takes an entry, which leaves 8 free
   * - 4
     - the bank's ``evt_reserve_low`` register is set
   * - 5
     - both ports' ``ldN_req_ready`` registers are cleared at the north edge

Transfers at edges 1 to 5 took place with ``ldN_req_ready`` at 1.
They reach the bank request register at edges 2 to 6, or one edge later when held, and a bank takes at most one demand a cycle.
At most 6 more demands (edges 2 to 7) can therefore take entries, one each, whether they miss, wait on a sector in flight or meet a fill.
The reserve of 8 (``DEMAND_STOP_FREE``) covers them with 2 to spare, so at most two register stages may be added between ``evt_reserve_low`` and the ready registers.
Replays are demands too, and a port starts no replay while any bank reports ``evt_reserve_low``, because the 16 requests of the two histories could otherwise all miss in one bank.

The other 4 entries lie between the two stops.
A bank whose prefetches are at their cap of 28 has 12 free and can take 3 demand entries before the ports stall, so prefetches alone never stall the load ports.
In all the table holds 28 + 4 + 8 = 40 entries.

Scan chains
-----------

The top's 48 scan inputs and outputs carry the chains in this order: four for each bank (bank ``b`` on bits ``4b`` to ``4b + 3``), then 15 ``clk`` chains of the spine, then one ``pclk`` chain.
``pclk`` registers are on no ``clk`` chain.
Each chain holds flip-flops of one clock only, and no chain ends on the first stage of a synchronizer.

.. list-table:: Flip-flops (estimate)
   :header-rows: 1

   * - Level
     - Main groups
     - Flip-flops
     - Chains
     - Per chain
   * - ``vpf_bank``, each
     - in-flight table 40 x 76 = 3,040, return register 531, fill intake 521, prefetch queue 8 x 59 = 472, valid and used bits 256, request, channel and report registers 205, control 300
     - 5,325
     - 4
     - about 1,330
   * - spine, ``clk``
     - row return registers 4 x 2 x 530 = 4,240, port response registers 2 x 530 = 1,060, replay histories 2 x 8 x 64 = 1,024, streams 8 x 180 = 1,440, gather 800, prefetch router registers 480, port and descriptor registers 512, counters 384, reports, limits, grants and timers 584
     - 10,524
     - 15
     - about 700
   * - spine, ``pclk``
     - APB registers, hold registers and handshake
     - about 120
     - 1
     - about 120

The spine's chains stay under about 1,100 flip-flops with room for about 4,000 more, which covers ``STREAMS`` up to 16 (4 x 180 = 720).

Synthesis maps every flip-flop onto a ``DFFHQN`` cell, and ``scripts/scan_replace.tcl`` swaps each for the ``SDFH`` cell of the same drive and threshold voltage after the floorplan, with its scan enable on ``scan_en``.
``SDFH`` has only an inverted output, so every chain inverts at each flip-flop.
``scripts/scan_stitch.tcl`` then orders the chains by location after the first global placement.
In a bank the flip-flops are cut into four bands of equal count from south to north, and each band is walked in strips so that its chain starts and ends at the inner edge.
In the spine each clock's flip-flops are cut into columns of equal count, each walked north up its west half and back south down its east half, so that every chain starts and ends at the south edge beside its pins.
No chain ends on the first stage of a synchronizer.

.. list-table:: Chains as stitched
   :header-rows: 1

   * - Level
     - Scan flip-flops
     - Chains
     - Per chain
   * - ``vpf_bank``, each
     - 6,572
     - 4
     - 1,643
   * - spine, ``clk``
     - 12,188
     - 15
     - 812 or 813
   * - spine, ``pclk``
     - 58
     - 1
     - 58

The figures are those of bank run B7 and of a development placement of the top on the RTL of commit 00fd85e.
The bank's four chains are the longest and set the shift time, 1,643 x 10 ns = 16.4 us a load.

Threshold voltage mix
---------------------

At most 25% of the cells of each level are SLVT, so the placed design meets the limit as a whole.
At the measured sizes (section Size) that is about 11,100 of a bank's 44,500 placed cells, and about 115,000 over the whole design.
The stages above with the least margin (0 to 1 and 4 to 5 in the spine, 2 to 3 and 9 to 10 in the bank) are the first to receive them.

Stream engine
-------------

The stream engine holds ``STREAMS`` (8) streams in flip-flops beside the stride history table.
It takes one descriptor every 5 cycles at most, counts the reports of the banks, sends up to two strided prefetches a cycle to different banks, and expands index sectors into gather prefetches.
Every prefetch carries ``pf_seq = {generation, count}``.
Each stream number has an 8-bit generation, cleared by ``rst_n`` and incremented by every descriptor accepted on that number, and ``count`` is the number of prefetches that the descriptor has issued before this one.

Descriptor intake
^^^^^^^^^^^^^^^^^

Cycles are counted from the descriptor's transfer.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 1
     - the stream on the number ends and its generation moves on; the stride history table is read at the descriptor's index
   * - 2
     - table data, or the live record of the ended stream, registered; two partial products of the byte span of a sector walk, ``(length - 1) x |stride|``; continuation limit
   * - 3
     - the ended stream's record is written to the table; sector count; key compare; continuation test in carry-save form; recorded distance limited to ``DIST_MIN`` and ``DIST_MAX``
   * - 4
     - start register
   * - 5
     - the new stream starts with its distance

The stop of the old stream is decoded from ``desc_data`` at the transfer and registered, so the streams, the select and the gather expander see it in cycle 1 straight from a flip-flop.
The descriptor's fields are loaded at every edge at which ``desc_ready`` is 1 and hold while it is 0, which keeps ``desc_valid`` off their load enables.
They are read only until the new stream takes them at the start, which is the first edge at which they can be loaded again.

A strided stream with ``|stride|`` of 64 or more issues ``length`` prefetches, and one with a smaller stride issues one for each sector from the first element's to the last element's.
A descriptor with ``length`` 0 ends the stream on its number and starts none.

Credit and select
^^^^^^^^^^^^^^^^^

A report counts for stream ``s`` when ``s`` is a strided stream that is reporting and the report's generation equals the current generation of ``s``.
A strided stream reports from its start until the next descriptor on its number, so the reports of its last prefetches still arrive after it has issued them all.
The compare is made for every report and stream at edge 4, and the match bits are registered.

At edge 5 each stream counts its matching reports with a carry-save tree (8 bits to 4) and takes ``outstanding + issued - returned``, which saturates at 0.
The stream is eligible while that value is below its distance and it has prefetches left.
So that the count does not lie on the compare's path, the compare is made as ``returned > outstanding + issued - distance``, with the right-hand side formed from registers beside the count.
A second flag gives the same answer for a stream that is in the select register, judged at its following sector.
The distance changes by the number of late reports less the number of unused reports of one update, one cycle later, within ``DIST_MIN`` and ``DIST_MAX``.
Because the compare sees the old distance in the cycle of the reports and in the next one, a stream with an unused report is not eligible in either cycle, so it never issues beyond its shortened distance.

At edge 6 the select register takes two eligible streams, the second in a bank other than the first's, each only if it samples its bank's ``pf_ready`` at 1.
The first eligible stream of each bank is found before ``pf_ready`` is known, so ``pf_ready`` only gates these leaders, and the two picks are the first two ready leaders.
The bank of each stream's following sector is held in a register beside its address, so the select does not wait for the address add.
Streams that had a used report in the update at edge 5 are taken first, round robin among them, then the others, round robin.
The picked streams' registers are placed on two buses, which carry each prefetch's address, stream and sequence number to the router.
A picked stream takes its next address, count and remaining count at edge 7.
Its next address is added in two halves, so that no cycle holds a 48-bit carry chain: the low 24 bits are added with the step (the stride, or 64 toward the stride for a sector walk), and their carry is added to the high 24 bits in the following cycle.
A bus adds a carry that is still pending to the high half of the address that it carries.

At edge 7 each bank's router register takes the strided prefetch for its bank, or else, when that bank's ``pf_ready`` is 1, the head of its 2-entry gather queue.

Gather expansion
^^^^^^^^^^^^^^^^

An index sector of an active gather stream is loaded into one 512-bit capture register, port 0 first, at the edge of its response transfer, and an ordinary index sector does not compete for it.
Whether the stream is an active gather stream at the next edge is read from the streams' registers and from the lookup of the cycle, so a stream that starts at that edge competes, and one whose last indices that lookup takes does not.
A stream that a descriptor ends at that edge still competes, and its sector is discarded with the stream.
The transfer enables only the register's clock gate and selects the port, and the gate opens for any index sector while the register is free, which keeps the stream lookup off its enable.
The stream number and valid bits are registered, and in the next cycle the stream's state gives the number of indices taken, ``min(16, remaining)``.
The remaining count left is formed directly as ``max(remaining - 16, 0)``, or ``max(remaining - 32, 0)`` for a second index sector of one stream in one cycle.
An index sector for an active gather stream that finds the capture register busy, and the second of two in one cycle, is dropped and counted once, and its stream still takes its indices.
Its count pulse is registered, so it reaches the counters one cycle after the lookup.

The capture register is then read in groups of four indices, in order, by a 2-bit group counter, and each index is shifted by the element size into the offset stage.
From the offset stage the low 24 bits of each offset are added to the base, and lanes whose offsets, each plus the base's byte offset, agree above bit 5 are treated as one sector.
The issue stage registers the sums with their carries and the offsets' high bits and adds the base's high half.
It sends the first remaining sector of each bank to that bank's gather queue and keeps the others for the next cycle, and the stages behind it wait meanwhile.
A gather prefetch carries its stream's generation and a count of 0, and the reports of gather streams change no credit or distance.
A descriptor on the number of a gather stream discards the index sector and the group that it is expanding.

Stride history table
^^^^^^^^^^^^^^^^^^^^

The table has 128 entries in two ``fakeram7_128x64`` macros that share one address.
The key is the stream number and the 32-bit stride, and the index is ``{stream, 3'b000} ^ stride[6:0] ^ stride[13:7] ^ stride[20:14] ^ stride[27:21] ^ stride[31:28]``.
A stream's record is written when the next descriptor takes its number, and if that descriptor has the same stride its live state stands in for the table entry that the read returned.
After ``rst_n`` the table is cleared one entry a cycle while no descriptor needs its port, and an entry not yet cleared reads as empty.

.. list-table::
   :header-rows: 1

   * - Macro
     - Bits
     - Field
   * - address
     - 47:0
     - byte address after the stream's last prefetch
   * - address
     - 51:48
     - stream number
   * - address
     - 63
     - valid
   * - stride
     - 31:0
     - stride
   * - stride
     - 33:32
     - confidence, the number of continuations in a row, up to 3
   * - stride
     - 41:34
     - distance

A descriptor continues a record when the key matches and its base lies at the recorded address or less than one element before it, in the stream's direction (``|stride|`` of 64 or more), or in the recorded sector or the sector before it (smaller strides).
It then starts at the recorded distance, limited to ``DIST_MIN`` and ``DIST_MAX``.

Limits
^^^^^^

.. list-table::
   :header-rows: 1

   * - Limit
     - Value
   * - prefetches of one strided descriptor
     - 65,535
   * - indices taken from one index sector
     - 16
   * - gather prefetches a cycle
     - one a bank, at most four
   * - index sectors being expanded
     - one

A report from a descriptor that lies exactly a multiple of 256 descriptors back on the same stream number carries the current generation and is counted.

Protocol models
---------------

The ordering and replay rules of the bank are checked with two Murphi models in ``model/``, run by ``make model`` with rumur (the verifier is compiled with ``-O2 -mcx16`` and runs on 4 threads), outside CI.
A run fails on an error, on an unreached coverage point, or after 5 minutes.
The figures below are from the last run of ``make model`` on this design, and each run also takes about 40 s to compile.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
     - States
     - Time
   * - ``vpf_messages``
     - demand, miss-return grant and acknowledge, prefetch, fill, report and channel request as messages between the spine, one bank and its channel
     - 12,323,473
     - 164 s
   * - ``vpf_messages_liveness``
     - the same with demands only, checking that every demand is answered
     - 2,476
     - under 1 s
   * - ``vpf_bank_pipeline``
     - the bank cycle by cycle (edges 1 to 5 and the fill path) with its tag, valid, used and in-flight tables, prefetches to sectors 0 and 1
     - 2,007,799
     - 67 s
   * - ``vpf_bank_pipeline_liveness``
     - the same with prefetches to one sector, checking that every demand is answered
     - 428,398
     - 45 s
   * - ``vpf_bank_pipeline_overdue``
     - the same with the overdue inputs, checking that an overdue miss response is never refused and an overdue fill is written by the edge after its window
     - 1,213,488
     - 57 s

Both models use the smallest size at which requests collide: 3 sector addresses on 2 direct-mapped slots (sectors 0 and 2 share slot 0), 3 in-flight entries with prefetches stopped at 1 free, one load port with 2 outstanding tags, a report queue of one entry and one stream with 2 sequence values.
The channel answers in any order and at any time, and idle fields are undefined.
A run of the pipeline model with prefetches to all three sectors found no error in about 7 million states but did not finish within the limit, so the make target leaves it out.

The models check that a sector has at most one channel request and is never both in flight and in a slot, that every waiter has a requester, that a response-pending sector stays in its slot with its own data, that every outstanding demand has exactly one holder and every response carries its sector, that every prefetch is reported exactly once, that the old tag word held by a fill still matches its slot at the write, and that an acknowledge arrives only for an entry whose response is on its way.
Liveness is checked as reachability of a state with no demand outstanding, which rules out deadlock and livelock traps but not starvation under an unfair schedule.
Starvation is covered for the overdue rules by the overdue run.

Left out of the models:

* the second load port, bank collisions, held requests and the edge-0 register (the first cycle of the overdue-fill window is an arbitrary cycle)
* channel request flow control and ``chN_qlevel``, and with them the promotion of a merged prefetch to a demand request
* ``pf_ready`` latency, the depth of the replay history, resets, gather queues and more than one bank
* stale fills in the pipeline model, and bank timing in the message model
* a second fill waiting behind a held one (the RTL starts a fill's old-tag read only after the fill ahead has been written, which an assertion checks)
* the RTL's second lookup for a refused response whose sector was displaced (the model rechecks the slot at the acknowledge)
* overflow of a report queue longer than one entry, and whether ``DEMAND_STOP_FREE`` = 8 is enough with entries held until their acknowledge
* two sectors of one slot displacing each other's pending entries repeatedly, and the RTL's wait of up to 48 cycles with which a fill lets the pending entries of the sector it replaces be answered first (the model's fill never waits for them)

Decisions taken for the models, which the RTL follows:

* On the tag port a demand comes first, then a fill's old-tag read, then a prefetch lookup.
* A fill writes in a cycle whose bank request register holds no demand and no grant, and only while the report queue has room.
* A grant serves any response-pending entry, which is held until its acknowledge.
* A used-bit set and a fill write on one slot at one edge give the fill's value, and a slot filled by a demand has its used bit set.
* The fill's unused test takes the old tag word's prefetch flag and sequence number with the used bit's value at the write, including a hit at the same edge.
* When a fill displaces a sector with pending responses, the lowest-numbered pending entry becomes the sector's requester at demand priority and the others its waiters.

Counterexamples, each of which fails again when its fix is switched off in the model:

C1. A demand that takes the fill bypass leaves the used bit clear.
A prefetch of sector 1 is written at edge 7 with used 0, while the demand that read slot 1 at edge 6 takes the bypass and reports late.
A later hit reports used for the same prefetch.
The bypass demand now sets the used bit.

C2. The used bit was sampled at edge 2.
Demands A and B for a sector just prefetched enter at edges 6 and 7, A sets used at edge 8 while B has sampled 0, and both report used.
The used bit is now read at edge 3 with the tag compare, including the set made by the lookup one edge ahead.

C3. A fill into slot 0, which holds a prefetched and unused sector 2, writes at edge 10 while a demand hit on sector 2 resolves at the same edge.
The hit reports used and the fill reports unused.
The fill's unused test now uses the next value of the used bit.

C4. Reports alias across descriptors on one stream number.
A dropped report of an earlier descriptor arrives after the counter has come round and is counted by the new descriptor.
The outstanding count now saturates at zero, and the stream engine's 8-bit generations leave the limit given in the section Stream engine.

C5. A refused miss response returned to response-pending for a sector that had left its slot.
The slot was read at the grant, and a fill displaced the sector before the refusal arrived, so the next grant would have sent the new sector's data.
On a refusal the bank now looks the sector up again: the entry is pending if the sector is still in its slot, a waiter if the sector has a requester, and the requester again otherwise.

C6. The grant for an overdue miss response could be refused.
Earlier responses for its port, still on their way, reached the port response register first while ``ldN_rsp_ready`` was low, the response met a full register, and its count restarted.
The spine now first holds that port's ``req_ready`` low until none of its responses is on the way and its response register is empty, and only then opens the two-cycle window.

The report queue's rule was worked out by hand: each edge can add a dropped report from the lookup and an unused report from a fill while a demand report takes ``evt_*``.
The bank counts the queue's room for the reports that each started fill and lookup can still add, holds a fill or a lookup that could overflow it, and asserts that it never overflows.
The room that a fill reads is registered a cycle ahead from the pushes that can still happen, so it is never more than the exact room.

Size
----

The requirements give about 196,000 placed cells for the whole design, about 22,000 in each bank partition and 20,000 in the spine, and the design misses them.
The limits hold the requirements' figures (``cells`` in signoff/vpf_bank.limits.toml and signoff/vpf_top.limits.toml), and the size check allows 1.5 times that at synthesis.

.. list-table:: Size against the requirements
   :header-rows: 1

   * - Level
     - Required, placed
     - Size check, at synthesis
     - Measured at synthesis
     - Measured placed
   * - ``vpf_bank``, each
     - about 22,000
     - at most 33,000
     - 33,177 (B23)
     - 44,537 (B16)
   * - ``vpf_top``, spine
     - about 20,000
     - at most 30,000
     - 66,878 (T13)
     - 104,130 (T18)
   * - whole design
     - about 196,000
     -
     - 332,294
     - about 460,400 (T18 with B16)

The figures at synthesis leave out buffers and ties, as the size check counts them (a bank's netlist holds 36,028 cells with them).
The whole design placed is 2.3 times the requirement, and each level misses its own figure, so the size of both levels is an open item of sign-off.
The stream count is 8 (``STREAMS``), the least that is accepted, since every larger count adds to the miss.
The outlines were sized on the measured figures at 53% starting utilization, 138.240 x 164.160 um (22,694 um², run B7d) for a bank and a die of 402.624 x 686.880 um (276,555 um², run T7) for the top, and each is a goal on ``die_area_um2`` in the limits.

The table below counts the first synthesis per module (runs B4 and T3, RTL of commit c711f23), with every flip-flop, inverter and buffer that synthesis writes.

.. list-table:: Cells per unit at the first synthesis
   :header-rows: 1

   * - Level and unit
     - Cells
   * - ``vpf_bank``, in-flight table
     - 17,361
   * - ``vpf_bank``, fill intake
     - 5,150
   * - ``vpf_bank``, lookup pipeline and return register
     - 5,022
   * - ``vpf_bank``, channel requests
     - 2,989
   * - ``vpf_bank``, valid and used bits
     - 2,196
   * - ``vpf_bank``, prefetch queue
     - 2,033
   * - ``vpf_bank``, report queue
     - 771
   * - ``vpf_bank`` in all
     - 35,524
   * - ``vpf_top``, stream engine
     - 38,972
   * - ``vpf_top``, four row return units
     - 18,691
   * - ``vpf_top``, two load-port front ends
     - 9,756
   * - ``vpf_top``, two port response units
     - 4,290
   * - ``vpf_top``, counters
     - 2,847
   * - ``vpf_top``, grants, distribution, registers, APB and resets
     - 3,969
   * - ``vpf_top`` in all, banks as macros
     - 78,633

Most of the growth over the first estimate lies in the bank's in-flight table, which carries the waiter entries, the acknowledged miss returns and the re-fetch of displaced sectors, and in the spine's stream engine, with its 24-bit sequence numbers and the gather expander.
Placed counts above synthesis are mostly clock tree, hold and repair buffers.
The final netlists of the routed pair B16 and T18 hold 44,537 cells in each bank and 104,130 at the top level, about 460,400 in all, and 35,857 of the top level's cells are timing repair buffers (T18).
Those buffers are a symptom of the clock balance between the levels, not part of the function, and fewer of them are welcome.
No logic was added to reach a size, and the reduction of the engine and the table without loss of function is open.

RTL freeze
----------

The RTL was frozen at commit 00fd85e, the RTL of placement run T5.
From that commit on, a change to rtl/ needs a reason from a report, a review or a failing test, and the table below gives each one with the line that called for it.
Line and branch coverage of the testbench (at least 90% each, on both levels) is part of CI from the freeze on.

.. list-table:: Changes after freeze
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - f30051c, f3c7898
     - The assertion gates of the bank and stream engine modules wait for a 32-bit mark (``RESET_MARK`` in rtl/vpf_pkg.sv) that a reset writes, in place of a bit set by reset in the bank and an 8-bit pattern in the engine, and check from the cycle after the mark, once the registers that the assertions compare have been loaded after a reset. The gate registers feed only assertions, which synthesis leaves out (the synthesized netlists of runs B7e and T8 hold none of the old gate registers), so the netlists are not affected.
     - The top's first full ``signoff run`` failed gatesim in all 24 runs, from every random start and from all ones, with ``%Error: vpf_bank.sv:638: Assertion failed in vpf_tb.dut.u_u_bank2.demand_finds_entry`` at time 0: the banks are simulated as RTL there, and their gate bit started at 1 while their reset had not yet arrived. With the mark alone, the runs from all ones still failed (``vpf_bank_request.sv:183``, ``hold_while_stalled`` at 1 ns), because the start state's one-cycle reset wrote the mark while the assertion's own history register still held the start state.
   * - ad1980c
     - The assertion helper function of the in-flight table is renamed from ``at_most_one`` to ``single_or_none``, since the bank's function of that name is visible to the table by upward name resolution. Only assertions call it, so the netlists are not affected.
     - ``make lint``: ``%Warning-VARHIDDEN: rtl/vpf_bank_table.sv:434:28: Declaration of signal hides declaration in upper scope: 'at_most_one'``. The lint's other two warnings (``PINCONNECTEMPTY``, output pins left open by name in rtl/vpf_bank_table.sv) are now waived in the lint command, because an output left open by name is intended there.
   * - ae14c09
     - The gather capture register is taken only by an index sector whose stream is a gather stream usable at the next edge (active, or starting at this edge), read from the streams' registers (rtl/vpf_engine_gather.sv, rtl/vpf_stream_engine.sv).
     - The case ``gather_beside_ordinary_index``: an ordinary index sector on port 0 took the register from a gather stream's sector that port 1 transferred at the same edge, which was dropped (``GATHER_DROPPED`` 1 to 4, ``PF_SENT`` 32 against 80 and 96).
   * - 8c80a71
     - The wait count of a bank and port runs only while a response is pending, the port could take it and no grant is on its way, and clears when a response of that bank reaches the port, so a displaced sector keeps its count and an overdue pair its stop (rtl/vpf_top_grant.sv, 74 flip-flops).
     - The case ``misses_displace_each_other``: two sectors of one slot, fetched on a channel of 2 cycles while both ports hit other banks every cycle, displaced each other until neither load was answered (476 cycles against a bound of 128).
   * - e7cf4ce
     - The gather capture register is not taken by an index sector whose stream the lookup of the same cycle ends by taking its last indices (rtl/vpf_engine_gather.sv).
     - The case ``gather_after_stream_end``: an ordinary index sector on port 0, for a stream that had taken its last indices at the edge before, took the register, and a gather stream's sector that port 1 transferred at the same edge was dropped (``GATHER_DROPPED`` 2 against 1, ``PF_SENT`` 16 against 32).
   * - e990cfc
     - A fill waits up to 48 cycles for the miss responses of the sector that it replaces before it writes, and those cycles do not count toward an overdue fill (rtl/vpf_bank_fill.sv, rtl/vpf_bank_table.sv, rtl/vpf_bank.sv, 6 flip-flops per bank).
     - The cases ``slot_sectors_displace`` and ``slot_sectors_busy_ports``: six or more sectors of one slot whose fills came every 2 cycles replaced each other before any miss response was sent, and no load was answered in 6,000 cycles.
   * - c687f2b
     - The gather capture's take is the transfer AND a term of the streams' state, so that ``ldN_rsp_ready`` passes one gate before the capture register's select, as before e7cf4ce (rtl/vpf_engine_gather.sv); the logic is unchanged.
     - T25's tree stage on the RTL of e990cfc: setup -206.2 ps on the flow's estimate at ``u_engine/u_gather/capture_data[131]``, from ``ld0_rsp_ready`` through three gates of the take, since the synthesis maps without ABC in the order the RTL writes.
   * - f06a690
     - The transfer meets the rest of the gather capture's take in a module of its own (rtl/vpf_engine_take.sv), which synthesis keeps as a level of hierarchy, so that ``ldN_rsp_ready`` reaches the capture register's select through one AND2; the logic is unchanged.
     - T26's tree stage on the RTL of c687f2b: setup -242.0 ps on the flow's estimate at ``u_engine/u_gather/capture_data[152]``, from ``ld0_rsp_ready`` through a NAND2, OR3, AO21 and AO31, since the mapping had merged the transfer into the take's other terms.
