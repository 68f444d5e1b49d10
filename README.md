# Sagitta-CCR collective chunk router

`ccr` is the all-gather and reduce-scatter slice of a scale-up switch, built as
one flat ASAP7 hard macro on a single 1.0 GHz clock (`core_clk`). Eight
credit-based ingress links on the west edge feed four banks, each with two
128x64 two-port SRAMs (`fakeregfile_128x64`) and two BF16-into-FP32 reduce
lanes. Results and shards leave through a multicast pull scheduler and eight
egress links on the east edge. The specification is in `doc/spec.rst`, the
port-level behaviour in `doc/interface.rst` and the review of the plan in
`doc/design_review.rst`.

![Routed layout of run pass-3, metals M2 to M9: M9 supply straps dark, M5 red, M4 orange, M6 purple, M7 teal; the SRAM columns are the light strips](runs/route.png)

The block is **not signed off**. Run pass-3 took the RTL of 466fb82 through
the whole flow under `make signoff` and every sign-off check in both modes.
It gave SIGNOFF OPEN with setup, hold on scan inputs, one slew, static IR
drop, five DRC rules and the all-gather link figure missed, each in
`signoff/pending` and in `runs/pass-3.rst`.

The closure RTL batch followed, after a review of the changed specification
(`doc/design_review.rst`, rows C1 to C5 and N1 to N14): a shared, two-stage
table-write port with flits behind a write decoded at the buffer head, a
registered reset with the ingress credits returned after it, clock-gate
enables from registers, registered admission masks, and all-gather shards
packed two flits per row with an egress order by readiness and a fair pull
pick. Every testbench run passes on it and the all-gather link figure is
98.37%. Run place-3 placed it in the frozen outline and missed setup by
491.3 ps on the round trip from an egress port's take through the bank to
its next offer, which 400f590 removed (place-4: -79.8 ps). Run pass-4 then
missed by 153.7 ps on global-route parasitics, because every bank's lane
tags and announcements crossed SRAM column 1 to every egress port ahead of
about 20 gate levels. The bank now loads its announcement into registers at
the grant edge, each egress port keeps its own copy of every bank's lane tag
register, and the scan chains are re-ordered by clock leaf once the tree is
built. Run place-5 gives -11.6 ps with ideal clocks and admission slack of
+87.3 to +122.9 ps per bank, and run pass-5 took it through the tree at
-10.2 ps with hold met and 4,919 hold buffers (14,410 in pass-4). On
global-route parasitics setup misses by 54.5 ps, most of it the tree's
spread of 77.9 ps between launch and capture registers. The ports' own stamp
counters of e9a4bbe, placed at 8 threads, give -38.1 ps (place-6), with the
worst paths now from each port's `front` register to its offers. The design has
193,844 cells, 70.74% of the frozen outline at the start against 53%. No
detailed route has the closure RTL yet.

Beside it, the flow's supply grid, pin shapes and clock tree were redone and
tried on pass-3's databases: the static drop falls to 1.66% (VDD) and 1.71%
(VSS) with no mark of the five DRC rules (`runs/grid-trial.rst`), and one
clock tree from the pin gains 42 ps of setup after the tree and meets hold at
FF (`runs/cts-2.rst`). Global route now repairs slew and capacitance, hold
is left to the ECO stage, and the scan chains end on the flop nearest each `scan_out` pin. An ECO stage
between routing and finishing repairs slew, hold at SS, TT and FF in both
modes, and setup by threshold swaps on the extracted routed database, and
routes the changed nets again; so far it has run on a small trial design only
(`runs/eco-trial.rst`).

## Targets and results

The following table gives each target of the specification against the
figure measured, with the run that gave it. Layout figures are from run
pass-3 on the RTL of 466fb82, with extracted parasitics unless noted, or
from runs place-5, pass-5, place-7, cts-4, cts-2 and grid-trial where named, and testbench
figures from the current commit.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, func, setup at SS | 1,000 ps, no negative slack | WNS -213.9 ps, 3,980 of 38,718 endpoints fail, -206 ns in all (pass-3); -153.7 ps on global-route parasitics (pass-4); -11.6 ps at placement with ideal clocks (place-5), -10.2 ps after the tree, and -54.5 ps, -21.6 ns in all on global-route parasitics (pass-5); +17.3 ps at placement (place-7), +2.5 ps after the tree with hold +4.9 ps, and -38.4 ps at the end of the global-route stage (cts-4), not detail-routed | pass-3, `signoff run` slack; pass-4; place-5; pass-5; place-7; cts-4 |
| Setup at TT | no negative slack | WNS -35.7 ps (`rst_n` to a clock-gate enable), 28 endpoints | pass-3, `signoff run` slack |
| Hold at FF, func and shift | no negative slack | WNS -20.8 ps on scan inputs, 149 endpoints | pass-3, `signoff run` slack |
| Admission worst slack per bank | reported | -110.4, -67.0, -79.1, -97.7 ps (pass-3, extracted); +119.5, +122.9, +90.0, +87.3 ps (place-5, ideal clocks); +22.3, +31.4, +23.8, +21.1 ps (pass-5 after the tree); +51.1, +58.3, +76.6, +73.3 ps (place-7) and +41.9, +34.9, +9.5, +14.3 ps (cts-4 after the tree) | pass-3, place-5, pass-5, place-7 and cts-4, `make admission-report` |
| Slew | 320 ps | 43 pins at 334.7 ps at SS, all on one scan-enable net of bank 3 | pass-3, `signoff run` electrical |
| Static IR drop | <= 3 % | VDD 4.71 %, VSS 6.89 % (pass-3); 1.66 % and 1.71 % with the new grid on pass-3's database (grid-trial, `analyze_power_grid`) | pass-3, `signoff run` ir; grid-trial |
| Global-route overflow | none | 0, 35.18 % of resources used (pass-3); 0, 46.29 % (pass-4, clock rule on the main trunk only); 0, 45.64 % (cts-4) | pass-3, pass-4 |
| Detailed routing | no violation | 0 after 9 passes (95 min, 14 threads, pass-3); 0 after 20 passes (4 h 25 min, 10 threads, pass-5 on RTL 472768b) | pass-3, pass-5 |
| DRC | no rule beyond a stock block's | 5 rules: M6.W.3 (108), M8.S.1 (62), V8.S.1-2 (32), M7.W.2 (8), M7.W.3 (4), on 83 of 414 windows (pass-3); none of them with the new grid and pins on pass-3's tree database (grid-trial, not routed) | pass-3, `signoff run` drc; grid-trial |
| LVS | clean | passed (metal traced to cell pins; the kit has no LVS deck) | pass-3, `signoff run` lvs |
| Gate-level simulation | testbench passes | passed, 24 items | pass-3, `signoff run` gatesim |
| All-gather latency | <= 9 cycles | 6 | bench `latency` |
| Reduce latency | <= 12 cycles | 12 | bench `latency` |
| Reduce throughput per bank | >= 98 % | 100 % | bench `workload` |
| Power | reported | 91.6 mW (workload activity, TT) | pass-3, `signoff run` power |
| Egress links busy in all-gather | >= 98 % | 98.37 % | bench `workload` |
| Cells | 145,000 planned (the estimate of about 50,000, corrected by the first synthesis at four banks); setting 290,000 | 193,844 synthesized, 186,161 placed (place-5); 143,633 and 162,693 final in pass-3 | place-5, pass-3 |
| Utilization | 53 % at the start | 70.74 % at the start, 75.19 % placed, 80.64 % after the tree (place-5 and pass-5, open); 53.27 % and 63.84 % routed in pass-3 | place-5, pass-5, pass-3, `make check-floorplan`, `make utilization` |
| Outline, north-south / east-west | 1.3 | 1.300 (die 175.446 x 228.150 um, frozen) | `make outline`, `make check-floorplan` |
| SLVT share | <= 32 % | 12.11 % | pass-3, `make vt-share` |
| Clock insertion at SS | targets of the specification's clock plan; SRAM pins within the registers' spread | one tree, registers 373.8 to 435.5 ps at SS (limit 420, spread 61.7 against 70) and 234.2 to 294.8 ps at FF (limit 280, spread 60.6 against 60), SRAM pins inside the spread (cts-4, before routing, open); pass-5's tree spread over 77.9 ps at SS; pass-3's routed tree had two trees and its SRAM pins 6.4 ps late | cts-4, pass-5, pass-3, `make clock-tree` |
| Scan | 16 chains within one flop | 16 chains of 1,181 to 1,182 flops; shift simulation passes on the final netlist (pass-3); chains re-ordered by clock leaf after the tree, 1,647 and 1,648 flops, shift simulation passes on the tree netlist (cts-3) | pass-3, cts-3, `make check-floorplan`, `make scan-shift` |
| Layers | signals M1 to M7, power M8 and M9 | signals M2 to M7, clock M5 to M7, supply straps M8 and M9 | `make check-floorplan` |
| Coverage | 90 % of lines and branches | 99.87 % of lines, 99.76 % of branches (cc51261) | `make signoff-function` (coverage) |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 27 of 30, 18 of 20 (cc51261) | `make signoff-function` (mutants) |

The block is flat, so flat timing across a hierarchy does not apply.

## RTL freeze

The RTL was frozen at c122ab7, and the outline is fixed from its synthesis at
53% starting utilization with the north-south side 1.3 times the east-west
side: die 175.446 x 228.150 um, `die_area_um2` 40,028.0 (`make outline`,
specification section on the outline), a locked goal of at most 40,028.1.
Two changes have followed: 466fb82 (review row R6), which pass-3 took through
the whole flow, and the closure RTL batch of this revision, whose reasons are
in its commits and in the review's rows C1 to C5 and N1 to N14. The outline
stays frozen, so the batch's larger design starts at 67.40% (place-4). The
egress take path change of 400f590 follows it, and keeps its behaviour.

## Own scripts

Sign-off is the `signoff` command. The project's own scripts cover what it
does not measure. Each one is seen to fail on a bad input by
`make checks-selftest`, `make routed-selftest` or `make own-selftest`.

| Script | Checks | Last result |
|---|---|---|
| `make check-floorplan` | outline, utilization, keep-outs, pin sides and layers, macro orientation, scan chains, routing layers | all met on place-5's placed database but the start utilization (70.74 % against 53 %), which stands in `signoff/pending`; a miss listed there is printed as a failure and does not fail the make target |
| `make admission-report` | worst setup slack per bank through the admission logic | +119.5, +122.9, +90.0, +87.3 ps on place-5's placed database (ideal clocks); +22.3, +31.4, +23.8, +21.1 ps on pass-5's tree database; -110.4, -67.0, -79.1, -97.7 ps on pass-3's final database (extracted); reported, no bar |
| `make vt-share` | SLVT share of cells | 12.11 % on pass-3's final database, met |
| `make utilization` | cells and macros over the core | 63.84 % on pass-3's final database; 80.64 % on pass-5's tree database |
| `make clock-tree` | one tree from the pin, insertion delay and spread per corner against the clock plan's targets, SRAM clock pins on leaf buffers of their own inside the registers' spread, gates near their registers | fails on pass-3's final database (extracted): two trees at the pin, and the SRAM pins 6.4 ps after the latest register at SS and 4.5 ps at FF (the earlier check counted 8 SRAM pins as registers and read 0.9 ps); passes at both corners on cts-2's tree-stage database (before routing); fails on pass-5's tree database, 442.8 ps at SS against 420 with a spread of 77.9 ps against 70, and 287.2 ps at FF against 280 with 60.6 ps against 60 |
| `make scan-shift` | shifts through every chain of the final netlist | passes on pass-3's final netlist (16 chains, 18,899 flops, 2,428 shift cycles) and on cts-3's tree netlist with the chains re-ordered by clock leaf (26,364 flops) |
| `make four-state` | no control output unknown after reset, Icarus on the RTL written out by Yosys | passes on 466fb82: 18 control outputs known from the first cycle after reset |

## Open items

Every known miss stands in `signoff/pending` with its figure. On global-route
parasitics setup misses by 54.5 ps (10.2 ps after the tree with placement
estimates), and the worst paths lose 55 to 64 ps to the tree's spread
between launch and capture registers (`runs/pass-5.rst`), so the clock tree
comes next: it misses its insertion targets by 22.8 ps at SS and 7.2 ps at
FF and its spread targets by 7.9 and 0.6 ps. Hold is left to the ECO stage,
because repair at global route ran on without end past every bound tried.
The design starts at 70.74% of the frozen outline and reaches 80.64% after
the tree, which is the main risk for detailed routing. The flow's grid, pins and chain ends have been tried on
pass-3's databases only, and the ECO stage on the trial design only
(`runs/eco-trial.rst`). A refused pull has no derived bound while reduce
reads or shard writes meet several pulling ports (the specification's known
weaknesses). The testbench replays every counterexample of the protocol
models except 14, which breaks the common order (the specification's
testbench section lists the cases). A clean clone of f74fdcf ran `.ci/run`
in 73 minutes with other runs on the machine, 31 of them in global
placement and 11 in the mutants; CI on the closure RTL of this revision
has not been timed.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from it is signed off. The flow uses OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), Yosys with `read_slang`,
Verilator 5, Icarus Verilog, KLayout with its Python module, Python 3 with
pytest, and for `make model` the Debian package `rumur`.

## Commands

| Command | What it does |
|---|---|
| `make -j2 --output-sync=target ci` | the test command (`.ci/run`), the function checks beside the flow: model tests, `signoff run --only lock,design,bench,coverage,mutants`, flow through global placement, `signoff run --early` on that database, the floorplan and scan check, and the checks' own failure cases |
| `make signoff` | rebuilds the block to GDS, runs the own scripts on the final database and netlist, then every sign-off check in both modes (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make handoff` | the hand-off views in `build/handoff/`: GDS, abstract LEF, netlist without physical cells, SPEF, a stand-alone SDC for each mode with the port delays as numbers, Liberty at SS, TT and FF (each corner in a session of its own, inputs without driving cells), the admission report, and the read-back of the LEF and Liberty against the block's own timing (`make read-back`); tried on pass-3's final database and SPEF |
| `make bench-local` | builds the testbench with Verilator and runs all twelve runs |
| `make model`, `make model-test` | the two Murphi models (outside CI), and the reference model's tests |
| `make synth`, `make outline`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make finish` | the flow stages, each redone when its inputs' content changes; `make outline` prints the frozen outline's derivation; `make eco` repairs the routed database and routes the changed nets again |
| `make eco-trial` | the ECO stage on the flow's `gcd` example in `build/eco_trial`, finished and checked by the kit's DRC deck before and after it |
| `make route-picture` | the picture of the routed GDS in `build/route.png`, from which `runs/route.png` is copied |
| `make check-floorplan`, `make admission-report`, `make vt-share`, `make utilization`, `make clock-tree` | the own checks on the latest database |
| `make scan-shift`, `make four-state` | the scan shift simulation on the final netlist and the four-state simulation of the RTL |
| `make checks-selftest`, `make routed-selftest`, `make own-selftest` | show each own check failing on its bad inputs |

Build outputs go to `build/`.
