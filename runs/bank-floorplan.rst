Bank floorplan rework
=====================

Runs B8a to B8f placed ``vpf_bank`` again from B7d's synthesized netlist, with the die (138.240 x 164.160 um), the pin plan and the RTL unchanged, and only the macro placement or the placement density changed.
Each placement was judged by a global route of the placed database alone (``scripts/grt_trial.tcl``, 10 congestion iterations with ``-allow_congestion``), once with 10% derating on every layer from M2 to M6 and once with the platform's 25%.
B8a, B8c and B8e then went through the clock tree and the flow's own global-route stage, with NUM_CORES = 4.

Cause
-----

B7d stacked the two macros of each 256-bit data half in one column (``g_data[0]`` over ``g_data[2]`` in the inner column, ``g_data[1]`` over ``g_data[3]`` in the outer one).
Those two macros share every ``wd_in`` net (``fill_data[256*(macro%2) +: 256]``) and their ``rd_out`` bits are the two inputs of the depth-half select in front of the return register (``check_half ? {array_data[3], array_data[2]} : {array_data[1], array_data[0]}``).
Both macros have their pins on the channel edge, 48.8 um apart, so 512 nets per column, 1,024 in all, ran vertically through the 18.3 um channel past the gap between the macros.
The channel offers about 880 vertical tracks on M3 and M5 there.
B7d's overflow sat exactly at that gap, on read data, fill data and the macros' hold buffers:

.. code-block:: text

   violation type: Vertical congestion
       srcs: ... net:array_data\[820\] net:array_data\[924\] ... net:fill_data\[182\] net:fill_data\[201\] ...
       comment: capacity:28 usage:29 overflow:1
       bbox = (92.3400, 82.6500) - (92.9100, 83.2200) on Layer -
   violation type: Vertical congestion
       srcs: ... net:array_data\[793\] net:array_data\[797\] ... net:fill_data\[464\] net:g_data\[3\].u_data/net9854
       comment: capacity:6 usage:9 overflow:3
       bbox = (100.3200, 82.6500) - (100.8900, 83.2200) on Layer -

Neither the lower placement density of B7b nor the turned tag macro of B7d touched these nets, which is why only giving the router every M3 and M5 track brought the overflow down.

Fix
---

The macros are now placed in two rows, each holding the two macros that share the fill data and the read select, facing each other across the channel (B8a).
Fill data and read data then cross the channel on the horizontal layers, and only the address, enable and write nets run down it.
The rows were then moved to the south edge of the core (B8c).
Centred, they left the in-flight table (17,300 cells) a strip 47 um wide beside the inner column, over which it spread 125 um tall, and at the platform's 25% derating its vertical overflow collected at both ends of the tag macro (u_table nets, 803 gcells over in B8a).
On the south edge the table takes the band north of the rows (81 by 86 um for the middle 80% of its cells in each direction, against 75 by 126 um), between the demand and prefetch pins at the top of the inner edge and the channel request and fill tag pins at the top of the outer edge.
Last, the upper row was turned back from R180 and MX to MY and R0 (B8e), so that its address and control pins lie at the channel mouth, next to the lookup and fill logic, instead of meeting the lower row's 47 um down the channel, where B8c's worst placed paths ended (``g_data[1].u_data/u_macro/addr_in[2]``, -76.6 ps).
B8e is the floorplan kept (``flow/vpf_bank.macros.tcl``).

.. list-table:: Placement trials (global route of the placed database alone; overflow in gcells, WNS and TNS in ps)
   :header-rows: 1

   * - Run
     - Change
     - Overflow at 10% (M2, M3, M4, M5, M6)
     - M3, M5 used at 10%
     - Wire at 10% (mm)
     - WNS, TNS at 10%
     - Overflow at 25%
     - WNS, TNS after placement
     - Cells, utilization
   * - B7d
     - columns by data half, centred
     - 169 (4, 68, 4, 88, 5)
     - 54.7%, 34.3%
     - 719
     - -169.4, -19,018
     - 8,612
     - +16.9, 0
     - 42,002, 54.6%
   * - B8a
     - rows by data half across the channel
     - 0
     - 48.4%, 27.2%
     - 624
     - -123.4, -2,564
     - 803
     - -29.4, -55
     - 42,096, 54.6%
   * - B8b
     - B8a at a placement density of 0.50
     - 45 (3, 4, 8, 22, 8)
     - 50.0%, 29.1%
     - 660
     - -443.4, -141,128
     - 3,840
     - -24.9, -1,102
     - 42,317, 54.7%
   * - B8c
     - B8a with the rows on the south edge
     - 0
     - 46.9%, 16.1%
     - 558
     - -100.3, -13,077
     - 0
     - -76.6, -2,235
     - 41,430, 54.3%
   * - B8d
     - B8a with 6.48 um between the rows
     - 62 (2, 18, 0, 37, 5)
     - 52.3%, 32.7%
     - 690
     - -206.3, -21,850
     - not run
     - +2.4, 0
     - 42,571, 54.8%
   * - B8e
     - B8c with neither row flipped
     - 0
     - 48.1%, 16.9%
     - 564
     - -94.3, -10,607
     - 0
     - -79.7, -1,555
     - 41,453, 54.3%
   * - B8f
     - B8e with the tag macro in the north band
     - 0
     - 47.3%, 19.2%
     - 574
     - -169.7, -52,431
     - 72
     - -126.2, -21,272
     - 41,639, 54.4%

B8b packed the table tighter and narrowed the channel to 16.4 um, and its global route detoured more.
B8d's wider gap drew table and lookup logic into it, and the gap's west mouth beside the inner column overflowed.
B8f moved the tag macro next to the table, because B8e's worst placed path ran from the demand key registers south to the key select beside the tag macro and back north to ``check_table_match``. Its placement and routed timing were both worse (-126.2 ps placed, 72 gcells over at 25%), so the tag macro stays at the clock pin's height.

.. list-table:: Clock tree and the flow's global route (slow corner, ``func``; hold at the fast corner)
   :header-rows: 1

   * - Figure
     - B7d
     - B8a
     - B8c
     - B8e
   * - setup after the tree's repair
     - -4.3
     - -4.5
     - +0.5
     - +0.7
   * - hold buffers
     - 5,750
     - 8,155
     - 8,365
     - 7,500
   * - overflow at global route
     - 187 (156 on M5)
     - 0
     - 0
     - 0
   * - M3, M5 used
     - 50.7%, 32.9%
     - 46.4%, 23.6%
     - 44.8%, 14.0%
     - 45.4%, 14.7%
   * - wire (mm)
     - 764
     - 669
     - 604
     - 607
   * - setup WNS, TNS (endpoints)
     - -163.7, -14,643 (326)
     - -96.0, -3,155 (107)
     - -47.9, -2,533 (174)
     - -44.5, -4,372 (237)
   * - hold WNS (endpoints)
     - -57.3 (637)
     - -22.7 (109)
     - -9.9 (28)
     - -5.6 (9)
   * - slew and capacitance violations
     - 213, 1
     - 3, 0
     - 11, 0
     - 7, 0
   * - cells, utilization
     - 51,335, 59.1%
     - 52,242, 59.3%
     - 50,862, 58.9%
     - 49,997, 58.6%

The global route of B8e converged after one extra iteration in 16 s, where B7d's ran all 10 in 2 min 18 s and still left 187 gcells over.
It still ran with the 0% derating on M3 and M5 of ``flow/vpf_bank.grt.tcl``. A trial global route of B8e's tree database (hold buffers in place) at the platform's 25% on every layer also left no overflow (M3 56.5%, M5 30.1% used), so the stock derating could be restored, which the flow's own stage has not yet been run with. The same trial on B7d's tree database was stopped after 20 minutes, its router still restarting its iterations.

Open
----

Setup after placement is -79.7 ps on B8e against +16.9 ps on B7d, on a handful of table match and table response paths:

.. code-block:: text

   check_table_match[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  844.97  924.65  -79.68 (VIOLATED)
   check_table_match[8]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  844.65  914.89  -70.24 (VIOLATED)
   ...
        6   14.7  190.8  132.5  132.5 ^ demand_valid$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
        3   10.4  163.6  116.1  401.4 ^ _6737_/Y (AO21x1_ASAP7_75t_R)

Across the six trials it moved between +2.4 and -126.2 ps, with no relation to how they routed, and each worst path was a single-drive gate (``AO21x1``, ``AND3x1``, an ``SDFHx1`` output) on a long net that the placement stage does not resize, since timing is repaired only after the tree.
After that repair B8e stands at +0.7 ps for setup and +6.1 ps for hold, with no failing endpoint.
The hold buffers rose from 5,750 to 7,500 with the same constraints. On B8e's tree database the most hold chains end at scan inputs in the in-flight table (1,811) and at the data macros' ``wd_in`` pins (782), and the cause of the rise was not looked into.
Not run on the new floorplan: detailed routing, repair at global route, extraction and sign-off, and the top on a new abstract (the pins and the outline are unchanged, so the abstract's pins are too).
``doc/floorplan.rst`` (bank section) still describes the stacked columns, the centred pair and the read and fill data crossing the columns on M6 and M5.

Routing the rows floorplan (B9)
-------------------------------

B9 takes B8e's tree database through the flow's global-route stage with repair switched back on (10% derating on every layer, the tree's routing rules kept, ``flow/vpf_bank.grt.tcl``), then two detailed routing passes on 8 threads, fill, the final report and the GDS.
With nothing left over after global routing, the incremental routes after repair ran through, and the stage ended with setup and hold met on global-route parasitics:

.. code-block:: text

   Total          2637482        910519           34.52%             0 /  0 /  0
   [INFO RSZ-0032] Inserted 595 hold buffers.
   [INFO FLW-0009] Clock clk slack 1.034

.. list-table:: B7e and B9, the same netlist on the columns and the rows floorplans
   :header-rows: 1

   * - Figure
     - B7e (columns)
     - B9 (rows)
   * - overflow at global route
     - 187
     - 0
   * - setup, hold at global route
     - -163.7 ps, -57.3 ps (no repair)
     - +1.0 ps, +0.9 ps (repaired)
   * - violations after the first and second detailed passes
     - 75,564, 53,590
     - 36,421, 12,462
   * - setup WNS, TNS after routing (flow's final report, slow corner)
     - -211.0 ps, -40,420 ps
     - -56.7 ps, -6,564 ps
   * - hold WNS after routing (fast corner)
     - -44.1 ps
     - -9.5 ps
   * - slew violations after routing
     - 509
     - 100
   * - cells, utilization
     - 51,335, 59.1%
     - 50,627, 58.8%

B9's detailed passes took 22 and 18 minutes, with a peak of 21.6 GB.
Of the 12,462 violations that remain, 45% are end-of-line keep-outs and 38% lie on M2.
They collect in the north band over the in-flight table (x 40 to 80 um, y 100 to 140 um, about 4,900), in the strip beside the inner edge (x 20 to 40 um, about 3,200) and in the channel beside the lower row (x 80 to 100 um, y 20 to 40 um, about 1,100), so the band that holds the table is where routing must be eased next.

The full ``signoff run signoff/vpf_bank.toml`` on B9 (with the testbench cases that catch 29 of the 30 drawn mutants) passed 20 checks, among them bench, coverage, mutants, gatesim, equiv, rtl, structure, crossings, grid, power and the constraint checks (sdc, constrained, exceptions, corners, parasitics):

.. code-block:: text

   SIGNOFF FAIL vpf_bank (not signed off): 20 passed; failed: record; open: routing, ir, drc, lvs, slack, clocks,
   electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table:: Full sign-off of the bank, B7e and B9
   :header-rows: 1

   * - Check
     - B7e (columns)
     - B9 (rows)
   * - setup, hold (extracted, worst corner)
     - -211.0 ps, -51.2 ps
     - -56.7 ps (285 endpoints), -6.5 ps (4 endpoints)
   * - clocks
     - port skew 57.6 ps, clock slew 220 ps on 65 pins
     - clock slew 84.5 ps on 3 pins
   * - slew violations (SS)
     - 509
     - 100
   * - routing shorts, DRC, LVS shorts
     - 14,133, 1,836, 633
     - 2,060, 505, 634
   * - IR drop
     - 1.78%
     - 1.78%, at the tag macro's supply pins
   * - power on the workload
     - 45.3 mW
     - 44.3 mW
   * - wire length
     - 671,838 um
     - 535,027 um

The record check fails because runs/signoff.csv still holds B7e's figures, which stay recorded while the top is assembled with B7e.
The LVS shorts did not fall with the routing violations, and VDD to VSS is among them in both runs.
That short is not on the grid itself. B9's routing markers hold none between VDD and VSS, but 268 shorts of signal wires to a supply (214 to VDD, 54 to VSS), 174 of them on M3, all but two of those at a row edge where the rails' via stacks rise to the straps, and 93 on M4.
The LVS trace's group that holds VDD and VSS holds signal nets as well (``_1234_`` and ``_1257_`` among them), so the supplies meet through shorted signal nets, and the VDD to VSS short should go with the router's remaining shorts, most of them west of x = 100 um.

Rebuild from a clean checkout (B10)
-----------------------------------

B10 is ``make bank-views NUM_CORES=8`` on a new machine, from ec4abc6 with an empty build folder, since B9's results were lost with the machine it ran on.
It takes the committed flow from synthesis through detailed routing, with no ``DETAILED_ROUTE_END_ITERATION``, so the router runs its passes until the route is clean or its own limit.
Synthesis to the end of global routing took 35 minutes, and global routing left nothing over and met timing after repair:

.. code-block:: text

   Total          2637324        911327           34.55%             0 /  0 /  0
   [INFO RSZ-0032] Inserted 959 hold buffers.
   [INFO FLW-0009] Clock clk slack 1.242

.. list-table:: B10's detailed routing passes (8 threads, peak 22.2 GB)
   :header-rows: 1

   * - Pass
     - Violations after it
     - Minutes (router's own elapsed time)
   * - 0
     - 36,796
     - 43
   * - 1
     - 12,482
     - 58
   * - 2
     - 11,225
     - 48
   * - 3
     - 3,358
     - 58
   * - 4
     - 2,300
     - 54
   * - 5
     - 1,883
     - 60

Pass 6 stood at 1,835 violations at 70% of its area when the run was stopped at the landing, so B10 has no routed database, views or GDS.
Its first two passes match B9's (36,421 and 12,462); the later passes fell slowly below 2,000, where the top's T9 fell from 378 to 4, and each pass took about as long as the first, so the bank's remaining violations are not the few local conflicts that an ECO clears, and the band over the in-flight table (B9's record above) has to be eased before the bank routes clean.

Padding the in-flight table (B11)
---------------------------------

B11 is a clean rebuild from 4be60d1's flow with a site of padding on each side of every cell in detailed placement (``CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1``), since 45% of B9's remaining violations were end-of-line keep-outs and 38% lay on M2.
Synthesis through the tree took about half an hour on 14 threads, and the tree stage then stopped in legalization after its 7,333 hold buffers:

.. code-block:: text

   [INFO RSZ-0032] Inserted 7333 hold buffers.
   [INFO DPL-0035]  u_fill/intake_data\[338\]$_DFF_P_
   [INFO DPL-0035]  hold12853
   [ERROR DPL-0036] Detailed placement failed.

The 319 cells that found no site were fill data registers and their hold buffers in the channel between the macro columns.
The padding was then given to the table's 17,062 cells alone (``flow/vpf_bank.padding.tcl``, sourced before each detailed placement, since padding is not kept in the database), and B11 ran again from global placement.
It legalized, global routing left nothing over, and the stage ended at +0.1 ps of setup after 636 more hold buffers.
The detailed router (10 threads) made no better start than B10's:

.. list-table:: First two detailed passes, B10 and B11
   :header-rows: 1

   * - Pass
     - B10 (no padding)
     - B11 (table padded)
   * - 0
     - 36,796
     - 36,458 (32 minutes, 19.1 GB)
   * - 1
     - 12,482
     - 12,077 (34 minutes)

B11 was stopped after pass 1, so it has no routed database.
Of the 7,073 hold buffers in its global-route database, 3,373 lie on chains that end at a scan flip-flop's SI pin, 841 at a D pin and 343 at the macros' inputs (the rest end at port buffers and inverters), so about half of the buffers that crowd the bank serve shift paths between flip-flops on different clock leaves.
Ordering each chain by clock leaf after the tree would remove most of them; it has not been tried.

Two global-route trials on B11's tree database (``scripts/grt_trial.tcl``, unrepaired) compared the flow's flat 10% derating with a heavier one on the lowest layers:

.. list-table:: Global-route trials on B11's tree database
   :header-rows: 1

   * - Derating
     - M2 usage
     - M3 usage
     - M4, M5, M6 usage
     - Overflow
     - Setup (estimate)
   * - 10% on every layer
     - 46.1%
     - 50.8%
     - 31.6%, 20.0%, 20.5%
     - 0
     - -270.5 ps
   * - 50% on M2, 35% on M3, 15% above
     - 54.8%
     - 59.3%
     - 44.1%, 33.0%, 32.6%
     - 0
     - -197.9 ps

The heavier derating moved a third of M2's demand (219,032 to 147,288) and a sixth of M3's to the upper layers and still left nothing over.

B12 took the flow of d1620b0 from the floorplan, with the tag macro's grid (below) and that derating in ``flow/vpf_bank.grt.tcl``.
The tree stage placed 7,374 hold buffers, as B11 had, and the first global route again left nothing over.
The repair that follows it went wrong in its incremental routes, which took the table entries' clock nets off their rules to ease congestion in the band over the table:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_table\/g_entry\[6\].entry_clk
       32* | ... |  -30.847 |     -278.3 |    -1499.6 |    184 | u_table/g_entry\[33\].u_entry_gate/u_icg/ENA
      359+ | ... | -468.842 |       -6.7 |  -333292.1 |     74 | u_table/response_onehot\[30\]$_SDFFE_PP0N_/D
     final | ... | -411.579 |     -415.1 |  -269735.8 |    969 | u_table/response_onehot\[47\]$_SDFFE_PP0N_/D

Setup fell from -30.8 ps to -411.6 ps in the middle of the repair, when the rerouted clock nets of the entries went round the band, and the stage was stopped in its hold repair.
The derating went back to 10% on every layer, and B12's tree database (with the new grid) was routed again from global routing.
Easing M2 and M3 needs the table's demand lowered first, for instance by ordering the scan chains by clock leaf, so that the incremental routes keep room for the clock nets.

Supply grid over the tag macro
------------------------------

B9's sign-off put the bank's worst static drop (1.69% on VDD, 1.78% on VSS) at the tag macro's supply pins.
The tag macro is 8.36 um wide and its 44 rails of each supply run east to west on M4, so at the grid's 5.4 um pitch only one M5 strap of each net (x 12.37 um for VDD, 12.18 um for VSS) crossed them and carried the macro's whole current, through 6 and 7 vias up to M6; each data macro has six straps of each net and 54 such vias.
``flow/vpf_bank.pdn.tcl`` now gives the tag macro a grid of its own with M5 straps at 1.08 um, which puts eight straps of each net and 352 vias to its rails there.

Both grids were built on copies of B11's global-route database and analysed with OpenROAD's ``analyze_power_grid``, fed at the 390 M6 source points of each net that ``signoff/vpf_bank.toml`` gives, at 0.7 V, with the platform's layer resistances, 17.2 and 11.8 ohm a via cut, typical Liberty at an activity of 0.1 and the macros' power as sign-off counts it:

.. list-table:: Static drop in the PSM model (B11's placement), not sign-off figures
   :header-rows: 1

   * - Where
     - Old grid
     - Tag macro grid
   * - tag macro, VDD and VSS
     - 2.96%, 3.08%
     - 0.87%, 0.87%
   * - worst in the bank
     - 3.08% (tag macro)
     - 1.73% (tree buffers near x 42.5, y 79.1 um)

The model draws 72 mW against sign-off's 44.3 mW, and its figure at the tag macro is 1.75 times sign-off's, so at sign-off's scale the tag macro would come to about 0.5%, at the bank's share with no margin.
The worst point then moves to a box of 12 by 6.5 um that holds 86 ``BUFx24`` buffers of the table entries' gated clocks (about 2.2 mW, ten times the bank's mean power density), which the grid change does not touch.
The database as stored after global routing also left 27,318 supply pins of tree and repair cells unconnected, since ``global_connect`` runs again only in the final report; the model's figures come from copies with every cell connected.

Scan chains ordered by clock leaf (B13)
---------------------------------------

``scripts/scan_restitch.tcl`` orders each of the bank's four chains by leaf clock net once the tree is built, before the repair in ``flow/vpf_bank.post_cts.tcl``.
The chains keep their flip-flops, their first and last flip-flops and so their port buffers, and each flip-flop keeps the scan tap that fed its old successor, so that fanout buffers that repair had put behind a QN pin stay off the scan path and the inversions of each chain stay as they were.
The leaves are walked nearest first from the chain's first leaf and improved by two-opt, and the flip-flops of a leaf nearest first; the script traces every chain again from its scan input to its scan output and stops on any difference.

B13 took B12's placement (flow of e3e4210, ``FLOW_VARIANT=restitch``) through the tree and global routing on 3 threads:

.. code-block:: text

   scan restitch scan_in[1]: 1643 flip-flops on 259 leaf nets, 258 leaf hops (1203 before), 11977 um of shift wire (6562 before)
   [INFO RSZ-0032] Inserted 5035 hold buffers.

.. list-table:: B12 and B13 from the same placement
   :header-rows: 1

   * - Figure
     - B12 (chains by location)
     - B13 (chains by leaf)
   * - leaf hops in the four chains
     - 4,596
     - 924
   * - shift wire between flip-flops (placement)
     - 25,601 um
     - 38,942 um
   * - hold buffers at the tree
     - 7,374
     - 5,035
   * - hold buffers at global route
     - 746
     - 429
   * - global route demand, overflow
     - 907,288, 0
     - 942,445, 0
   * - setup at the end of the global-route stage
     - +0.2 ps
     - -4.2 ps

A trial on B12's tree database with the hold buffers removed counted 3,159 buffers ending at a scan input with chains by location and 621 with chains by leaf.
The longer shift wire raises global-route demand by 4%, so whether B13 routes better than B12 is open; it has not been detail-routed, and the scan shift simulation has not run on a re-ordered database.

ECO stage on B12's first pass
-----------------------------

``make bank-eco`` (``scripts/eco_route.tcl``) was first run on B12 after one detailed pass (``DETAILED_ROUTE_END_ITERATION=0``, 36,098 violations), with ``ECO_ROUTE_ITERATIONS=0`` and 12 threads, to prove the stage rather than to close the bank.
On parasitics extracted from B12's wires, before any repair, the bank stood at -45.2 ps of setup (48 endpoints, TNS -444.3 ps) and +4.5 ps of hold, worst of the two corners.
Repair resized 36 cells and placed 4 slew buffers and one hold buffer, and its estimate ended at +0.8 ps of setup and +5.3 ps of hold:

.. code-block:: text

   0* |  0 |  0 | 0 | 0 | 0 | +0.0% | -45.201 | -156.2 | -444.3 | 48 | check_table_match\[11\]$_DFF_P_/D
   final |  0 | 36 | 0 | 0 | 0 | +0.0% |  0.794 |    0.0 |    0.0 |  0 | u_table/g_entry\[23\].u_entry_gate/u_icg/EN
   eco: 63 cells new, resized or moved; 160 nets touched, 155 of them lost their wires

Its detailed route stopped after 20 minutes on two pins beside moved cells whose nets the repair had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_table/leader\[47\]$_DFFE_PP_/SI does not have access point
   [ERROR DRT-1231] Pin u_fill/write_data\[70\]$_DFF_P_/D does not have access point

The stage now also takes the wires off every net of the cells within a micron of a changed cell (958 cells, 2,073 nets on B12).
Run again with that, the route stopped at 20% on the same scan input, ``u_table/leader[47]``, so neighbouring wires were not the cause.
The stage's detailed placement had run without the table's padding, which the flow sources before each of its own, and could set a repaired cell against a table cell's pins; the stage now sources ``TABLE_PADDING_TCL`` when the level sets it.
The third run, with the padding, stopped at 20% on the same pin again.
The stage had put the fillers back before its route, where the flow places them after, so it now routes first and places the fillers after.
The fourth run stopped before its route on a Tcl error (``wrong # args``), since the script was rewritten while the run started; the fifth, started at 23:21, passed that point with the same counts (65 cells changed, 958 neighbours, 2,073 nets rewired), and its route stopped at 20% on the same pin, so the fillers were not the cause either.
Why ``u_table/leader[47]``'s scan input has an access point in the flow's route and none in the stage's was not found; the stage has not yet run through on any database.
Until the stage has run through, the ECO is not part of ``make signoff``, and B12's figures after it are not known.


Guides from a second global route at heavier derating (B14)
-----------------------------------------------------------

B14 took B13's global-route database (``FLOW_VARIANT=restitch``) into detailed routing with ``scripts/drt_guide_trial.tcl`` as ``PRE_DETAIL_ROUTE_TCL``: a second, full global route with 50% of M2 and 35% of M3 held back and 10% of M4 to M6, whose routes become the router's guides, with no change to the cells.
That route needed its congestion iterations, left nothing over, and moved wire up from M2 and M3:

.. list-table:: Global route of the same database, B13 (flow, 10% on every layer) and B14 (second route)
   :header-rows: 1

   * - Layer
     - B13 demand
     - B14 demand
   * - M2
     - 225,169
     - 148,679
   * - M3
     - 342,696
     - 280,604
   * - M4
     - 161,088
     - 216,691
   * - M5
     - 115,449
     - 186,285
   * - M6
     - 98,043
     - 144,948

The router's first pass (10 threads, 30.5 minutes, 20.1 GB) left 25,982 violations, against 36,458 for B11 and 36,098 for B12 on the flow's own guides.
The second route's timing, read in a separate session on the same database (``estimate_parasitics -global_routing``), fell from -4.2 to -329.8 ps of setup and from +8.2 to -195.8 ps of hold:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_table\/g_entry\[38\].entry_clk
    1   0.7   53.5  658.9 1260.8 v _7352_/Y (AO22x1_ASAP7_75t_R)
   224.9  408.8 ^ u_table/g_entry[21].entry_prefetch$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

Eight clock nets of the table's entries lost their rules, a data net took 658.9 ps of detour, and a table entry's leaf wire took 224.9 ps, so guides from this route would need the timing repaired after detailed routing.
B14 was stopped in its second pass, since B15's tree (below) changed the database under it. The heavier derating gives the router a better start, but the cost in timing rules it out as it stands; ``scripts/drt_guide_trial.tcl`` stays as a trial and is not part of the flow.

Buffers along the tree's long nets (B15)
----------------------------------------

The top's tree stage on views of B10 and B11 stopped in hold repair (T10, T11 in top-route.rst), with the spine's registers about 90 ps early against the banks' at the fast corner only.
A session on B12's global-route database at each corner alone, with the views' constraints, showed why: the fast view's hold arc at ``ch_fill_data[498]`` holds a leaf stage of the fill intake tree whose delay hardly changes with the corner.

.. code-block:: text

   fast:  100.4  260.6 ^ clkbuf_leaf_29_u_fill/intake_clk/Y (BUFx24_ASAP7_75t_SL)
   slow:  108.5  321.0 ^ clkbuf_leaf_29_u_fill/intake_clk/Y (BUFx24_ASAP7_75t_SL)

The leaf net itself spans 1.5 um; the delay is the wire of the net above it, ``clknet_2_1_0_u_fill/intake_clk``, 94 um across with one BUFx24 driving it.
Thirty of the tree's nets spanned 80 to 113 um (the table entries' gated trees above all, since each entry's 68 flip-flops lie across the table), and on ASAP7's resistive wires their delay is set by the wire, which the corners do not scale, while the top's trunk and branches scale with their buffers.
The tree builder's ``-distance_between_buffers`` puts a buffer every so many microns along its nets; at 30 um a wire's own delay is a few picoseconds beside a BUFx24 stage.

B15 took B13's placement (flow of e3e4210 with ``CTS_BUF_DISTANCE = 30``, ``FLOW_VARIANT=cbd``) through the tree and global routing on 4 threads.
The tree has 755 clock buffers against B13's 835, its stage inserted 5,247 hold buffers (B13: 5,035) and global routing 397 (B13: 429), and the stage ended at +0.4 ps of setup with nothing over.
``scripts/bank_clock_report.tcl`` on both global-route databases (global-route parasitics):

.. list-table:: Insertion to the 6,572 flip-flops, B13 and B15, ps
   :header-rows: 1

   * - Corner
     - B13 mean
     - B13 max
     - B13 spread
     - B15 mean
     - B15 max
     - B15 spread
   * - slow
     - 285.6
     - 528.7
     - 286.9
     - 307.7
     - 345.4
     - 85.4
   * - fast
     - 192.1
     - 429.2
     - 271.2
     - 207.4
     - 240.9
     - 70.5

The mean rose by 22 ps at the slow corner and the latest flip-flop came 183 ps earlier; the fast mean is now 0.67 of the slow one at every sink, as the top's buffers are.
The slowest flip-flop stays above the bank's 300 ps (345.4 ps), and the six SRAM clock pins are at 309.2 to 320.6 ps.
``CTS_BUF_DISTANCE = 30`` is now in ``flow/vpf_bank.mk``, and the top's ``BANK_CLOCK_LATENCY`` follows B15's mean (308 ps).

``make scan-shift SCAN_LEVEL=vpf_bank SCAN_ODB=.../cbd/5_1_grt.odb`` on B15's global-route database, whose chains the tree stage ordered by clock leaf, shifted through all four chains of 1,643 flip-flops:

.. code-block:: text

   INFO 6572 flip-flops on 4 chains, 6572 scan flip-flops in the netlist
   SCAN-SHIFT PASS

B15's detailed routing (``DETAILED_ROUTE_END_ITERATION=3``, 11 threads, 3 hours 35 minutes, peak 23.4 GB) kept pace with B10's, so the tree's extra buffers neither helped nor hurt the router:

.. list-table:: Violations after each detailed pass, B10 and B15
   :header-rows: 1

   * - Pass
     - B10
     - B15
   * - 0
     - 36,796
     - 37,297
   * - 1
     - 12,482
     - 13,525
   * - 2
     - 11,225
     - 12,119
   * - 3
     - 3,358
     - 3,844

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0    143      0     95      0     13      0
   EOL                  0    130      0    132      0     74      0     26      0      4
   Metal Spacing       20     95      0    345      0    101      0     59      0      8
   Short                0    353     36    360      8    144      4     67      3      7
   eolKeepOut           0    573      0    435      0    432      0    135      0     21

The fourth pass took 69 minutes; B15 was stopped there by its setting so that it reaches GDS and a full ``signoff run`` within the session.

B15 was then filled, reported and streamed (``FLOW_VARIANT=cbd``: 5_3_fillcell to the GDS) and given a full ``signoff run signoff/vpf_bank.toml`` with the build folder pointed at it (``-D build=``, a folder whose ``base`` links B15's final database and GDS and the bank's synthesized netlist), in 18 minutes:

.. code-block:: text

   fail setup/func/SS: -0.037995 ns (at least 0), u_table/rejoin_valid$_SDFFE_PP0P_/QN to check_table_match[13]$_DFF_P_/D; 94 of 14320 endpoints miss
   fail hold/func/FF: -0.002631 ns (at least 0), u_request/prefetch_pick[13]$_SDFFE_PP0N_/QN to u_table/g_entry[20].entry_payload[12]$_DFF_P_/SI; 1 of 14320 endpoints miss
   fail drop/VDD: 1.3144 % (at most 0.5), 9.2 mV at clkbuf_1_0__f_clk (83.592, 89.91)
   fail drop/VSS: 0.92486 % (at most 0.5), 6.47 mV at clkbuf_1_0__f_clk (83.592, 90.18)
   fail shorts: 150 shorts: VDD to VSS to _0031_ to _2507_, ...
   SIGNOFF FAIL vpf_bank (not signed off): 20 passed; failed: record; open: routing, ir, drc, lvs, slack, clocks, electrical

.. list-table:: Full sign-off of B9 and B15
   :header-rows: 1

   * - Item
     - B9 (two detailed passes)
     - B15 (four detailed passes)
   * - setup, func, SS
     - -56.7 ps, 285 endpoints
     - -38.0 ps, 94 endpoints
   * - hold, FF
     - -6.5 ps, 4 endpoints
     - -2.6 ps, 1 endpoint (a scan input)
   * - static drop, VDD and VSS
     - 1.69% and 1.78%, at the tag macro
     - 1.31% and 0.92%, at a tree buffer near the macro columns (83.6, 89.9 um)
   * - clock slew at TT
     - 84.5 ps on 3 pins
     - 73.6 ps on 10 pins (table entries' gated trees)
   * - signal slew over the limit at SS
     - 100 pins, worst 358 ps
     - 116 pins, worst 425 ps (fill path)
   * - shorts traced in the GDS
     - 634
     - 150, VDD to VSS among them
   * - DRC rule groups failing, markers
     - 10 groups, 505
     - 7 groups, 135 in the deck's 48 windows
   * - routing check
     - 2,060 shorts, 30 rule groups
     - 4 of 33 items pass (Lef58EolKeepOut on M2 573, M3 435, M4 432 among them)

The tag macro's own straps took it off the worst point; the drop now peaks at a tree buffer, still above the bank's 0.5%.
``record`` fails because B15's figures moved from B9's in runs/signoff.csv (cell area 6,160 against 6,355.2 um2, setup -38.0 against -56.7 ps, wire 552,000 against 535,030 um).
Gate-level simulation (24 of 24), mutants, equivalence, the timing audit (clocks aside), power and coverage pass as on B9.

A second full run with ``--record`` (18 minutes) wrote B15's figures into runs/signoff.csv and ended:

.. code-block:: text

   SIGNOFF OPEN vpf_bank (not signed off): 20 passed; open: routing, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Scan shift and four-state simulations on the routed bank (B15)
--------------------------------------------------------------

Both simulations ran on B15 after its detailed route, with the chains that ``scripts/scan_restitch.tcl`` ordered by clock leaf.
``make scan-shift SCAN_LEVEL=vpf_bank SCAN_BANK_ODB=.../cbd/6_final.odb`` wrote the netlist from B15's final database and shifted through its four chains:

.. code-block:: text

   INFO chain 0: scan_in[0] to scan_out[0], length 1643, inverted, stitched 1643: pass
   INFO chain 3: scan_in[3] to scan_out[3], length 1643, inverted, stitched 1643: pass
   INFO 6572 flip-flops on 4 chains, 6572 scan flip-flops in the netlist
   SCAN-SHIFT PASS

``make four-state FOUR_STATE_BANK=<B15 sign-off run>/layout/final.v`` simulated B15's final netlist in each of the eight bank copies, with the top's synthesized netlist (T11's synthesis) around them:

.. code-block:: text

   INFO apb_pslverr      known from pclk cycle 5
   INFO 700 clk cycles, 6 load responses, 15 fills, 6 apb accesses
   FOUR-STATE PASS

The top's routed netlist is not in this run.

Rebuild from a clean build folder (B16)
---------------------------------------

The machine that held B15 was replaced, and with it every build result.
B16 is the committed flow (5a38fea, with ``DETAILED_ROUTE_END_ITERATION = 3`` now in ``flow/vpf_bank.mk``) run from an empty build folder: ``make bank-views-grt NUM_CORES=4`` (synthesis to global routing and the views of the global route, 20 minutes), then ``make bank-views NUM_CORES=11`` (detailed routing, fill, the final report, the GDS and the routed views, 94 minutes).
It repeats B15 step for step: the tree stage inserted 5,247 hold buffers and global routing 397, with nothing over and hold met (+10.0 ps), and the four detailed passes left the same counts:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 37297.
   [INFO DRT-0199]   Number of violations = 13525.
   [INFO DRT-0199]   Number of violations = 12119.
   [INFO DRT-0199]   Number of violations = 3844.
   Elapsed time: 1:27:01[h:]min:sec. CPU time: user 38082.78 sys 733.69 (743%). Peak memory: 24293796KB.

B15's detailed route had taken 3 hours 35 minutes on the same thread count on the earlier machine.
A full ``signoff run signoff/vpf_bank.toml`` on B16 (11 minutes) gave B15's verdict and figures; its record check compares the 17 figures with runs/signoff.csv (B15's) and passes:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN vpf_bank (not signed off): 21 passed; open: routing, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Its mutant check left survivors 23, 91, 92 and 107, as B15's did.

Where B16's violations lie
--------------------------

B16's last pass left 3,844 violations, and 2,905 of them lie in a 20 by 40 um window at x 40 to 60 um and y 80 to 120 um, above the top left corner of the inner column's upper macro (``g_data[0]``, 48.4 to 81.6 um by 50.1 to 96.9 um).
A further 143 lie in the channel between the macro columns at x 80 to 90 um and y 20 to 30 um, among the data macros' hold buffers.
The window holds cells of ``u_table``, ``u_request`` and ``u_fill`` side by side: the 40 entries' keys (``entry_key``, 1,560 bits) and their stream and sequence fields run from the entries to the two one-hot selects of ``u_request`` (the entry to send) and ``u_fill`` (the entry that a fill names), and those selects sit at this corner, where the table's two arms meet.
Of the nets named in the window's markers, ``entry_key`` bits are the most frequent (591), then the root nets of the entries' gated clocks (``clknet_0_u_table/g_entry[*].entry_clk``, 271), which carry the tree's double spacing.

Cell utilization in 10 um bins is 45 to 62% in the window and 40 to 60% across the table, and pin density (12 to 15 pins a square micron) is no higher there than in bins that routed clean.
The routed wires of B16 (``6_final.def``, length per 4 um bin against the tracks of each layer) fill 65 to 78% of M3's tracks over the whole table and M4 60 to 79%, while M5 holds 40 to 80% and M6 10 to 50%:

.. list-table:: Share of track length used by B16's routed wires
   :header-rows: 1

   * - Layer
     - Window at the macro corner
     - Rest of the table
     - Over the macros
   * - M2
     - 30 to 47%
     - 25 to 40%
     - 0
   * - M3
     - 68 to 78%
     - 60 to 75%
     - 0
   * - M4
     - 52 to 76%
     - 50 to 79%
     - 0
   * - M5
     - 46 to 81%
     - 25 to 80%
     - 0 to 10%
   * - M6
     - 40 to 71%
     - 10 to 50%
     - 25 to 50%

A global route of B16's tree database at the platform's own 30% derating on every layer (a separate session) also ended with nothing over, but only after it took the double spacing off nine of the entries' clock nets (GRT-0273).
Global routing therefore reports capacity that the detailed router cannot use over the table: the table's select buses and clock nets are close to the vertical capacity of M3 and M5 in the table's area, and the router converges last at the corner where both arms of the table meet the selects.

Lower layers held back at global route (B17a)
---------------------------------------------

B17a took B16's tree database through global routing with M2 and M3 derated by 30%, M4 by 20% and M5 and M6 by 5% (``FLOW_VARIANT=b17a``, 10 threads, 18 minutes), to move the table's long nets up to M5 and M6.
Demand moved up less than the derating allowed, and the router took the double spacing off nine of the entries' clock nets to leave nothing over:

.. list-table:: Global route demand, B13 (10% on every layer) and B17a
   :header-rows: 1

   * - Layer
     - B13
     - B17a
   * - M2
     - 225,169
     - 192,177
   * - M3
     - 342,696
     - 297,452
   * - M4
     - 161,088
     - 176,190
   * - M5
     - 115,449
     - 160,825
   * - M6
     - 98,043
     - 123,480

The repair after it left setup at -384.2 ps, on a data net that the router sent round the table (``place6793`` to ``place6792``, 462.9 ps of wire at a slew of 1,381 ps), as B12 and B14 had.
The run was stopped in its first detailed pass and the derating taken back out of ``flow/vpf_bank.grt.tcl``.
With the placement unchanged, the global router can only detour the table's nets, so the wiring over the table has to be reduced or given more layers.

More detailed passes on B16's guides (B17b)
-------------------------------------------

B17b ran the detailed router on B16's global route with the pass limit raised to 20 (``FLOW_VARIANT=b17b``, 11 threads), to see whether the bank converges when it is not stopped after four passes.
The first four passes repeated B16's counts exactly, and the fifth and sixth went on slowly:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 37297.
   [INFO DRT-0199]   Number of violations = 13525.
   [INFO DRT-0199]   Number of violations = 12119.
   [INFO DRT-0199]   Number of violations = 3844.
   [INFO DRT-0199]   Number of violations = 2815.
       Completing 50% with 2193 violations.

Each pass took 17 to 28 minutes.
At about a quarter fewer violations a pass, the bank would still hold several hundred after ten passes, so it was stopped halfway through the sixth pass to free the machine for the top's detailed route (T19c).
The violations left after the fifth pass are the same kinds as before (end-of-line keep-outs 1,114, shorts 796, metal spacing 458, cut spacing on V3 and V4 180), in the same window at the inner column's corner.
The bank's detailed routing therefore stays stopped after four passes in ``flow/vpf_bank.mk`` until its floorplan or layers change: more routing layers over the table (M7, which the top now uses for its straps over the banks), or select logic that carries fewer of the table's bits to one place.

Spreading the table over the free rows (B18, B19)
-------------------------------------------------

B16's routed congestion map (``final_congestion``) is hot over the west half of the table, where the violations lie, and cool over the rows east of x = 100 um and north of the outer column, which the logic does not reach.
The rows outside the macros and their halos hold 15,540 um2, of which B16's placement filled 34.5% (5,369 um2 of standard cells), yet ``PLACE_DENSITY`` 0.45 let the placer pack the table's west half to 45 to 55% in 20 um bins and leave the east column at 9 to 17% (``3_3_place_gp.odb``).
A target nearer the average spreads the same logic over the free rows, and with it the table's select wiring.

B18 ran B16's synthesized netlist and floorplan through placement, the tree and global routing with ``PLACE_DENSITY=0.38`` on the command line (``FLOW_VARIANT=b18``, 7 threads), and B19 the same with 0.40 and the placer's routability mode (``GPL_ROUTABILITY_DRIVEN=1``), which at 0.55 had inflated the cells at the macros' pin edges until the placer diverged and here finished with 2.7% of inflation.
Both spread the table evenly (cell area in 20 um bins, global placement):

.. code-block:: text

   bins, y from 80 um       x 0   20   40   60   80  100  120 um
   B16  y 140 to 160        30   44   43   42   43   25    1
        y 120 to 140        43   44   45   38   42   36    9
        y 100 to 120        43   45   41   36   41   42   17
   B18  y 140 to 160        37   38   37   41   36   35   29
        y 120 to 140        37   36   39   36   34   34   33
        y 100 to 120        38   39   37   31   33   36   34

Both met setup and hold at global routing with no overflow (worst setup slack +0.1 and +0.2 ps, hold +3.9 and +8.5 ps), and the tree stage's hold repair, which started from fewer misses (TNS -35.4 ns against B16's -50.7 ns), inserted 1,609 hold buffers in B18 against B16's 5,247.
Their detailed routes ran side by side on 7 threads each:

.. list-table:: Detailed routing violations after each pass
   :header-rows: 1

   * - Pass
     - B16
     - B18 (0.38)
     - B19 (0.40, routability)
   * - 1
     - 37,297
     - 32,430
     - 33,312
   * - 2
     - 13,525
     - 9,263
     - stopped
   * - 3
     - 12,119
     - stopped
     -
   * - 4
     - 3,844
     -
     -

B19 was stopped in its second pass and B18 in its third, to give B20 the machine; B18's second pass came 32% under B16's, and B19's first 11% under.

The bank's static drop at its cause (B20)
-----------------------------------------

B16's ``ir`` check found 1.31% on VDD and 0.92% on VSS against the bank's 0.5% share, at ``clkbuf_1_0__f_clk`` (83.59, 89.91 um).
Its voltage file (``ir/VDD.voltage.csv``) puts 133 cells over 0.5%, in six places, each where several of the tree's BUFx24 buffers stand together: at the west end of the channel between the macro columns (x 82.7 to 86), beside the tag macro's east edge, beside the inner column's west edge, and in pairs on one rail elsewhere.
The clock cells draw 20 to 48 uW each in the check's power (the data macros about 8 mW, a logic cell about 1 uW), and a rail reaches the M5 straps through one via stack every 5.4 um.
Where the rows resume beside a macro's halo, the last regular strap pair falls inside the halo, so the rail ran up to 5.1 um from its end to its first stack (x 82.634 to 87.78 um at the channel's west end), and the tree builder had put its root and the macros' clock buffers on that stub.

Three changes were judged one at a time by running OpenROAD's ``analyze_power_grid`` in a scratch session on B16's final database with the grid drawn again, B16's instance powers from its sign-off run and the check's feed points and resistances; on B16's own grid the session gave the check's 1.31% exactly:

.. list-table:: Static drop estimated on B16's database (% of 0.7 V)
   :header-rows: 1

   * - Change
     - VDD
     - VSS
     - Worst point
   * - none (B16's grid, drawn again)
     - 1.31
     - 0.92
     - ``clkbuf_1_0__f_clk``, the channel's west end
   * - an M5 pair inside the rows beside every macro edge that left a stub longer than 1.5 um (five edges)
     - 0.59
     - 0.55
     - ``clkbuf_4_0_0_clk_regs`` and ``clkbuf_4_1_0_clk_regs``, two BUFx24 on one rail at 15.9, 36.5 um
   * - and each large clock cell centred on a supply pair in a rail span of its own
     - 0.49
     - 0.51
     - the tag macro's own pins (13.25, 81.79 um)
   * - and the tag macro's own M5 straps at the kit's next width, 0.216 um
     - 0.42
     - 0.43
     - the tag macro's pins

The three are in the committed flow: the edge pairs in ``flow/vpf_bank.pdn.tcl``, which finds the edges from the placed macros, the rail spacing in ``flow/vpf_bank.rails.tcl``, sourced after the tree by ``flow/vpf_bank.post_cts.tcl`` (it moves each BUFx24, clock gate and clock inverter by pairs of rows or whole strap pitches, nearest first, so that no two share a rail span, and the detailed placement after it legalizes the rest), and the tag straps' width.
The figures above are estimates on B16's placement; B20's own are from its sign-off run below.

Routing the spread bank (B20)
-----------------------------

B20 is B18's density (``PLACE_DENSITY=0.38``, now in ``flow/vpf_bank.mk``) with the grid and rail changes above: B16's synthesized netlist and its floorplan up to the tap cells, then the grid, placement, the tree and global routing (``FLOW_VARIANT=b20``, 7 threads), and detailed routing on 14 threads with the pass limit raised to 24 on the command line.
The rail step moved 487 of 844 large clock cells to a span of their own and left 29 sharing one.
The tree stage inserted 4,111 hold buffers and global routing 615 more (B18: 1,609 and 418; B16: 5,247 and 397); by the cell each chain ends at, the global-route database holds 3,193 (B16 about 4,238): 1,485 ahead of flip-flop data pins, 863 ahead of scan inputs, 754 ahead of the macros' write data and 91 further on.
Global routing ended with nothing over, setup +0.2 ps and hold +2.6 ps on its estimates.
The estimate session of the grid study, run on B20's global-route database with B16's instance powers where the names agree (39,450 cells), gives 0.42% on VDD and 0.43% on VSS, both at the tag macro's pins.

.. list-table:: Detailed routing violations after each pass
   :header-rows: 1

   * - Pass
     - B16
     - B20
   * - 1
     - 37,297
     - 35,726
   * - 2
     - 13,525
     - 11,086
   * - 3
     - 12,119
     - 9,135
   * - 4
     - 3,844
     - 1,266
   * - 5
     - 2,815 (B17b)
     - 760
   * - 6
     -
     - 574
   * - 7
     -
     - 487
   * - 8
     -
     - 340
   * - 9
     -
     - 289
   * - 10
     -
     - 232
   * - 11 to 15
     -
     - 68, 37, 7, 7, 4
   * - 16
     -
     - 0

The route ended clean after sixteen passes, in 3 hours 29 minutes on 14 threads with a peak of 24.0 GB, where B16 was stopped after four; ``DETAILED_ROUTE_END_ITERATION`` is therefore taken out of ``flow/vpf_bank.mk``, and the bank's router runs until its route is clean.
After the sixth pass, 511 of the 574 violations lay in one window just north of the inner column's upper macro (x 40 to 70 um, y 90 to 110 um) and 61 in the channel beside the lower row (x 80 to 100 um, y 20 to 30 um), the same places as B16's; the window's cells fill 41% of its area, 468 of them ``u_table``'s, 238 ``u_request``'s and 221 ``u_fill``'s, and the nets named most often are supply nets, ``entry_key`` bits and the entries' clock roots.
The router converged there last.
B20's fill, final report and GDS were started at the end of its route; it has no ECO stage, extraction or sign-off run yet, so its timing, DRC, LVS and static drop after routing are not known.
