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

``clk`` enters at the middle of the north edge and runs down a trunk in the centre of the spine on M7, at double width and double spacing, driven by BUFx12f-class buffers.
Each row has a tap that feeds the clock pins of both banks of the row and the spine's local trees at that height.
A bank's clock pin is at the middle of its inner edge, 55 um from the trunk.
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
     - Estimate
   * - top, ``clk`` port to each bank clock pin
     - 270 ps, every bank pin within 20 ps of the others
     - 250 ps to the bottom row
   * - bank, clock pin to its farthest sink
     - 300 ps
     - 260 ps
   * - total
     - 570 ps, 25 ps below 595 ps
     - 510 ps

.. list-table:: Top estimate, bottom row
   :header-rows: 1

   * - Segment
     - Length
     - Estimate
   * - port buffer and trunk driver
     -
     - 30 ps
   * - trunk, north edge to the row 3 tap
     - 540 um of double-width M7 at about 33 ps per 100 um
     - 180 ps
   * - tap buffer and branch to the bank pin
     - 55 um
     - 40 ps
   * - total
     - 595 um
     - 250 ps

The trunk figure is for BUFx12f every 150 to 250 um on double-width M7 (6.3 ohm/um, about 0.16 fF/um), from the kit's slow-corner Liberty, where BUFx12f shows about 24 ps intrinsic delay and 0.56 kohm drive.
The taps of rows 0 to 2 are nearer the port and are delayed to match the bottom row within the 20 ps window.
The bank's farthest sink lies 120 + 72.5 = 192.5 um from its clock pin, and with a root buffer, an ICGx4 and three buffer levels on M5 and M6 it needs about 260 ps.
These estimates are replaced by the insertion and skew script after the first clock tree of each level, before routing.

Note that the 25 ps margin does not cover the 5% late derate, which adds 28.5 ps to 570 ps.
If the 595 ps limit is read on derated arrivals, a bank's tree must stay within 296 ps.

Trees as built
--------------

The bank's tree (``flow/vpf_bank.cts.tcl``) uses SLVT BUFx24 buffers and ICGx4 gates, clusters the sinks 16 to a buffer within 20 um, and takes the six SRAM clock pins off the tree while it is built, then hangs each on an ungated leaf net of its own.
In run B7d it reaches its flip-flops in 212.2 to 311.8 ps (mean 275.6 ps) and its SRAM clock pins in 265.6 to 296.8 ps, slow corner with the 5% late derate, from clock wires estimated on M5.
The slowest flip-flop is 11.8 ps over the bank's 300 ps with the derate and about 3 ps under it without.

The top's trunk (``scripts/top_clock.tcl``) runs from the north port down the spine's centre to a centre buffer and then north and south to the four row taps, every tap at the same trunk length, on M6 and M7 at double width and spacing.
``scripts/top_clock_balance.tcl`` pads every spine branch, and every clock gate's branch on its own, to the bank registers' arrival, taken as the bank pin's arrival plus 275 ps.
In run T7 the estimate with clock wires on M5 gives 415.6 to 432.8 ps at the bank pins and 674.2 to 723.0 ps at the spine registers, and with single-width M7 for the trunk 324 to 329 ps at the bank pins.
Both exceed the 270 ps at the bank pins that the split above allows, so clock insertion is open until the routed figures are taken.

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
