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
