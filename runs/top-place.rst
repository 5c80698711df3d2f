Top placement
=============

Runs T1 to T4 took ``vpf_top`` through placement with the eight banks as macros (abstracts of the placed bank, one corner a session), left column MY, channels of 5.76 um between rows and a spine of 115.8 um (die 395.712 x 669.600 um in T3).

T1 missed by 486 ps on a path from the load port's ``ld0_rsp_ready`` input straight into the gather expander's 512-bit capture register in the spine centre:

.. code-block:: text

   Startpoint: ld0_rsp_ready (input port clocked by clk)
   Endpoint: u_engine/u_gather/slot_data[313]$_DFFE_PP_
                         364.0  364.0 v input external delay
   ...
                               1351.5   data arrival time
                               -485.7   slack (VIOLATED)

The response transfer (valid and ready) selected the capture data through a 512-bit multiplexer and fanned out over the spine.
The gather unit was changed so that the transfer only enables a clock gate on one capture register, and every other use of the snoop is registered first.
T2, on the RTL after that change, missed by 204 ps on a path of about 31 logic levels inside the stream engine, from the low half of a stream's next address through the second prefetch pick (``u_engine/u_streams/addr_low`` to ``u_engine/u_select/pick_second``).
Paths across the floorplan were met in T2: demand to bank 7 with 70 ps to spare, bank return data to the row registers with 670 ps, and the load port's response outputs with 53 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Spine cells (T1 placed)
     - SLVT share
     - WNS
     - TNS
   * - T1
     - 112,891 (banks as macros)
     - 22.9%
     - -485.7
     - -474,749
   * - T2
     - 75,114 at synthesis
     - 23.5%
     - -203.9
     - -10,506
   * - T3
     - 78,633 at synthesis, 84,803 placed
     - 21.5%
     - -50.4
     - -194
   * - T4
     - 84,554 placed
     - 21.8%
     - -115.0
     - -5,741
   * - T5
     - 78,335 at synthesis, 83,668 placed
     - 23.7%
     - +1.4
     - 0

Not checked in these runs: the clock tree, routing, the M7 to M9 grid against the deck, and flat timing across both levels.

T3, on the RTL of c711f23, followed the stream engine's next-bank register ahead of the select, the split address adds, the intake's start register and the gather count without a variable subtract.
Its worst paths are all inside the stream engine, each a few gates over the stage:

.. code-block:: text

   u_engine/u_router/count_gather_dropped[2]$_SDFF_PN0_/D  874.29  924.72  -50.42 (VIOLATED)
   u_engine/u_intake/key_match$_DFFE_PP_/D                  864.46  906.91  -42.45 (VIOLATED)
   u_engine/u_router/pf_stream[27]$_DFF_P_/D                859.20  888.03  -28.83 (VIOLATED)
   u_engine/u_gather/event_captured[1]$_SDFF_PN0_/D         843.59  869.82  -26.23 (VIOLATED)

The spine holds 78,633 cells at synthesis, of which the stream engine has 38,972, against a planned 40,000 for the whole top level (the size check allows 1.5 times that, buffers and ties aside).

T4, on commit 15a3751 with the banks of run B5, is worse than T3.
The die grew with the bank to 399.168 x 686.880 um, and the stream engine's changes between the two runs (the history entry registered after its own-record select, the one-step continuation test, the per-bank leaders ahead of ``pf_ready``) opened a new path of about 25 cells from the descriptor intake's phase register through the gather expander into the router's drop counters:

.. code-block:: text

   Startpoint: u_engine/u_intake/phase[0]$_SDFF_PN0_
   Endpoint: u_engine/u_router/count_gather_dropped[4]$_SDFF_PN0_
   u_engine/u_router/count_gather_dropped[4]$_SDFF_PN0_/D   865.80  980.78 -114.98 (VIOLATED)
   u_engine/u_gather/pending[1]$_SDFF_PN0_/D                871.55  953.87  -82.33 (VIOLATED)
   u_engine/u_gather/u_capture_gate/u_icg/ENA               823.07  890.62  -67.55 (VIOLATED)
   u_engine/u_streams/active[5]$_SDFF_PN0_/D                875.10  940.52  -65.42 (VIOLATED)

A descriptor that takes a gather stream's number discards that stream's expander work in the same cycle, and the discard reaches the drop count of every bank.
The fix, which stays open, is to register the discard and let the expander drop the stream's work one cycle later, and to take the capture gate's enable from a register.

T5, on commit c83eecd with the banks of run B5, meets setup at placement.
The end of a stream is now a register set at the descriptor transfer from ``desc_data``, so the gather lookup, the expander's discards and the drop counters start at registers, and the stride history selects its own record by a one-hot copy of the stream number taken at the history read.
A first run on 79580b8 placed at -35.7 ps, every failing path starting at ``desc_valid``, which enabled the 103 descriptor field registers and the new stop decode together.
The field registers now load on ``desc_ready`` alone, because they are read only in the phases after a transfer, in which ready is 0.
The worst endpoints of T5 are the banks' ``ch_req_ready`` pins, and the stream engine's worst has 13.5 ps:

.. code-block:: text

   u_bank6/ch_req_ready (vpf_bank)                                    382.28  380.92    1.36 (MET)
   u_engine/u_streams/active[4]$_SDFF_PN0_/D (DFFHQNx1_ASAP7_75t_L)  874.94  861.40   13.54 (MET)
   u_engine/u_intake/kill[3]$_SDFF_PN0_/D (DFFHQNx1_ASAP7_75t_L)     864.62  843.75   20.87 (MET)

The only change seen at the ports is that ``GATHER_DROPPED`` counts a dropped index sector one cycle later.
The SLVT share rose to 23.7%, 1.3 points below the limit.
Hold (-14.0 ps at the stride history SRAM's write data, with ideal clocks) is left to repair after the clock tree.
