Top scan, clock trunk and routing
=================================

Runs D1 to D3 were development runs of the top's clock trunk and scan on earlier placements, and T6 and T7 took ``vpf_top`` on the RTL of 00fd85e through scan, the clock tree and routing, with NUM_CORES = 6.
The top reads the bank through views written by ``scripts/write_abstract.tcl`` one corner a session, with the bank's own tree propagated and no driving cell on its ports: from B7a's database after its tree, whose outline and pins equal the routed bank's.

Scan
----

The spine's 12,246 flip-flops were swapped for scan flip-flops, and the flip-flops of ``clk`` stitched into 15 chains of 812 to 814 and those of ``pclk`` into one chain of 58; the 32 bank chains pass through the banks' own scan ports.
In D2 the chains ran in bands from south to north, each ending on the west side of its band, so that the northern chains ended up to 650 um from their ``scan_out`` pins at the south edge, and the last flip-flop of chain 46 missed its ``func`` output budget by 194 ps.
From T7 the spine's chains are cut into columns instead (``SCAN_ORDER = columns``), each walked north up one half and back south down the other, so that both ends lie at the south edge.

The bank's timing model carries no arc conditioned on ``scan_en``, so the paths from the top's ``scan_in`` pins at the south edge to the banks' ``scan_in`` pins, up to 600 um away, were timed in ``func`` as if the scan input were data, and failed setup by up to 444 ps.
Outside ``shift`` the constraints now drop the setup check on the banks' scan ports and keep hold.
Inside the bank the scan input reaches only the scan flip-flops' SI pins, which the scan enable, held at 0 in ``func``, leaves unobserved.

Clock trunk
-----------

``scripts/top_clock.tcl`` places the trunk of BUFx12f-class buffers down the spine's centre with a tap in each bank row, routes the trunk on M7 at double width and spacing, and builds the local trees below the taps with ``clock_tree_synthesis -clk_nets``.
``scripts/top_clock_balance.tcl`` then pads each branch, each clock gate's branch on its own, to the latest branch's mean.
Each tap drives both banks' clock pins of its row and that row's ungated spine branch, and each of the 11 clock gates has a branch of its own from the trunk.

.. list-table:: T7 after the tree, slow corner, clock wires estimated on M5 (ps)
   :header-rows: 1

   * - Sinks
     - Arrival
   * - bank clock pins
     - 415.6 to 432.8
   * - spine registers
     - 674.2 to 723.0 (branch means 690.3 to 707.3)

The trunk is routed on M7 at double width, whose resistance is about a third of the M5 figure that the estimate uses, so these arrivals are upper bounds.
With single-width M7 in the estimate the bank pins came to 324 to 329 ps, and BUFx16f or BUFx24 trunk buffers, or a centre buffer driving the four taps, were not faster.
The bank's own tree adds 212 to 312 ps, so the bank pins must arrive by about 283 ps for every flip-flop to lie within 595 ps, and the trunk misses that on both estimates.
The spine is padded to the bank registers' arrival (bank pin plus 275 ps), so the trunk's delay moves spine and banks together and the skew window holds, while the insertion limit does not.

Timing and routing
------------------

Development runs D2 and D3 placed the spine against views of the placed B5 bank, whose clock-to-output already held the unbuffered 1.3 pF clock net, so every path across a bank pin was off by about 200 ps and their boundary figures were not repaired.
From T6 the views come from B7a's database after its tree, with the bank's tree in their arcs.

.. list-table:: T7
   :header-rows: 1

   * - Stage
     - Setup WNS, TNS
     - Hold
     - Other
   * - after the tree and 1,000 repair moves
     - -444 ps, -24.8 ns (banks' scan inputs, before the constraint change above)
     - +9.9 ps, 6,375 hold buffers, most on shift paths
     -
   * - global route
     - -83.7 ps, -6.6 ns over 297 endpoints
     - +10.0 ps after 811 more buffers
     - 0 overflow; M3 47%, M5 33%, M7 17% used; 95,381 cells, 71.1% of the core with the macros, 22.1% SLVT
   * - first detailed routing pass
     -
     -
     - 29,108 violations after 39 minutes, 35 GB

The worst paths at global route are ``u_bank6/slot_valid`` (the miss-return grant from the north edge, with an unbuffered last wire of 214 ps), the demand and grant inputs of banks 6 and 7, the channel inputs ``ch_req_ready``, ``ch_fill_valid`` and ``ch_fill_tag`` into every bank, and the enables of the two response clock gates, whose gated trees take about 100 ps off their paths.

The first detailed routing pass took 35 GB, and a second start from T7's global route, meant to stop after one pass, was stopped at 40% so that the bank's detailed routing would fit in the machine's 47 GB beside it.

Not reached in these runs: a clean detailed route, GDS with the routed bank, timing at each corner after extraction, the insertion and skew after routing, DRC and antennas, and the full ``signoff run``.
The routed bank's LEF must be compared with the one that T7 used before a sign-off on T7 counts.

Detailed routing and first full sign-off (T8)
---------------------------------------------

T8 is T7's global route taken through one detailed routing pass (``DETAILED_ROUTE_END_ITERATION = 0``, 8 threads, 32 minutes, 36 GB), fill, the final report and the GDS, with the routed bank B7e's views and GDS at the finish.
The routed bank's pins equal those of the abstract that T7 was placed and routed with (1,376 pin shapes compared, none differs), so T7's routes land on B7e's pins.
Two earlier starts of the same pass were stopped by the out-of-memory killer at 80 to 90% of the pass, when the bank's sign-off run and a mutant run took the last 10 GB beside the router; the third ran with every other flow and sign-off process marked as the killer's first choice.

.. code-block:: text

       Completing 100% with 29108 violations.
   [INFO DRT-0199]   Number of violations = 39809.

The first full ``signoff run signoff/vpf_top.toml -D build=build/top7`` on T8 (B7e's views, GDS and sign-off at the bank) gave:

.. list-table:: First full sign-off of the top (T8), as far as the run reached
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants, placement, equiv, rtl, crossings, parasitics, corners, macros
     - pass (crossings: 523 crossings, every one listed; mutants 26 of 30 and 14 of 20)
   * - size
     - 66,708 cells in the spine's synthesized netlist against at most 60,000 (1.5 times the planned 40,000)
   * - structure
     - 56 constant outputs (the channel requests' fixed bits, eight copies of the bank's seven) and 76 unread inputs, all bits that the interface fixes or ignores; now listed under ``[[allow]]``
   * - grid
     - the 32 supply pins of the clock trunk's buffers are on no net: ``scripts/top_clock.tcl`` placed them after the floorplan's global connection, which it now repeats
   * - gatesim
     - 0 of 24: the banks, simulated as RTL here, fired their assertions from random and all-one starts; after the assertion gate change (f30051c, f3c7898) a ``--only gatesim`` run on T8's netlists passes 24 of 24
   * - electrical
     - 417 slew violations at SS (worst 439 ps against 320 ps, in the stream engine's router)
   * - slack
     - setup -162.4 ps at SS (``u_bank6/ret_valid`` to the port 1 response gate enable of row 3, 933 of 29,982 endpoints), hold -91.0 ps at FF (``ch5_fill_data`` into bank 5, 4,094 endpoints)

Neither full run ended.
The first stopped at 01:12, when the out-of-memory killer took one of its processes (22.6 GB) while bank run B9's detailed route ran beside it.
The second, started at 02:21 with nothing else heavy on the machine, printed the checks above again, and with the assertion gate change gatesim (24 of 24), structure (7 of 7, with the ``[[allow]]`` entries), power (4 of 4) and mutants passed as well.
Its own process then grew while the routing check traced the layout's shapes (58 MB of shapes, an 84 MB net DEF) to 43 GB resident and 62 GB in all, beyond the machine's 47 GB and a 16 GB swap file added during the run, and was killed at 02:58:

.. code-block:: text

   Out of memory: Killed process 17101 (python3) total-vm:61846364kB, anon-rss:43119688kB

So routing, lvs and record have no result on the top.
The other checks that had not printed were run again by groups with ``--only``, each in its own output folder:

.. list-table:: T8 checks run by groups
   :header-rows: 1

   * - Check
     - Result
   * - levels
     - fails: the bank's run of record (B7e) says FAIL and is older than the assertion gate change in rtl/
   * - ir
     - cannot run: the current of the 16 clock trunk buffers cannot be counted while their supply pins are on no net (the grid check's finding)
   * - power
     - passes again
   * - clocks, sdc, constrained, exceptions
     - no result: their timing audit, which took over an hour in the first run, had not ended when the run was stopped at the landing
   * - drc
     - no result: 126 of the deck's 566 windows over the top's GDS had ended after 20 minutes when the run was stopped at the landing
Whether the routing check needs that much memory on a clean top, or only on T8's 39,809 violations, whose shorts it must trace, is not known; the detailed router's own report stands in for it.

Detailed routing to completion (T9)
-----------------------------------

T9 takes T7's global route again, on the rows floorplan's bank B9, through six detailed routing passes (``DETAILED_ROUTE_END_ITERATION = 5``, 10 threads), fill, the final report and the GDS, with B9's views and GDS.
``scripts/top_grt_reuse.tcl`` first brought T7's database up to date.
It joined the 16 trunk buffers to the supplies, which ``global_connect`` had skipped in T7 because the buffers are dont_touch (``scripts/top_clock.tcl`` now lifts the mark around its own connection).
It also put routing blockages on M1 to M6 over the strip from 0.085 to 1.057 um above each bank's south edge, which B9's abstract marks occupied and T7's copy of the bank abstract did not (the macros of the rows floorplan stand on the bank's south edge).
B9's pins are those of T7's abstract, since only the occupied area differs between the two LEF files (12 lines).

.. code-block:: text

   top_grt_reuse: 16 dont_touch instances connected, 0 supply pins left without a net
   top_grt_reuse: M1 blockage y 0.085 to 1.057 um over each bank

.. list-table:: T9's detailed routing passes
   :header-rows: 1

   * - Pass
     - Violations after it
     - Minutes
   * - 0
     - 39,837
     - 23
   * - 1
     - 7,856
     - 31
   * - 2
     - 6,521
     - 18
   * - 3
     - 378
     - 12
   * - 4
     - 34
     - 2.6
   * - 5
     - 4
     - 0.4

The route took 92 minutes with a peak of 42.7 GB.
The four violations that remain are one M2 spacing and end-of-line conflict between two nets of ``g_row[3].u_row`` at (173.33, 414.56) um, which an ECO on the routed database can clear.
T8 had stopped after pass 0 with nearly the same count (39,809), so the passes after the first, not the bank or the blockages, took the top from T8's state to a routed layout.

Full sign-off of T9
-------------------

The full ``signoff run signoff/vpf_top.toml --record`` on T9 (B9's views, GDS and sign-off at the bank) started at 06:01 and was still in its routing check over 100 minutes later, when the machine it ran on was shut down and every run on it ended.
The checks that had printed by then:

.. list-table:: Full sign-off of the top (T9), as far as the run reached
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, placement, structure, equiv, coverage, crossings, rtl, corners
     - pass
   * - grid
     - 7 of 7: the clock trunk's buffers are on the supplies (``scripts/top_grt_reuse.tcl``)
   * - ir
     - worst static drop 1.45% on VDD and 1.34% on VSS, within the top's 1.5%; the run failed it only because signoff/pending still held the row that T8 had needed, now removed
   * - gatesim
     - 24 of 24
   * - mutants
     - 29 of 30 and 17 of 20 in control; 7, 93, 105 and 109 survive
   * - size
     - 66,708 cells in the spine's synthesized netlist against at most 60,000
   * - electrical
     - 479 pins over the slew limit at SS, worst 438.1 ps against 320 ps (``u_engine/u_router``)
   * - slack
     - setup -138.1 ps in ``func`` at SS (``ld1_rsp_ready`` to the port 1 response gate enable, 891 of 29,982 endpoints, TNS -13.99 ns); hold -43.9 ps at FF (``ch5_fill_data`` into bank 5, 3,085 endpoints) and -15.6 ps at SS (``scan_in[45]`` to a stream router scan input); output setup -6.2 ps
   * - lvs
     - 6 of 7: 25 shorts, VDD to VSS among them, every one on a net of a bank's ports, matching shorts inside B9 (bank 7's ``ret_data[37]`` to ``[197]`` is the top's ``ret_data[3621]`` to ``[3781]``)
   * - drc
     - 3 of 12 rule groups pass; 566 of 2,829 windows hold violations (M4.S.2 263, M4.AUX.3 108, M4.S.1 108, V4.S.1-2-3 92, M5.S.2 58, M6.W.3 26, V5 16, M6.S.2 4, V3.S.2 2), at the banks' edges and inside them
   * - clocks, sdc, constrained, exceptions
     - no result: the timing audit had not ended after the run's 60 minutes; signoff/vpf_top.toml now sets ``patience = 3``, and a run of these four checks alone with it was cut off with the machine
   * - routing, record
     - no result: the run was cut off in the routing check

The LVS trace peaked at 33 GB.
runs/signoff.csv holds the top's figures that this run wrote before it was cut off.
The top's shorts lie on the banks' port nets, so they should go with B9's own routing shorts rather than with the top's four remaining violations.

Top on the bank's tree views (T10)
----------------------------------

T10 started the top from synthesis while B10 routed, on the bank's views written from B10's database after its tree (``make bank-views-cts``: ``scripts/write_abstract.tcl`` with ``ABSTRACT_ODB=4_cts.odb``, the tree's latency propagated on placement parasitics), with ``make vpf_top-grt NUM_CORES=6``.
The views gave the bank at its own ports a worst slack of -730.6 ps for setup and +13.9 ps for hold at the slow corner, and -35.3 ps for hold at the fast corner.
The top's tree stage stopped in hold repair after 22 minutes:

.. code-block:: text

   [INFO RSZ-0046] Found 8646 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 21803 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

T7, on B7a's tree views, had found fewer hold misses and placed 6,375 buffers.
The spine's padded branches came to 687.5 to 745.1 ps, as in T7, so the tree is not the difference; which paths the 8,646 hold misses lie on, and whether the fast view's hold arcs or the placement parasitics caused them, was not looked into.
Until that is known, the top is built on the routed bank's views, as ``make signoff`` does.

Hold at the banks' channel inputs (T11)
---------------------------------------

T11 took the top from synthesis through its tree on views written from B11's global-route database (``make bank-views-grt``), where the bank met setup and hold after repair, with ``NUM_CORES=5``.
Its synthesis ran on B11's placed views, whose netlist does not depend on the bank's timing (synthesis runs without ABC).
The tree stage stopped exactly as T10's had, so the tree views were not the cause:

.. code-block:: text

   vpf_top clock: bank pins 436.0 to 450.6 ps, banks' registers about 717.9 ps, branches delayed to 717.9 ps
   [INFO RSZ-0046] Found 8631 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 21811 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The worst hold endpoints were the banks' ``ch_fill_data`` pins, 4,096 of them.
A second run of the stage without repair timed one at both corners:

.. list-table:: Hold at ``u_bank4/ch_fill_data[498]`` from port ``ch4_fill_data[498]`` (T11, placement parasitics)
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - input delay reference (a spine register's clock pin at the mean arrival)
     - 627.6 ps
     - 424.3 ps
   * - clock at the bank's pin
     - 449.5 ps
     - 335.1 ps
   * - hold arc of the bank's view
     - 167.6 ps
     - 186.4 ps
   * - slack
     - +25.3 ps
     - -92.8 ps

The branches are padded to the banks' registers at the slow corner only.
At the fast corner the spine register's clock, behind its padding chain of ``BUFx2`` cells, falls to 0.68 of its slow arrival, while the bank's pin, at the end of a trunk whose delay is mostly wire, keeps 0.75 of it, and the fast view's hold arc is larger than the slow view's.
Every spine register and every input referred to them is then about 90 ps early against the banks' registers, and each of the 4,096 fill data bits needs about five buffers.
T9's views had counted the input driving cell into every arc, which hid about 25 ps of this, and T9 still failed hold on the same pins by 43.9 ps after routing.
Balancing the branches at both corners needs the bank's fast-corner insertion in ``scripts/top_clock_balance.tcl`` beside ``BANK_CLOCK_LATENCY``; why the fast view's hold arc exceeds the slow one's was not looked into.

Why the fast view's hold arc was longer, and the top's own tree (T12, T13)
--------------------------------------------------------------------------

The fast view's longer hold arc came from the bank's tree: single BUFx24 stages drove nets of 80 to 110 um, whose wire delay the corners do not scale (B15 in bank-floorplan.rst).
With a tree buffer every 30 um in the bank (B15), the bank's flip-flops arrive at the fast corner at 0.67 of their slow insertion, and the fast view's hold arc at ``ch_fill_data[502]`` is 194.4 ps against the bank's fast mean insertion of 207.4 ps.

T12 took T11's placement (its netlist and placement do not depend on the bank's timing) through the tree on views of B15's global-route database, with ``BANK_CLOCK_LATENCY`` at B15's 308 ps.
Its setup repair stood at -168.6 ps on 1,022 endpoints after 500 moves, and its hold repair had found 8,886 endpoints and placed 11,649 buffers at -77.2 ps when it was stopped, on the way to T11's limit.
A second run of the stage with the balance but without repair, read in a session of its own with the flow's M5 clock wire estimate, sorted the hold misses by endpoint:

.. list-table:: Hold misses before repair, both corners (placement parasitics)
   :header-rows: 1

   * - Endpoints
     - T12 count
     - T12 worst
     - T13 count
     - T13 worst
   * - scan inputs of spine flip-flops
     - 2,637
     - -96.2 ps
     - 729
     - -121.9 ps
   * - data inputs of spine flip-flops
     - 842
     - -67.5 ps
     - 613
     - -79.7 ps
   * - bank input pins from the top's ports
     - 4,145
     - -90.5 ps
     - 4,113
     - -64.0 ps
   * - SRAM and other pins
     - 59
     - -38.7 ps
     - 63
     - -51.4 ps

Three causes showed in T12's paths:

- ``scripts/top_clock.tcl`` set ``CTS_ARGS`` to its own nets alone, so the tree builder took its default clusters and LVT BUFx24 below the branches, and single leaf stages took 175 to 206 ps of wire (``clkbuf_leaf_100_clock_spine0``), which set spine flip-flops of one module 150 ps apart (``u_grant/flight_q[4]`` to ``[5]``);
- the spine's chains were stitched by location before the tree, so 2,637 shift paths crossed between leaves and branches;
- the branches' delay chains were LVT ``BUFx2``, which fall to 0.48 of their slow delay at the fast corner against the banks' 0.67, so the spine's registers, and the inputs referred to them, are early at the fast corner.

T13 passes the level's ``CTS_BUF_LIST`` (SLVT BUFx24), cluster size and diameter (16 within 20 um) and ``CTS_BUF_DISTANCE`` (30 um) to the tree builder, as the bank does, pads the branches with SLVT ``BUFx2``, and orders the spine's 16 chains by clock leaf after the balance (``scripts/scan_restitch.tcl``, as in the bank: 1,907 leaf hops against 6,775 before).
``-repair_clock_nets`` stays off at the top, since it would buffer the trunk's nets, which are dont_touch:

.. code-block:: text

   [WARNING ODB-1202] InsertBufferBeforeLoads: Target net 'clock_centre' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net clock_centre

The shift paths fell to a quarter; the rest stands.
At the fast corner the bank inputs are still 64 ps short: the spine's reference register arrives at 461.1 ps and the bank's pin at 335.0 ps, whose hold arc of 194.4 ps puts the bank's registers near 537 ps, while at the slow corner both sides stand near 751 ps.
The spine's side (trunk, delay chain, gate and tree) falls to 0.61 of its slow arrival at the fast corner, the bank's side (trunk, 37 ps of wire from its tap, and its own tree) to 0.72.
Balancing at both corners needs the branches measured at the fast corner too; it is not written.

T13's tree stage with its repair (4 threads) then set setup to -161.0 ps on 1,005 endpoints (the same ``ld1_rsp_ready`` path to the port 1 response gate as T9's, whose enable meets a clock gate about 236 ps ahead of the registers' mean) and found 6,383 hold endpoints, and stopped at the resizer's limit, with the hold TNS down from -200.0 to -2.9 ns:

.. code-block:: text

   [INFO RSZ-0046] Found 6383 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -121.877 | -199994.594 | g_row[0].u_row/row_entry[5]$_DFF_P_/SI
    final |       0 |   21739 |            0 |    +0.8% | -85.616 | -2892.832 | g_row[0].u_row/row_entry[5]$_DFF_P_/SI
   [ERROR RSZ-0060] Max buffer count reached.

The limit is the resizer's default of 20% of the instances; ``TOP_HOLD_BUFFER_PERCENT`` (30) now sets it for the tree stage's hold repair, and T13 runs again from its placement.

Run again from its placement with the limit at 30%, T13's tree stage ended in 31 minutes (4 threads, 3.0 GB):

.. code-block:: text

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 23607 hold buffers.
   tns max -2111.20
   wns max -135.99
   worst slack min -85.08

This is the first top to pass its tree stage on views of a bank with its tree.
Hold repair left 535.7 ps of TNS on a few scan inputs of ``g_row[0].u_row`` fed from its port registers (``row_entry[5]/SI``, -85.6 ps), which it did not mend in its last 2,000 moves.
The 23,607 hold buffers add to the top's cell count; 4,113 of the 6,383 endpoints that needed them were bank inputs short only at the fast corner, which a balance at both corners would leave met. How many buffers went to those inputs was not counted.

T13's global-route stage then ran from that tree (4 threads, 1 hour 52 minutes, 5.9 GB): no overflow after its extra iterations, setup repaired to -93.2 ps (125 endpoints left, the port 1 response gate's enable among them) and hold to -1.5 ps (``u_bank3/ch_fill_valid``):

.. code-block:: text

   M7             1576056        224308           14.23%             0 /  0 /  0
   final |      34 |    1131 |      118 |      4 |    84 |    +0.0% |  -93.157 |  -170204.7 |    -2267.8 |    125 | u_engine/u_gather/u_capture_gate/u_icg/ENA
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   final |       0 |       5 |            0 |    +0.1% |  -1.511 |  -1.511 | u_bank3/ch_fill_valid

T13 stops there: its detailed route (T9's took 92 minutes and 43 GB) could not start while B15 routed, and was not started within the session.

Detailed routing of T13 on the routed bank's views
--------------------------------------------------

B15's views were written again from its routed database (``scripts/write_abstract.tcl`` on 6_final.odb, one corner a session, variant ``b15r``).
Their abstract marks the bank occupied on M1 to M6 from 0.031 to 163.139 um, against 1.057 to 163.103 um in the global-route views that T13 was placed and routed on, so the first start of T13's detailed route, on the older abstract, was stopped 17 minutes in.
``scripts/top_grt_reuse.tcl`` now puts blockages over the strips at both edges (it had handled the south edge alone) and brought T13's global route up to date:

.. code-block:: text

   top_grt_reuse: 16 dont_touch instances connected, 0 supply pins left without a net
   top_grt_reuse: M1 blockage y 0.031 to 1.057 um over each bank
   top_grt_reuse: M1 blockage y 163.103 to 163.139 um over each bank
   top_grt_reuse: 96 blockages added

The detailed route then ran with ``DETAILED_ROUTE_END_ITERATION = 7`` on 12 threads, with B15's routed views (``BANK_VIEWS`` at the ``b15r`` folder), and ended clean after seven passes, in 3 hours 42 minutes with a peak of 43.2 GB:

.. list-table:: T13's detailed routing passes
   :header-rows: 1

   * - Pass
     - Violations after it
     - Minutes
   * - 0
     - 43,471
     - 57
   * - 1
     - 8,405
     - 70
   * - 2
     - 7,003
     - 44
   * - 3
     - 395
     - 31
   * - 4
     - 31
     - 7
   * - 5
     - 1
     - 1.3
   * - 6
     - 0
     - 0.1

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   Total wire length = 2216810 um.
   Total number of vias = 1225348.

T9 had taken six passes to 4 violations in 92 minutes on 10 threads; T13 holds 23,607 more hold buffers and took 2.4 times as long.


T13 was then filled, reported and streamed (``do-5_3_fillcell`` to ``do-gds``, with B15's routed views and GDS): 113,490 standard cells besides fillers and taps, of which 45,167 timing repair buffers.
The picture top_route_t13.png shows its final database, banks as abstracts and M7 left out.

Checks on T13 with B15
----------------------

The project checks ran on T13's final netlist and SPEF (``TOP_NETLIST`` and ``TOP_SPEF`` from the flow's final report) and B15's sign-off netlist and parasitics, with the scripts of cff4499:

.. code-block:: text

   flat func SS: setup WNS -221.3 ps TNS -48073.3 ps, hold WNS -103.3 ps TNS -39877.8 ps
   flat func FF: setup WNS 79.9 ps TNS 0.0 ps, hold WNS -84.3 ps TNS -54080.0 ps
   flat shift SS: setup WNS 232.8 ps TNS 0.0 ps, hold WNS -103.3 ps TNS -39877.8 ps
   clk at SS: 64833 sinks, insertion 602.1 to 856.0 ps, spread 253.9 ps
   CHECK FAIL: clk insertion 856.0 ps at u_grant/pending_q[2]$_SDFF_PN0_/CLK exceeds 595 ps
   clk at FF: 64833 sinks, insertion 438.5 to 632.3 ps, spread 193.8 ps
   vpf_top   113490 cells: SLVT 22073 (19.4%), LVT 32276, RVT 59141, other 0
   CHECK PASS: SLVT share within 25% at each level and over the design
   CHECK PASS: scan_en reaches every pclk register within eleven cycles of clk, with 8272.9 ps to spare
   CHECK FAIL: bank 7 request setup slack -221.3 ps
   CHECK FAIL: bank 3 return hold slack -84.3 ps

The scan ports proofs and the bank outline pass.
``make scan-shift`` on T13's and B15's final databases passes through 64,841 flip-flops on 48 chains, and ``make four-state`` on their final netlists passes.
The clock reaches the spine's latest register 254 ps after its earliest, far beyond T9's spread: the paths, and whether the branch padding or the routed trunk caused it, were not read in this session.

T13's full ``signoff run signoff/vpf_top.toml --record`` (``-D build=`` a folder linking T13's final database and GDS and B15's routed views and GDS) printed the lines below before it was stopped, during its DRC, LVS, routing and timing audit checks, so that the landing run of CI had the machine:

.. code-block:: text

   PASS  bench, structure, placement, coverage, equiv, grid, gatesim, crossings, power, rtl, mutants, parasitics, corners, ir
   OPEN  size         fail cells: 66878 cells (at most 60000)
   FAIL  macros       fail lef/vpf_bank: 12 differences from the LEF that the layout was made with
   OPEN  electrical   fail slew/func/SS: 312 pins over; worst u_distribute/place41137/A 0.5708 ns
   OPEN  slack        fail setup/func/SS: -0.18039 ns, u_port1/port_data[27]$_DFFE_PP_/QN to u_bank7/dmd_addr[14]; 1065 of 29982 endpoints
                      fail output_setup/func/SS: -0.048334 ns; hold/func/SS: -0.011679 ns; hold/func/FF: -0.011062 ns

``macros`` fails because T13's database keeps the abstract of B15's global route (occupied from 1.057 um) while the sign-off compares it with the routed abstract (from 0.031 um); the detailed route kept out of the difference through blockages, which stay in the final database (96, six layers and two strips over each bank).

Why the clock reaches T13's spine late (read in the next session)
-----------------------------------------------------------------

A timing session on T13's final database (``vpf_top_slow.spef`` of ``make top-views``, B15's routed slow view, derates off) and a flat session as ``make check-clock-insertion`` builds it (T13's final netlist and SPEF, B15's sign-off netlist and parasitics) traced the clock to the latest spine register and to bank 6's earliest:

.. code-block:: text

   clk (in) 6.7, clock_buffer_root/Y 30.4, clock_buffer_repeater/Y 95.6, clock_buffer_centre/Y 235.1,
   clock_buffer_north/Y 392.3, clock_buffer_tap1/Y 441.7, 9 clock_delay_buffer 604.3, clock_buffer_spine1/Y 622.6, ...
   clock_buffer_south/Y 375.0, clock_buffer_tap3/Y 414.8, u_bank6 tree ... u_bank6/check_half/CLK 649.5 (flat)
   ... clkbuf_4_13_0_clock_spine0/Y 1629.7, wire 76.2 ps at 241.4 ps slew, clkbuf_leaf_120_clock_spine0/A 1705.9,
   u_grant/pending_q[2]/CLK 1751.4 (= 842.4 after the edge at 909.0)

Three causes show:

- The spine's branches are padded to the bank pins' mean plus ``BANK_CLOCK_LATENCY`` (308 ps), which was B15's own tree at global route (260.0 to 345.4 ps, mean 307.7).
  B15's routed tree is faster: from its clock pin to its 6,577 flip-flops 198.2 to 278.9 ps, mean 242.9, at the slow corner with no input slew (208.3 to 289.0, mean 253.8, at 69 ps), alike on the flow's and on sign-off's parasitics; in the flat session bank 6's flip-flops arrive 187 to 268 ps after its tap.
  So the spine stands about 65 ps later than the banks' registers: 710.0 to 856.0 ps against 602.1 to 709.0 (flat, slow corner), and 501.2 to 632.3 against 438.5 to 526.2 at the fast corner.
  This lateness is what fails the request routes' setup (spine to bank) and the return routes' hold (bank to spine) in the latency table.
- The trunk reaches the bank pins at about 415 to 443 ps, against the plan's 270. Its runs from the repeater to the centre and from the centre to the halves take 91 and 101 ps of wire (slews 287 and 322 ps at their ends), while the run of the same length from the root to the repeater takes 30 ps: the routed ``clock_repeated`` holds 164.7 um of M7 and 136.2 um of M6, and ``clock_centre`` 334.2 um of M7 and 184.3 um of M6, where their runs need about 170 and 340 um of M7. Why the detailed router took M6 on these two nets was not read.
- Inside the spine's branch ``clock_spine0`` one stage (``clkbuf_4_13_0_clock_spine0`` to ``clkbuf_leaf_120_clock_spine0``) takes 76 ps of wire at 241 ps slew; the branch spread 739.8 to 835.0 ps already at T13's tree stage.

The first is a figure in the flow and is taken up in T14 below; the second and third are open.

T14: the spine balanced to the routed bank's tree
-------------------------------------------------

``make bank-tree-latency`` (``scripts/bank_tree_latency.tcl``) on B15's routed database and the parasitics of its views:

.. code-block:: text

   bank tree slow, pin slew 0 ps: 6577 flip-flops, 198.2 to 278.9 ps, mean 242.9
   bank tree slow, pin slew 69 ps: 6577 flip-flops, 208.3 to 289.0 ps, mean 253.8

``BANK_CLOCK_LATENCY`` is now 243 ps in place of 308.
T14 took T11's placement (as T12 and T13 did) through the tree stage on B15's routed views (``BANK_VIEWS`` at the variant b15r, 4 threads, 31 minutes, 3.0 GB), with the flows of this commit otherwise as T13's:

.. code-block:: text

   vpf_top clock: bank pins 435.2 to 449.8 ps, banks' registers about 685.1 ps, branches delayed to 685.1 ps
   vpf_top clock: clock_buffer_spine0, 2017 registers, 677.5 to 772.7 ps (mean 691.3) after 6 delay buffers
   vpf_top clock: clock_buffer_spine3, 147 registers, 736.4 to 742.5 ps (mean 739.6) after 12 delay buffers
   [INFO RSZ-0094] Found 896 endpoints with setup violations.
   [INFO RSZ-0046] Found 6050 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -108.114 | -97475.250 | g_row[0].u_row/row_entry[5]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 14888 hold buffers.
   tns max -1624.02
   wns max -134.03
   worst slack min -72.19

.. list-table:: Tree stage, T13 against T14 (estimates after the tree, slow corner for setup)
   :header-rows: 1

   * - Figure
     - T13 (308 ps, global-route views)
     - T14 (243 ps, routed views)
   * - branches delayed to
     - 750.9 ps
     - 685.1 ps
   * - setup endpoints before repair, WNS
     - 1,005, -202.9 ps
     - 896, -206.5 ps
   * - hold endpoints, TNS before repair
     - 6,383, -200.0 ns
     - 6,050, -97.5 ns
   * - hold buffers inserted
     - 23,607
     - 14,888
   * - after repair: setup WNS, TNS; hold WNS
     - -136.0 ps, -2,111 ps; -85.1 ps
     - -134.0 ps, -1,624 ps; -72.2 ps

The worst setup paths are inside the spine (``u_port0/ready_q``, the response gates' enables) and do not move with the balance; the hold TNS before repair halves and 8,719 fewer hold buffers are placed.
The spine's branches still spread from 635.0 to 772.7 ps: ``clock_spine3`` takes 12 delay buffers and lands 55 ps past the target, and ``clock_spine0`` keeps its long leaf stage.
The trunk is unchanged, so the insertion limit of 595 ps stays out of reach: the bank pins at about 440 ps plus the bank's tree put the banks' registers near 685 ps.

T14's global-route stage (4 threads, 58 minutes, 5.9 GB; T13's took 1 hour 52 minutes) ended with no overflow, setup repaired to -52.0 ps on 21 endpoints (T13: -93.2 ps on 125) and hold met (+10.0 ps, 357 buffers; T13: -1.5 ps):

.. code-block:: text

   Total         14149961       3796597           26.83%             0 /  0 /  0
       final |      13 |     378 |       39 |      5 |    76 |    +0.0% |  -51.985 |  -211266.7 |     -627.7 |     21 | u_response1/u_response_gate/u_icg/ENA
       final |       0 |     357 |            0 |    +0.0% |  10.006 |   0.000 | u_bank1/ch_fill_data[439]

T15: the trunk's runs on columns of their own
---------------------------------------------

The detours of T13's trunk were already in its global route: the guides of ``clock_repeated`` and ``clock_centre`` reach x = 143.6 and 141.4 um, 60 um west of the trunk at 201.3 um.
The runs of the trunk overlap in height on that one column: root to centre (680 to 344 um), centre to the halves (174 to 514 um) and each half to its taps (429 to 599 and 88 to 292 um), each at double width and spacing.
``scripts/top_clock.tcl`` now gives each kind of run its own column: the way down on the port's, the centre and the halves' buffers 6 um east of it (the centre lands at 213.2 um, east of the stride history macro), the taps and their branch buffers 6 um west.
T15 took T11's placement through the tree and global routing with that change and T14's settings (4 threads, 31 and 47 minutes, 5.8 GB). Guide extent of the trunk's nets (x range; M6 and M7 guide lengths, um, summed over the router's guide boxes):

.. list-table::
   :header-rows: 1

   * - Net
     - T13
     - T14
     - T15
   * - ``clock_repeated``
     - 143.6 to 213.8; M6 171, M7 181
     - 198.9 to 218.3; M6 40, M7 173
     - 201.8 to 215.5; M6 29, M7 173
   * - ``clock_centre``
     - 141.4 to 213.8; M6 254, M7 365
     - 187.0 to 213.8; M6 64, M7 346
     - 209.8 to 217.2; M6 22, M7 343

T14's guides, on T13's trunk, already detoured less than T13's, so the detour depends on the rest of the route as well; T15's trunk nets keep to their columns.
Timing at T15's tree stage: setup -136.0 ps (TNS -1,302 ps), hold -7.1 ps after 15,099 hold buffers (T14: -72.2 ps after 14,888); at global route no overflow, setup -62.9 ps on 29 endpoints (``u_engine/u_select/priority_mask[6]``) and hold +9.4 ps (226 buffers).
The trunk's delay at global route was not measured: a session that read T15's guides back (``read_guides``) and estimated parasitics from them stopped with a segmentation fault, so the gain shows only after detailed routing, which T14 and T15 have not had.

T13's sign-off DRC (below) also put 50 markers of M6.W.3 and 8 of M7.W.3 (a width that is an even multiple of the minimum) on the trunk's double-width wires; ``scripts/top_clock.tcl`` now gives the trunk three times the minimum width at twice the spacing, after T15's run, so that width has had no run yet.

T13's full sign-off
-------------------

T13's full ``signoff run signoff/vpf_top.toml --record`` ran again from its start (``-D build=`` a folder linking T13's final database and GDS and B15's routed views and GDS, 4 hours 12 minutes, the IR check alone 2,721 s) and ended SIGNOFF FAIL.
Its output folder was lost with the machine before its lines were copied here; the figures below were taken from it in the session that ran it, and those with a number are also in signoff/pending and runs/signoff.csv (16 figures recorded).

- Passed (17): lock, design, bench, placement, structure, coverage, equiv, grid, gatesim, rtl, mutants, parasitics, crossings, corners, power, ir, goals.
- Failed only on pending rows that nothing failed under: routing (6 of 7), sdc (21 of 22), constrained (19 of 20) and exceptions (3 of 4); those rows (T9's, written when the timing audit had not ended) are removed.
- Open: size (66,878 cells in the spine's netlist against 60,000), macros (below), drc (3 of 12 rule groups; 373 markers: M4.S.2 142, M5.S.2 64, V4.S.1-2-3 55, M6.W.3 50, M4.S.1 16, V5.S.1-2-3 16, M4.AUX.3 12, M6.S.2 10, M7.W.3 8), lvs (6 of 7; one short, VDD to VSS to ``ret_data[1258]`` and ``ret_data[1770]``, not traced), slack (setup -180.4 ps, output setup -48.3 ps, hold -11.7 ps at SS and -11.1 ps at FF), clocks (11 of 16; port register skew 92.0 ps at SS against 45.45 ps at ``u_distribute/target1_q[1]``, clock slew 209.4 ps at TT on 3 pins at ``u_distribute/target1_q[3]``), electrical (312 pins over the slew limit) and levels (the bank's run of record is open).

The M6.W.3 and M7.W.3 markers lie on the trunk's double-width wires; three times the minimum width is in the flow from T16.

The abstract swap on T13
------------------------

The full run's database still held the abstract of B15's global route, with the union of the old and new obstructions, since ``dbBox destroy`` leaves a master's obstructions in place.
``make top-abstract-swap`` (``scripts/top_abstract_swap.tcl`` then ``scripts/top_abstract_rebuild.tcl``) wrote T13's final database as DEF, after checking that every strip the routed abstract adds was blocked during routing, and read it back on B15's routed LEF into ``6_final_abs.odb``, checking instance, net and obstruction counts.
``signoff run signoff/vpf_top.toml --only macros`` on that database passed 11 of 12 items; the twelfth asked for the pending row ``vpf_top:macros`` to be removed, since nothing failed under it, and it is removed.
``make top-final`` builds the top on the routed views from synthesis, so ``make signoff`` needs no swap.

The top's views on T13
----------------------

``make top-views`` on T13 (``ABSTRACT_ODB=6_final_abs.odb``, one session a corner, about 7 minutes and at most 2.8 GB each) wrote the slow, fast and typical Liberty (6,169 pins, 4,466 setup arcs and 1,535 clock-to-output arcs each) and SPEF.
Worst slack in each session: slow -180.4 ps setup and -11.7 ps hold, fast +61.2 and -11.1 ps, typical +5.6 and -11.4 ps.
``make top-handoff`` has not run: it starts from ``top-final``, which rebuilds the top.

T16: three times the minimum width
----------------------------------

T16 is T15 with the trunk at three times the minimum width and twice the spacing (the flow of e959be7), from T11's placement on B15's routed views (4 threads).
Its tree stage gave T15's figures; global routing (36 minutes) ended with no overflow, setup -61.5 ps on 26 endpoints (``u_engine/u_select/priority_mask[5]``) and hold +10.1 ps (236 buffers).
The trunk's guides keep their columns: ``clock_repeated`` 201.8 to 213.8 um, ``clock_centre`` 209.8 to 217.2 um.
T16 was the candidate for detailed routing; its database and T11's placement were lost with their machine before that could start, so the next top run starts from synthesis on the committed flow.

T17: the top from synthesis on a clean build folder
---------------------------------------------------

With T11's placement lost with its machine, T17 is the committed flow (5a38fea) from the top's synthesis to global routing, ``make vpf_top-grt NUM_CORES=4`` with ``BANK_VIEWS`` at the views of B16's global route (96 minutes, at most 6.0 GB).
It is the first top since T11 whose placement comes from the current flow.
At the tree stage:

.. code-block:: text

   vpf_top clock: bank pins 432.2 to 457.8 ps, banks' registers about 686.8 ps, branches delayed to 686.8 ps
   [INFO RSZ-0094] Found 1044 endpoints with setup violations.
   [INFO RSZ-0046] Found 6038 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 26909 hold buffers.
   wns max -222.28
   worst slack min -41.44

Global routing (1 hour 2 minutes) left nothing over; repair ended at setup -90.7 ps on 27 endpoints (``u_engine/u_select/priority_mask[6]``) and hold -23.0 ps on ``u_bank1/ch_fill_valid`` (TNS -47.0 ps):

.. code-block:: text

   Total         14149977       3816554           26.97%             0 /  0 /  0
       final |       8 |     239 |       28 |      0 |    47 |    +0.0% |  -90.664 |  -209580.5 |    -1529.8 |     27 | u_engine/u_select/priority_mask\[6\]$_SDFFE_PN0P_/D
       final |       0 |       0 |            0 |    +0.1% | -23.024 | -46.969 | u_bank1/ch_fill_valid

The hold misses at the banks' inputs follow from the views: ``BANK_CLOCK_LATENCY`` (243 ps) is the routed bank's tree, while the views of the global route carry the tree as the global route estimated it (B15: mean 307.7 ps), so each bank captures about 65 ps later than the spine's balance assumes.
T17 is the flow's state on the wrong views, kept as a record; its placement is what T18 takes.

T18: T17's placement on the routed bank's views
-----------------------------------------------

T18 takes T17's placement through the tree stage and global routing on B16's routed views (``FLOW_VARIANT=t18``, 8 threads), as ``make signoff`` would build the top.
Its tree stage (11 minutes, 3.0 GB) inserted 15,083 hold buffers against T17's 26,909 and left hold at -6.7 ps, in line with T16's 15,099 and -7.1 ps on T11's placement:

.. code-block:: text

   vpf_top clock: bank pins 431.5 to 457.0 ps, banks' registers about 686.0 ps, branches delayed to 686.0 ps
   [INFO RSZ-0094] Found 986 endpoints with setup violations.
   [INFO RSZ-0046] Found 5853 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 15083 hold buffers.
   tns max -571.38
   wns max -163.79
   worst slack min -6.70

Global routing (8 threads, 23 minutes, 5.7 GB) left nothing over; repair ended at setup -49.1 ps on 18 endpoints (TNS -235 ps) and hold -8.6 ps at ``u_bank3/ch_req_ready`` (TNS -16.0 ps) after 415 hold buffers:

.. code-block:: text

   Total         14149977       3804685           26.89%             0 /  0 /  0
       final |       5 |     449 |       37 |      1 |    58 |    +0.0% |  -49.057 |  -209681.0 |     -235.2 |     18 | u_engine/u_gather/u_capture_gate/u_icg/ENA
       final |       0 |     415 |            0 |    +0.0% |  -8.602 | -16.030 | u_bank3/ch_req_ready

The trunk's guides keep to their columns, as T15's and T16's did: ``clock_repeated`` from x = 199.5 to 213.8 um (M6 30 um, M7 172 um), ``clock_centre`` from 206.9 to 216.0 um (M6 25 um, M7 343 um).
T18 is the first top with the balance to the routed bank's tree, the trunk's own columns and its triple width to go into detailed routing (``DETAILED_ROUTE_END_ITERATION = 7``, 12 threads).

T18's detailed route ran its eight passes (12 threads, 1 hour 22 minutes, peak 41.7 GB; T13 took 3 hours 42 minutes on the earlier machine) and ended with 4 violations, all at one place on M2 between two nets of row 3:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 38459.
   [INFO DRT-0199]   Number of violations = 7377.
   [INFO DRT-0199]   Number of violations = 6231.
   [INFO DRT-0199]   Number of violations = 412.
   [INFO DRT-0199]   Number of violations = 14.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 4.
   violation type: Lef58SpacingEndOfLine
           srcs: net:net40529 net:g_row\[3\].u_row/net42048
           bbox = (233.2670, 314.6940) - (233.2930, 314.7120) on Layer M2

(the other three are Lef58EolKeepOut at the same box). Fill, the final report and the GDS followed (``do-5_3_fillcell`` to ``do-gds``, 12 minutes, with B16's GDS): 104,130 standard cells besides fillers, taps and macros, of which 35,857 timing repair buffers (T13: 113,490 and 45,167).
The picture top_route_t18.png shows T18's final database.
No ``signoff run`` has read T18; the ECO stage that would clear the four violations has not run on it.

Checks on T18 with B16
----------------------

``make check-clock-insertion`` and ``make check-flat-timing-func-SS`` and ``-func-FF`` ran on T18's final netlist and the SPEF of its final report (``TOP_NETLIST``, ``TOP_SPEF``) and on B16's sign-off netlist and parasitics, with the scripts of this commit:

.. code-block:: text

   clk at FF: 64833 sinks, insertion 324.4 to 417.4 ps, spread 93.0 ps
   clk at SS: 64833 sinks, insertion 471.3 to 601.7 ps, spread 130.4 ps
   CHECK FAIL: clk insertion 601.7 ps at g_row[1].u_row/g_port[0].data_q[253]$_DFF_P_/CLK exceeds 595 ps
   CHECK FAIL: clk spread 130.4 ps exceeds 100 ps
   flat func SS: setup WNS -119.5 ps TNS -26568.6 ps, hold WNS -14.7 ps TNS -338.6 ps
   flat func FF: setup WNS 92.6 ps TNS 0.0 ps, hold WNS -36.4 ps TNS -2713.4 ps

Against T13 with B15 (602.1 to 856.0 ps, spread 253.9 ps at SS; setup -221.3 ps, hold -103.3 ps at SS and -84.3 ps at FF), the balance to the routed bank's tree and the trunk's own columns take 254 ps off the latest register and half the spread; the latest register is 6.7 ps past the limit of 595 ps and the spread 30.4 ps past 100 ps.
The worst setup paths are the request routes into bank 7 (``u_bank7/demand_key[4]``, -119.5 ps).
The shift mode, the latency table, the scan checks and the trunk's own delay to the bank pins were not run on T18.

``signoff run signoff/vpf_top.toml --only lvs`` on T18 (``-D build=`` a folder linking T18's final database and GDS and B16's views and GDS, 12 minutes) found the same single short as on T13, although T18's placement and routing are new:

.. code-block:: text

   OPEN  lvs          6 of 7 items passed, 746 s
           fail shorts: 1 shorts: VDD to VSS to ret_data[1258] to ret_data[1770]

``ret_data[1258]`` and ``ret_data[1770]`` are bit 234 of the return data of banks 2 and 3, and B16's own routing check lists ``Short/M3: VDD and ret_data[234] at 1.528 75.870 um``, at the bank's pin edge, among the bank's unfinished detailed-route violations; so the top's short comes from the bank's GDS, which the top's LVS traces to its pins.
