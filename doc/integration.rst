Integration notes
=================

Kirkcaldy-VPF is delivered as a hard block of 358 um by 610 um, with its eight bank partitions placed inside it.
It takes load requests and descriptors from its vector core at the north edge, abuts its eight memory channel controllers at the west and east edges, and takes APB and scan at the south edge.
Measured figures come from the runs recorded in runs/.
Where no run exists yet, the figure is an estimate from the Floorplan or Clocking document and is marked as such.

Clocks and resets
-----------------

``clk`` and ``pclk`` are asynchronous to each other and enter at the north and south edges.
``rst_n`` and ``presetn`` are asynchronous inputs, and each is synchronized in its own clock domain before it acts.
Both clocks must therefore run while either reset is asserted.
The block has no asynchronous reset inside.
Its outputs reach their reset values a few cycles after the reset input falls, not at once.
Hold times and the cycles until the ports are ready again are given in the Interface, section Resets.

Each reset can be applied alone.
A ``clk`` reset leaves the APB port working, and a ``pclk`` reset leaves the ``clk`` domain, its limits and counters unchanged.
The chip's reset controller should release ``rst_n`` to the block and to its channel controllers together.

The block's clock insertion delay is at most 595 ps from the ``clk`` port to every flip-flop and SRAM clock pin, with a skew window of 100 ps.
The load pipes of the core and the channel controllers should be clocked with a matching insertion, because the port budgets below count from the mean clock arrival at the block's port registers.

Channel controllers
-------------------

Each channel controller abuts the block beside its bank, with its pins facing the bank's channel pins within that bank's span.
It must be clocked by the same ``clk`` and reset by the same ``rst_n`` as the block, so that no fill crosses a reset.
It must answer every request with one fill carrying the request's tag, in any order, as the Interface, section Channels, gives.
A fill may have to wait while demand keeps the bank's arrays busy, and the controller must tolerate ``chN_fill_ready`` low for many cycles.

The in-flight table of each bank is sized for a round trip of 100 cycles at two sectors a cycle (Specification, section In-flight table size).
A longer round trip is handled correctly but lowers the sustained prefetch rate in proportion.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Pins
     - Input and output delay
   * - ``clk``, ``rst_n``
     - north, spine centre
     - 2
     - ``rst_n`` asynchronous
   * - ``ld0_*``, ``ld1_*``
     - north
     - 2 x 588
     - 364 ps
   * - ``desc_*``
     - north
     - 130
     - 409 ps
   * - ``ch0_*``, ``ch2_*``, ``ch4_*``, ``ch6_*``
     - west, beside banks 0, 2, 4 and 6
     - 584 each
     - 318 ps
   * - ``ch1_*``, ``ch3_*``, ``ch5_*``, ``ch7_*``
     - east, beside banks 1, 3, 5 and 7
     - 584 each
     - 318 ps
   * - ``pclk``, ``presetn``, ``apb_*``
     - south
     - 90
     - 5 ns, ``presetn`` asynchronous
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - 97
     - set in the ``shift`` mode constraints

Pins are on M5 and M7 at the north and south edges and on M4 and M6 at the west and east edges.
Input and output delays count from the mean clock arrival at the block's port registers, and the clock uncertainty is 27 ps for setup and 8 ps for hold.

Core
----

The core's load tags are its own.
The block does not compare them, and a tag can be reused at any time.
Responses return in any order.
Hits keep their latency bound only while ``ldN_rsp_ready`` is held at 1, and a low ready delays later hits by a replay.

An index load for a gather stream sets ``index`` and carries the gather stream's number.
The gather stream must be active when the index load's response is transferred (Interface, section Descriptors), or the load is answered as an ordinary load and its indices are not used.
Stream numbers 0 to 7 are in use, and a descriptor for an active number ends the stream that held it.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 0.63 V at the slow corner and 0.7 V at the typical corner.
Its grid runs up to M9, and it is fed from a bump array of 50 um per rail, 84 bumps for each of ``VDD`` and ``VSS`` (7 x 12, ``VSS`` offset by 25 um in both directions), on crossings of the M8 and M9 straps.
The estimated power is 208 mW at 1.1 GHz, with 1.96 uA/um² over the bank rows against 1.36 uA/um² over the whole block (Floorplan, section Power grid).
The block's static IR-drop limit of 2% covers the drop from the bumps to the cells, and the drop in the package and the chip's own grid is outside it.

Hand-off views
--------------

Each view is built by the Makefile from a clean checkout and is taken from a run recorded in runs/.

.. list-table::
   :header-rows: 1

   * - View
     - Level
     - Contents
     - Status
   * - GDS
     - ``vpf_top`` with the banks, ``vpf_bank``
     - final layout
     - not yet built
   * - LEF
     - ``vpf_top``
     - abstract with pins, obstructions and supply pins
     - not yet built
   * - Liberty
     - ``vpf_top``
     - timing model at the slow and fast corners, one corner a file
     - not yet built
   * - netlist
     - ``vpf_top``, ``vpf_bank``
     - final Verilog of each level
     - not yet built
   * - SPEF
     - ``vpf_top``, ``vpf_bank``
     - extracted parasitics at each corner
     - not yet built
   * - SDC
     - ``vpf_top``, ``vpf_bank``
     - constraints for the ``func`` and ``shift`` modes
     - not yet built
   * - per-bank budgets
     - ``vpf_bank``
     - input and output delays of the bank's spine-side and channel pins
     - not yet built
   * - per-bank latency table
     - ``vpf_top``
     - testbench hit latency of each bank beside flat slack on its request and return routes
     - not yet built

The block is not yet signed off.
