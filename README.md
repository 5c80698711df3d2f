# Kirkcaldy-VPF

Kirkcaldy-VPF is the stream prefetch and buffer unit of one vector core, in ASAP7 at 1.1 GHz (909 ps at SS, 0.63 V, 100 C).
It answers 64-byte sector loads on two load ports from a buffer of 1,024 sectors in eight hardened bank partitions (`vpf_bank`, four 64x256 data SRAMs and one 128x64 tag register file each), fetches missing sectors from eight memory channels, and runs up to eight prefetch streams ahead of the core from descriptors, with gathers expanded from index loads.
The banks stand in two columns around a spine of top-level logic (`vpf_top`) that holds the load ports, the return crossbar, the stream engine with its stride history table (two 128x64 SRAMs), the counters and the APB register file.

![vpf_top after detailed routing, run T26](runs/top_route_t26.png)

**The design is not signed off.**
It is signed off only when one `make signoff` run gives SIGNOFF PASS at both levels and the project's own checks pass.
The figures below come from the bank's B26m (the bank flow of commit 4a55146 on the current bank RTL and grid, judged with the sign-off configuration of ce51555) and the top's T24 (the top flow of commit 21a652d on the RTL of f045c85 and B24's views, judged with the configuration of f045c85); runs/README.rst lists every run with its commit.
The spine's RTL has changed since T24, in e7cf4ce, c687f2b and f06a690 (the gather capture register is not taken by an index sector of a stream that the same cycle's lookup ends, and `ldN_rsp_ready` reaches the capture select through one gate) and, with the bank's, in e990cfc (a fill waits up to 48 cycles for the miss responses of the sector that it replaces, so sectors of one slot cannot displace each other for ever).
T26, the top on the current RTL, was built on B25's views (B25 has B26's synthesis, placement and tree with the old grid, and the same LEF) and takes B26m's views and GDS from its fill on; it is routed clean after nine passes and streamed with B26m's GDS. No sign-off run has judged it, so T24 stays the top's run of record (runs/top-route.rst).

The bank's run of record is B26m, B26 with covers over the macros' rail ends.
B26 is routed clean after 36 passes, with the grid of b9c4cf4, which connects the data macros' rails (854 M4 to M5 via arrays over each, where B24 had none). Its sign-off DRC drew M4.AUX.3 at the end of a tag macro rail, because pdngen trims each M4 strap back to its last M5 via and leaves both ends of every rail bare; the bank's final stage now covers them (scripts/macro_rail_cover.tcl).
B26m's sign-off run of record (`--record`, with the pending rows of ce51555) ended SIGNOFF OPEN with 23 checks passing, DRC, LVS, the grid, the macros' views and the static drop (0.38% on VDD, 0.39% on VSS) among them. It is open on routing (5 M4 spacing violations between the covers and pin access wires at the tag macro's edges, which the covers brought within 0.04 um), clocks (port register skew 48.2 ps against 45.45 ps, clock slew 70.7 ps at TT on 10 pins against 60 ps), setup -18.5 ps at SS (2 endpoints in the fill unit), hold -7.1 ps at FF (11 scan inputs in the table), 1 pin over the capacitance limit and the size check (33,231 cells against 33,000) (runs/bank-floorplan.rst).
T24 is routed clean after eight passes; its full sign-off run ended SIGNOFF FAIL with 19 checks passing, routing, LVS, the macros' views, the static drop (1.24% on VDD, 1.19% on VSS against 1.5%) and the bench among them. It is open on setup -96.8 ps at SS (193 endpoints, a request route to the farthest bank), output setup -39.3 ps, hold -21.9 ps at FF, port register skew 47.2 ps against 45.45 ps, clock slew 110.1 ps at TT on 2 pins, 289 data pins over the slew limit at SS, the size check, the levels check, and 129 DRC markers of rule M4.W.3 inside bank 6 at its tag macro, the 0.096 um pads of B24's grid (runs/top-route.rst).
On T24 the global route's estimate of the worst setup path was +11.7 ps against -96.8 ps after extraction; the top flow now keeps 40 ps of setup margin and 20% of slew margin in repair (1e82d22, c4131e9), and T26's global route ended at +26.5 ps on its estimate with that margin.
The ECO stage is not part of `make bank-final` or `make top-final`, since its detailed route crashed on B20.

## Targets and results

Figures name their run; the table holds the runs of record unless a later run is named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| bank routed, extracted, every mode and corner | setup and hold met, routed clean | setup -18.5 ps (2 endpoints, SS), hold -7.1 ps (11 endpoints, FF); routed clean after 36 passes (B26), then 5 M4 spacing violations at the macro rail covers (B26m) | `signoff run` on B26m |
| top routed, extracted, every mode and corner | setup and hold met, routed clean | setup -96.8 ps (193 endpoints, SS), output setup -39.3 ps, hold -21.9 ps (20 endpoints, FF); routed clean after eight passes, 0 router violations | `signoff run` on T24 |
| flat timing across both levels, extracted | every mode and corner met | T18: setup -119.5 ps, hold -14.7 ps (SS) and -36.4 ps (FF) in `func`, the same hold in `shift`; T19c: setup -111.7 ps, hold -16.3 ps and -33.6 ps in `func`; optimistic where a net crosses a bank's edge (doc/checks.rst) | `make check-flat-timing`, T18 and T19c with B16 |
| clock insertion to every flip-flop and SRAM | at most 595 ps, spread 100 ps | T18: 471.3 to 601.7 ps at SS, spread 130.4 ps; T19c: 432.0 to 558.4 ps, spread 126.5 ps | `make check-clock-insertion`, T18 and T19c with B16 |
| clock trunk, `clk` port to every bank pin | at most 270 ps, within 20 ps, SS | T18 315.3 to 333.3 ps; T19c 254.5 to 268.0 ps, spread 13.5 ps (routed, extracted, nominal) | `make check-trunk` |
| hit latency, testbench | at most 7 cycles | 6 (worst 7) | `signoff run` on T24 and B26m |
| prefetch loop, testbench | at most 8 cycles | 6 | `signoff run` on T24 |
| hits per cycle, sustained workload | at least 1.9 | 2.00 | `signoff run` on T24 |
| per-bank table of hit latency and route slack | delivered, routes met | latency within 7 in every bank; 24 route slacks negative (doc/latency_table.rst) | `make latency-doc`, T18 with B16 |
| coverage, lines and branches | 90% each | bank 96.3% and 94.4% (B26m), top 98.8% and 97.1% (T24) | `signoff run` on B26m, T24 |
| mutants caught | 85% of 30, 70% of 20 in control | bank 96.7% and 90%, top 96.7% and 85%; survivors argued in tb/README.rst | `signoff run` on B26m, T24 |
| SLVT share of cells | at most 25% | bank 16.8%, top 19.4%, design 17.5% | `make check-vt-share` on B15 and T13 |
| static IR drop | 2% (0.5% bank, 1.5% top) | bank 0.38% VDD and 0.39% VSS (B26m); top 1.24% VDD and 1.19% VSS (T24) | `signoff run` on B26m, T24 |
| DRC and LVS | no class of error beyond a stock block's | bank 0 markers in 48 of 238 windows, LVS traced clean (B26m; B26 1 marker of M4.AUX.3 at a macro rail's end); top 129 markers of M4.W.3 in 566 of 2,829 windows, all inside bank 6 at its tag macro's M4 to M5 connections, LVS traced clean (T24) | `signoff run` on B26m, T24 |
| size | about 196,000 cells placed: about 22,000 a partition, 20,000 in the spine | missed: bank 33,231 synthesized, buffers and ties aside as the size check counts (36,095 with them; B26m), 44,537 in the final netlist (B16); spine 67,369 synthesized (T24), top 105,583 placed (T24); whole design about 460,400 placed (T18 with eight of B16), 2.3 times the requirement | `signoff run` on B26m, T13, T18 |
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

Closed: the specification with its floorplan, clocking, interface and integration notes (doc/); the protocol models; the RTL at full size, frozen at 00fd85e with the changes that the Specification lists (section RTL freeze), the last at f06a690; the self-checking testbench and reference model; constraints by mode; synthesis, scan, floorplan, grid, placement, tree and routing scripts for both levels; both levels routed to GDS with full sign-off runs; the bank's LVS, grid, macro views and static drop on the current RTL and grid (B26m), its DRC in the sampled windows (B26m) and routing before the rail covers (B26); the top's routing, LVS, macro views and static drop (T24); the hand-off scripts (`make handoff`, budgets and the per-bank table, generated); the project's own checks, each seen failing on a bad input in CI.

Open, each with its figure in signoff/pending:

- The top on the current RTL: T26 is routed clean after nine passes and streamed with B26m's GDS; no sign-off run has judged it, so the top's run of record (T24) holds the RTL of f045c85 and carries B24 with the old grid.

- Bank (B26m, SIGNOFF OPEN, in runs/bank-floorplan.rst): setup -18.5 ps at SS on 2 endpoints (`u_fill/intake_tag[1]` to `u_fill/hold_seq[8]`) and hold -7.1 ps at FF on 11 scan inputs of table entries, met on the flow's estimates after repair and missed on the extraction; 1 pin over the capacitance limit (23.26 fF against 23.04 fF); port register skew 48.2 ps against 45.45 ps and clock slew 70.7 ps at TT on 10 pins against 60 ps (B24 met both); 5 M4 spacing violations between the macro rail covers and pin access wires at the tag macro's edges, whose nets are not yet routed again. The bank's own tree reaches its flip-flops in 221.8 to 341.7 ps at SS (mean 272.2 ps, spread 119.9 ps) against 300 ps and 80 ps. The bank's route needs 36 passes against the plan's about ten (B26; B24 twenty).
- The ECO stage (`make bank-eco`, `make top-eco`): on B20 it chose its nets and repaired, but its detailed route of the 15,101 nets it had cleared crashed in the first pass, so neither level's final flow runs it (runs/bank-floorplan.rst, B20e).
- Top timing after extraction: setup -96.8 ps, output setup -39.3 ps, hold -21.9 ps at FF (T24); flat setup -119.5 ps and hold -36.4 ps (T18 with B16; not run on T24), optimistic on nets across a bank's edge.
- Clock: insertion spread 126.5 ps against 100 ps with the rebuilt trunk (T19c with B16; T18: 130.4 ps and a latest register at 601.7 ps against 595 ps). The spine is balanced to the banks at the slow corner only, to an estimate that runs late, and padding cannot balance it at the fast corner too (T19d), so the top's tree stage still inserts about 13,000 hold buffers on the banks' fill inputs.
- Top electrical and clocks: 289 pins over the slew limit at SS, clock slew 110.1 ps at TT on 2 pins against 60 ps, port register skew 47.2 ps against 45.45 ps (T24).
- Size: about 460,400 cells placed (T18 with eight of B16) against the requirements' about 196,000; a bank holds 33,231 cells at synthesis, buffers and ties aside, against the size check's 33,000, and the spine 67,369 against 30,000 (T24).
- The bank carried by T24 (B24) has no via from its four data macros' M4 supply rails to its grid, which neither the LVS nor the static drop check reported. B26 and B26m have the grid of b9c4cf4, with 854 M4 to M5 via arrays over each data macro, but no top run carrying them is signed off.
- DRC: 129 markers of M4.W.3 inside bank 6 at its tag macro's M4 to M5 connections under 0.216 um straps (T24's run, on B24's grid); B26m's rail covers extend every strap to its rail's ends, so by construction no 0.096 um pad or bend is left, and its own DRC passed in its 48 sampled windows, the tag macro's among them, but no top run carrying B26m has run its DRC; the levels check, which asks for a bank run that has judged the GDS the top carries.
- `make signoff` has not run end to end as one command, and no release is made: there is no release run, so `make handoff` has written its views only in a test on B16 and T18, the budgets and the per-bank table are generated from T18 with B16, and `make check-liberty` finds the bank's views 30 to 123 ps from flat timing.
- The plan's double-width trunk breaks the kit's rules M6.W.3 and M7.W.3; the trunk is three times the minimum width.
- Weaknesses listed in runs/ and tb/README.rst: flat timing drops the bank's side of nets across a bank's edge; spine assertions are disabled under reset; surviving mutants are argued, not proved; `+test=random` fails with seed 100 on a replay that the reference model leaves out of the collision rule (tb/README.rst, Known misses); the grant's bounded wait rests on sweeps of its case, not on a proof; the slot function mirrors the slot order across a 4 MB boundary, so a stream whose window crosses one replaces its own sectors and two arrays 64 KB apart on either side of one replace each other's (Interface, section Addresses and banks), and no testbench case is written for it.
