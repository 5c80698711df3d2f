Floorplan
=========

Kirkcaldy-VPF is placed as a block of 402.624 um by 686.880 um (run T7, and every top run since).
Four rows of two ``vpf_bank`` partitions flank a spine of top-level logic that runs the full height of the block.
Right-column banks (1, 3, 5, 7) are placed R0 with their inner edge to the west.
Left-column banks (0, 2, 4, 6) are mirrored about the vertical axis (MY, DEF ``FN``), so one pin plan serves both columns and the two banks of a row present their spine-side pins at the same heights.
The sizes below follow the measured size in the Specification, section Size, of about 36,000 cells a bank and 67,000 in the spine at synthesis.
A figure marked as the first estimate was made before the RTL, from the kit's macro outlines and an average cell area, and is kept where later derivations rest on it.

::

                     north: clk rst_n ld0_* ld1_* desc_*
            +---------+-----------------------+---------+
     ch0_*  | bank 0  | port front ends,      | bank 1  |  ch1_*
            |  (MY)   | replay, distribution  |  (R0)   |
            +---------+-----------------------+---------+
     ch2_*  | bank 2  | stream engine, stride | bank 3  |  ch3_*
            +---------+ history, gather,      +---------+
     ch4_*  | bank 4  | prefetch router       | bank 5  |  ch5_*
            +---------+-----------------------+---------+
     ch6_*  | bank 6  | counters, APB, reset  | bank 7  |  ch7_*
            |         | synchronizers         |         |
            +---------+-----------------------+---------+
                     south: pclk presetn apb_* scan_*

The return path has a row return register beside each row, and the port response registers and replay histories sit at the north edge.

Bank partition
--------------

A bank holds four ``fakeram7_64x256`` data macros, one ``fakeregfile_128x64`` tag macro and about 36,000 cells at synthesis, and up to about 47,000 once placed and repaired.
Utilization is counted as cells and macros over the core area, with every flip-flop at the size of the scan flip-flop that replaces it after the floorplan (``flow/vpf_bank.outline.tcl``).

.. list-table:: Bank area
   :header-rows: 1

   * - Item
     - Arithmetic
     - Area (um²)
   * - data macros
     - 4 x 33.25 x 46.8
     - 6,224
   * - tag macro
     - 8.36 x 33.6
     - 281
   * - cells at synthesis, flip-flops at scan size (run B7d)
     - 11,722 - 6,505
     - 5,217
   * - total at the floorplan
     -
     - 11,722
   * - core at 53%
     - 11,722 / 0.53
     - 22,117
   * - core at aspect 1.2
     - width sqrt(22,117 / 1.2) = 135.8, height 162.9
     -
   * - die, core 1.08 um inside each edge, width on the 1.728 um grid and height on the 4.32 um grid
     - 138.240 x 164.160, core 136.080 x 162.000
     - 22,694 (53.2%, aspect 1.19)

The outline of run B7d is the bank's goal on ``die_area_um2`` in its limits.
The first estimate, 22,000 placed cells of about 0.12 um², gave an outline of 120 x 145 um.

The data macros stand in two rows of two on the south edge of the core (``flow/vpf_bank.macros.tcl``).
A datapath channel runs north between an inner column beside the inner edge and an outer column beside the outer edge.
The script finds the macros by master and pairs them by net.
The two macros on the fill data net at ``wd_in[0]`` form a row, and the two on the enable at ``ce_in`` form a column, which is one depth half of the 128 slots.
A row therefore holds one 256-bit data half of both depth halves.
Its two macros take the same 256 fill data bits, and their read data are the two inputs of the depth-half select (``check_half``) in front of the return register.

The inner column is placed MY and the outer column R0, so that the two macros of a row have their pins on the channel edge at the same heights.
Fill data and read data then cross the channel on the horizontal layers, and only the address, enable and write enable nets run along it.
The rows replace two columns stacked by data half, in which the 1,024 shared fill and read data nets ran down the channel on M3 and M5 from one macro of each column to the other and overflowed global routing where they passed the gap between the macros (169 gcells over in a global route of the placement at 10% layer derating in run B7d, none in run B8e, runs/bank-floorplan.rst).

Fill data enters at the outer edge and crosses the outer column on M6 to the fill data registers in the channel.
Read data leaves the select in the channel and crosses the inner column on M6 to the return register at the inner edge.
M6 is the horizontal one of the bank's two signal layers above the macros, whose obstruction covers M1 to M4.
The 256 bits that cross a macro take 256 x 0.064 = 16.4 um of its 46.8 um height on M6, which leaves room beside them for the bank's M6 power straps.
The upper row holds the lower data half (``g_data[0]`` and ``g_data[2]``), because the pin plan places ``ch_fill_data[255:0]`` on the outer edge and ``ret_data[255:0]`` on the inner edge above bits 511 to 256.
The inner column holds the depth half of ``g_data[0]`` (``g_data[0]`` and ``g_data[1]``).

With the rows on the south edge, the band north of them spans the core from the demand, miss-return grant and prefetch pins at the top of the inner edge to the channel request and fill tag pins at the top of the outer edge.
The band holds the in-flight table, which sits between the demands and prefetches that allocate its entries and the channel requests and fills that serve them.

Neither row is flipped, so every data macro has its address pins at 39.0 to 39.3 um above its south edge and its enable, write enable and clock pins at 46.5 to 46.6 um, above the fill data (19.5 to 31.8 um) and the read data (0 to 12.3 um).
The upper row's address and control pins then lie at the north end of the channel, next to the lookup and fill logic in the north band.
The rows stand 2 um apart, twice the 1 um halo (``MACRO_ROWS_HALO_Y``) in which the standard-cell rows are cut round each macro, so no cells are placed between them.
The outer column stands 4 um from the east edge of the core, which leaves a strip of rows for the buffers of the channel ports.
The script stops (FLW 901) when less than 20 um remains west of the inner column for the tag macro and the lookup control, and on the die of run B7d 47.3 um remain.

The tag macro is centred on the middle of the core's height, where the clock pin sits on the inner edge.
It stands 8 um inside the west edge of the core, which leaves a strip west of it for the inner-edge registers.
It is placed MY, with its pins facing east into the lookup logic, so that its 128 data pins do not wrap round its south end into the strip beside the inner edge.
Placed in the north band beside the in-flight table instead (run B8f), it left setup after placement at -126.2 ps against -79.7 ps in run B8e, and 72 gcells over in a global route at the platform's 25% layer derating against none.

The macros have a typical view only, with a 50 ps hold constraint on every input.
With the 8 ps hold uncertainty, a local clock skew of about 20 ps and a fast-corner clock-to-output of about 40 ps, each input needs about 40 to 70 ps of added delay, which is three to five hold buffers of about 14 ps each.
Up to five buffers for each of the 1,136 switching macro inputs (264 on each data macro, 80 on the tag macro with its write mask tied) make about 5,700 cells in all.
They come on top of the cells of synthesis, with the clock tree and the repair buffers (44,537 cells in B16's final netlist against 36,028 at synthesis).

The channel width is derived from these buffers.
Five buffers of the flow's hold buffer cell (BUFx2, 0.27 x 0.27 um) for each of the 264 data macro inputs, at the placement density of 0.45 and along the 46.8 um height of the macro, take a strip 4.57 um wide.
The channel holds that strip for both facing columns and as much again for the read data select and the fill data registers.
Macro origins are snapped to a grid of 0.432 um, a multiple of the placement site (0.054 um) and of the M3, M4 and M5 pitches (0.036, 0.048 and 0.048 um).

.. list-table:: Bank macro placement sizes
   :header-rows: 1

   * - Size
     - Arithmetic
     - um
   * - hold-buffer strip of one column
     - 5 x 264 x 0.0729 / (46.8 x 0.45)
     - 4.57
   * - datapath channel
     - 4 x 4.57
     - 18.28
   * - outer column origin x
     - 137.160 - 4.0 - 33.25 = 99.910, on the grid
     - 99.792
   * - inner column origin x
     - 99.792 - 18.28 - 33.25 = 48.262, on the grid
     - 48.384
   * - lower row origin y
     - 1.080, rounded up to the grid
     - 1.296
   * - upper row origin y
     - 1.296 + 46.8 + 2.0 = 50.096, on the grid
     - 50.112
   * - band north of the rows
     - 163.080 - (50.112 + 46.8)
     - 66.168
   * - tag macro origin x
     - 1.080 + 8.0 = 9.080, on the grid
     - 9.072
   * - tag macro origin y
     - (1.080 + 163.080 - 33.6) / 2 = 65.280, on the grid
     - 65.232

.. list-table:: Bank macro placement on the die of run B7d
   :header-rows: 1

   * - Macro
     - Orientation
     - x (um)
     - y (um)
   * - ``g_data[0]``
     - MY
     - 48.384 to 81.634
     - 50.112 to 96.912
   * - ``g_data[2]``
     - R0
     - 99.792 to 133.042
     - 50.112 to 96.912
   * - ``g_data[1]``
     - MY
     - 48.384 to 81.634
     - 1.296 to 48.096
   * - ``g_data[3]``
     - R0
     - 99.792 to 133.042
     - 1.296 to 48.096
   * - ``u_tags``
     - MY
     - 9.072 to 17.432
     - 65.232 to 98.832

On the grid the channel is 18.158 um between the macros, the outer column stands 4.118 um from the core's east edge and the rows stand 2.016 um apart.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
   * - block north (spine)
     - ``clk``, ``rst_n``, ``ld0_*``, ``ld1_*``, ``desc_*``
     - 2 + 2 x 588 + 130 = 1,308
     - M5, M7
   * - block south (spine)
     - ``pclk``, ``presetn``, ``apb_*``, ``scan_en``, ``scan_in``, ``scan_out``
     - 2 + 88 + 97 = 187
     - M5, M7
   * - block west and east
     - ``chN_*`` of the bank beside them, within that bank's span
     - 584 per bank
     - M4
   * - bank inner edge
     - ``dmd_``, ``slot_``, ``pf_``, ``ret_``, ``evt_``, ``cfg_``, clock, reset and scan
     - 731
     - M4
   * - bank outer edge
     - ``ch_*``
     - 584
     - M4

The bank's demand and return groups are placed in the upper half of its inner edge and its clock pin at the middle.
This shortens the two crossings between the north edge and the bottom row (Specification, section Stage budgets) by about 35 um each.
The channel pins at the block edge face the matching bank pins, and the top's buffer for each port lies within a few microns of both.
A strip of 4 um (14 rows) between each bank's outer edge and the block edge holds these 584 buffers at about 0.073 um² each, 7% of the strip.

Spine
-----

The spine is 115.776 um wide, set by the vertical trunk below.
With pins on every third track of M5 (0.144 um) and M7 (0.192 um) the north edge takes 6.9 + 5.2 = 12.1 pins per micron, so its 1,308 pins need 108 um.
The first estimate set the spine at 110 um from these pins.
The top's power straps stop 5 um short of the north and south edges so that they take no pin tracks.

The width must carry the vertical trunk.
``flow/vpf_top.outline.tcl`` counts it from the bank's pins as both ports' returns (2 x 539) and demands (2 x 57) and each bank's prefetch, report and limit pins (8 x 114), 2,104 wires, and gives them half of the M5 and M7 tracks, which takes 2,104 / (0.5 x (1 / 0.048 + 1 / 0.064)) = 115.4 um, or 115.776 um on the 1.728 um grid.
The table counts every bus at every height, which is an upper bound.
At the busiest real height, between rows 0 and 1 or between rows 1 and 2, only the prefetch buses and reports of the rows on one side pass, and the count is about 1,750.

.. list-table:: Vertical trunk, upper bound
   :header-rows: 1

   * - Group
     - Arithmetic
     - Wires
   * - return, one bus per port
     - 2 x 530 (valid, hit, tag 8, rid 3, stream 4, index 1, data 512)
     - 1,060
   * - demand, one bus per port
     - 2 x 59 + 8 x 2 (bank valid and port)
     - 134
   * - miss-return grants and ``ret_pending``
     - 8 x 4
     - 32
   * - descriptor to the stream engine
     - 128 + 2
     - 130
   * - gather indices from the north edge
     - 4 x 32 + 8
     - 136
   * - prefetch buses
     - 8 x 61
     - 488
   * - reports
     - 8 x 23
     - 184
   * - counter pulses, reserve and overdue flags
     - 8 x 7
     - 56
   * - limits, resets, scan
     -
     - 40
   * - total
     -
     - 2,260

The index sector of a gather stream is captured beside the port response registers and sent south four indices a cycle.
Carrying both ports' responses to the stream engine instead would add 1,060 wires and fill the trunk.

.. list-table:: Vertical tracks in 115.776 um
   :header-rows: 1

   * - Layer
     - Pitch (um)
     - Tracks
     - Power and clock
     - Free
   * - M5
     - 0.048
     - 2,412
     - 7% (0.12 um straps at 5.4 um per rail)
     - 2,243
   * - M7
     - 0.064
     - 1,809
     - 12% (0.544 um straps at 10.8 um per rail), 10 clock tracks
     - 1,582
   * - total
     -
     - 4,221
     -
     - 3,825

The upper bound uses 59% of the free tracks and the busiest real height 46%.
The top may also route on M7 over the banks, which route only up to M6.

The spine's cells take about 9,800 um² at synthesis (T17, 78,545 cells counting buffers and ties), and with its two stride history macros (2 x 16.72 x 21.6 = 722 um²) they fill about 13% of its 79,300 um² (115.776 x 684.720 um of core).
Its size is set by wires alone.
Units are placed at the height of the buses they serve: port front ends, replay histories, request distribution, port response registers at the north edge, each row's return register and prefetch router register beside its row, the stream engine, stride history table and gather expander between rows 1 and 2, and the counters, APB registers and reset synchronizers in the south.

Block outline and channels
--------------------------

``flow/vpf_top.outline.tcl`` derives the die from the bank's outline, the spine's width, a strip of 4 um for the port buffers outside each bank (``PORT_STRIP``) and channels of 6 um between the rows (``BANK_CHANNEL``), with the core 1.08 um inside each die edge.

.. list-table::
   :header-rows: 1

   * - Dimension
     - Arithmetic
     - um
   * - width
     - 2 x (1.08 + 4 + 138.240) + 115.776 = 402.416, up to the 1.728 um grid
     - 402.624
   * - height
     - 2 x (1.08 + 4) + 4 x 164.160 + 3 x 6 = 684.800, up to the 4.32 um grid
     - 686.880

That is 276,555 um², the top's goal on ``die_area_um2`` in its limits.
``flow/vpf_top.macros.tcl`` places the banks 4 um inside the core, x on the 1.728 um grid and y on the 0.96 um grid.

.. list-table:: Placement (run T18)
   :header-rows: 1

   * - Object
     - x (um)
     - y (um)
   * - left banks 0, 2, 4, 6
     - 5.184 to 143.424
     - 517.440 to 681.600, 347.520 to 511.680, 177.600 to 341.760, 6.720 to 170.880
   * - spine
     - 143.424 to 259.200
     - 0 to 686.880
   * - right banks 1, 3, 5, 7
     - 259.200 to 397.440
     - as the left bank of the row
   * - stride history macros
     - 193.536 to 210.256
     - 319.680 to 341.280 and 345.600 to 367.200

No signal crosses a channel between rows, because the top reaches every bank pin from the spine or from the block edge and routes over the banks on M7.
The channels hold the top's rows with taps, fill and decap, and give the bank outlines room to sit on the top's 0.27 um row grid.
On the grid they are 5.760, 5.760 and 6.720 um, within the 10 um that the specification allows.

The first estimate placed banks of 120 x 145 um with 10 um channels and a spine of 110 um, a block of 358 x 610 um (4 + 120 + 110 + 120 + 4 by 4 x 145 + 3 x 10).
The stage budgets of the Specification, section Stage budgets, are measured on that placement.

Routing layers
--------------

.. list-table::
   :header-rows: 1

   * - Level
     - Signals
     - Power
   * - ``vpf_bank``
     - M1 to M6
     - M1, M2 rails, M5 and M6 straps, M6 as block pins
   * - ``vpf_top``
     - M1 to M7
     - as the bank in the spine, with M7, M8 and M9 straps over the whole block

Power grid
----------

The static IR-drop limit of 2% of the supply is shared as 0.5% inside a bank and 1.5% at the top.
Power and IR drop are judged at the typical corner (0.7 V), where the shares are 3.5 mV and 10.5 mV.
The grid was sized on the first estimate below, made with 22,000 placed cells a bank and 30,000 in the spine on a block of 358 x 610 um, and the drop tables that follow it are kept as that estimate.
The measured figures are given after them.

.. list-table:: Power, first estimate
   :header-rows: 1

   * - Item
     - Arithmetic
     - mW
   * - data macros
     - 32 x 3
     - 96
   * - tag macros
     - 8 x 2
     - 16
   * - stride history macros
     - 2 x 1.5
     - 3
   * - bank logic (estimate)
     - 176,000 x 0.45 uW
     - 79
   * - spine logic (estimate)
     - 30,000 x 0.45 uW
     - 14
   * - total
     -
     - 208, or 297 mA at 0.7 V

The logic figure assumes about 0.8 fF switched per cell each cycle at 1.1 GHz and 0.7 V (0.8 fF x 0.49 V² x 1.1 GHz = 0.45 uW), which covers the flip-flop clock pins and data activity near 0.15.
At the first estimate a bank draws 12 + 2 + 9.9 = 23.9 mW (34 mA) over 17,400 um², or 1.96 uA/um², against 1.36 uA/um² over the whole block.

.. list-table:: Grid
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch per rail (um)
     - Sheet resistance (ohm/sq)
   * - M1, M2 rails
     - horizontal
     - 0.018
     - 0.54
     - 1.27, 0.83
   * - M5
     - vertical
     - 0.12
     - 5.4
     - 0.46
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - 0.38
   * - M7
     - vertical
     - 0.544
     - 10.8
     - 0.40
   * - M8
     - horizontal
     - 1.6
     - 5 (10 up to T18)
     - 0.40
   * - M9
     - vertical
     - 1.6
     - 5 (10 up to T18)
     - 0.40

The technology LEF carries no resistance.
The sheet resistances for M1 to M7 come from the kit's RC table at minimum width, and M8 and M9 are taken as 0.4 ohm/sq.
All of them are estimates.
Via resistances are 17.2 ohm a cut for V1 to V3, 11.8 for V4 and V5, 8.2 for V6 and V7 and 6.3 for V8.
VDD and VSS bumps each stand on a 50 um square array, the finest that the specification allows, each on a crossing of M8 and M9 straps of its rail.
On the first estimate's block that was 7 x 12 = 84 bumps a rail with VSS offset by 25 um in both directions.
On the block as built, VDD bumps start at (28.48, 28.48) um, 8 x 14 = 112 of them, and VSS bumps at (56.08, 56.08) um, 7 x 13 = 91, offset by 27.6 um, the nearest crossing of their own straps to 25 um (signoff/vpf_top.toml).

The top's drop at the first estimate is worked for one bump cell at the bank's current density, which gives 1.96 x 2,500 = 4.9 mA a bump against 3.5 mA on average.
Over distances longer than the strap pitch, the M8 and M9 straps act as a sheet of 0.4 x 10 / 1.6 = 2.5 ohm/sq in each direction.
The bump cell is taken as a disc of radius 50 / sqrt(pi) = 28.2 um fed from a contact of 5 um radius, whose drop is I R / (2 pi) x (ln(28.2 / 5) - 0.5).

.. list-table:: Static drop at the top, first estimate
   :header-rows: 1

   * - Term
     - Arithmetic
     - mV
   * - M8 and M9 between bumps
     - 4.9 mA x 2.5 / (2 pi) x 1.23
     - 2.4
   * - four strap branches within 5 um of a bump
     - 1.23 mA x (0.4 x 5 / 1.6)
     - 1.5
   * - V8 under a bump (about 196 cuts)
     - 2.45 mA x 0.032
     - 0.1
   * - M7 between M8 straps
     - 0.196 mA x 7.35 / 8
     - 0.2
   * - V7 and V6 arrays
     - 0.196 mA x 0.17 + 0.106 mA x 0.46
     - 0.1
   * - bank M6 strap between M7 straps
     - 0.106 mA x 13.2 / 8
     - 0.2
   * - total
     -
     - 4.5 (0.64%)

.. list-table:: Static drop in a bank, fed at its M6 pins, first estimate
   :header-rows: 1

   * - Term
     - Arithmetic
     - mV
   * - V4 from a data macro's 61 M4 rails into 6 M5 straps
     - 4.29 mA / 366 x 11.8
     - 0.14
   * - M5 over the macro between M6 straps
     - 89 uA x 20.8 / 8
     - 0.23
   * - V5 at the 48 M5 and M6 crossings over the macro
     - 89 uA x 5.9
     - 0.53
   * - total over a data macro
     -
     - 0.9 (0.13%)
   * - total over logic (rails, M2 to M5 stack, M5, V5)
     - 0.07 + 0.17 + 0.10 + 0.22
     - 0.56 (0.08%)

A resistor network of the M8 and M9 straps of one bump cell gives 4.5 mV for the first three terms together, against 4.0 mV above, so the first estimate took the top's drop as 5.0 mV (0.71%) and the two levels together as about 5.9 mV (0.84%).
The drop along a bank's M6 straps between the top's M7 straps falls in neither level's check, because the bank is checked as fed at its M6 pins and the top draws the bank's current at those pins.
It is 0.2 mV, counted here in the top's column.

.. list-table:: Power and static drop, measured
   :header-rows: 1

   * - Level
     - Power (sustained workload)
     - Worst drop, VDD
     - Worst drop, VSS
     - Share
     - Run
   * - ``vpf_bank``
     - 44.6 mW
     - 1.31%
     - 0.92%
     - 0.5%
     - B15
   * - ``vpf_top``, banks excluded
     - 52.3 mW
     - 1.48%
     - 1.36%
     - 1.5%
     - T13
   * - ``vpf_top``, each bank at its own run's power
     - 408.0 mW
     - 2.03%
     - 2.67%
     - 1.5%
     - T18

The block draws about 8 x 44.6 + 52.3 = 409 mW, twice the first estimate.
The top keeps within its share, but the bank exceeds its own, and the two worst drops add to 2.79% on VDD against the 2% limit.
The bank's worst drop lies at a clock tree buffer (``clkbuf_1_0__f_clk``), not at the average current that the first estimate used, so the bank's grid and the placement of its large tree buffers must be designed for such hot spots.

Both grids were then changed at the causes that the measured runs showed (runs/bank-floorplan.rst, B20, and runs/top-route.rst, where the top's static drop arises):

- In the bank, the rows resume beside each macro's halo several microns from the first regular strap pair, and the tree's largest buffers stood on those stubs and in pairs on one rail. ``flow/vpf_bank.pdn.tcl`` adds an M5 pair within the first micron of rows beside every macro edge that left a stub longer than 1.5 um, ``flow/vpf_bank.rails.tcl`` gives each large clock cell a rail span of its own, centred on a supply pair, and the tag macro's own M5 straps are 0.216 um wide. On B16's placement these take the bank's estimate from 1.31% and 0.92% to 0.42% and 0.43%.
- At the top, the check feeds each bank at the middle of its M6 pins, a line down the bank's centre, which fell midway between two of the top's M7 pairs in the mirrored column, and the VSS bumps stand 18 to 32 um from those lines. ``flow/vpf_top.pdn.tcl`` adds an M7 strap of each net over each bank's centre where the regular ones miss it, and halves the pitch of M8 and M9, which carry no signals. On T18's database these take the top's estimate from 2.03% and 2.67% to 1.15% and 1.19%.

The estimates are OpenROAD's ``analyze_power_grid`` run in a scratch session with the check's powers, feed points and resistances, which gave the checks' own 1.31% and 2.03% on the grids as built; the runs' own figures are in runs/.
