Bank scan, clock tree and routing
=================================

Runs B7a to B7d took ``vpf_bank`` from the RTL of B6 (the bank's files are unchanged since dc40973) through scan, the clock tree and global routing, with NUM_CORES = 6.
The flow now swaps every flip-flop for its scan twin after the floorplan (``scripts/scan_replace.tcl``), stitches four chains by location after the first global placement (``scripts/scan_stitch.tcl``), takes the SRAM clock pins off the tree while it is built and hangs them on register leaves after it (``flow/vpf_bank.cts.tcl``, ``flow/vpf_bank.post_cts.tcl``), and repairs timing after the tree against the port budgets that follow it.

Scan and outline
----------------

The outline now counts each flip-flop at its scan size, so the die grew from 134.784 x 159.840 um (B6) to 138.240 x 164.160 um at the same 53% (11,722 um2 of cells and macros at the floorplan).
6,572 flip-flops were replaced and stitched into four chains of 1,643.
The floorplan check in CI passes on the placed database (utilization 54.4%, chains 1643 1643 1643 1643) and fails on ``tests/cases/floorplan_broken_chain.tcl``:

.. code-block:: text

   CHECK FAIL: chain from scan_in[1] ends at scan_out[2], not scan_out[1]
   CHECK FAIL: scan chains are not balanced: 1643 1635 1639 1635 flip-flops
   CHECK FAIL: 20 of 6572 scan flip-flops are on no chain

The first repair after the tree stalled at -134 ps on 6,165 scan enable pins, because the flow timed ``scan_en`` as data at 909 ps with 545 ps of input delay.
In the flow's own reading of the constraints (not in the sign-off modes or the views) the ``scan_en`` paths now take a multicycle of 11 for setup, with hold kept at the launch edge.
``scan_en`` is a static pin that changes only while the clocks run at the 10 ns shift period, and the shift simulation (``make scan-shift``) loads and unloads every chain through it.

Clock tree
----------

.. list-table:: Insertion from the bank's clock pin, slow corner, derated late arrivals (ps)
   :header-rows: 1

   * - Run
     - Flip-flops min / mean / max
     - Spread
     - SRAM clock pins max
     - Hold buffers
   * - B7a
     - 275.5 / 319.8 / 345.7
     - 70.3
     - 359.9
     - 7,848
   * - B7b
     - 236.2 / 285.9 / 323.8
     - 87.6
     - 331.7
     - 5,123
   * - B7c
     - 230.8 / 275.0 / 311.6
     - 80.7
     - 289.4
     - 3,052
   * - B7d
     - 212.2 / 275.6 / 311.8
     - 99.7
     - 296.8
     - 5,750

B7a's tree, with RVT buffers and gates, was 46 ps over the bank's 300 ps.
From B7b the tree buffers are BUFx24 and the clock gates ICGx4 in SLVT, and from B7c the sinks are clustered 16 to a buffer within 20 um, which took the slowest flip-flop to 311.6 ps derated, or about 297 ps without the 5% late derate.

Global routing
--------------

B7a's global route did not converge: after 25 congestion iterations 8,276 gcells overflowed (111,969 in all, 91% of it vertical), in the control strip between the tag macro and the inner column (x 20 to 40 um, y 40 to 100 um) and in the datapath channel (x 80 to 100 um).
Cell density there was 60 to 79% per 10 um bin, while the bands north and south of the macro columns were empty, because the placer at ``PLACE_DENSITY`` 0.55 packed the in-flight table's logic west of the macros.
B7b placed at 0.45 and still overflowed (82,288 at iteration 5), now next to the inner column.
Trials of global routing alone on B7b's placement showed that the platform's layer derating of 0.25 left 4,325 gcells over (M3 62% used, M5 42%) and 0.10 left 29, so B7c routed with 0.10: its overflow fell from 56,753 at iteration 5 to 1,050 at iteration 25, the rest east of the tag macro, whose 128 data pins faced the inner edge and wrapped round its south end.
B7d turned the tag macro (MY, pins east) and gained 41 ps of setup at placement, but its global route (41,569, 6,651, 9,952 at iterations 5, 10, 15) was no better, so the macro's orientation was not the cause.

Trials of global routing alone on B7b's and B7d's placements, without the tree and its hold buffers, found the vertical layers to be the limit (M3 53 to 62% used, M5 35 to 42%, the horizontal layers at most 46%).
B7d therefore routes with no derating on M3 and M5 and 10% on M2, M4 and M6 (``flow/vpf_bank.grt.tcl``), with the tree's non-default rules taken off, because with overflow left the router dropped them one net a round and started again.
Its global route ended with 187 gcells over (156 on M5), 40.2% of the tracks used and 764,207 um of wire, and the rest is left to the detailed router.

.. list-table:: B7d at global route
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS, TNS (slow, ``func``)
     - -163.7 ps, -14,643 ps over 326 endpoints
   * - hold WNS (fast)
     - -57.3 ps over 637 endpoints
   * - slew and capacitance violations
     - 213 and 1
   * - cells, utilization
     - 51,335, 59.1%

Repair at global route was switched off (``SKIP_INCREMENTAL_REPAIR``), because its incremental reroute takes no ``-allow_congestion`` and ran 20 minutes on the overflow that was left without ending.
The figures above are therefore unrepaired, and the repair waits for an ECO stage on the routed database, which is not written yet.
Antenna repair at global route is skipped too: ASAP7 has no antenna rules and no diode, the repair found nothing, and it left no routes for the parasitics that follow it (EST-0005).

Cause and what stays open
-------------------------

The vertical demand lies in the 50 um strip west of the macro columns, where the in-flight table's 17,000 cells sit beside the tag macro, and in the datapath channel.
A lower placement density and a turned tag macro did not remove it, and only giving the router every M3 and M5 track did.
The floorplan needs rework before the next placement: the macro columns against the outer edge, or a wider strip for the table.

B7d's detailed routing, limited to three passes, started from this global route at 21:12 with 6 threads and took 17 GB.
Its first pass ended with 75,564 violations after about 16 minutes, and the next pass stood at 58,795 at 80% of its area, so the bank is far from a clean route on this floorplan.

Not reached in these runs: detailed routing to a clean result, the DRC and antenna counts, timing at each corner after extraction, the bank's views from the routed database and the full ``signoff run``.
The bank's slowest flip-flop is 11.8 ps over the 300 ps budget with the 5% late derate, and 3 ps under it without.

Detailed routing (B7e)
----------------------

B7e is B7d's global route taken through detailed routing, fill, the final report and the GDS, so that the bank has a complete first pass with every miss measured.
Detailed routing ran two passes (``DETAILED_ROUTE_END_ITERATION = 1``) on 8 threads in 30 minutes, with a peak of 20.7 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 75564.     (first pass)
   [INFO DRT-0199]   Number of violations = 53590.     (second pass)
   Design area 13024 um^2 59% utilization.

Routing was limited to two passes, because the machine's memory holds only one detailed route of either level at a time and the top's had to follow. The second pass removed 29% of the violations, so a clean route on this floorplan is not in reach by more passes alone.
The violations in the router's report (capped at 10,000 a type) are shorts, end-of-line keep-outs and metal spacing, 44% of them on M3.
They lie where global routing overflowed: in the strip west of the inner column at x 20 to 40 um and y 40 to 100 um (about 14,000 in the report), and in the channel between the columns at x 80 to 100 um and y 40 to 100 um (about 12,900).

.. list-table:: B7e after detailed routing (flow's final report, slow corner for setup, fast for hold)
   :header-rows: 1

   * - Figure
     - Global route (B7d)
     - Routed (B7e)
   * - setup WNS, TNS
     - -163.7 ps, -14,643 ps
     - -211.0 ps, -40,420 ps
   * - hold WNS, TNS
     - -57.3 ps, -13,097 ps
     - -44.1 ps, -10,069 ps
   * - slew violations
     - 213
     - 509
   * - routing violations
     -
     - 53,590

The worst setup path runs from ``u_fill/intake_tag[5]`` to ``u_fill/hold_key[21]`` through six BUFx2 and AND4 stages whose input slews reach 190 ps, and its launch clock's leaf buffer sees a 169 ps slew behind a 56 ps wire: both are detours around the congested strip.
The stage that would repair them, an ECO on the routed database, is not written, because a repair on this floorplan would be undone by the congestion that causes it.
The routed bank's pins equal those of the abstract that the top used from B7a (1,376 pin shapes compared, none differs).

The first full ``signoff run signoff/vpf_bank.toml`` on B7e (11 minutes) ended with:

.. code-block:: text

   SIGNOFF FAIL vpf_bank (not signed off): 18 passed; failed: mutants, structure, routing, ir, drc, lvs,
   slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table:: First full sign-off of the bank (B7e)
   :header-rows: 1

   * - Check
     - Result
   * - bench, coverage, gatesim, equiv, rtl, crossings
     - pass (gatesim on the final netlist from three random starts and all ones; no crossing in the bank)
   * - size, placement, macros, grid, parasitics, corners, sdc, constrained, exceptions, power
     - pass (45.3 mW on the workload, 32.5 mW of it in the SRAMs)
   * - mutants
     - 24 of 30 caught (80%, bar 85%); control 16 of 20
   * - structure
     - seven constant outputs not listed: ``ch_req_data[47:43]``, which the interface fixes at 0, and ``ch_req_data[55:54]``, the top bits of a request tag below 40; now listed under ``[[allow]]``
   * - routing, lvs
     - 14,133 shorts in the routing check, 633 in the traced GDS, VDD to VSS among them
   * - drc
     - 1,836 violations in 12 rule groups; the places that the check prints lie in the channel and the west strip
   * - slack
     - setup -211.0 ps (SS), output setup -171.5 ps (SS), hold -51.2 ps (FF)
   * - clocks
     - port-register skew 57.6 ps against 45.5 ps, clock slew 220 ps against 60 ps on 65 leaf pins (TT)
   * - electrical
     - 509 slew violations at SS (worst 916 ps), one capacitance violation
   * - ir
     - 1.78% against the bank's 0.5%, at two BUFx24 clock buffers beside the gap between the inner column's macros; 89 of 116,030 grid nodes exceed 0.5%

The shift simulation (``make scan-shift`` on B7e's final database) passes through the four chains of 1,643.
Every failing item stands in signoff/pending with these figures.
