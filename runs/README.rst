Runs
====

Each row is one run of the flow at 909 ps, read at the slow corner in ``func`` with 5% derates (10% on the SRAMs) and 27 ps of setup uncertainty, with ideal clocks up to placement and propagated clocks from the clock tree on.
WNS, TNS and hold are in ps.
Overflow and DRC count stay empty until a run reaches global and detailed routing.
A run whose RTL is named as a snapshot was made from the working files at that time, between the commits given.
The pictures bank_route.png and top_route.png show B9 and T9 after detailed routing, bank_route_b15.png shows B15's GDS database, bank_route_b20.png, bank_route_b22.png, bank_route_b23.png, bank_route_b24.png and bank_route_b26.png B20's, B22's, B23's, B24's and B26's final databases (``make bank-picture``, reduced to 64 colours), top_route_t13.png T13's, top_route_t18.png T18's, top_route_t19c.png T19c's, top_route_t24.png T24's, top_route_t26.png T26's, bank_drop_b16.png and top_drop_t18.png the static drop maps of B16 (VDD) and T18 (VSS) drawn from their sign-off runs' voltage files by scripts/drop_map.py, bank_place.png and top_place.png the placements of B6 and T5.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2, utilization)
     - Record
   * - B1
     - ``vpf_bank``
     - snapshot 12:10, after ab7eb0a
     - placement
     - -52.7
     - -2,495
     - -15.5
     -
     -
     - 10,408, 53%
     - bank-place.rst
   * - B2
     - ``vpf_bank``
     - snapshot 12:40, after 2fce883
     - placement
     - -53.2
     - -1,083
     - -15.5
     -
     -
     - 10,426, 53%
     - bank-place.rst
   * - B3
     - ``vpf_bank``
     - snapshot 13:00, bank of 2de65e2
     - placement
     - -47.9
     - -1,232
     - -15.4
     -
     -
     - 11,368, 54%
     - bank-place.rst
   * - T1
     - ``vpf_top``
     - snapshot 12:10, after ab7eb0a
     - placement
     - -485.7
     - -474,749
     - -7.2
     -
     -
     - 176,401, 72%
     - top-place.rst
   * - T2
     - ``vpf_top``
     - snapshot 12:40, after 2fce883
     - placement
     - -203.9
     - -10,506
     - +1.6
     -
     -
     - not recorded, 70%
     - top-place.rst
   * - B4
     - ``vpf_bank``
     - c711f23
     - placement
     - -79.9
     - -1,885
     - -15.3
     -
     -
     - 11,436, 55%
     - bank-place.rst
   * - T3
     - ``vpf_top``
     - c711f23
     - placement
     - -50.4
     - -194
     - -2.1
     -
     -
     - 184,346, 70%
     - top-place.rst
   * - B5
     - ``vpf_bank``
     - 15a3751
     - placement
     - -66.1
     - -299
     - -15.5
     -
     -
     - 11,572, 53%
     - bank-place.rst
   * - T4
     - ``vpf_top``
     - 15a3751, banks of B5
     - placement
     - -115.0
     - -5,741
     - -14.3
     -
     -
     - 191,215, 70%
     - top-place.rst
   * - B6
     - ``vpf_bank``
     - dc40973
     - placement
     - +18.3
     - 0
     - -15.7
     -
     -
     - 11,465, 55%
     - bank-place.rst
   * - T5
     - ``vpf_top``
     - c83eecd, banks of B5
     - placement
     - +1.4
     - 0
     - -14.0
     -
     -
     - 191,140, 70%
     - top-place.rst
   * - B7a
     - ``vpf_bank``
     - 2c08cca (bank files of dc40973)
     - global route, stopped
     - +0.7 (after the tree)
     - 0
     - +3.1
     - 111,969
     -
     - 56% after the tree
     - bank-route.rst
   * - B7b
     - ``vpf_bank``
     - 2c08cca
     - global route, stopped
     - +0.7 (after the tree)
     - 0
     - +3.4
     - 82,288 at iteration 5
     -
     -
     - bank-route.rst
   * - B7c
     - ``vpf_bank``
     - 2c08cca
     - global route, stopped
     - -1.3 (after the tree)
     - -3.5
     - +0.9
     - 1,050 at iteration 25
     -
     -
     - bank-route.rst
   * - B7d
     - ``vpf_bank``
     - 2c08cca
     - detailed route, second pass
     - -163.7 (global route, no repair)
     - -14,643
     - -57.3
     - 187
     - 75,564 after the first pass
     - 59.1%
     - bank-route.rst
   * - B7e
     - ``vpf_bank``
     - 2c08cca, global route of B7d
     - GDS after two detailed passes; full ``signoff run``
     - -211.0 (extracted)
     - -39,590
     - -51.2
     -
     - 53,590
     - 59.1%
     - bank-route.rst
   * - B8a
     - ``vpf_bank``
     - netlist of B7d
     - global route trial; tree and global route
     - -96.0 (global route)
     - -3,155
     - -22.7
     - 0
     - 
     - 59.3%
     - bank-floorplan.rst
   * - B8b
     - ``vpf_bank``
     - netlist of B7d
     - global route trial
     - -24.9 (placement)
     - -1,102
     - 
     - 45 (trial at 10%)
     - 
     - 54.7%
     - bank-floorplan.rst
   * - B8c
     - ``vpf_bank``
     - netlist of B7d
     - global route trial; tree and global route
     - -47.9 (global route)
     - -2,533
     - -9.9
     - 0
     - 
     - 58.9%
     - bank-floorplan.rst
   * - B8d
     - ``vpf_bank``
     - netlist of B7d
     - global route trial
     - +2.4 (placement)
     - 0
     - 
     - 62 (trial at 10%)
     - 
     - 54.8%
     - bank-floorplan.rst
   * - B8e
     - ``vpf_bank``
     - netlist of B7d
     - global route trial; tree and global route
     - -44.5 (global route, no repair)
     - -4,372
     - -5.6
     - 0
     - 
     - 58.6%
     - bank-floorplan.rst
   * - B8f
     - ``vpf_bank``
     - netlist of B7d
     - global route trial
     - -126.2 (placement)
     - -21,272
     - 
     - 72 (trial at 25%)
     - 
     - 54.4%
     - bank-floorplan.rst
   * - B9
     - ``vpf_bank``
     - netlist of B7d, tree of B8e
     - GDS after two detailed passes; full ``signoff run``
     - -56.7 (extracted; +1.0 at global route)
     - -6,560
     - -6.5
     - 0
     - 12,462
     - 58.8%
     - bank-floorplan.rst
   * - D1 to D3
     - ``vpf_top``
     - 15a3751 and 2c08cca, development views
     - clock tree, stopped
     -
     -
     -
     -
     -
     -
     - top-route.rst
   * - T6
     - ``vpf_top``
     - 00fd85e, views of B7a after its tree
     - placement, stopped
     -
     -
     -
     -
     -
     -
     - top-route.rst
   * - T7
     - ``vpf_top``
     - 00fd85e, views of B7a after its tree
     - global route; first detailed pass
     - -83.7 (global route)
     - -6,600
     - +10.0
     - 0
     - 29,108 after the first pass
     - 71.1%
     - top-route.rst
   * - T8
     - ``vpf_top``
     - 00fd85e, global route of T7, views of B7e
     - GDS after one detailed pass; full ``signoff run``, stopped
     - -162.4 (extracted)
     - -16,410
     - -91.0
     - 0
     - 39,809
     - 71.1%
     - top-route.rst
   * - T9
     - ``vpf_top``
     - 00fd85e, global route of T7, views of B9
     - GDS after six detailed passes; full ``signoff run``
     - -138.1 (extracted)
     - -13,990
     - -43.9
     - 0
     - 4
     - 71.1%
     - top-route.rst
   * - B10
     - ``vpf_bank``
     - ec4abc6 (RTL of 00fd85e), from a clean build folder
     - detailed routing, stopped in pass 6 at the landing
     - +1.2 at global route
     -
     - repaired
     - 0
     - 1,883 after pass 5
     -
     - bank-floorplan.rst
   * - T10
     - ``vpf_top``
     - ec4abc6, tree views of B10
     - tree, stopped by RSZ-0060 after 21,803 hold buffers
     -
     -
     - 8,646 endpoints
     -
     -
     -
     - top-route.rst
   * - B11
     - ``vpf_bank``
     - 387bb99 (RTL of 00fd85e), from a clean build folder
     - detailed routing, stopped after pass 1
     - +0.1 at global route
     -
     - repaired
     - 0
     - 12,077 after pass 1
     -
     - bank-floorplan.rst
   * - T11
     - ``vpf_top``
     - 387bb99, views of B11's global route
     - tree, stopped by RSZ-0060 after 21,811 hold buffers
     -
     -
     - -92.8 (fast corner, before repair)
     -
     -
     -
     - top-route.rst
   * - B12
     - ``vpf_bank``
     - d1620b0 (tag macro grid, 50% and 35% derating of M2 and M3), then e3e4210's 10% from global route
     - global route twice; first detailed pass
     - -411.6 with the heavier derating; +0.2 at 10%
     -
     - repaired
     - 0
     - see bank-floorplan.rst
     -
     - bank-floorplan.rst
   * - B13
     - ``vpf_bank``
     - e3e4210, B12's placement, chains ordered by clock leaf
     - global route
     - -4.2 at global route
     -
     - repaired
     - 0
     -
     -
     - bank-floorplan.rst
   * - B14
     - ``vpf_bank``
     - e3e4210, B13's global route, guides from a second route at 50% on M2 and 35% on M3
     - first detailed pass; stopped in the second
     - -329.8 on the second route's estimate
     -
     - -195.8
     - 0
     - 25,982 after pass 0
     -
     - bank-floorplan.rst
   * - B15
     - ``vpf_bank``
     - e3e4210, B13's placement, a tree buffer every 30 um
     - GDS after four detailed passes; full ``signoff run``
     - -38.0 (extracted)
     - -1,083
     - -2.6
     - 0
     - 3,844
     - 6,160
     - bank-floorplan.rst
   * - B16
     - ``vpf_bank``
     - 5a38fea from an empty build folder (B15's flow)
     - GDS after four detailed passes; full ``signoff run``, B15's verdict and figures
     - -38.0 (extracted)
     - -1,083
     - -2.6
     - 0
     - 3,844
     - 6,160
     - bank-floorplan.rst
   * - B17a
     - ``vpf_bank``
     - snapshot after c624585 (M2 and M3 derated by 30%, M4 20%, M5 and M6 5%), B16's tree database
     - global route, no overflow; stopped in the first detailed pass
     - -384.2 (global route)
     - -11,860
     -
     - 0
     -
     -
     - bank-floorplan.rst
   * - B17b
     - ``vpf_bank``
     - B16's global route, pass limit 20
     - stopped in the sixth detailed pass (2,815 violations after the fifth)
     -
     -
     -
     - 0
     - 2,815
     -
     - bank-floorplan.rst
   * - B18
     - ``vpf_bank``
     - snapshot after 03887a4 (``PLACE_DENSITY=0.38``), B16's netlist and floorplan
     - stopped in the third detailed pass (9,263 violations after the second)
     - +0.1 (global route)
     - 0
     - +3.9
     - 0
     - 9,263
     -
     - bank-floorplan.rst
   * - B19
     - ``vpf_bank``
     - snapshot after 03887a4 (``PLACE_DENSITY=0.40``, routability mode), B16's netlist and floorplan
     - stopped in the second detailed pass (33,312 after the first)
     - +0.2 (global route)
     - 0
     - +8.5
     - 0
     - 33,312
     -
     - bank-floorplan.rst
   * - B20
     - ``vpf_bank``
     - snapshot after 03887a4 (density 0.38, M5 pairs at the macro edges, tag straps 0.216 um, clock cells apart on the rails), B16's netlist and floorplan up to the tap cells
     - GDS and full sign-off (``--record``): SIGNOFF FAIL, open on slack, clocks and electrical; detailed routing clean after sixteen passes (pass limit 24 on the command line, not reached)
     - -37.4 (extracted, sign-off)
     - -1,441
     - +0.14 (FF, sign-off)
     - 0
     - 0
     - 6,120 cells (sign-off's cell area), core 22,045
     - bank-floorplan.rst
   * - B20e
     - ``vpf_bank``
     - B20's routed database and the ECO stage as it stood at each attempt (``FLOW_VARIANT=b20e``)
     - four ECO attempts, none ran through: two stopped in global routing, the last ended in a segmentation fault in its first detailed pass (1,197,400 violations at 80%)
     - -37.4 (before repair)
     -
     -
     -
     -
     -
     - bank-floorplan.rst
   * - B21
     - ``vpf_bank``
     - 016af4d's bank flow (clock split after the tree, setup margin 40 ps, slew margin 20%) from B20's floorplan
     - GDS and full sign-off (without ``--record``): SIGNOFF FAIL, 24 checks passing; detailed routing clean after seventeen passes; failed the drop (0.64% on VSS at ``clkbuf_leaf_32_clk_regs``) and the record (cell area 6,277.9 against 6,120.2 um2); open on setup, hold, clock slew (95.5 ps at TT on 83 pins) and data slew (10 pins at SS, worst 345.7 ps)
     - -27.9 (extracted, sign-off)
     -
     - -1.2 (FF, sign-off)
     - 0
     - 0
     - 6,278 cells (sign-off's cell area), core 22,045
     - bank-floorplan.rst
   * - B22
     - ``vpf_bank``
     - 14df76b's bank flow (tree without obstruction avoidance, leaf buffers centred, tree nets split with repeaters, hold margin 5 ps) from B21's placement
     - GDS and full sign-off (``--record``, then again with the pending rows of this commit: SIGNOFF OPEN, 26 checks passing); detailed routing clean after seventeen passes; routing, DRC, LVS and electrical pass; over on the drop (0.63% on VSS at ``clkbuf_leaf_32_clk_regs``); open on setup, hold, clock slew (119.9 ps at TT on 61 pins) and port register skew (72.4 ps at SS)
     - -1.0 (extracted, sign-off)
     -
     - -7.3 (FF, sign-off)
     - 0
     - 0
     - 6,108 cells (sign-off's cell area), core 22,045
     - bank-floorplan.rst
   * - B23
     - ``vpf_bank``
     - 7c277d8's bank flow (the legalized placement kept, ``ENABLE_DPO = 0``), from an empty build folder
     - GDS and full sign-off (without ``--record``): SIGNOFF FAIL, 22 checks passing; detailed routing left 1 M2 spacing violation after 64 iterations; failed routing, electrical (21 pins over the slew limit at SS) and the stale drop row (0.43%, met); open on setup, hold, clock slew (229.4 ps at TT on 125 pins) and size
     - -25.6 (extracted, sign-off)
     -
     - -12.5 (FF, sign-off)
     - 0
     - 1
     - 6,158 cells (sign-off's cell area), core 22,045
     - bank-floorplan.rst
   * - B23b
     - ``vpf_bank``
     - B23's tree database, a fresh global route after the stage's repair (``POST_GLOBAL_ROUTE_TCL``, not committed)
     - global routing; stopped in its detailed route
     - +5.3
     -
     - -21.9
     - 0
     -
     -
     - bank-floorplan.rst
   * - B23ra
     - ``vpf_bank``
     - B23's tree database, global route in the resistance-aware mode (d35ee68)
     - global routing and its repair
     - +40.4
     -
     - +5.0
     - 0
     -
     -
     - bank-floorplan.rst
   * - B24
     - ``vpf_bank``
     - B23ra's global route (the bank flow of d35ee68) through detailed routing, fill and GDS
     - GDS and full sign-off (``--record``): SIGNOFF OPEN, 25 checks passing; detailed routing clean after twenty passes; clocks and the drop met; open on setup, hold, data slew (2 pins at SS) and size
     - -17.8 (extracted, sign-off)
     -
     - -3.0 (FF, sign-off)
     - 0
     - 0
     - 6,136.5 (sign-off's cell area), core 22,045
     - bank-floorplan.rst
   * - B25
     - ``vpf_bank``
     - e990cfc from synthesis (the bank RTL of the current tree; the bank grid before b9c4cf4)
     - GDS and full sign-off: SIGNOFF FAIL, 23 checks passing; detailed routing 64 passes, 1 violation left at a data macro's edge; open on setup, hold, data slew (41 pins at SS), clock slew and port skew, size; failed routing, clocks, record
     - -16.4 (extracted, sign-off)
     -
     - -4.5 (FF, sign-off)
     - 0
     - 1
     - 6,212.7 (sign-off's cell area), core 22,045
     - bank-floorplan.rst
   * - B26
     - ``vpf_bank``
     - bccf9e9 from synthesis (the bank RTL of e990cfc, the grid of b9c4cf4)
     - GDS and full sign-off: SIGNOFF FAIL, 23 checks passing; detailed routing clean after 36 passes; failed drc (M4.AUX.3 at a tag macro rail's end) and clocks, open on setup, hold, capacitance, size
     - -18.5 (extracted, sign-off)
     -
     - -7.1 (FF, sign-off)
     - 0
     - 0
     - 6,214.3 (sign-off's cell area), core 22,045
     - bank-floorplan.rst
   * - B26m
     - ``vpf_bank``
     - B26's final database with the macro rail covers of 4a55146
     - GDS and full sign-off (``--record``): SIGNOFF FAIL, 23 checks passing; DRC passes, routing fails on 5 M4 spacing violations at the covers; clocks and the open items as B26
     - -18.5 (extracted, sign-off)
     -
     - -7.1 (FF, sign-off)
     - 0
     - 5
     - 6,214.3 (sign-off's cell area), core 22,045
     - bank-floorplan.rst
   * - B26e
     - ``vpf_bank``
     - B26m's final database, the nets beside its covers routed again by the detailed router
     - stopped in the router's first or second pass: it routed the whole die again (368 violations after the first pass)
     -
     -
     -
     -
     -
     -
     - bank-floorplan.rst
   * - B26w
     - ``vpf_bank``
     - B26's final database with the covers of 1a17df2 (none beside the macros' signal pins or routed wires)
     - GDS and full sign-off: 23 checks passing, routing and DRC among them; SIGNOFF FAIL only on the routing row still listed; open on setup, hold, capacitance, clocks, size as B26m
     - -18.5 (extracted, sign-off)
     -
     - -7.1 (FF, sign-off)
     - 0
     - 0
     - 6,214.3 (sign-off's cell area), core 22,045
     - bank-floorplan.rst
   * - B27
     - ``vpf_bank``
     - a009fed from synthesis (covers at the grid stage, also beside the macros' pins)
     - stopped in detailed routing once T26's DRC showed that covers beside the pins break M4.S.2
     -
     -
     -
     - 0
     -
     -
     - bank-floorplan.rst
   * - B28
     - ``vpf_bank``
     - 1a17df2 from synthesis (covers at the grid stage, none beside the macros' pins)
     - detailed routing, stopped in the ninth pass (199 violations after the eighth; B26 174)
     -
     -
     -
     - 0
     -
     -
     - bank-floorplan.rst
   * - T12
     - ``vpf_top``
     - c5b08fa, T11's placement, views of B15's global route
     - tree, stopped in hold repair
     - -168.6 (tree stage)
     -
     - 8,886 endpoints
     -
     -
     -
     - top-route.rst
   * - T13
     - ``vpf_top``
     - bbf27ce and 78bfd1d, T11's placement, views of B15's global route, the tree built as the bank's; detailed route on B15's routed views after 8a22fd8's strips
     - GDS after seven detailed passes; full ``signoff run`` ended SIGNOFF FAIL (373 DRC markers, 1 short)
     - -180.4 (extracted)
     - -32,340
     - -11.7
     - 0
     - 0
     -
     - top-route.rst
   * - T14
     - ``vpf_top``
     - this commit's flow (``BANK_CLOCK_LATENCY`` 243 ps), T11's placement, B15's routed views
     - global route, no overflow
     - -52.0 (global route)
     - -628
     - +10.0
     -
     -
     -
     - top-route.rst
   * - T15
     - ``vpf_top``
     - T14's with the trunk's runs on columns of their own (double width), T11's placement, B15's routed views
     - global route, no overflow
     - -62.9 (global route)
     - -917
     - +9.4
     -
     -
     -
     - top-route.rst
   * - T16
     - ``vpf_top``
     - e959be7 (trunk at three times the minimum width), T11's placement, B15's routed views
     - global route, no overflow
     - -61.5 (global route)
     -
     - +10.1
     - 0
     -
     -
     - top-route.rst
   * - T17
     - ``vpf_top``
     - 5a38fea from synthesis on an empty build folder, views of B16's global route
     - global route, no overflow
     - -90.7 (global route)
     - -1,530
     - -23.0
     - 0
     -
     -
     - top-route.rst
   * - T18
     - ``vpf_top``
     - 5a38fea, T17's placement, B16's routed views
     - GDS after eight detailed passes (4 violations); flat timing with B16, no ``signoff run``
     - -119.5 (flat, extracted)
     - -26,569
     - -14.7
     - 0
     - 4
     -
     - top-route.rst
   * - T19c
     - ``vpf_top``
     - b7aa7cb (trunk rebuilt), T18's placement, B16's routed views
     - GDS after eight detailed passes, 0 violations; trunk 254.5 to 268.0 ps at SS routed; flat timing with B16, no ``signoff run``
     - -111.7 (flat, extracted)
     - -17,463
     - -16.3 (SS), -33.6 (FF)
     - 0
     - 0
     -
     - top-route.rst
   * - T19d
     - ``vpf_top``
     - snapshot after f7cbf28 (spine balance with SLVT clock gates and loops of BUFx12f), T18's placement, B16's routed views
     - global route stopped in hold repair (1,578 endpoints); tree stage 10,145 hold buffers
     - -54.5 (global route, before hold repair)
     - -513
     - -88.3 before repair
     - 0
     -
     -
     - top-route.rst
   * - T21
     - ``vpf_top``
     - the top flow of 13fca12 (unchanged since) from synthesis, B20's routed views, ``BANK_CLOCK_LATENCY=256`` on the command line
     - global route; tree stage 17,606 hold buffers
     - -38.4 (global route)
     - -85.8
     - -4.4
     - 0
     -
     -
     - top-route.rst
   * - T22
     - ``vpf_top``
     - bfa75ec from synthesis (spine RTL after ae14c09 and 8c80a71), B23's routed views and tree latency (284.9 ps)
     - global route; tree stage 16,664 hold buffers
     - -25.4 (global route)
     -
     - +10.0
     - 0
     -
     -
     - top-route.rst
   * - T22ra
     - ``vpf_top``
     - T22's tree database, global route in the resistance-aware mode (21a652d)
     - global routing and its repair
     - -14.8 (global route)
     -
     - +10.0
     - 0
     -
     -
     - top-route.rst
   * - T24
     - ``vpf_top``
     - 21a652d from synthesis (the RTL of f045c85), B24's routed views and tree latency (276.9 ps)
     - GDS and full sign-off: SIGNOFF FAIL, 19 checks passing, open on size, DRC (129 M4.W.3 markers inside ``u_bank6``), slack, clocks, electrical and levels; power and slack figures then recorded (``--only power,slack --record``); detailed routing clean after eight passes; tree stage 17,497 hold buffers
     - -96.8 (extracted, sign-off)
     - -3,655
     - -21.9 (FF, sign-off)
     - 0
     - 0
     -
     - top-route.rst
   * - T25
     - ``vpf_top``
     - c4131e9 from synthesis (the RTL of e990cfc, before c687f2b), placement on B24's views, the tree and global routing on B24's views
     - global routing, stopped in its repair when the session's runs ended; tree stage 16,628 hold buffers; NDR of ``pclk`` dropped by the global router
     - -166.0 (tree stage), -91.0 at the start of the global route's repair
     -
     - -17.8 (tree stage)
     - 0
     -
     -
     - top-route.rst
   * - T26a
     - ``vpf_top``
     - c4131e9 from synthesis (the RTL of bccf9e9), on B26's views from its global-route database
     - tree stage, then stopped: 27,879 hold buffers, since those views put the bank's outputs about 67 ps late
     - -208.5 (tree stage, with the 40 ps margin)
     -
     - -46.9 (tree stage)
     -
     -
     -
     - top-route.rst
   * - T26b
     - ``vpf_top``
     - c4131e9 from synthesis (the RTL of c687f2b), on B25's views
     - tree stage, then stopped for f06a690: ``ld0_rsp_ready`` to the gather capture register through four gates of the take
     - -204.1 (tree stage, with the margin), -242.0 on the placement estimate
     -
     - -22.8 (tree stage)
     -
     -
     -
     - top-route.rst
   * - T26
     - ``vpf_top``
     - c4131e9 from synthesis (the RTL of f06a690), on B25's views through global routing, B26m's views and GDS from the fill on
     - GDS, with B26m's GDS from the fill on; detailed routing clean after nine passes; tree stage 17,307 hold buffers; NDR of ``clknet_0_pclk`` and ``clock_spine0`` dropped by the global router; full sign-off (``--record``): SIGNOFF OPEN, 23 checks passing; open on setup, output setup, hold, data and clock slew, DRC (20 markers of M4.S.2 at B26m's covers), size, levels
     - -68.1 (extracted, sign-off)
     - -20,330
     - -4.3 (FF, sign-off)
     - 0
     - 0
     - 13,801.6 (sign-off's cell area)
     - top-route.rst
   * - T26w
     - ``vpf_top``
     - T26's final database, its GDS streamed again with B26w's
     - full sign-off (``--record``): SIGNOFF OPEN, 24 checks passing, DRC among them; open on setup, output setup, hold, data and clock slew, size, levels; the top's run of record
     - -68.1 (extracted, sign-off)
     - -20,330
     - -4.3 (FF, sign-off)
     - 0
     - 0
     - 13,801.6 (sign-off's cell area)
     - top-route.rst
