Top placement
=============

Runs T1 to T3 took ``vpf_top`` through placement with the eight banks as macros (abstracts of the placed bank, one corner a session), left column MY, channels of 5.76 um between rows and a spine of 115.8 um (die 395.712 x 669.600 um in T3).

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

Not checked in these runs: the clock tree, routing, the M7 to M9 grid against the deck, and flat timing across both levels.

T3, on the RTL of c711f23, followed the stream engine's next-bank register ahead of the select, the split address adds, the intake's start register and the gather count without a variable subtract.
Its worst paths are all inside the stream engine, each a few gates over the stage:

.. code-block:: text

   u_engine/u_router/count_gather_dropped[2]$_SDFF_PN0_/D  874.29  924.72  -50.42 (VIOLATED)
   u_engine/u_intake/key_match$_DFFE_PP_/D                  864.46  906.91  -42.45 (VIOLATED)
   u_engine/u_router/pf_stream[27]$_DFF_P_/D                859.20  888.03  -28.83 (VIOLATED)
   u_engine/u_gather/event_captured[1]$_SDFF_PN0_/D         843.59  869.82  -26.23 (VIOLATED)

The spine holds 78,633 cells at synthesis, of which the stream engine has 38,972, against a planned 40,000 for the whole top level (the size check allows 1.5 times that, buffers and ties aside).
