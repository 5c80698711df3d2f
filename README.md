# Kirkcaldy-VPF

Kirkcaldy-VPF is the stream prefetch and buffer unit of one vector core, in ASAP7 at 1.1 GHz (909 ps at SS, 0.63 V, 100 C).
It answers 64-byte sector loads on two load ports from a buffer of 1,024 sectors in eight hardened bank partitions (`vpf_bank`, four 64x256 data SRAMs and one 128x64 tag register file each), fetches missing sectors from eight memory channels, and runs up to eight prefetch streams ahead of the core from descriptors, with gathers expanded from index loads.
The banks stand in two columns around a spine of top-level logic (`vpf_top`) that holds the load ports, the return crossbar, the stream engine with its stride history table (two 128x64 SRAMs), the counters and the APB register file.

![vpf_top after detailed routing, run T13](runs/top_route_t13.png)

**The design is not signed off.**
It is signed off only when one `make signoff` run gives SIGNOFF PASS at both levels and the project's own scripts pass.
Both levels have GDS and a full `signoff run` result, and neither is routed clean.
The figures below come from runs on the flows of commits up to 5a38fea: each names its run, and runs/README.rst gives each run's commit. The build results of B15, T13 and T14 to T16 were lost with their machine after the session that made them; the records keep their figures.
On the next machine the committed flow (5a38fea) rebuilt the bank from an empty build folder as B16, which repeats B15 exactly, down to its four detailed passes and its full `signoff run` (record 17 of 17 figures), and took the top from synthesis (T17) and on B16's routed views to global route (T18: no overflow, setup -49.1 ps, hold -8.6 ps) and through eight detailed passes to its GDS with 4 violations at one place on M2; no `signoff run` has read T18, but flat timing and clock insertion with B16 show the clock fixes of T14 to T16 at work (runs/top-route.rst, Checks on T18 with B16).
The bank's run of record is B15 (flow of e3e4210 with the tree buffer spacing of c5b08fa): four detailed passes leave 3,844 violations, and its full `signoff run` ends SIGNOFF OPEN with every failing check on the pending list (runs/bank-floorplan.rst).
The top's is T13 (flows of bbf27ce and 78bfd1d, T11's placement, the tree built on views of B15's global route), detail-routed on B15's routed views with the strips of scripts/top_grt_reuse.tcl (8a22fd8): seven passes end at 0 violations, and its full `signoff run` ends SIGNOFF FAIL: 17 checks pass, routing, sdc, constrained and exceptions failed only on pending rows that nothing failed under (now removed), and size, macros, drc, lvs, slack, clocks, electrical and levels are open (runs/top-route.rst, T13's full sign-off).
Macros pass on T13's database once `make top-abstract-swap` has given it the routed bank's abstract (`signoff run --only macros`).
T14 to T16 take the top's clock further (the spine balanced to the routed bank's tree, the trunk's runs on columns of their own, three times the minimum width) and stand at global route with no overflow, setup -61.5 ps and hold met (T16); they are not detail-routed.
The project checks below that name T13 ran on T13's and B15's final netlists and parasitics with the scripts of cff4499; figures that name T9 and B9 come from the earlier pair (RTL frozen at 00fd85e, flows of 03022f1 and 497f8ea), whose build results were lost with that machine.
The RTL is frozen at 00fd85e (the assertion gate changes f30051c and f3c7898 and the function rename ad1980c change no netlist); runs/README.rst holds the table of runs and their records.
The picture is T13 after detailed routing, with the banks drawn as their abstracts and M7 left out.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| clock period, `func`, slow corner, placed `vpf_bank` | 909 ps, WNS no worse than -45 ps before routing | WNS +18.3 ps, TNS 0 | B6, dc40973 |
| clock period, `func`, slow corner, placed `vpf_top` | 909 ps, WNS no worse than -45 ps before routing | WNS +1.4 ps, TNS 0 | T5, c83eecd |
| `vpf_bank` at global route, repaired | no overflow, timing nearly met | no overflow, setup +1.0 ps, hold +0.9 ps | B9 (rows floorplan), 03022f1 |
| `vpf_bank` routed, extracted, every mode and corner | setup and hold met | setup -38.0 ps (SS, 94 endpoints), hold -2.6 ps (FF, 1 endpoint); 3,844 routing violations after four passes (B9: -56.7 ps, -6.5 ps, 12,462 after two) | `signoff run` on B15 and on B9 |
| `vpf_top` routed, extracted, every mode and corner | setup and hold met | setup -180.4 ps (SS, 1,065 endpoints), output setup -48.3 ps, hold -11.7 ps (SS) and -11.1 ps (FF); 0 routing violations after seven passes (T9: -138.1 ps, -43.9 ps, 4 violations) | `signoff run` on T13 |
| flat timing across both levels, extracted | every mode and corner met | T18 with B16: setup -119.5 ps (func, SS), hold -14.7 ps (SS) and -36.4 ps (FF), shift not run; T13 with B15: setup -221.3 ps, hold -103.3 ps and -84.3 ps (T9 and B9: -83.4, -46.2, -32.5 ps) | `make check-flat-timing` on T18 and B16, on T13 and B15 |
| clock insertion to every flop and SRAM | at most 595 ps, spread 100 ps | T18 with B16: 471.3 to 601.7 ps at SS, spread 130.4 ps; 324.4 to 417.4 ps at FF, spread 93.0 ps; T13 with B15: 602.1 to 856.0 ps, spread 253.9 ps (T9 and B9: 629.6 ps, spread 140.4 ps) | `make check-clock-insertion` on T18 and B16, on T13 and B15 |
| hit latency, testbench | at most 7 cycles | 6 (worst 7) | `signoff run` on B9 and T9 |
| prefetch loop, testbench | at most 8 cycles | 6 | `signoff run` on B9 and T9 |
| hits per cycle, sustained workload, arrays 64 KB apart | at least 1.9 | 2.00 | `signoff run` on B9 and T9 |
| per-bank table of hit latency and slack | delivered, routes met | latency within 7 in every bank; request setup down to -221.3 ps (banks 3 to 7), return hold down to -84.3 ps (banks 1 to 6) | `make check-latency-table` on T13 and B15 |
| coverage, lines and branches | 90% each | bank 98.7% and 97.6%; the top's passes | `signoff run` on B9 and T9 |
| mutants caught | 85% of 30, 70% of 20 in control | bank 96.7% (29 of 30) and 90% (18 of 20) with the fill wait case (B16's full run: 85%, 17 of 20); top 96.7% (29 of 30) and 85% (17 of 20); every survivor is argued in tb/README.rst | bank: `signoff run --only lock,design,bench,coverage,mutants` on f3d3a3e's RTL and bench, and B16's full run; top: CI on f3d3a3e |
| gate-level simulation, three random starts and all ones | every bench run | bank 24 of 24, top 24 of 24 | `signoff run` on B15 and T13 (B9 and T9 alike) |
| SLVT share of cells | at most 25% | bank 16.8%, top 19.4%, design 17.5% | `make check-vt-share` on B15 and T13 |
| static IR drop | 2% (0.5% bank, 1.5% top) | bank 1.31% on VDD and 0.92% on VSS at a tree buffer (B15; B9: 1.78% at the tag macro); top 1.48% on VDD and 1.36% on VSS, within its 1.5% (T13; T9: 1.45% and 1.34%) | `signoff run` on B15 and T13 |
| DRC and LVS | no class of error beyond a stock block's | bank 135 DRC markers in 7 rule groups and 150 shorts (B15; B9: 505 and 634); top 373 DRC markers in 9 rule groups, 58 of them (M6.W.3, M7.W.3) on the clock trunk's double-width wires, and 1 short, VDD to VSS to bit 234 of the return data of banks 2 and 3, which T18 repeats and which B16's routing check places in the bank (M3 short of ret_data[234] to VDD at its pin edge) (T9: 566 windows, 25 shorts) | `signoff run` on B15 and T13 |
| bank starting utilization and outline | 53%, aspect 1.2 | 53.2%, 138.240 x 164.160 um (aspect 1.19) | `make check-bank-outline` on B7d's floorplan |
| top die outline | four rows of two banks around the spine, channels at most 10 um | 402.624 x 686.880 um | T7 |
| size | about 196,000 cells placed | about 470,900 placed (banks of 46,939 and a top level of 95,381); the spine's synthesized netlist has 66,708 against at most 60,000 | B9, T9 |
| scan chains | four per bank, spine chains of at most about 1,100 flops, `pclk` on its own | 48 chains (bank 4 x 1,643, spine 15 of 812 to 814, one `pclk` chain of 58); the shift simulation passes through all of them, 64,841 flip-flops; scan ports and scan enable proofs pass on T13 and B15 | `make scan-shift` on T13 with B15's routed databases; `make check-scan-ports`, `make check-scan-enable` on T9 and B9 |
| four-state simulation, no control output unknown after reset | all 23 single-bit outputs | passes on the final netlists of T13 and B15 (700 clk cycles) | `make four-state` |

## Using it

| Command | What it does |
|---|---|
| `make ci` | the test command: what `.ci/run` runs on every landing |
| `make bench` | `signoff run` of the top's testbench on the RTL |
| `make model` | the Murphi protocol models (needs `rumur`, installed by `apt-get install rumur`); outside CI |
| `make flow-place` | both levels through placement with OpenROAD-flow-scripts |
| `make signoff` | both levels from a clean checkout to GDS, the full `signoff run` of each, then the project's own checks (hours; outside CI) |
| `make bank-eco`, `make top-eco` | timing repair on extracted parasitics of a routed level, then detailed routing of what it changed, the final report and the GDS (scripts/eco_route.tcl) |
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
- the whole RTL at full size: eight banks of 40 in-flight entries, 42 SRAMs, the return crossbar, eight streams with their stride history table, the gather expander and APB4 with its crossings; RTL freeze at commit 00fd85e, with two later changes to assertion gates only (doc/specification.rst, RTL freeze)
- the self-checking testbench and reference model, written from the interface: twelve runs that all pass, with hit latency 6, prefetch loop 6, 2.00 hits a cycle on two arrays 64 KB apart and the worst hit latency of each bank
- constraints by level and mode with the locked budgets, synthesis of both levels, scripted floorplan, pin placement, grid and macro placement, and placement of both levels within 45 ps of the period (bank B6 at +18.3 ps, top T5 at +1.4 ps)
- the bank's rows floorplan, which global-routes with nothing over and setup and hold met after repair (B9)
- scan by the project's own odb scripts, chains stitched by location at both levels, and the shift simulation through all 48 chains of the final databases
- the bank's clock tree with SLVT gates and buffers and the SRAM clocks on register leaves, and the top's M7 clock trunk with a tap in each row and padded branches; from c5b08fa and bbf27ce a tree buffer every 30 um at both levels, so that the trees scale with the corner as their buffers do (B15: insertion spread 85.4 ps at SS against B13's 286.9 ps), and the spine's chains ordered by clock leaf as the bank's are
- a first full pass at full size: both levels to GDS (B7e, B9, T8, T9), a full `signoff run` of the bank (B9: every check passes or is listed as open), the top's run on T9 as far as it reached (grid, IR drop, gatesim, mutants, crossings and structure pass), flat timing, clock insertion, the latency table, the SLVT share and the scan proofs on the routed levels, and the hand-off views of B7e and T8, as `make handoff` collects them under build/handoff/
- the project's own checks, each shown failing on a bad input: flat timing, clock insertion and spread, SLVT share, bank outline, the per-bank latency table, the four-state simulation and the scan shift simulation
- CI: lock, design, bench and coverage on both levels, mutants on the top, the bank through global placement with its scan chains and the placement and floorplan checks, the top's synthesis, and `signoff run --early` on both levels

Open, each with its figure in signoff/pending:

- T18 (the top on B16, with the clock changes of T14 to T16) is routed to its GDS with 4 detailed-route violations at one place on M2, but no `signoff run` has read it, and it is not yet the top's run of record
- routing: the bank is not routed clean (B15: 3,844 violations after four detailed passes, 135 DRC markers and 150 shorts with VDD to VSS among them); the top's detailed router ends at 0 violations and sign-off's routing check passes (T13), but its DRC finds 373 markers and its LVS one short; the ECO stage on the routed database (`make bank-eco`, `make top-eco`, scripts/eco_route.tcl) is written but not part of `make signoff`
- timing after extraction: the bank misses setup by 38.0 ps and hold by 2.6 ps (B15), the top setup by 180.4 ps and hold by 11.7 ps (T13), and flat timing setup by 221.3 ps and hold by 103.3 ps (T13 with B15); the spine's registers stand about 65 ps later than the banks' at both corners, since T13's spine was balanced to the bank's tree at its global route (308 ps) and the routed tree takes 243 ps (T14 on balances to 243 ps), and the clock reaches the latest register at 856.0 ps
- the top's clock checks: port register skew 92.0 ps at SS against 45.45 ps, and clock slew 209.4 ps at TT on 3 pins of one long leaf stage of `clock_spine0` (T13)
- the clock trunk reached the bank pins at about 415 to 443 ps in T13 against the plan's 270 ps: two of its runs detoured about 60 um west on M6 because the trunk's runs overlapped on one column; from T15 each kind of run has its own column, and T18, the first routed top with it, brings the latest register from 856.0 to 601.7 ps, but its trunk delay to the bank pins was not measured (runs/top-route.rst)
- the requirement's double-width trunk breaks the kit's rules M6.W.3 and M7.W.3 (even multiples of the minimum width are barred); from T16 the trunk is three times the minimum width at twice the spacing, which the requirements do not name
- clock insertion: 601.7 ps to the latest register against 595 ps, spread 130.4 ps against 100 ps (T18 with B16; T13 with B15: 856.0 ps, spread 253.9 ps)
- IR drop: the bank drops 1.31% on VDD and 0.92% on VSS against its 0.5% share (B15, at a tree buffer; B9: 1.78% at the tag macro)
- the per-bank latency table fails on request setup in banks 3 to 7 and return hold in banks 1 to 6 (T13 with B15)
- size: about 470,900 cells placed against the planned 196,000, and a spine of 66,708 synthesized cells above 1.5 times the top level's planned 40,000
- the top's views: `make top-views` wrote Liberty and SPEF at three corners on T13's swapped database; `make top-handoff` has not run, since it rebuilds the top from synthesis
- T13's database kept the bank abstract of B15's global route, so the full run's macros check failed on 12 obstruction boxes; `make top-abstract-swap` rebuilds it on the routed abstract, on which macros passes, but the full run has not been repeated on the rebuilt database
- a rebuild from a clean build folder (B10) routed the bank to 1,883 violations after six detailed passes and was stopped in the seventh, so B9 and T9 stay the runs of record; padding the in-flight table's cells (B11) gave the detailed router no better start (12,077 violations after two passes against B10's 12,482), and a heavier global-route derating of M2 and M3 (B12) broke the repair at global route (setup -411.6 ps), so the flow keeps 10% on every layer
- the bank's tree now takes a buffer every 30 um (B15: flip-flop insertion spread 85.4 ps at the slow corner against B13's 286.9 ps, mean 307.7 ps and latest 345.4 ps against the bank's 300 ps), which routes no better (B15: 37,297, 13,525, 12,119 and 3,844 violations after four detailed passes); guides from a second global route at heavier M2 and M3 derating (B14) gave the router a better start (25,982 after the first pass) but detoured clock and data nets, so they stay a trial (scripts/drt_guide_trial.tcl)
- the top's tree stage on the bank's views: T10 and T11 stopped in hold repair because the bank's tree drove nets of 80 to 110 um with single buffers, whose wire delay does not scale with the corner; with a tree buffer every 30 um at both levels, SLVT padding of the top's branches and the spine's chains ordered by clock leaf, T13 passed its tree stage on B15's views (23,607 hold buffers, hold -85.1 ps left on scan inputs of one row, setup -136.0 ps), but after detailed routing the spine's registers stand about 65 ps late against the banks' (above)
- the bank's grid gives the tag macro M5 straps of its own, which sign-off measured on B15: the worst drop moved from the tag macro (B9: 1.78%) to a tree buffer at 1.31%, still above 0.5%
- the bank's scan chains are ordered by clock leaf after the tree (scripts/scan_restitch.tcl; tree-stage hold buffers 7,374 to 5,035 in B13), and the spine's too from T13; the scan shift simulation passes on B15's and T13's routed databases (64,841 flip-flops on 48 chains)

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
