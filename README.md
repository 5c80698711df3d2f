# Kirkcaldy-VPF

Kirkcaldy-VPF is the stream prefetch and buffer unit of one vector core, in ASAP7 at 1.1 GHz (909 ps at SS, 0.63 V, 100 C).
It answers 64-byte sector loads on two load ports from a buffer of 1,024 sectors in eight hardened bank partitions (`vpf_bank`, four 64x256 data SRAMs and one 128x64 tag register file each), fetches missing sectors from eight memory channels, and runs up to eight prefetch streams ahead of the core from descriptors, with gathers expanded from index loads.
The banks stand in two columns around a spine of top-level logic (`vpf_top`) that holds the load ports, the return crossbar, the stream engine with its stride history table (two 128x64 SRAMs), the counters and the APB register file.

![vpf_top after detailed routing, run T26](runs/top_route_t26.png)

**The design is not signed off.**
It is signed off only when one `make signoff` run gives SIGNOFF PASS at both levels and the project's own checks pass.
The figures below come from the bank's B26w and the top's T26w unless another run is named, both on the current RTL; runs/README.rst lists every run with its commit.
B26w is B26 (the bank flow of commit bccf9e9 from synthesis, with the grid of b9c4cf4) with the rail covers of 1a17df2 laid on its final database, judged with the sign-off configuration of 6123b13.
T26w is T26 (the top flow of commit c4131e9 from synthesis on the RTL of f06a690, placed, given its tree and routed on B25's views, whose LEF is B26's, and filled and reported with B26m's views) with its GDS streamed again with B26w's, judged with the configuration of b413851.
The bank flow committed since (a009fed, 1a17df2) lays the covers at the grid stage, before placement, so that the router keeps clear of them; no run of it has finished yet (B28 was stopped in its detailed route, after eight passes with 199 violations left; runs/bank-floorplan.rst).

B26 is routed clean after 36 passes; its grid connects the data macros' rails (854 M4 to M5 via arrays over each, where B24 had none).
pdngen trims each macro rail's 0.12 um M4 strap back to its last M5 via, and the bare rail end drew M4.AUX.3 in B26's sign-off DRC; scripts/macro_rail_cover.tcl covers such ends, except where a signal pin of the macro stands in line within 0.072 um (the tag macro's pins sit 0.024 um beyond its rails' ends, and covers there drew 20 markers of M4.S.2 in T26's run on B26m) or a routed wire stands too close (3 of B26w's 806 covers were taken out again).
B26w's sign-off run of record ended SIGNOFF OPEN with 24 checks passing, routing, DRC in its 48 windows, LVS, the grid, the macros' views and the static drop (0.38% on VDD, 0.39% on VSS) among them. It is open on setup -18.5 ps at SS (2 endpoints in the fill unit), hold -7.1 ps at FF (11 scan inputs in the table), 1 pin over the capacitance limit, port register skew 48.2 ps against 45.45 ps and clock slew 70.7 ps at TT on 10 pins against 60 ps, and the size check (33,231 cells against 33,000) (runs/bank-floorplan.rst).
T26 is routed clean after nine passes. T26w's full sign-off run ended SIGNOFF OPEN with 24 checks passing, routing, DRC in its 566 windows, LVS, the macros' views, the static drop (1.23% on VDD, 1.07% on VSS against 1.5%) and the bench among them. It is open on setup -68.1 ps at SS (776 endpoints, worst inside the stream engine), output setup -59.5 ps, hold -4.3 ps at FF, clock slew 104.1 ps at TT on 2 pins against 60 ps, 101 data pins over the slew limit at SS, the size check and the levels check (runs/top-route.rst).
On T26 the global route's estimate was +26.5 ps with 40 ps of setup margin kept in repair, against -68.1 ps after extraction; T24's was +11.7 ps without margin against -96.8 ps.
The ECO stage is not part of `make bank-final` or `make top-final`, since its detailed route crashed on B20, and a detailed-route ECO of the 4 nets beside B26m's covers routed the whole bank again (B26e).

## Targets and results

Figures name their run; the table holds the runs of record unless a later run is named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| bank routed, extracted, every mode and corner | setup and hold met, routed clean | setup -18.5 ps (2 endpoints, SS), hold -7.1 ps (11 endpoints, FF); routed clean after 36 passes, and clean with its rail covers | `signoff run` on B26w |
| top routed, extracted, every mode and corner | setup and hold met, routed clean | setup -68.1 ps (776 endpoints, SS), output setup -59.5 ps (5 endpoints), hold -4.3 ps (2 endpoints, FF); routed clean after nine passes, 0 router violations | `signoff run` on T26w |
| flat timing across both levels, extracted | every mode and corner met | T18: setup -119.5 ps, hold -14.7 ps (SS) and -36.4 ps (FF) in `func`, the same hold in `shift`; T19c: setup -111.7 ps, hold -16.3 ps and -33.6 ps in `func`; optimistic where a net crosses a bank's edge (doc/checks.rst) | `make check-flat-timing`, T18 and T19c with B16 |
| clock insertion to every flip-flop and SRAM | at most 595 ps, spread 100 ps | T18: 471.3 to 601.7 ps at SS, spread 130.4 ps; T19c: 432.0 to 558.4 ps, spread 126.5 ps | `make check-clock-insertion`, T18 and T19c with B16 |
| clock trunk, `clk` port to every bank pin | at most 270 ps, within 20 ps, SS | T18 315.3 to 333.3 ps; T19c 254.5 to 268.0 ps, spread 13.5 ps (routed, extracted, nominal) | `make check-trunk` |
| hit latency, testbench | at most 7 cycles | 6 (worst 7) | `signoff run` on T26w and B26w |
| prefetch loop, testbench | at most 8 cycles | 6 | `signoff run` on T26w |
| hits per cycle, sustained workload | at least 1.9 | 2.00 | `signoff run` on T26w |
| per-bank table of hit latency and route slack | delivered, routes met | latency within 7 in every bank; 24 route slacks negative (doc/latency_table.rst) | `make latency-doc`, T18 with B16 |
| coverage, lines and branches | 90% each | bank 96.3% and 94.4%, top 97.9% and 95.8% | `signoff run` on B26w, T26w |
| mutants caught | 85% of 30, 70% of 20 in control | bank 96.7% and 90%, top 93.3% and 75%; survivors argued in tb/README.rst, three of the top's not yet caught | `signoff run` on B26w, T26w |
| SLVT share of cells | at most 25% | bank 16.8%, top 19.4%, design 17.5% | `make check-vt-share` on B15 and T13 |
| static IR drop | 2% (0.5% bank, 1.5% top) | bank 0.38% VDD and 0.39% VSS; top 1.23% VDD and 1.07% VSS | `signoff run` on B26w, T26w |
| DRC and LVS | no class of error beyond a stock block's | bank 0 markers in 48 of 238 windows, LVS traced clean (B26w); top 0 markers in 566 of 2,829 windows (T26 on B26m: 20 markers of M4.S.2 at B26m's rail covers), LVS traced clean (T26w) | `signoff run` on B26w, T26w |
| size | about 196,000 cells placed: about 22,000 a partition, 20,000 in the spine | missed: bank 33,231 synthesized, buffers and ties aside as the size check counts (36,095 with them; B26w), 44,537 in the final netlist (B16); spine 67,387 synthesized (T26w), top 105,583 placed (T24); whole design about 460,400 placed (T18 with eight of B16), 2.3 times the requirement | `signoff run` on B26w, T26w, T13, T18 |
| die area goals | bank 22,694 um2, top 276,555 um2 | 22,693.5 um2, 276,554.4 um2 | `signoff run` |
| scan chains | four per bank, spine chains of at most about 1,100, `pclk` alone | 48 chains, 64,841 flip-flops; the shift simulation passes through all of them | `make scan-shift` on T13 with B15 |
| four-state simulation after reset | no control output unknown | passes | `make four-state` on T13 with B15 |

## Using it

| Command | What it does |
|---|---|
| `make ci` | the test command that `.ci/run` runs: `signoff run --only lock,design,bench,coverage,mutants` on the top and `lock,design,bench,coverage` on the bank, the bank's flow through global placement with its placement and floorplan checks, the top's synthesis, `signoff run --early` on both levels, and the project checks' failing cases |
| `make bench` | the top's testbench on the RTL |
| `make signoff` | both levels from a clean checkout to GDS, the full `signoff run` of each, then the project's checks (hours; outside CI) |
| `make checks` | flat timing, clock insertion and spread, SLVT share, bank outline, latency table, scan proofs (doc/checks.rst) |
| `make check-trunk`, `make check-liberty`, `make check-budget`, `make check-drc-attribution` | the trunk's arrival at the bank pins, the bank's views against flat timing, the budgets against the bank's sign-off entries, the top's DRC markers by level |
| `make handoff` | every view of both levels from the judged databases, under build/handoff/ |
| `make bank-eco`, `make top-eco` | the ECO stage on a routed level: the bank's clock split, timing repair on the extracted route, and rerouting of what changed; its detailed route crashed on B20, so `make bank-final` and `make top-final` (and `make signoff`) do not run it |
| `make model`, `make lint` | the Murphi protocol models (needs `rumur`), Verilator lint |

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`, OpenSTA, Verilator, Icarus Verilog and Python 3.

## Closed and open

Closed: the specification with its floorplan, clocking, interface and integration notes (doc/); the protocol models; the RTL at full size, frozen at 00fd85e with the changes that the Specification lists (section RTL freeze), the last at f06a690; the self-checking testbench and reference model; constraints by mode; synthesis, scan, floorplan, grid, placement, tree and routing scripts for both levels; both levels on the current RTL routed to GDS with full sign-off runs (B26w, T26w); the bank's routing, LVS, grid, macro views and static drop, and its DRC in the sampled windows (B26w); the top's routing, LVS, macro views and static drop and its DRC in the sampled windows (T26w); the hand-off scripts (`make handoff`, budgets and the per-bank table, generated); the project's own checks, each seen failing on a bad input in CI, and the rail cover check of the bank's final stage, seen failing on B26m's database (runs/bank-floorplan.rst).

Open, each with its figure in signoff/pending:

- Bank (B26w, SIGNOFF OPEN, in runs/bank-floorplan.rst): setup -18.5 ps at SS on 2 endpoints (`u_fill/intake_tag[1]` to `u_fill/hold_seq[8]`) and hold -7.1 ps at FF on 11 scan inputs of table entries, met on the flow's estimates after repair and missed on the extraction; 1 pin over the capacitance limit (23.26 fF against 23.04 fF); port register skew 48.2 ps against 45.45 ps and clock slew 70.7 ps at TT on 10 pins against 60 ps (B24 met both). The bank's own tree reaches its flip-flops in 221.8 to 341.7 ps at SS (mean 272.2 ps, spread 119.9 ps) against 300 ps and 80 ps. The bank's route needs 36 passes against the plan's about ten (B26; B24 twenty).
- Rail covers: 346 rail ends beside the macros' signal pins and 3 beside routed wires stay bare in B26w. The top's layout has no shape there (the macros' GDS cells are empty), but a bank DRC window that draws a macro as its LEF pins could show M4.AUX.3 at such an end, and the LEF itself puts the tag macro's pins 0.024 um from its rails' ends; B26w's 48 windows drew neither. The committed bank flow lays the covers at the grid stage (a009fed, 1a17df2), which no judged run has yet (B28).
- The ECO stage (`make bank-eco`, `make top-eco`): on B20 it chose its nets and repaired, but its detailed route of the 15,101 nets it had cleared crashed in the first pass, so neither level's final flow runs it (runs/bank-floorplan.rst, B20e); a detailed route of 4 nets on B26m routed the whole bank again (B26e).
- Top timing after extraction (T26w): setup -68.1 ps at SS on 776 endpoints (worst inside the stream engine, `u_engine/u_select/pick_first[2]` to `u_engine/u_router/pf_seq[12]`), output setup -59.5 ps on 5 endpoints, hold -4.3 ps at FF on 2 scan inputs; flat setup -119.5 ps and hold -36.4 ps (T18 with B16; not run on T26w), optimistic on nets across a bank's edge.
- Clock: insertion spread 126.5 ps against 100 ps with the rebuilt trunk (T19c with B16; T18: 130.4 ps and a latest register at 601.7 ps against 595 ps). The spine is balanced to the banks at the slow corner only, to an estimate that runs late, and padding cannot balance it at the fast corner too (T19d), so the top's tree stage still inserts about 17,000 hold buffers (T26 17,307; 13,368 of T18's 15,083 were on the banks' fill inputs).
- Top electrical and clocks (T26w): 101 pins over the slew limit at SS, 49 at TT and 69 at FF (worst 381.1 ps against 320 ps); clock slew 104.1 ps at TT on 2 pins against 60 ps; port register skew met.
- Size: about 460,400 cells placed (T18 with eight of B16) against the requirements' about 196,000; a bank holds 33,231 cells at synthesis, buffers and ties aside, against the size check's 33,000, and the spine 67,387 against 30,000 (T26w).
- The levels check: the bank's run of record is SIGNOFF OPEN, not PASS, so the top stays open there.
- `make signoff` has not run end to end as one command, and no release is made: there is no release run, so `make handoff` has written its views only in a test on B16 and T18, the budgets and the per-bank table are generated from T18 with B16, and `make check-liberty` finds the bank's views 30 to 123 ps from flat timing.
- The plan's double-width trunk breaks the kit's rules M6.W.3 and M7.W.3; the trunk is three times the minimum width.
- Weaknesses listed in runs/ and tb/README.rst: flat timing drops the bank's side of nets across a bank's edge; spine assertions are disabled under reset; surviving mutants are argued, not proved, and three of the top's (deep in-flight entries of banks 1, 3 and 7) have no catching case yet (tb/README.rst); `+test=random` fails with seed 100 on a replay that the reference model leaves out of the collision rule (tb/README.rst, Known misses); the grant's bounded wait rests on sweeps of its case, not on a proof; the slot function mirrors the slot order across a 4 MB boundary, so a stream whose window crosses one replaces its own sectors and two arrays 64 KB apart on either side of one replace each other's (Interface, section Addresses and banks), and no testbench case is written for it.
