# Kirkcaldy-VPF

Kirkcaldy-VPF is the stream prefetch and buffer unit of one vector core, in ASAP7 at 1.1 GHz (909 ps at SS, 0.63 V, 100 C).
It answers 64-byte sector loads on two load ports from a buffer of 1,024 sectors in eight hardened bank partitions (`vpf_bank`, four 64x256 data SRAMs and one 128x64 tag register file each), fetches missing sectors from eight memory channels, and runs up to eight prefetch streams ahead of the core from descriptors, with gathers expanded from index loads.
The banks stand in two columns around a spine of top-level logic (`vpf_top`) that holds the load ports, the return crossbar, the stream engine with its stride history table (two 128x64 SRAMs), the counters and the APB register file.

![vpf_top placed, run T5](runs/top_place.png)

**The design is not signed off.**
It is signed off only when one `make signoff` run gives SIGNOFF PASS at both levels and the project's own scripts pass. The routed flow and the `make signoff` target do not exist yet, so no such run has been made.
Each figure below names the run and the commit whose RTL it used; runs/README.rst holds the table of runs and their records, and the picture is run T5.

## Targets and results

| Target | Limit | Measured | Run and commit |
|---|---|---|---|
| clock period, `func`, slow corner, placed `vpf_bank` | 909 ps, WNS no worse than -45 ps before routing | WNS +18.3 ps, TNS 0 (hold -15.7 ps before repair) | B6, dc40973 |
| clock period, `func`, slow corner, placed `vpf_top` | 909 ps, WNS no worse than -45 ps before routing | WNS +1.4 ps, TNS 0 (hold -14.0 ps before repair) | T5, c83eecd |
| hit latency, testbench | at most 7 cycles | 7 (6 when not held) | `signoff run --only bench`, dc40973 |
| prefetch loop, testbench | at most 8 cycles | 6 | `signoff run --only bench`, dc40973 |
| hits per cycle, sustained workload, arrays 64 KB apart | at least 1.9 | 2.00 | `signoff run --only bench`, dc40973 |
| mutants caught | 85% of 30, 70% of 20 in control | 86.7% (26 of 30), 60% (12 of 20) | `signoff run --only mutants`, dc40973 |
| SLVT share of cells | at most 25% | 18.2% bank, 23.7% spine | B6, T5 |
| bank starting utilization | 53% | 53% at floorplan, 55% placed | B6 |
| bank outline | aspect 1.2 at 53% | 134.784 x 159.840 um (aspect 1.19) | B6 |
| top die outline | four rows of two banks around the spine, channels at most 10 um | 399.168 x 686.880 um, spine 115.8 um, channels 5.76 um | T4 |
| size | about 196,000 cells | about 362,800 at synthesis | B4, T3, c711f23 |
| clock insertion to every flop and SRAM | at most 595 ps, skew 100 ps | not measured: no clock tree yet | |
| static IR drop | 2% (0.5% bank, 1.5% top) | not measured: estimate in doc/floorplan.rst | |
| flat timing with extracted parasitics | every mode and corner | not run | |
| per-bank table of hit latency and slack | delivered | not built | |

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

- the specification (doc/specification.rst) with its floorplan (doc/floorplan.rst) and clocking (doc/clocking.rst), the interface (doc/interface.rst), integration notes (doc/integration.rst) and the review table of three reviews of the architecture and one testbench finding (doc/design_review.rst)
- two Murphi protocol models of the bank's ordering rules, run by `make model` outside CI, whose six counterexamples are fixed in the RTL and covered by testbench cases
- the whole RTL at full size: eight banks of 40 in-flight entries, 42 SRAMs, the return crossbar, eight streams with their stride history table, the gather expander and APB4 with its crossings
- the self-checking testbench and reference model, written from the interface: twelve runs that all pass, with hit latency 7, prefetch loop 6 and 2.00 hits a cycle on two arrays 64 KB apart
- constraints by level and mode with the locked budgets, synthesis of both levels, scripted floorplan, pin placement, grid and macro placement, and placement of both levels within 45 ps of the period (bank B6 at +18.3 ps, top T5 at +1.4 ps)
- CI: lock, design and bench on both levels, mutants on the top, the bank through global placement with the placement and floorplan checks, the top's synthesis, and `signoff run --early` on both levels

Open, each with its figure in signoff/pending:

- mutants: 12 of 20 control mutants caught, 14 needed; the drawn mutants pass with 26 of 30
- size: about 362,800 cells at synthesis against the planned 196,000, and a spine of 78,633 cells above 1.5 times the top level's planned 40,000
- not built yet: scan chains, clock trees, routing, GDS, the full sign-off at both levels, flat timing, clock insertion and skew, IR drop, the per-bank latency and slack table, the scan shift simulation and the four-state simulation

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
