Integration notes
=================

Kirkcaldy-VPF (``vpf_top``) is delivered as a hard block of 402.624 um by 686.880 um, with its eight bank partitions (``vpf_bank``, 138.240 um by 164.160 um each) placed inside it.
It takes load requests and descriptors from its vector core at the north edge, abuts its eight memory channel controllers at the west and east edges, and takes APB and scan at the south edge.
What is seen at the ports and registers is specified in the Interface document.
These notes give what the chip needs to place the block beside its load pipes and channel controllers and to time it there.

The block is not signed off.
The runs of record are the bank B26w and the top T26w (runs/README.rst), each with a full ``signoff run``.
Every measured figure below names its run, most of them the earlier runs T18 and B16, and a figure that has not been measured on T18 and B16 is marked as such.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Mode ``func``
     - Mode ``shift``
     - Registers
   * - ``clk``
     - north edge, M7, x = 201.296 um
     - 909 ps
     - 10 ns
     - every register of both levels and every SRAM
   * - ``pclk``
     - south edge, M7, x = 201.296 um
     - 10 ns
     - 10 ns
     - the APB interface, ``ID``, ``STATUS`` and their crossing logic

``clk`` and ``pclk`` are asynchronous to each other, and the chip need not relate them.
Every path between the two passes a synchronizer or is held stable under a synchronized qualifier, and is bounded to one ``clk`` period without a hold check.
Clock uncertainty is 27 ps for setup and 8 ps for hold in both modes, with 5% OCV derates on cells and nets and 10% on the SRAMs, whose views are typical only.

Clock insertion
---------------

The plan allows at most 595 ps from the ``clk`` pin to every flip-flop and SRAM clock pin of both levels, within a window of 100 ps, split as 270 ps from the pin to each bank's clock pin and at most 300 ps inside a bank (Clocking, section Insertion delay).
The port budgets below count from the mean clock arrival at the block's registers.
The load pipes of the core and the channel controllers must therefore clock their registers at the ports with the same insertion, so that both sides of each port path see one clock edge.

``make check-clock-insertion`` on T18 with B16 measured the arrivals below, with extracted parasitics and without derates, from the edge at the ``clk`` pin through the BUFx4 that the constraints drive it with.

.. list-table:: Clock insertion, T18 with B16 (ps)
   :header-rows: 1

   * - Corner
     - Sinks
     - Earliest
     - Latest
     - Spread
     - Bound
   * - slow (SS)
     - 64,833
     - 471.3
     - 601.7
     - 130.4
     - 595, spread 100
   * - fast (FF)
     - 64,833
     - 324.4
     - 417.4
     - 93.0
     - reported only

The bound is not yet met.
The latest register (``g_row[1].u_row/g_port[0].data_q[253]``) lies 6.7 ps past 595 ps, and the spread is 30.4 ps past 100 ps.
The mean arrival at the port registers, from which the budgets count, has not been measured on T18.
Sign-off's clocks check finds the port registers of T18 within the 45.45 ps of skew allowed (T13: 92.0 ps).
Until it is measured on the release, the load pipes and channel controllers are balanced to the window of 595 ps and 100 ps, and their insertion must be checked again against the block's measured mean.
The insertion of ``pclk`` has not been recorded on T18.

Ports
-----

Input and output delays are the outside part of each port path, counted from the mean clock arrival at the block's registers.
The least delay is 0 for every port, so each path keeps its hold check at that arrival.
The constraints (``flow/vpf_top.sdc``) drive every input with a BUFx4 and load every output with 4 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - In, out
     - Edge, layers, x or y (um)
     - Mode ``func``
     - Mode ``shift``
   * - ``clk``
     - 1, 0
     - north, M7, x 201.296
     - 909 ps period
     - 10 ns period
   * - ``rst_n``
     - 1, 0
     - north, M7, x 207.120
     - asynchronous, at most 909 ps to its synchronizer
     - asynchronous, at most 10 ns
   * - ``ld0_*``
     - 66, 522
     - north, M5 and M7, x 145.452 to 195.472
     - 364 ps
     - 5 ns
   * - ``ld1_*``
     - 66, 522
     - north, M5 and M7, x 207.228 to 257.168
     - 364 ps
     - 5 ns
   * - ``desc_*``
     - 129, 1
     - north, M5 and M7, x 195.564 to 207.036, on both sides of ``clk``
     - 409 ps
     - 5 ns
   * - ``ch0_*``, ``ch2_*``, ``ch4_*``, ``ch6_*``
     - 526, 58 each
     - west, M4, beside banks 0, 2, 4 and 6
     - 318 ps
     - 5 ns
   * - ``ch1_*``, ``ch3_*``, ``ch5_*``, ``ch7_*``
     - 526, 58 each
     - east, M4, beside banks 1, 3, 5 and 7
     - 318 ps
     - 5 ns
   * - ``pclk``
     - 1, 0
     - south, M7, x 201.296
     - 10 ns period
     - 10 ns period
   * - ``presetn``
     - 1, 0
     - south, M5, x 200.556
     - asynchronous, at most 10 ns to its synchronizer
     - asynchronous, at most 10 ns
   * - ``apb_*``
     - 54, 34
     - south, M5 and M7, inputs x 145.932 to 199.568, outputs x 201.756 to 215.760
     - 5 ns, from ``pclk``
     - 5 ns, from ``pclk``
   * - ``scan_en``
     - 1, 0
     - south, M5, x 216.204
     - held at 0
     - held at 1
   * - ``scan_in[0]`` to ``[31]``, ``scan_out[0]`` to ``[31]``
     - 32, 32
     - south, M5 and M7
     - hold only (they reach the banks' scan pins, which ``scan_en`` at 0 leaves unobserved)
     - 5 ns
   * - ``scan_in[32]`` to ``[46]``, ``scan_out[32]`` to ``[46]``
     - 15, 15
     - south, M5 and M7
     - 454.5 ps
     - 5 ns
   * - ``scan_in[47]``, ``scan_out[47]``
     - 1, 1
     - south, M5 and M7
     - 5 ns, from ``pclk``
     - 5 ns, from ``pclk``

That is 6,167 signal pins and the two supply pins.
Scan inputs lie at x 216.656 to 236.604 um and scan outputs at x 237.008 to 257.004 um.
Pins on M5 are 0.024 by 0.192 um and pins on M7 0.032 by 0.256 um, alternating along the north and south edges at about 12 a micron.
Pins on M4 are 0.192 by 0.024 um.
The positions are those of T18 (``flow/vpf_top.pins.tcl`` places them from the banks' positions and the die).

The channel budget of 318 ps assumes that each controller abuts its pins with its port registers beside them.
In ``shift`` every port keeps half the 10 ns period outside.

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain.
Each is asynchronous at its pin, passes a two-stage synchronizer in its own domain and then acts as a synchronous reset, so both clocks must run while either reset is low.
``presetn`` also reaches ``apb_pready`` asynchronously, through one AND gate with no flip-flop between, so that ``apb_pready`` is 0 while ``presetn`` is low.
The clocks may have any ratio, and ``rst_n`` must be held low for at least 40 ``clk`` cycles and for more than 3 ``pclk`` cycles, so that the APB side sees it, and ``presetn`` for at least 4 ``pclk`` cycles.
The channel controllers must be reset by the same ``rst_n`` as the block and released with it, so that no fill crosses a reset.
Each reset can be applied alone, and the ports then behave as below (Interface, section Resets).

.. list-table::
   :header-rows: 1

   * - Ports
     - ``rst_n`` alone
     - ``presetn`` alone
   * - ``ldN_req_ready``, ``desc_ready``
     - 0 from at most 6 cycles after ``rst_n`` falls until the logic behind them is out of reset. They may rise from 6 cycles after ``rst_n`` rises, and all can rise within 10.
     - unchanged
   * - ``ldN_rsp_valid``
     - 0 over the same cycles. Requests accepted before the reset get no response.
     - unchanged
   * - ``chN_req_valid``, ``chN_fill_ready``
     - 0 over the same cycles. After the reset, a fill whose request tag is not outstanding is accepted and discarded.
     - unchanged
   * - ``ldN_rsp_data``, ``ldN_rsp_tag``, ``chN_req_data``
     - carry no transfer while their valid is 0
     - unchanged
   * - ``apb_pready``, ``apb_prdata``, ``apb_pslverr``
     - The APB port keeps working. ``ID`` and ``STATUS`` answer, with ``STATUS`` bit 0 at 1, and an access to a ``clk``-domain register completes with ``apb_pslverr`` 1 and no effect.
     - An access in progress is abandoned. ``apb_pready`` is 0 while ``presetn`` is low and for up to 4 ``pclk`` cycles after it rises.
   * - limits and counters
     - return to their reset values
     - unchanged
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - no part in the reset, ``scan_en`` held at 0
     - no part in the reset, ``scan_en`` held at 0

The testbench run ``+test=reset`` applies ``rst_n`` alone in mid-traffic and ``presetn`` alone during accesses, each followed at once by an access.

Load ports and descriptors
--------------------------

The core's load pipes and its descriptor source face the north edge.
Port 0 takes the west half of the edge and port 1 the east half, with the descriptor port and ``clk`` between them.
The block never compares the core's load tags, so a tag can be reused at any time, and responses return in any order.
A hit keeps its latency bound of 7 cycles only while ``ldN_rsp_ready`` is held at 1, and a low ready delays later hits by a replay.

An index load for a gather stream sets ``index`` and carries the gather stream's number.
The gather stream must be active when the index load's response is transferred (Interface, section Descriptors), or the load is answered as an ordinary load and its indices are not used.
Stream numbers 0 to 7 are in use, and a descriptor for an active number ends the stream that held it.

Channel controllers
-------------------

Channel N abuts the block beside bank N, on the west edge for even N and on the east edge for odd N.
The top's pins for channel N lie level with bank N's own channel pins, and a strip of the top's rows between them (5.184 um from the die edge to the bank) holds one buffer for each port.
Because the left column is mirrored, the two channels of a row present each signal at the same height.

.. list-table:: Channel pins (T18)
   :header-rows: 1

   * - Channels
     - x (um)
     - y of the pin centres (um)
   * - ``ch0_*`` (west), ``ch1_*`` (east)
     - 0 and 402.624
     - 519.564 to 679.452
   * - ``ch2_*``, ``ch3_*``
     - 0 and 402.624
     - 349.644 to 509.532
   * - ``ch4_*``, ``ch5_*``
     - 0 and 402.624
     - 179.724 to 339.612
   * - ``ch6_*``, ``ch7_*``
     - 0 and 402.624
     - 8.844 to 168.732

Each channel's 584 pins stand on M4 tracks about 0.274 um apart (0.240 to 0.288 um).
From north to south they are ``qlevel[0]`` to ``[3]``, ``req_ready``, ``req_valid``, ``req_data[0]`` to ``[55]``, ``fill_valid``, ``fill_ready``, ``fill_tag[0]`` to ``[7]`` and ``fill_data[0]`` to ``[511]``.

Each controller must:

* take the block's ``clk`` and ``rst_n``
* answer every request with exactly one fill carrying the request's ``rtag`` on ``chN_fill_tag``, in any order and at any time after the request (Interface, section Channels)
* tolerate ``chN_fill_ready`` at 0 for many cycles, which lasts while demand keeps the bank's arrays busy
* reach its pins within the 318 ps budget from registers beside them

Request tags run from 0 to 39, so ``chN_req_data[55:54]`` are 0, and so are the format bits ``chN_req_data[47:43]``.
The in-flight table of each bank is sized for a round trip of 100 cycles at two sectors a cycle (Specification, section In-flight table size).
A longer round trip is handled correctly but lowers the sustained prefetch rate in proportion.

Registers
---------

APB4 is 32 bits wide, with a 12-bit byte address of which bits 1:0 are ignored.
``ID`` and ``STATUS`` are held in the ``pclk`` domain and answer at once.
The others are held in the ``clk`` domain, and an access to one of them takes wait states while it crosses.
At any clock ratio, and also when the access follows another at once, its wait states last at most 4 ``pclk`` cycles plus 6 ``clk`` cycles, and up to 4 ``pclk`` cycles more when it starts within 4 ``pclk`` cycles after ``presetn`` rises.
An access to an address that is not in the table, a write to a read-only register and an access to a ``clk``-domain register during a ``clk`` reset complete with ``apb_pslverr`` 1 and no effect.
Field rules and the timing of new limits are given in the Interface, section Registers.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Domain
     - Content
   * - 0x000
     - ``ID``
     - R
     - 0x5650_4601
     - ``pclk``
     - identification
   * - 0x004
     - ``STATUS``
     - R
     - see content
     - ``pclk``
     - bit 0, the ``clk`` domain is in reset
   * - 0x010
     - ``CTRL``
     - RW
     - 0x3
     - ``clk``
     - bit 0 prefetch enable, bit 1 gather enable
   * - 0x014
     - ``DIST_START``
     - RW
     - 16
     - ``clk``
     - bits 7:0, distance of a new stream
   * - 0x018
     - ``DIST_MIN``
     - RW
     - 2
     - ``clk``
     - bits 7:0, least distance
   * - 0x01C
     - ``DIST_MAX``
     - RW
     - 128
     - ``clk``
     - bits 7:0, greatest distance
   * - 0x020
     - ``QLEVEL_LIMIT``
     - RW
     - 12
     - ``clk``
     - bits 3:0, prefetches wait while a channel's ``qlevel`` is above it
   * - 0x040
     - ``HITS``
     - R
     - 0
     - ``clk``
     - demand lookups that hit, replays included
   * - 0x044
     - ``MISSES``
     - R
     - 0
     - ``clk``
     - demand lookups that missed
   * - 0x048
     - ``DEMAND_SENT``
     - R
     - 0
     - ``clk``
     - demand requests sent on the channels
   * - 0x04C
     - ``PF_SENT``
     - R
     - 0
     - ``clk``
     - prefetch requests sent on the channels
   * - 0x050
     - ``USED``
     - R
     - 0
     - ``clk``
     - used reports
   * - 0x054
     - ``LATE``
     - R
     - 0
     - ``clk``
     - late reports
   * - 0x058
     - ``UNUSED``
     - R
     - 0
     - ``clk``
     - unused reports
   * - 0x05C
     - ``DROPPED``
     - R
     - 0
     - ``clk``
     - dropped reports
   * - 0x060
     - ``GATHER_DROPPED``
     - R
     - 0
     - ``clk``
     - gather prefetches and index sectors dropped
   * - 0x064
     - ``STALE_FILLS``
     - R
     - 0
     - ``clk``
     - fills with no outstanding request
   * - 0x068
     - ``DESCRIPTORS``
     - R
     - 0
     - ``clk``
     - descriptors accepted
   * - 0x06C
     - ``REPLAYS``
     - R
     - 0
     - ``clk``
     - requests replayed

The counters are 32 bits and wrap.
Every writable field lies in byte 0 of its word, so ``apb_pwdata[31:8]`` and ``apb_pstrb[3:1]`` are not read, and neither are ``apb_penable`` and ``apb_pprot``.

Scan
----

The block has 48 scan chains, each from ``scan_in[k]`` to ``scan_out[k]`` at the south edge.
``scan_en`` at 1 selects shift, and every clock gate takes it on its test enable.
Each chain holds the flip-flops of one clock only, and no chain ends on the first stage of a synchronizer.

.. list-table::
   :header-rows: 1

   * - Ports
     - Chains
     - Clock
     - Flip-flops a chain
     - Bit at ``scan_out``
   * - ``[4b]`` to ``[4b + 3]``, b = 0 to 7
     - the four chains of bank b
     - ``clk``
     - 1,643
     - inverted
   * - ``[32]`` to ``[43]``
     - spine
     - ``clk``
     - 814
     - as sent
   * - ``[44]`` to ``[46]``
     - spine
     - ``clk``
     - 813
     - inverted
   * - ``[47]``
     - spine
     - ``pclk``
     - 58
     - as sent

The chain counts come from the settings in ``flow/vpf_bank.mk`` and ``flow/vpf_top.mk`` (``SCAN_CHAINS``, the scan ports and clocks).
The lengths were counted by following each scan input through the final netlists of B16 and T18, 64,841 scan flip-flops in all.
The scan flip-flop (SDFH) has only an inverted output and no inverter lies between two of them, so a bit returns inverted once for each flip-flop it passes.
The bank's chains are the longest and set the shift time, 1,643 x 10 ns = 16.43 us a load.

In ``shift`` both clocks run at 10 ns.
``scan_en`` may change only while both clocks are stopped for eleven ``clk`` cycles on either side, which the constraints assume and the scan shift testbench asserts.
``make scan-shift`` passed through all 48 chains on the final databases of T13 and B15, and has not run on T18 and B16.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 0.63 V at the slow corner and 0.7 V at the typical corner, where power and IR drop are judged.

.. list-table:: Supply pins
   :header-rows: 1

   * - Level
     - Layer
     - Shapes
   * - ``vpf_top``
     - M9
     - 40 vertical straps a net, 1.6 um wide and 10 um apart, over the full height of the core (``VDD`` at x = 8.48 + 10k um, ``VSS`` at x = 6.08 + 10k um)
   * - ``vpf_bank``
     - M6
     - 30 horizontal straps a net, 0.288 um wide and 5.4 um apart, on which the top's M7 straps land

.. list-table:: Grid (``flow/vpf_top.pdn.tcl``, ``flow/vpf_bank.pdn.tcl``)
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch a net (um)
     - Extent
   * - M1, M2
     - 0.018
     - 0.54
     - rails of the standard-cell rows at both levels
   * - M5
     - 0.12
     - 5.4
     - vertical, in the spine and the banks
   * - M6
     - 0.288
     - 5.4
     - horizontal, in the spine and the banks
   * - M7
     - 0.544
     - 10.8
     - vertical, over the whole block
   * - M8
     - 1.6
     - 10
     - horizontal, over the whole block
   * - M9
     - 1.6
     - 10
     - vertical, over the whole block

The grid is fed from a bump array of 50 um per rail, the finest that the specification allows.
The sign-off configuration (``signoff/vpf_top.toml``) assumes 112 ``VDD`` bumps (8 x 14, from x = y = 28.48 um) and 91 ``VSS`` bumps (7 x 13, from x = y = 56.08 um), each on a crossing of its own rail's M8 and M9 straps.
``VSS`` is offset by 27.6 um in both directions, the nearest crossing of its straps to 25 um, and each pad takes its current from 16 um of its M9 strap.
A bump plan of the chip that differs from this one needs the IR drop measured again.

The static IR-drop limit of 2% is shared between the levels, since their drops add.

.. list-table:: Static IR drop
   :header-rows: 1

   * - Level
     - Share
     - At 0.7 V
     - Worst on ``VDD``
     - Worst on ``VSS``
     - Run
   * - ``vpf_bank``
     - 0.5%
     - 3.5 mV
     - 1.31%
     - 0.92%
     - B15
   * - ``vpf_top``
     - 1.5%
     - 10.5 mV
     - 2.03%
     - 2.67%
     - T18, the banks' power counted
   * - both
     - 2%
     - 14 mV
     - 3.34%
     - 3.59%
     -

Neither level keeps within its share, and the two together exceed 2%.
The bank's worst drop lies at a clock tree buffer (B15, repeated by B16), and the top's at the banks' supply terminals, with the mirrored banks of the left column 6 mV below the right column's.
The limit covers the drop from the bumps to the cells, and the drop in the package and in the chip's own grid is outside it.

Sign-off's power check, with the activity of the sustained workload, gives 44.57 mW for a bank (B16) and 408.0 mW for the block with its banks (T18) at the typical corner.

Layers and blockages
--------------------

Inside its outline the block uses every metal layer from M1 to M9.
The banks route signals on M1 to M6, the top routes on M1 to M7 with its clock trunk on M6 and M7, and the grid takes M1, M2 and M5 to M9.
The top's abstract is written by ``write_abstract_lef -bloat_occupied_layers``, which obstructs every occupied layer over the whole outline, so the chip can route nothing across the block on M1 to M9.
V9 and the pad layer above M9 are left to the chip for the bumps.
M8 and M9 hold only the supply straps, about a third of each layer, but routing over the block on them would need an abstract that shows the straps alone, and the flow writes none.

Every signal pin is reached from outside the outline at the die edge, on M5 and M7 at the north and south edges and on M4 at the west and east edges.
The core lies 1.08 um inside each die edge, and the banks stand 5.184 um inside the west and east edges.
The top's abstract has not been written on T18, and ``make top-views`` wrote it only on T13, whose files were lost with its machine.

Hand-off views
--------------

``make handoff`` writes the views of each level from the final database of its release run, without running the flow again: GDS, LEF abstract, netlist, Liberty and SPEF at the slow, fast and typical corners (one session a corner) and the SDC of each mode.
It checks that every view is present, not empty and names its design, corner or mode.
No release run exists yet, so no views are handed over; the target has written and checked every view of B16 and of T18 in a test folder.
One set of RC rules serves every corner, so the three SPEF files of a level hold the same parasitics.
The bank's port budgets and the per-bank latency table are generated from T18 with B16 (doc/budget_vpf_bank.rst, doc/latency_table.rst).
``make check-liberty`` finds the bank's Liberty views 30 to 123 ps from flat timing on 11 to 12 of 16 named paths at each corner, partly because the flat session leaves out the bank's side of nets that cross its edge (doc/checks.rst), so the views are not yet a sign-off model of the bank.

Checks for the chip
-------------------

The following must be checked again when the block is placed in the chip, with the figures that stand against each today.

* Clock insertion of the load pipes and channel controllers against the block's mean arrival at its port registers, once sign-off reports it on the release (T18 with B16 gives 471.3 to 601.7 ps at SS, against 595 ps and a 100 ps window).
* Port paths with the chip's own drivers, loads and wires against the BUFx4 and 4 fF that the budgets assume. The block's own output setup missed by 28.9 ps on T18 (``ld0_rsp_data[417]``).
* Flat timing of both levels in every mode and corner. T18 with B16 gives setup -119.5 ps (``func``, SS, request routes into bank 7) and hold -14.7 ps at SS and -36.4 ps at FF in ``func`` and in ``shift``, optimistic on nets that cross a bank's edge.
* The release of ``rst_n`` to the block and the channel controllers together, with both clocks running.
* IR drop with the chip's bump plan, and the package's drop beside the block's 2%. T18's run, which counts the banks' power, drops 2.03% on VDD and 2.67% on VSS at the banks' supply terminals.
* DRC and LVS of the block in the chip. T18 has 315 DRC markers in 7 rule groups, all inside the banks' layouts, and one short (``VDD`` to ``VSS`` to ``ret_data[1258]`` and ``ret_data[1770]``), which comes from the bank's unfinished route. B15 and B16 end detailed routing with 3,844 violations, and T18 ends with 4 at one place on M2.
* Slew at the ports and inside the levels, with 282 pins over the limit at the top (T18) and 116 in a bank (B16).
* The abstract, Liberty and SPEF of the release, which ``make handoff`` writes from the release run.
* The scan chains against the chip's test plan, and the scan shift simulation and the four-state simulation on the release (both passed on T13 and B15).
* The verdict of the release's own ``signoff run``.
