Project checks
==============

The targets below cover what the sign-off command does not measure: flat timing across both levels, clock insertion and spread, the bank's starting outline, the SLVT share, the per-bank latency table and the proofs behind the scan exceptions of the constraints.
They are defined in ``flow/checks.mk`` and run after a full ``signoff run`` of both levels, from the netlists and parasitics that it leaves under ``build/signoff/vpf_bank`` and ``build/signoff/vpf_top`` and from the flow's databases.
Every script prints ``CHECK FAIL:`` with the cause and exits 1 when a bound is missed or an input is missing, and prints ``CHECK PASS:`` otherwise.
Logs and reports are written to ``build/checks``.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Bound
     - Inputs
   * - ``check-flat-timing``
     - ``flat_timing.tcl``
     - setup and hold slack at least 0 in ``func`` and ``shift``, slow and fast corners
     - final netlists and SPEF of both levels, ``flow/vpf_top.sdc``
   * - ``check-clock-insertion``
     - ``clock_insertion.tcl``
     - insertion at most 595 ps, spread at most 100 ps, slow corner
     - as above, ``func`` mode
   * - ``check-bank-outline``
     - ``bank_outline.tcl``
     - starting utilization 53% within 1.5 points, aspect 1.2 within 0.05
     - the bank's ``2_1_floorplan.odb``
   * - ``check-vt-share``
     - ``vt_share.tcl``
     - SLVT at most 25% of cells per level and over the design
     - ``6_final.odb`` of both levels
   * - ``check-latency-table``
     - ``latency_table.tcl``
     - hit latency at most 7 cycles, route slack at least 0, all eight banks present
     - bench logs of ``make bench-latency``, route slacks of ``check-flat-timing``
   * - ``check-scan-ports``
     - ``check_scan_ports.tcl``
     - with ``scan_en`` low a bank scan input loads only SI pins of scan flip-flops enabled by ``scan_en``, and a bank scan output reaches only ``scan_out[0]`` to ``scan_out[31]``
     - final netlists of both levels, the bank's slow Liberty view
   * - ``check-scan-enable``
     - ``check_scan_enable.tcl``
     - ``scan_en`` reaches every ``pclk`` register within eleven ``clk`` cycles (9,999 ps), slow corner
     - the top's final netlist and SPEF, the bank's slow Liberty view
   * - ``check-trunk``
     - ``trunk_report.tcl``
     - ``clk`` port to every bank clock pin at most 270 ps and within 20 ps of each other, slow corner, nominal; the fast corner is reported only
     - the top's database (tree stage, global route or final with its SPEF), the bank's views
   * - ``check-liberty``
     - ``liberty_paths.tcl``, ``liberty_compare.tcl``
     - slack of eight named paths through a bank's edge, read through the bank's Liberty view and in the flat session, within 20 ps, at each corner
     - final netlists and SPEF of both levels, the bank's views
   * - ``check-budget``
     - ``budget_table.py``
     - the bank's port budgets in ``signoff/vpf_bank.toml`` equal those of its constraints in each mode
     - ``signoff/vpf_bank.toml``, the hand-off SDC of each mode
   * - ``check-drc-attribution``
     - ``drc_attribution.py``
     - reports each DRC rule's markers in the banks' layouts, in the bank's own run, and in the top's own shapes; fails on an unparsed marker
     - DRC markers of both full ``signoff run``, the top's DEF, the bank's LEF
   * - ``handoff``
     - ``handoff_views.tcl``, ``handoff_sdc.tcl``, ``handoff_check.tcl``
     - every view of both levels present, not empty, and naming its design, corner or mode
     - each level's ``6_final.odb`` of its release run

``make -k -j2 checks`` runs them all, two sessions at a time, and goes on past a failing check.
Each target takes its inputs from make variables (``BANK_NETLIST``, ``TOP_NETLIST``, ``BANK_SPEF``, ``TOP_SPEF``, ``BANK_ODB``, ``TOP_ODB``, ``FLOORPLAN_ODB``, ``BENCH_OUT``), so that a check can be run on other files, and ``CHECK_CASE`` names a Tcl file that alters the input before it is judged.

Flat timing
-----------

``flat_timing.tcl`` times the whole design in one OpenSTA session for each mode and corner, because the bank's Liberty view leaves out the paths inside the bank and signoff times each level alone.
The bank's final netlist is read as a module of the top's netlist, which instantiates it as ``u_bank0`` to ``u_bank7``.
The bank's SPEF is read once for every copy with ``-path u_bankN``, then the top's SPEF.
OpenSTA does not join the two sides of a net that crosses a bank's edge: the net keeps the top's parasitics and loses the bank's.
On T18 with B16 the clock net from ``clock_buffer_tap3`` into banks 6 and 7 carries 18.9 fF in the top's SPEF and 12.1 fF a bank inside, and the flat session sees 19.3 fF, and bank 6's ``ret_valid`` driver sees 0.6 fF against 7.6 fF on the bank's side and 13.0 fF on the top's (``make check-liberty`` sessions).
Flat slack on routes that cross a bank's edge, and the insertion to the banks' registers, are therefore optimistic by the delay of the missing wire, until the script joins the two sides.
The constraints are ``flow/vpf_top.sdc`` with ``SIGNOFF_MODE`` set to the mode, and the bank's SRAMs get the 10% derate that the bank's own constraints give them.
Clocks are propagated, and ``FLAT_CLOCKS=ideal`` keeps them ideal for a database without a tree.

The session fails when an input file is missing, when a bank copy is not linked to the bank's netlist or any instance has no cell, when a parasitic file cannot be read, and when a net that has a load carries no parasitics on its driver's level.
OpenSTA reports every net that crosses a bank's edge as partially annotated, since each file holds one side of it, so only loads missing on the driver's own level count.
It then fails on a negative setup or hold slack and prints one line a session:

::

   flat func SS: setup WNS -115.0 ps TNS -7243.1 ps, hold WNS 23.4 ps TNS 0.0 ps

The worst paths go to ``build/checks/flat_MODE_CORNER.rpt``.
The session also writes the worst setup and hold slack of each bank's routes to ``build/checks/routes_MODE_CORNER.tsv``, for the latency table.

.. list-table::
   :header-rows: 1

   * - Route
     - Paths
   * - request
     - through the bank's ``dmd_*`` pins, from the spine's demand registers to the bank's request register
   * - return
     - through the bank's ``ret_*`` pins, from the bank's return register to its row's return registers
   * - row
     - from the row return registers of the bank's row to the port response registers

``make -j2 check-flat-timing`` runs two of the four sessions at a time.
A session with propagated clocks takes about 7 minutes and 6 GB at the present size.

The kit's clock gates (ICG) carry a ``when`` condition on their clock arcs, and OpenSTA passes no clock edge through a gate whose enable is held by case analysis, which would leave the registers behind every gate untimed in ``shift``.
The script therefore reads copies of the sequential Liberty files without that condition, written to ``build/checks``.

Clock insertion and spread
--------------------------

``clock_insertion.tcl`` loads the design as the flat timing does, in ``func``, and takes the arrival of the rising clock edge at every flip-flop clock pin and every SRAM clock pin (``clk``, ``rclk``, ``wclk``) of both levels.
Arrivals count from the edge at the clock port, through the driving cell that the constraints give the port, with propagated clocks and extracted parasitics.
The constraints' OCV derates are taken off, because they serve the timing checks, so the figures are nominal delays.
For each clock it prints the sinks, the earliest and latest arrival and their spread, the same for the spine and each bank, and the ten latest and ten earliest pins.
At the slow corner it fails when the latest arrival exceeds 595 ps or the spread exceeds 100 ps, and when a sink is reached by no clock or by two.
The fast corner is reported only.
With the 5% late derate, the arrivals would be 5% longer.

Bank outline
------------

``bank_outline.tcl`` reads the bank's first floorplan database (``2_1_floorplan.odb``), after the scan flip-flops have replaced the plain ones and before taps and repair, and computes the utilization that the outline gives: the area of every cell and macro over the core area.
It also gives the die's width and height and the aspect (height over width).
It fails when the utilization lies more than 1.5 points from 53%, which covers the rounding of the die to the site and track grid, or the aspect more than 0.05 from 1.2.
``scripts/check_floorplan.tcl`` holds the placed bank to the same utilization more loosely after taps and placement, with its keep-outs, orientations, pin sides, layers and chains, and is not repeated here.

SLVT share
----------

``vt_share.tcl`` counts the standard cells of each level's final database by threshold voltage, from the cell name's suffix (``_SL``, ``_L``, ``_R``).
Macros, taps, fill and decap are left out, and tie cells and clock buffers are counted.
The whole design counts eight banks and the spine.
It fails when the SLVT share of the bank, of the top or of the whole design exceeds 25%.

Latency table
-------------

The testbench prints one line for each bank that had a qualifying hit (``INFO hit_latency_bank B N``, N in cycles).
``make bench-latency`` runs ``signoff run signoff/vpf_top.toml --only bench`` into ``build/checks/bench``, and ``latency_table.tcl`` takes the worst latency of each bank over every run's log (``bench/run.*.log``).
Beside it stand the setup slack of each route at the slow corner and its hold slack at the fast corner, from the ``func`` sessions of the flat timing.
The table fails when a latency exceeds 7 cycles, when a slack is negative, and when a bank is missing from the logs or from the route slacks.

Results
-------

No level has been routed and signed off yet, so the checks have so far run on stand-ins written from the flow's databases: each level's netlist, and a SPEF from ``estimate_parasitics -placement`` in OpenROAD that serves both corners.
Every figure below is therefore an estimate.
The runs are the placed bank B6 and top T4, and the first clock trees of the bank (B7a, after its tree and repair) and of the top (T7, built on B7a's views).

.. list-table::
   :header-rows: 1

   * - Check
     - Data
     - Figure
     - Verdict
   * - flat timing, ``func``, slow
     - B6 and T4, ideal clocks
     - setup WNS -115.0 ps, TNS -7,243 ps; hold +23.4 ps
     - fails
   * - flat timing, ``func``, fast
     - B6 and T4, ideal clocks
     - setup +194.9 ps; hold WNS -15.7 ps, TNS -13,629 ps, at the data macros' ``wd_in``
     - fails
   * - flat timing, ``shift``, slow
     - B6 and T4, ideal clocks
     - setup +379.0 ps; hold +23.4 ps
     - passes
   * - flat timing, ``shift``, fast
     - B6 and T4, ideal clocks
     - setup +618.9 ps; hold -15.7 ps
     - fails
   * - flat timing, ``func``, slow
     - B7a and T7 after their trees, propagated clocks
     - setup WNS -127.0 ps, TNS -51,375 ps; hold -58.7 ps
     - fails
   * - flat timing, ``func``, fast
     - B7a and T7 after their trees, propagated clocks
     - setup +70.7 ps; hold WNS -117.2 ps, TNS -293,991 ps
     - fails
   * - clock insertion, slow
     - B7a and T7, clock wires estimated as M5
     - ``clk`` 601.1 to 701.0 ps over 64,833 sinks, spread 99.9 ps (banks 601 to 701 ps, spine 643 to 691 ps, latest a data macro of bank 4 and 5); ``pclk`` 158.4 to 202.2 ps; at the fast corner ``clk`` 410.3 to 494.2 ps, spread 83.9 ps
     - fails (insertion)
   * - clock insertion, slow
     - B7a and T7, the platform's clock wire estimate
     - ``clk`` 799.9 to 968.2 ps, spread 168.2 ps
     - fails
   * - bank outline
     - B6, ``2_1_floorplan.odb``
     - 53.7%, die 134.784 x 159.840 um, aspect 1.186
     - passes
   * - bank outline
     - B7, ``2_1_floorplan.odb``
     - 53.2%, die 138.240 x 164.160 um, aspect 1.188
     - passes
   * - SLVT share
     - B6 and T4 placed
     - bank 18.2%, top 21.8%, design 19.0% of 383,649 cells
     - passes
   * - SLVT share
     - B7a and T7 after their trees
     - bank 14.8%, top 21.9%, design 16.2% of 468,505 cells
     - passes
   * - latency table
     - bench of 12 runs, route slacks of B6 and T4
     - worst hit latency 7 cycles in banks 0 to 6 and 6 in bank 7; least setup slack 74.2 ps (bank 6 request), least hold slack 29.0 ps (row 3)
     - passes
   * - latency table
     - same bench, route slacks of B7a and T7
     - return setup -35.6 ps (bank 6), return hold down to -56.0 ps (bank 3), row hold down to -20.9 ps (row 1)
     - fails

The latency table of the trees' stand-ins reads:

::

   bank   hit latency  request setup  request hold  return setup  return hold  row setup  row hold
   0                7           93.2          82.9         140.0        -25.6      372.0      -7.3
   1                7           94.4          76.7         151.8        -27.5      372.0      -7.3
   2                7          121.1          61.8          98.0        -54.4      462.6     -20.9
   3                7           88.2          69.8         184.7        -56.0      462.6     -20.9
   4                7          119.7          70.5         112.0        -15.1      256.7     -17.3
   5                7          135.2          43.5         151.8        -17.0      256.7     -17.3
   6                7           94.2          77.1         -35.6         87.7      419.0     -16.6
   7                6           83.7         127.7          52.0         44.9      419.0     -16.6

Failing inputs
--------------

Each script was run on an input that it must reject.

.. list-table::
   :header-rows: 1

   * - Script
     - Input
     - Command
     - Failing line
   * - ``flat_timing.tcl``
     - ``tests/cases/flat_timing_wrong_spef.tcl``: the top's SPEF given for every bank copy
     - ``make check-flat-timing-func-SS CHECK_CASE=tests/cases/flat_timing_wrong_spef.tcl``
     - ``CHECK FAIL: net of u_bank0/_4129_/Y has no parasitics``, then ``292350 more driven nets have no parasitics``
   * - ``flat_timing.tcl``
     - ``tests/cases/flat_timing_missing_bank.tcl``: the top's netlist given for the bank's
     - ``make check-flat-timing-func-SS CHECK_CASE=tests/cases/flat_timing_missing_bank.tcl``
     - ``CHECK FAIL: u_bank0 is not linked to the bank's netlist``, for each copy
   * - ``flat_timing.tcl``
     - a missing SPEF
     - ``make check-flat-timing-func-SS`` before a full signoff run of the top
     - ``CHECK FAIL: TOP_SPEF build/signoff/vpf_top/parasitics/SS.spef is missing``
   * - ``clock_insertion.tcl``
     - ``tests/cases/clock_insertion_tight.tcl``: bounds of 150 ps and 2 ps, below the short ``pclk`` tree
     - ``make check-clock-insertion CHECK_CASE=tests/cases/clock_insertion_tight.tcl``
     - ``CHECK FAIL: pclk insertion 190.6 ps at u_apb/access_wdata[7]$_DFFE_PP_/CLK exceeds 150 ps`` and ``CHECK FAIL: pclk spread 3.1 ps exceeds 2 ps``, beside the ``clk`` faults
   * - ``bank_outline.tcl``
     - ``tests/cases/bank_outline_square.tcl``: the die widened to a square
     - ``make check-bank-outline CHECK_CASE=tests/cases/bank_outline_square.tcl``
     - ``CHECK FAIL: aspect 1.000 is outside 1.2 +- 0.05``
   * - ``vt_share.tcl``
     - ``tests/cases/vt_share_slvt_bank.tcl``: every RVT cell of the bank swapped to SLVT
     - ``make check-vt-share CHECK_CASE=tests/cases/vt_share_slvt_bank.tcl``
     - ``CHECK FAIL: vpf_bank SLVT share 66.0% exceeds 25%``
   * - ``latency_table.tcl``
     - ``tests/cases/latency_table_bench``: a bench log with bank 2 at 8 cycles and no line for bank 5
     - ``make check-latency-table BENCH_OUT=tests/cases/latency_table_bench``
     - ``CHECK FAIL: bank 2 hit latency 8 cycles exceeds 7`` and ``CHECK FAIL: bank 5 has no hit latency in the bench logs``
   * - ``check_scan_ports.tcl``, ``check_scan_enable.tcl``
     - ``tests/cases/scan_ports_bank.v``, ``scan_ports_top.v`` (hand-made netlists), ``scan_ports_enable_tied.tcl`` (one SE pin of the B9 netlist tied), ``scan_enable_slow_buffer.tcl`` (a 10 ns buffer on ``scan_en``)
     - ``make check-scan-cases``
     - each case fails with exactly the ``CHECK FAIL`` lines that its ``expect`` lines name, such as ``scan_en reaches u_apb/apb_prdata[25]$_SDFFE_PN0P_/SE at 11913.3 ps, 1967.4 ps too late for 9999 ps``

The scan shift testbench's protocol assertions (``tb/README.rst``) fail on ``tests/cases/scan_protocol_*.txt`` under ``make scan-shift-cases``.
