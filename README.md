# Kirkcaldy-VPF

Kirkcaldy-VPF is the stream prefetch and buffer unit of one vector core, in ASAP7 at 1.1 GHz (909 ps at SS, 0.63 V, 100 C).
It answers 64-byte sector loads on two load ports from a buffer of 1,024 sectors in eight hardened bank partitions (`vpf_bank`, four 64x256 data SRAMs and one 128x64 tag register file each), fetches missing sectors from eight memory channels, and runs up to eight prefetch streams ahead of the core from descriptors, with gathers expanded from index loads.
The banks stand in two columns around a spine of top-level logic (`vpf_top`) that holds the load ports, the return crossbar, the stream engine with its stride history table (two 128x64 SRAMs), the counters and the APB register file.

![vpf_top at global route, run T7](runs/top_route.png)

**The design is not signed off.**
It is signed off only when one `make signoff` run gives SIGNOFF PASS at both levels and the project's own scripts pass.
No such run has been made: neither level is routed clean yet, so no full `signoff run` has been made at either level.
Each figure below names its run and the commit whose RTL it used (the RTL is frozen at 00fd85e, and the latest figures, of the runs at global route and the CI run, were taken on 42e51c3), runs/README.rst holds the table of runs and their records, and the picture is run T7 at global route (the banks drawn as their abstracts).

## Targets and results

| Target | Limit | Measured | Run and commit |
|---|---|---|---|
| clock period, `func`, slow corner, placed `vpf_bank` | 909 ps, WNS no worse than -45 ps before routing | WNS +18.3 ps, TNS 0 (hold -15.7 ps before repair) | B6, dc40973 |
| clock period, `func`, slow corner, placed `vpf_top` | 909 ps, WNS no worse than -45 ps before routing | WNS +1.4 ps, TNS 0 (hold -14.0 ps before repair) | T5, c83eecd |
| clock period, `func`, slow corner, `vpf_bank` at global route | 909 ps | WNS -163.7 ps, TNS -14,643 ps, hold -57.3 ps, no repair at that stage; 187 gcells over | B7d, 00fd85e (bank files of dc40973) |
| clock period, `func`, slow corner, `vpf_top` at global route | 909 ps | WNS -83.7 ps, TNS -6.6 ns, hold +10.0 ps; no overflow | T7, 00fd85e |
| hit latency, testbench | at most 7 cycles | 6 | `signoff run --only bench`, ecd04c5 |
| prefetch loop, testbench | at most 8 cycles | 6 | `signoff run --only bench`, ecd04c5 |
| hits per cycle, sustained workload, arrays 64 KB apart | at least 1.9 | 2.00 | `signoff run --only bench`, ecd04c5 |
| coverage, lines and branches | 90% each | top 98.4% and 97.1%, bank 98.7% and 97.6% | `signoff run --only coverage`, 382a96a |
| mutants caught | 85% of 30, 70% of 20 in control | 86.7% (26 of 30), 70% (14 of 20) | `signoff run --only mutants`, 382a96a |
| SLVT share of cells | at most 25% | bank 16.4% (B7d), spine 22.1% (T7) | B7d, T7 |
| bank starting utilization | 53% | 53.2% at floorplan, 59.1% at global route | B7d |
| bank outline | aspect 1.2 at 53% | 138.240 x 164.160 um (aspect 1.19) | B7d |
| top die outline | four rows of two banks around the spine, channels at most 10 um | 402.624 x 686.880 um | T7 |
| size | about 196,000 cells | about 362,800 at synthesis | B4, T5 |
| clock insertion to every flop and SRAM | at most 595 ps, skew 100 ps | bank tree 311.8 ps to its slowest flop (300 ps budget); top trunk 416 to 433 ps to the bank pins on M5 estimates; flat estimate on the first trees 601 to 701 ps, spread 99.9 ps | B7d, T7, `make check-clock-insertion` on B7a and T7 |
| static IR drop | 2% (0.5% bank, 1.5% top) | not measured: estimate in doc/floorplan.rst | |
| flat timing with extracted parasitics | every mode and corner | not run on routed levels; estimate on the first trees: setup -127.0 ps, hold -117.2 ps | `make check-flat-timing` on B7a and T7 |
| per-bank table of hit latency and slack | delivered | latencies 6 to 7 in every bank; the table fails on the first trees' estimates (bank 6 return setup -35.6 ps) | `make check-latency-table` on B7a and T7 |
| scan chains | four per bank, spine chains of at most about 1,100 flops, `pclk` on its own | bank 4 x 1,643; spine 15 of 812 to 814 and one `pclk` chain of 58; the shift simulation passes through all 48 chains | B7, T7 and a development database |
| four-state simulation, no control output unknown after reset | all 23 single-bit outputs | passes on the synthesized netlists | `make four-state`, 2c08cca and 00fd85e |

## Using it

| Command | What it does |
|---|---|
| `make ci` | the test command: what `.ci/run` runs on every landing |
| `make bench` | `signoff run` of the top's testbench on the RTL |
| `make model` | the Murphi protocol models (needs `rumur`, installed by `apt-get install rumur`); outside CI |
| `make flow-place` | both levels through placement with OpenROAD-flow-scripts |
| `make signoff` | both levels from a clean checkout to GDS, the full `signoff run` of each, then the project's own checks (hours; outside CI) |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty, netlist, SPEF, SDC) under build/handoff/ |
| `make checks` | flat timing, clock insertion and spread, SLVT share, bank outline and the per-bank latency table (doc/checks.rst) |
| `make four-state`, `make scan-shift` | the four-state Icarus simulation after reset, and the shift simulation through every scan chain |
| `make lint` | Verilator lint of the whole RTL |

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`, Verilator and Python 3.
`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` on `vpf_top`, `signoff run --only lock,design,bench,coverage` on `vpf_bank`, the bank's flow through global placement with the project's placement and floorplan checks, the top's synthesis, and `signoff run --early` on both levels.

## Closed and open

Closed:

- the specification (doc/specification.rst) with its floorplan (doc/floorplan.rst) and clocking (doc/clocking.rst), the interface (doc/interface.rst), integration notes (doc/integration.rst), the project checks (doc/checks.rst) and the review table of three reviews of the architecture and one testbench finding (doc/design_review.rst)
- two Murphi protocol models of the bank's ordering rules, run by `make model` outside CI, whose six counterexamples are fixed in the RTL and covered by testbench cases
- the whole RTL at full size: eight banks of 40 in-flight entries, 42 SRAMs, the return crossbar, eight streams with their stride history table, the gather expander and APB4 with its crossings; RTL freeze at commit 00fd85e (doc/specification.rst, RTL freeze)
- the self-checking testbench and reference model, written from the interface: twelve runs that all pass, with hit latency 6, prefetch loop 6, 2.00 hits a cycle on two arrays 64 KB apart and the worst hit latency of each bank
- constraints by level and mode with the locked budgets, synthesis of both levels, scripted floorplan, pin placement, grid and macro placement, and placement of both levels within 45 ps of the period (bank B6 at +18.3 ps, top T5 at +1.4 ps)
- scan by the project's own odb scripts, chains stitched by location at both levels, with the floorplan check holding the bank's chains in CI and the shift simulation through every chain
- the bank's clock tree with SLVT gates and buffers and the SRAM clocks on register leaves, and the top's M7 clock trunk with a tap in each row and padded branches
- the project's own checks, each shown failing on a bad input: flat timing, clock insertion and spread, SLVT share, bank outline, the per-bank latency table, the four-state simulation and the scan shift simulation
- CI: lock, design, bench and coverage on both levels, mutants on the top, the bank through global placement with its scan chains and the placement and floorplan checks, the top's synthesis, and `signoff run --early` on both levels

Open, each with its figure in signoff/pending:

- routing: the bank's global route leaves 187 gcells over and its first detailed pass 75,564 violations (B7d), its timing at global route is unrepaired (setup -163.7 ps, hold -57.3 ps), and the ECO stage on the routed database is not written; the top routes globally with no overflow but misses setup by 83.7 ps (T7), and no detailed route of either level has finished clean
- no GDS, no hand-off views and no full `signoff run` at either level, so gatesim, equivalence, crossings, layout, power, IR drop, DRC, LVS and timing after extraction are not judged
- clock insertion: the bank's tree reaches its slowest flop at 311.8 ps against 300 ps, and the top's trunk reaches the bank pins at about 420 ps against about 283 ps on estimates
- flat timing, the per-bank latency and slack table and the scan shift simulation have run on estimates and placed databases only
- size: about 362,800 cells at synthesis against the planned 196,000, and a spine of 78,335 cells above 1.5 times the top level's planned 40,000
- the bank's floorplan: the in-flight table's logic crowds the strip west of the macro columns, which sets the bank's vertical routing demand

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| models/ | behavioural models of the kit's SRAMs, whose views carry none |
| tb/ | the self-checking top-level testbench and reference model |
| tests/cases/ | directed cases that the testbench reads, and the bad input of the floorplan check |
| model/ | Murphi protocol models |
| flow/ | constraints by level and mode, ORFS settings and the floorplan, pin, grid and macro scripts |
| scripts/ | placement, floorplan and report scripts |
| signoff/ | sign-off configurations and the locked limits |
| designs/ | the design descriptions that sign-off reads |
| doc/ | the specification, interface, floorplan, clocking, integration notes and design review |
| runs/ | the table of runs, their records and the layout pictures |
