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
The slot of a sector is ``addr[15:9] ^ addr[22:16]`` and its tag is ``addr[47:16]``.
The hash keeps two arrays 64 KB apart from replacing each other's sectors.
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
   * - 51:36
     - sequence number of that prefetch
   * - 52
     - 1 if a prefetch filled the slot
   * - 63:53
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
     - a miss-return grant: in this cycle no demand is sent to this bank and none to that port, so the bank may send one miss response for that port
   * - ``pf_valid``, ``pf_addr``, ``pf_stream``, ``pf_seq``, ``pf_ready``
     - in, out
     - one prefetch; strided and gather prefetches share the bus
   * - ``ret_valid``, ``ret_port``, ``ret_hit``, ``ret_tag``, ``ret_rid``, ``ret_stream``, ``ret_index``, ``ret_data``
     - out
     - one response; ``ret_hit`` is 1 for a hit and 0 for a miss response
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
   * - ``cfg_bank_id``, ``cfg_pf_enable``, ``cfg_qlevel_limit``
     - in
     - the bank's number (tied at the top) and limits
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
