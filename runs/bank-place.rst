Bank placement
==============

Runs B1 to B6 took ``vpf_bank`` through global and detailed placement on the floorplan of flow/vpf_bank.macros.tcl and flow/vpf_bank.pins.tcl, 4 threads, at each RTL snapshot.

The worst path in every run starts at the tag regfile and ends in the report queue's count, through the hit compare and the report selection:

.. code-block:: text

   Startpoint: u_tags/u_macro (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_report_queue/count[2]$_SDFF_PP0_
   worst slack max -47.9
   worst slack min -15.4
   cells 36424, 4753 um2: LVT 12719, RVT 18212, SLVT 5493 (15.1%)
   CHECK PASS: vpf_bank floorplan, utilization 54.4%, 5 macros

The SRAM's read takes 218 ps before the 10% derate, which leaves about 550 ps for the compare, the used-bit bypass, the report choice and the queue's count.
The miss is in the RTL's logic depth, not in the floorplan, because the tag macro sits beside the inner edge next to the lookup logic.
The fix is to take the report queue's count update off the compare path (decide the queue write from the compare and update the count one cycle later with a bypass on room), which stays open.

Hold at -15.4 ps is before any hold repair; the flow repairs hold after the clock tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - SLVT share
     - WNS
   * - B1
     - 29,046
     - 15.2%
     - -52.7
   * - B2
     - 28,936
     - 17.2%
     - -53.2
   * - B3
     - 36,424
     - 15.1%
     - -47.9
   * - B4
     - 37,123
     - 16.1%
     - -79.9
   * - B5
     - 38,359
     - 16.0%
     - -66.1
   * - B6
     - 37,283
     - 18.2%
     - +18.3

Between B2 and B3 the bank gained acknowledged miss returns and the re-fetch of displaced sectors, which brought it to 28,400 cells at synthesis without buffers and 36,424 placed.
That is above the plan's estimate of 22,000 and below the size limit of 1.5 times 44,000.
Routability-driven global placement diverged (GPL-0305) on a stand-in body and on one RTL snapshot, so it is off (``GPL_ROUTABILITY_DRIVEN = 0``, density 0.55), and congestion at the macro pin edges is to be judged at global route.
Not checked in these runs: the clock tree, routing, and the bank's timing at the fast corner.

B4, on the bank of c711f23 (35,524 cells at synthesis), moved the worst path from the report queue to the in-flight table's free count, again straight after the tag regfile:

.. code-block:: text

   Startpoint: u_tags/u_macro (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_table/free_count[5]$_SDFF_PP1_
   worst slack max -79.9
   tns max -1885.4
   cells 37123, 4821 um2: LVT 12233, RVT 18908, SLVT 5982 (16.1%)

The hit or miss decision, the allocation and the free count share the cycle after the tag read.
The fix that follows moves the free count and the report queue's count one cycle behind the decision, with a bypass for the reserve.

B5, on commit 15a3751, has the cycle after the tag read reduced to the hit or miss decision, with the table, the free count and the report queue's pointers one edge behind.
The tag paths are met, TNS fell from -1,885 ps to -299 ps, and the worst path is now between the report queue and the fill's wait counter:

.. code-block:: text

   Startpoint: u_report_queue/drop_taken$_SDFF_PP0_
   Endpoint: u_fill/wait_count[1]$_SDFF_PP0_
   worst slack max -66.1
   tns max -299.4
   cells 38359, 4955 um2: LVT 12874, RVT 19353, SLVT 6132 (16.0%)

The bank's outline grew with its area to 136.512 x 164.160 um at 53% (11,336 um2 of cells and macros at floorplan).

B6, on commit dc40973, registers the report queue's room that the fill reads one cycle ahead, so the fill's write and wait counter no longer wait for the queue's adder.
Setup is met at placement:

.. code-block:: text

   worst slack max 18.3
   tns max 0.0
   worst slack min -15.7
   cells 37283, 4851 um2: LVT 12612, RVT 17874, SLVT 6797 (18.2%)
   vpf_bank outline: 11243.0 um2 of cells and macros, die 134.784 x 159.840 um

The worst setup path now runs from the table's rejoin register to the prefetch queue's head.
Hold is still -15.7 ps before any hold repair, on the fill's write data into a data macro, and is left to the repair after the clock tree.
The top has not yet been placed on the views of B6.
