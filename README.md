# Kirkcaldy-VPF

Kirkcaldy-VPF is the stream prefetch and buffer unit of one vector core, in ASAP7 at 1.1 GHz (909 ps at SS, 0.63 V, 100 C).
It answers 64-byte sector loads on two load ports from a buffer of 1,024 sectors in eight hardened bank partitions (`vpf_bank`, four 64x256 data SRAMs and one 128x64 tag register file each), fetches missing sectors from eight memory channels, and runs up to eight prefetch streams ahead of the core from descriptors, with gathers expanded from index loads.
The banks stand in two columns around a spine of top-level logic (`vpf_top`) that holds the load ports, the return crossbar, the stream engine with its stride history table (two 128x64 SRAMs), the counters and the APB register file.

![vpf_top after detailed routing, run T24](runs/top_route_t24.png)

**The design is not signed off.**
It is signed off only when one `make signoff` run gives SIGNOFF PASS at both levels and the project's own checks pass.
The figures below come from runs of the flows at commits d35ee68 (bank) and 21a652d (top) on the RTL of commit f045c85, judged with the sign-off configuration of f045c85; runs/README.rst lists every run with its commit.
The RTL has changed since, in e7cf4ce and c687f2b (the gather capture register is not taken by an index sector of a stream that the same cycle's lookup ends, with `ldN_rsp_ready` the last term of the take) and e990cfc (a fill waits up to 48 cycles for the miss responses of the sector that it replaces, so sectors of one slot cannot displace each other for ever), and the bank's grid in b9c4cf4 (below). B25, the bank on the current bank RTL with the old grid, is routed with one violation left and its sign-off run ended SIGNOFF FAIL (23 checks passing; setup -16.4 ps, 41 data pins and 7 clock pins over their slew limits); T25, the top with the new repair margins on the RTL of e990cfc, reached global routing and was stopped in its repair (runs/bank-floorplan.rst, runs/top-route.rst). Neither is a run of record, and no layout holds the grid of b9c4cf4 or the take of c687f2b.

The runs of record are the bank's B24 and the top's T24, built on B24's views.
B24 is routed clean after twenty passes; its sign-off run (`--record`) ended SIGNOFF OPEN with 25 checks passing, routing, DRC, LVS, clocks and the static drop (0.43%) among them, and three open: timing (setup -17.8 ps at SS on 8 endpoints of the fill unit's tag compare, hold -3.0 ps at FF on 11 scan inputs in the table), 2 data pins over the slew limit at SS (328.4 ps against 320 ps) and the size check (33,177 cells against 33,000) (runs/bank-floorplan.rst).
T24 is routed clean after eight passes; its full sign-off run ended SIGNOFF FAIL with 19 checks passing, routing, LVS, the macros' views, the static drop (1.24% on VDD, 1.19% on VSS against 1.5%) and the bench among them. It is open on setup -96.8 ps at SS (193 endpoints, a request route to the farthest bank), output setup -39.3 ps, hold -21.9 ps at FF, port register skew 47.2 ps against 45.45 ps, clock slew 110.1 ps at TT on 2 pins, 289 data pins over the slew limit at SS, the size check, the levels check, and 129 DRC markers of rule M4.W.3 that lie inside bank 6 at its tag macro, where the bank's grid joins the macro's M4 rails to 0.216 um M5 straps; B24's own DRC run drew none of the windows over that macro (runs/top-route.rst). Its other failures were T18's pending rows, now removed, and the record check against T18's figures, renewed by a `--record` run of the power and slack checks.
On T24 the global route's estimate of the worst setup path was +11.7 ps against -96.8 ps after extraction; the top flow now keeps 40 ps of setup margin and 20% of slew margin in repair (1e82d22, c4131e9), as the bank's flow does, which no routed top has yet used.
The ECO stage is not part of `make bank-final` or `make top-final`, since its detailed route crashed on B20.

## Targets and results

Figures name their run; the table holds the runs of record unless a later run is named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| bank routed, extracted, every mode and corner | setup and hold met, routed clean | setup -17.8 ps (8 endpoints, SS), hold -3.0 ps (11 endpoints, FF); routed clean after twenty passes, 0 shorts, 0 opens | `signoff run` on B24 |
| top routed, extracted, every mode and corner | setup and hold met, routed clean | setup -96.8 ps (193 endpoints, SS), output setup -39.3 ps, hold -21.9 ps (20 endpoints, FF); routed clean after eight passes, 0 router violations | `signoff run` on T24 |
| flat timing across both levels, extracted | every mode and corner met | T18: setup -119.5 ps, hold -14.7 ps (SS) and -36.4 ps (FF) in `func`, the same hold in `shift`; T19c: setup -111.7 ps, hold -16.3 ps and -33.6 ps in `func`; optimistic where a net crosses a bank's edge (doc/checks.rst) | `make check-flat-timing`, T18 and T19c with B16 |
| clock insertion to every flip-flop and SRAM | at most 595 ps, spread 100 ps | T18: 471.3 to 601.7 ps at SS, spread 130.4 ps; T19c: 432.0 to 558.4 ps, spread 126.5 ps | `make check-clock-insertion`, T18 and T19c with B16 |
| clock trunk, `clk` port to every bank pin | at most 270 ps, within 20 ps, SS | T18 315.3 to 333.3 ps; T19c 254.5 to 268.0 ps, spread 13.5 ps (routed, extracted, nominal) | `make check-trunk` |
| hit latency, testbench | at most 7 cycles | 6 (worst 7) | `signoff run` on T24 and B24 |
| prefetch loop, testbench | at most 8 cycles | 6 | `signoff run` on T24 |
| hits per cycle, sustained workload | at least 1.9 | 2.00 | `signoff run` on T24 |
| per-bank table of hit latency and route slack | delivered, routes met | latency within 7 in every bank; 24 route slacks negative (doc/latency_table.rst) | `make latency-doc`, T18 with B16 |
| coverage, lines and branches | 90% each | bank 98.7% and 97.6% (B24), top 98.8% and 97.1% (T24) | `signoff run` on B24, T24 |
| mutants caught | 85% of 30, 70% of 20 in control | bank 96.7% and 90%, top 96.7% and 85%; survivors argued in tb/README.rst | `signoff run` on B24, T24 |
| SLVT share of cells | at most 25% | bank 16.8%, top 19.4%, design 17.5% | `make check-vt-share` on B15 and T13 |
| static IR drop | 2% (0.5% bank, 1.5% top) | bank 0.42% VDD and 0.43% VSS at the tag macro (B24); top 1.24% VDD and 1.19% VSS (T24) | `signoff run` on B24, T24 |
| DRC and LVS | no class of error beyond a stock block's | bank 0 markers of 258 rules in 48 of 238 windows, 0 shorts, 0 opens (B24); top 129 markers of M4.W.3 in 566 of 2,829 windows, all inside bank 6 at its tag macro's M4 to M5 connections, LVS traced clean (T24) | `signoff run` on B24, T24 |
| size | about 196,000 cells placed: about 22,000 a partition, 20,000 in the spine | missed: bank 33,177 synthesized, buffers and ties aside as the size check counts (36,028 with them; B24), 44,537 in the final netlist (B16); spine 67,369 synthesized (T24), top 105,583 placed (T24); whole design about 460,400 placed (T18 with eight of B16), 2.3 times the requirement | `signoff run` on B24, T13, T18 |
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

Closed: the specification with its floorplan, clocking, interface and integration notes (doc/); the protocol models; the RTL at full size, frozen at 00fd85e with the changes that the Specification lists (section RTL freeze), the last at e990cfc; the self-checking testbench and reference model; constraints by mode; synthesis, scan, floorplan, grid, placement, tree and routing scripts for both levels; both levels routed to GDS with full sign-off runs; the bank's routing, DRC, LVS, clock and static drop limits (B24); the top's routing, LVS, macro views and static drop (T24); the hand-off scripts (`make handoff`, budgets and the per-bank table, generated); the project's own checks, each seen failing on a bad input in CI.

Open, each with its figure in signoff/pending:

- A new layout of both levels on the current RTL and the bank grid of b9c4cf4, and its full sign-off; until then the runs of record judge the RTL of f045c85 and the old grid.

- Bank (B24, SIGNOFF OPEN, in runs/bank-floorplan.rst): setup -17.8 ps at SS on 8 endpoints (`u_fill/intake_tag[0]` to `u_fill/hold_key[26]`) and hold -3.0 ps at FF on 11 scan inputs of table entries, met on the flow's estimates after repair and missed on the extraction; 2 data pins over the slew limit at SS (`ret_data[47]` at 328.4 ps against 320 ps). The bank's own tree reaches its flip-flops in 222.1 to 340.4 ps at SS (mean 276.9 ps, spread 118.3 ps) against 300 ps and 80 ps. The bank's route needs twenty passes against the plan's about ten (B24; B22 seventeen).
- The ECO stage (`make bank-eco`, `make top-eco`): on B20 it chose its nets and repaired, but its detailed route of the 15,101 nets it had cleared crashed in the first pass, so neither level's final flow runs it (runs/bank-floorplan.rst, B20e).
- Top timing after extraction: setup -96.8 ps, output setup -39.3 ps, hold -21.9 ps at FF (T24); flat setup -119.5 ps and hold -36.4 ps (T18 with B16; not run on T24), optimistic on nets across a bank's edge.
- Clock: insertion spread 126.5 ps against 100 ps with the rebuilt trunk (T19c with B16; T18: 130.4 ps and a latest register at 601.7 ps against 595 ps). The spine is balanced to the banks at the slow corner only, to an estimate that runs late, and padding cannot balance it at the fast corner too (T19d), so the top's tree stage still inserts about 13,000 hold buffers on the banks' fill inputs.
- Top electrical and clocks: 289 pins over the slew limit at SS, clock slew 110.1 ps at TT on 2 pins against 60 ps, port register skew 47.2 ps against 45.45 ps (T24).
- Size: about 460,400 cells placed (T18 with eight of B16) against the requirements' about 196,000; a bank holds 33,177 cells at synthesis, buffers and ties aside, against the size check's 33,000, and the spine 67,369 against 30,000 (T24).
- The bank's four data macros have no via from their M4 supply rails to the bank's grid (B24's GDS holds M4 to M5 vias only over the tag macro): the data macros' grid in flow/vpf_bank.pdn.tcl has no M5 straps of its own, and neither the LVS nor the static drop check reported it. The grid now gives them straps of their own and covers every macro rail with a 0.12 um M4 strap, which also removes the 0.096 um pads of the DRC markers below; no bank has been laid out with it.
- DRC: 129 markers of M4.W.3 inside bank 6 at its tag macro's M4 to M5 connections under 0.216 um straps (T24's run; B24's own run drew no window there, so every bank built with that grid, B25 included, carries them); the levels check, which asks for a bank run that has judged the GDS the top carries.
- `make signoff` has not run end to end as one command, and no release is made: there is no release run, so `make handoff` has written its views only in a test on B16 and T18, the budgets and the per-bank table are generated from T18 with B16, and `make check-liberty` finds the bank's views 30 to 123 ps from flat timing.
- The plan's double-width trunk breaks the kit's rules M6.W.3 and M7.W.3; the trunk is three times the minimum width.
- Weaknesses listed in runs/ and tb/README.rst: flat timing drops the bank's side of nets across a bank's edge; spine assertions are disabled under reset; surviving mutants are argued, not proved; `+test=random` fails with seed 100 on a replay that the reference model leaves out of the collision rule (tb/README.rst, Known misses); the grant's bounded wait rests on sweeps of its case, not on a proof.
