# Kirkcaldy-VPF

Kirkcaldy-VPF is the stream prefetch and buffer unit of one vector core, in ASAP7 at 1.1 GHz (909 ps at SS, 0.63 V, 100 C).
It answers 64-byte sector loads on two load ports from a buffer of 1,024 sectors in eight hardened bank partitions (`vpf_bank`, four 64x256 data SRAMs and one 128x64 tag register file each), fetches missing sectors from eight memory channels, and runs up to eight prefetch streams ahead of the core from descriptors, with gathers expanded from index loads.
The banks stand in two columns around a spine of top-level logic (`vpf_top`) that holds the load ports, the return crossbar, the stream engine with its stride history table (two 128x64 SRAMs), the counters and the APB register file.

![vpf_top after detailed routing, run T18](runs/top_route_t18.png)

**The design is not signed off.**
It is signed off only when one `make signoff` run gives SIGNOFF PASS at both levels and the project's own checks pass.
The runs of record are the bank's B24, from the bank flow of commit d35ee68, and the top's T18, from the flow of commit 5a38fea on the views of the earlier bank run B16 and the RTL of 00fd85e; their full `signoff run` results are in runs/bank-floorplan.rst and runs/top-route.rst, and runs/README.rst lists every run with its commit.
B24 is routed clean after twenty passes; its sign-off run (`--record`) ended SIGNOFF OPEN with 25 checks passing, routing, DRC, LVS, clocks and the static drop (0.43%) among them, and three open: timing (setup -17.8 ps at SS on 8 endpoints of the fill unit's tag compare, hold -3.0 ps at FF on 11 scan inputs in the table), 2 data pins over the slew limit at SS (328.4 ps against 320 ps) and the size check (33,177 cells against 33,000).
It is B23's placement and tree, the bank flow from an empty build folder, routed after a global route in the router's resistance-aware mode (commit d35ee68), which keeps the table entries' clock leaf nets on the clock layers; B23 itself, routed without that mode, had ended SIGNOFF FAIL with one router violation and clock slew 229.4 ps on 125 pins, and B22, the previous run of record, SIGNOFF OPEN with clock slew 119.9 ps, port register skew 72.4 ps and a drop of 0.63% (runs/bank-floorplan.rst).
The spine's RTL has changed since T18 (the gather capture, commit ae14c09, and the grant's wait count, 8c80a71), and the top's clock balance takes the bank's tree latency from the views it is built on (f98c0d7). T24, the top flow of commit 21a652d (global route in the resistance-aware mode) on the current RTL and B24's views, is routed clean in eight passes and streamed to GDS; on the flow's estimates it ended global routing with setup -2.8 ps on 4 endpoints and hold +10.0 ps, after 17,497 hold buffers in its tree stage, and its balance, 276.9 ps for the banks' own tree, pads the spine to 626.3 ps against the specification's 595 ps (runs/top-route.rst). On the flow's own extraction an OpenSTA session reads setup -96.8 ps (TNS -4.1 ns) on a request route to the farthest bank and hold -21.5 ps at FF. No `signoff run` has read T24, so T18 stays the top's run of record and the current spine has no sign-off figure.
T18 ends SIGNOFF FAIL: setup -72.0 ps, every failing DRC marker and the one LVS short inside B16's layouts, whose route was unfinished, the static drop over its share, and the macros check, since T18's database holds the bank's global-route abstract that T17's placement carried.
T18's full `signoff run` used the sign-off configuration of commit 0f89072.
The rebuilt clock trunk (commit b7aa7cb) is routed in T19c, T18's placement taken to GDS again with 0 detailed-route violations; no `signoff run` has read T19c, so its figures stand beside the runs of record.
The ECO stage is not part of `make bank-final` or `make top-final`, since its detailed route crashed on B20. T21, the top from synthesis on B20's views with the committed top grid, reached global routing with setup -38.4 ps, hold -4.4 ps and 17,606 hold buffers from its tree stage, and is not routed; T24 is the first top routed with the new grid.

## Targets and results

Figures name their run; the table holds the runs of record unless a later run is named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| bank routed, extracted, every mode and corner | setup and hold met, routed clean | setup -17.8 ps (8 endpoints, SS), hold -3.0 ps (11 endpoints, FF); routed clean after twenty passes, 0 shorts, 0 opens | `signoff run` on B24 |
| top routed, extracted, every mode and corner | setup and hold met, routed clean | setup -72.0 ps (981 endpoints), output setup -28.9 ps, hold -3.9 ps (1 endpoint, FF); 4 violations at one place on M2 | `signoff run` on T18 |
| flat timing across both levels, extracted | every mode and corner met | T18: setup -119.5 ps, hold -14.7 ps (SS) and -36.4 ps (FF) in `func`, the same hold in `shift`; T19c: setup -111.7 ps, hold -16.3 ps and -33.6 ps in `func`; optimistic where a net crosses a bank's edge (doc/checks.rst) | `make check-flat-timing`, T18 and T19c with B16 |
| clock insertion to every flip-flop and SRAM | at most 595 ps, spread 100 ps | T18: 471.3 to 601.7 ps at SS, spread 130.4 ps; T19c: 432.0 to 558.4 ps, spread 126.5 ps | `make check-clock-insertion`, T18 and T19c with B16 |
| clock trunk, `clk` port to every bank pin | at most 270 ps, within 20 ps, SS | T18 315.3 to 333.3 ps; T19c 254.5 to 268.0 ps, spread 13.5 ps (routed, extracted, nominal) | `make check-trunk` |
| hit latency, testbench | at most 7 cycles | 6 (worst 7) | `signoff run` on T18 and B24 |
| prefetch loop, testbench | at most 8 cycles | 6 | `signoff run` on T18 |
| hits per cycle, sustained workload | at least 1.9 | 2.00 | `signoff run` on T18 |
| per-bank table of hit latency and route slack | delivered, routes met | latency within 7 in every bank; 24 route slacks negative (doc/latency_table.rst) | `make latency-doc`, T18 with B16 |
| coverage, lines and branches | 90% each | bank 98.7% and 97.6%, top 98.8% and 97.2% | `signoff run` on B24, T18 |
| mutants caught | 85% of 30, 70% of 20 in control | bank 96.7% and 90%, top 96.7% and 85%; survivors argued in tb/README.rst | `signoff run` on B24, T18 |
| SLVT share of cells | at most 25% | bank 16.8%, top 19.4%, design 17.5% | `make check-vt-share` on B15 and T13 |
| static IR drop | 2% (0.5% bank, 1.5% top) | bank 0.42% VDD and 0.43% VSS at the tag macro (B24); top 2.03% VDD and 2.67% VSS at the banks' terminals (T18), estimated 1.15% and 1.19% with the committed top grid (runs/top-route.rst) | `signoff run` on B24, T18; OpenROAD estimate |
| DRC and LVS | no class of error beyond a stock block's | bank 0 markers of 258 rules, 0 shorts, 0 opens (B24); top 315 markers in 7 rule groups, all inside B16's layouts (`make check-drc-attribution`), and 1 short from B16's unfinished route (T18) | `signoff run` on B24, T18 |
| size | about 196,000 cells placed: about 22,000 a partition, 20,000 in the spine | missed: bank 33,177 synthesized, buffers and ties aside as the size check counts (36,028 with them; B24), 44,537 in the final netlist (B16); spine 66,878 synthesized (T13), top 104,130 placed (T18); whole design about 460,400 placed (T18 with eight of B16), 2.3 times the requirement | `signoff run` on B24, T13, T18 |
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

Closed: the specification with its floorplan, clocking, interface and integration notes (doc/); the protocol models; the RTL at full size, frozen at 00fd85e with the changes that the Specification lists (section RTL freeze), the last at 8c80a71; the self-checking testbench and reference model; constraints by mode; synthesis, scan, floorplan, grid, placement, tree and routing scripts for both levels; both levels routed to GDS with full sign-off runs; the bank's routing, DRC, LVS, clock and static drop limits (B24); the hand-off scripts (`make handoff`, budgets and the per-bank table, generated); the project's own checks, each seen failing on a bad input in CI.

Open, each with its figure in signoff/pending:

- Bank (B24, SIGNOFF OPEN, in runs/bank-floorplan.rst): setup -17.8 ps at SS on 8 endpoints (`u_fill/intake_tag[0]` to `u_fill/hold_key[26]`) and hold -3.0 ps at FF on 11 scan inputs of table entries, met on the flow's estimates after repair and missed on the extraction; 2 data pins over the slew limit at SS (`ret_data[47]` at 328.4 ps against 320 ps). The bank's own tree reaches its flip-flops in 222.1 to 340.4 ps at SS (mean 276.9 ps, spread 118.3 ps) against 300 ps and 80 ps. The bank's route needs twenty passes against the plan's about ten (B24; B22 seventeen).
- The ECO stage (`make bank-eco`, `make top-eco`): on B20 it chose its nets and repaired, but its detailed route of the 15,101 nets it had cleared crashed in the first pass, so neither level's final flow runs it (runs/bank-floorplan.rst, B20e).
- Top timing after extraction: setup -72.0 ps, output setup -28.9 ps, hold -3.9 ps (T18); flat setup -119.5 ps and hold -36.4 ps (T18 with B16), optimistic on nets across a bank's edge.
- Clock: insertion spread 126.5 ps against 100 ps with the rebuilt trunk (T19c with B16; T18: 130.4 ps and a latest register at 601.7 ps against 595 ps). The spine is balanced to the banks at the slow corner only, to an estimate that runs late, and padding cannot balance it at the fast corner too (T19d), so the top's tree stage still inserts about 13,000 hold buffers on the banks' fill inputs.
- Top electrical: 282 pins over the slew limit (T18); clock slew 78.6 ps on 2 top pins against 60 ps.
- Top static drop: 2.03% and 2.67% against 1.5% (T18); the committed top grid brings it to 1.19% in an estimate, which only a sign-off run of a top built with it can confirm.
- Size: about 460,400 cells placed (T18 with eight of B16) against the requirements' about 196,000; a bank holds 33,177 cells at synthesis, buffers and ties aside, against the size check's 33,000, and the spine 66,878 against 30,000.
- The top's DRC markers and LVS short, which lie in B16's layouts, wait for a top built on B24's views; the top's macros check (T18 holds the bank's global-route abstract), its 4 router violations, and the levels check, which waits on the bank.
- `make signoff` has not run end to end as one command, and no release is made: there is no release run, so `make handoff` has written its views only in a test on B16 and T18, the budgets and the per-bank table are generated from T18 with B16, and `make check-liberty` finds the bank's views 30 to 123 ps from flat timing.
- The plan's double-width trunk breaks the kit's rules M6.W.3 and M7.W.3; the trunk is three times the minimum width.
- Weaknesses listed in runs/ and tb/README.rst: flat timing drops the bank's side of nets across a bank's edge; spine assertions are disabled under reset; surviving mutants are argued, not proved; `+test=random` fails with seed 100 on a replay that the reference model leaves out of the collision rule (tb/README.rst, Known misses); the grant's bounded wait rests on sweeps of its case, not on a proof.
