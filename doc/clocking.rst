Clocking
========

Kirkcaldy-VPF has two clocks, ``clk`` for the whole datapath and ``pclk`` for the APB interface.
They are asynchronous to each other, and every signal between them passes a ``vpf_sync`` synchronizer or is held stable under a synchronized qualifier.

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Mode ``func``
     - Mode ``shift``
     - Registers
   * - ``clk``
     - north edge, spine centre
     - 0.909 ns
     - 10 ns
     - both levels, every SRAM
   * - ``pclk``
     - south edge
     - 10 ns
     - 10 ns
     - APB interface, ``ID``, ``STATUS`` and their crossing logic

In ``shift`` mode ``scan_en`` is 1 and both clocks run at 10 ns.
Setup uncertainty is 27 ps and hold uncertainty 8 ps in both modes.
Timing applies 5% OCV derates to cells and nets, and 10% to the SRAMs, whose views are typical only.

Clock tree
----------

``clk`` enters at the middle of the north edge and runs down the centre of the spine on M7, at three times the minimum width and twice the spacing, as a balanced tree of SLVT BUFx12f buffers.
Each bank has a tap of its own beside its clock pin, which is at the middle of the bank's inner edge, 58 um from the port's column.
Every bank pin lies the same five buffers and the same length of wire from the port.
The spine's local trees and clock gates of each row take their clock from a small buffer beside that row's bank drivers, off the way to the banks.
Inside a bank the tree is the bank's own, with clock gates of ICGx4 or larger.
SRAM clock pins are sinks of the register tree, and the tag macro's read and write clocks are balanced with it.

Insertion delay
---------------

Every flip-flop and SRAM clock pin must lie within 595 ps of the ``clk`` port and within a skew window of 100 ps.
The budget is split between the levels.

.. list-table::
   :header-rows: 1

   * - Part
     - Budget
     - Figure
   * - top, ``clk`` port to each bank clock pin
     - 270 ps, every bank pin within 20 ps of the others
     - 263.5 to 266.0 ps, spread 2.6 ps (T19c, global route)
   * - bank, clock pin to its farthest sink
     - 300 ps
     - 198.2 to 278.9 ps (B15, routed)
   * - total
     - 570 ps, 25 ps below 595 ps
     - 544.9 ps, T19c's latest bank pin and B15's latest sink

Note that the 25 ps margin does not cover the 5% late derate, which adds 28.5 ps to 570 ps.
If the 595 ps limit is read on derated arrivals, a bank's tree must stay within 296 ps.
The trunk's budget is read on nominal delays as well.
With the 5% late derate T19c's latest bank pin is at 271.2 ps at the tree stage and 279.3 ps at global route, just over 270 ps.

Trunk
-----

.. list-table:: Trunk as built (T19c)
   :header-rows: 1

   * - Stage
     - Buffers
     - Place
     - Drives
   * - root
     - 1
     - 6 um below the port
     - 172 um of M7 to the two repeaters
   * - north and south repeaters
     - 2
     - halfway down to the row drivers, 3 um east of the port's column
     - 172 um to the row drivers of their half
   * - row drivers
     - 4
     - the balance height of the four rows (343.3 um), in the gap between the two stride history macros
     - 175 to 178 um to the two bank drivers and the branch buffer of their row
   * - bank drivers
     - 8
     - the middle height of each pair of rows, 3 um either side of the middle between the row's taps
     - 137 um of M7 and M6 to their bank's tap
   * - taps
     - 8
     - beside each bank's clock pin
     - the bank's clock pin (16.8 fF at SS)

Every buffer is BUFx12f_ASAP7_75t_SL, and each row's branch buffer is BUFx4f_ASAP7_75t_SL.
The rows split where the wire from the port is the same to every bank, so the split stages sit at the balance heights and the pins stay within a few picoseconds of each other at both corners.
Each stage drives about 170 um, near the length at which BUFx12f gives the least delay a micron on M7 at the slow corner, about 0.3 ps/um.
A trial chain of BUFx16f took 6.8 ps more than one of BUFx12f, and BUFx24's tables give a larger delay a micron still, since their own delay grows more than their drive gains.
Runs that overlap in height keep to columns 3 um apart, and no buffer of the way down stands on a macro, so no run jogs around one.

The kit's extraction rules hold one width a layer.
A wire of the trunk's rule is therefore extracted with the resistance of a minimum-width wire (12.5 ohm/um on M7 in T18's routed trunk), and the triple width buys no speed.
The plan's first estimate, 33 ps per 100 um of double-width M7 at 6.3 ohm/um, does not hold for that reason.
The global router's own estimate does take the rule's width, and reads T18's trunk about 30 to 45 ps early (269.0 to 301.9 ps against 315.3 to 333.3 ps routed).

.. list-table:: Latest bank pin, slow corner, nominal delays (ps)
   :header-rows: 1

   * - Stage
     - T18, routed (``u_bank2``)
     - T19c, tree stage (``u_bank2``)
     - T19c, global route (``u_bank4``)
   * - port to the root's input
     - 6.6
     - 7.4
     - 7.0
   * - root, cell and wire
     - 23.0 + 25.2
     - 21.6 + 30.8
     - 19.9 + 32.8
   * - repeater
     - 32.6 + 32.9
     - 28.7 + 31.3
     - 27.0 + 37.0
   * - third stage (T18 centre, T19c row driver)
     - 42.8 + 37.5
     - 28.8 + 34.0
     - 29.4 + 34.8
   * - fourth stage (T18 half, T19c bank driver)
     - 42.2 + 19.3
     - 28.3 + 18.7
     - 27.5 + 20.8
   * - tap
     - 37.1 + 34.2
     - 26.2 + 2.6
     - 26.7 + 3.1
   * - bank pin
     - 333.3
     - 258.3
     - 266.0

T18's trunk spent 177.7 ps in five LVT buffers, at input slews of up to 132 ps, and 149.1 ps in wire.
Its centre buffer drove both 170 um branches (54.4 fF), and each tap drove both bank pins of its row and the delay buffers of the spine's branch over a leaf net, which the router keeps on the signal layers (M2 to M4, 117 to 191 um).
A single buffered chain from the port to one bank pin, the least that the geometry allows, was estimated at 243 to 249 ps on T18's placement, so the balanced tree costs about 10 to 15 ps over it.

Trees as built
--------------

The bank's tree (``flow/vpf_bank.cts.tcl``) uses SLVT BUFx24 buffers and ICGx4 gates, clusters the sinks 16 to a buffer within 20 um, and takes the six SRAM clock pins off the tree while it is built, then hangs each on an ungated leaf net of its own.
In run B7d it reaches its flip-flops in 212.2 to 311.8 ps (mean 275.6 ps) and its SRAM clock pins in 265.6 to 296.8 ps, slow corner with the 5% late derate, from clock wires estimated on M5.
The slowest flip-flop is 11.8 ps over the bank's 300 ps with the derate and about 3 ps under it without.

Sign-off counts the slew at the clock pins of flip-flops, gates and macros.
Read as sign-off reads its parasitics, B20's 86 pins over the specification's 60 ps at TT and B21's 83 lay on the table entries' gated trees, at the end of third-level nets that drive 9 to 14 flip-flops up to 60 um from their BUFx24, and on two register-tree nets that drive a flip-flop beside their leaf buffers (92.1 ps on ``check_table_match[29]`` in B20, 95.5 ps on ``g_entry[26].entry_key[18]`` in B21; runs/bank-floorplan.rst, "B21's clock pins read again").
The tree builder's placement of leaf buffers sets those lengths: with obstruction avoidance it moves a branch point that falls on a macro to the macro's edge, so the last H-tree level drove leaf buffers up to 105 um away; without it (``CTS_ARGS`` in ``flow/vpf_bank.mk``, with a branch allowed up to 80% of its region's sinks) the branch buffers stand where the tree puts them and the detailed placement moves them off the macros.
After the tree, ``flow/vpf_bank.clock_split.tcl`` mends every clock net that the placement estimate (clock wires as M5) puts over 45 ps: each leaf buffer of such a net of flip-flops moves to the centre of its flip-flops, and each such net that drives tree buffers, gates or macros is split, deepest first, in up to three passes: its driver moves to the centre of its loads where it stands off it, its loads are halved along the longer side of their box until each group spans at most 40 um, and every group of two loads or more beyond 40 um gets a BUFx24 repeater at its centre.
The ``clk`` port, whose drive the constraints take as a BUFx4, hands its loads to a BUFx24 beside it.
New and moved cells take a free spot on a rail span of their own, as ``flow/vpf_bank.rails.tcl`` places the tree's large cells.
On B21's placement this took the clock nets over 60 ps on the estimate from 23 to 1 (``clknet_1_1__leaf_clk``, 75.6 ps, seven BUFx24 inputs over 60 um) and over 45 ps from 69 to 12, with the latest flip-flop at 323.4 ps at SS (B22's tree stage); on B20's tree the estimate had read the BUFx24-driven nets over 40 ps in sign-off from 38% under their extraction to 15% over.
Routed and extracted, B22 still held 61 clock pins over 60 ps at TT (B21 83), all on 12 of the table entries' leaf nets of 10 to 16 flip-flops, which the global router had put mostly on M2 and M3 below the clock layers.
The bank's global route therefore runs in the router's resistance-aware mode (``ENABLE_RESISTANCE_AWARE`` in ``flow/vpf_bank.mk``), which keeps those nets on the upper layers, and B24, routed so, has no clock pin over 60 ps (57.9 ps at TT; runs/bank-floorplan.rst, B24).
The top's global route runs in the same mode (``flow/vpf_top.mk``), where it had put 39,221 of 63,367 um of clock guides on M2 and M3 without it (runs/top-route.rst, T22ra).
B24's own tree reaches its flip-flops in 222.1 to 340.4 ps at the slow corner, nominal (mean 276.9 ps), against B20's 201.7 to 306.4 ps (mean 255.8 ps) and the bank's 300 ps and 80 ps.

The top's trunk (``scripts/top_clock.tcl``) is described under Trunk above.
``scripts/top_clock_balance.tcl`` pads every spine branch, and every clock gate's branch on its own, to the bank registers' arrival, taken as the bank pins' mean plus the bank's own mean insertion at the slow corner.
``make bank-views`` measures that insertion on the database that the bank's views are written from, nominal and with no slew at the pin (``scripts/bank_tree_latency.tcl``), and writes it beside the views as ``vpf_bank_tree_latency.txt``, which the balance reads, so the figure always belongs to the bank that the top is built on.
The flow estimates every clock net as M5 at that point and includes the 5% late derate, so its own figures for the bank pins run later than the trunk's.
In T19c it gives 354.8 to 358.6 ps at the bank pins and pads the branches to 599.8 ps, where T18 gave 431.5 to 457.0 ps and 686.0 ps.

The balance holds at the slow corner only.
From the point where a spine branch leaves its row, the banks' side (tap, bank pin and the bank's own tree, whose stages carry 30 um of wire each) keeps 0.72 of its slow delay at the fast corner, and the spine's side, almost all cell delay, keeps 0.63.
The spine's registers therefore arrive 22 to 35 ps before the banks' at FF (T19c at the tree stage and global route, T18 routed), and the channel inputs, whose budgets count from the spine's mean arrival, reach every ``ch_fill_data`` bit early: the top's tree stage inserts about 13,000 hold buffers there (T18 15,083, T19c 13,346).
No delay cell of the kit keeps more than 0.66 of its slow delay, and padding with wire loops (T19d) cut the hold buffers to 10,145 but broke hold at global route, so the fast-corner balance needs the spine's own tree to scale as the bank's does and stays open.

Routed and extracted, T19c's trunk reaches the bank pins at 254.5 to 268.0 ps at SS (spread 13.5 ps) and 200.9 to 214.3 ps at FF, and with B16 the clock reaches every register in 432.0 to 558.4 ps at SS (spread 126.5 ps) and 324.6 to 411.0 ps at FF (spread 86.4 ps).
The spine's registers stand 30 to 40 ps after the banks' at SS, because the branches are padded to the flow's estimate of the banks' registers (599.8 ps), which runs later than the routed banks.

``make check-trunk`` (``scripts/trunk_report.tcl``) reports the trunk in one session a corner, SS and FF.
For each net from the port to the bank pins it gives the driver, the number of loads on the way to the banks, the span of its pins, its routed or global-route length by layer, its capacitance, the driver's delay, the wire's delay and the slews, then each bank pin's arrival, the latest and the spread.
It fails when a bank pin arrives later than 270 ps at SS or the pins spread over more than 20 ps at SS, and when the database, a bank pin or a length report is missing or cannot be read.
``TRUNK_ODB`` names the database and ``TRUNK_PARASITICS`` its parasitics: ``spef`` (the final database with sign-off's SPEF by default, or ``TOP_SPEF``), ``placement`` or ``global_routing``.
Estimates follow the extraction, so clock nets are estimated as minimum-width M7 after placement, and from the global route with the trunk's rule set aside.
``make check-trunk-cases`` runs the cases ``tests/cases/trunk_*.tcl`` on a global-route database, each of which must fail with its expected faults.

Skew window
-----------

With bank pins between 250 and 270 ps, a bank's own tree may spread its sinks over at most 100 - 20 = 80 ps.
For bank trees that reach their sinks between 220 and 300 ps, all bank sinks then lie between 470 and 570 ps.
The spine's local trees are balanced into the same window, and so are the port registers, whose budgets count from the mean clock arrival.

Clock gates
-----------

Clock gates are instances of ``vpf_clock_gate``, which synthesis maps onto the kit's ICG, with the test enable tied to ``scan_en``.
They are used only on wide registers whose load enable is often low: the return register, the row return registers, the port response registers and the fill intake data.
A gate of ICGx4 or larger drives each gated group, and the gate's own delay is part of the bank's 300 ps.
Gated branches are balanced against free branches within the bank's 80 ps spread.

``pclk``
--------

``pclk`` enters at the south edge and feeds about 120 flip-flops in the south of the spine.
Its tree is short and is held to the same 595 ps limit.
It is not balanced against ``clk``, because no ``pclk`` path is timed against ``clk``, and each crossing in either direction is bounded by ``set_max_delay`` with a written reason.
In ``shift`` mode both clocks run at 10 ns and the ``pclk`` registers form a scan chain of their own.
