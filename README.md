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

The block is **not signed off**. Run pass-3 took the RTL of 466fb82 (the
frozen c122ab7 with one change for timing) through the whole flow under
`make signoff` in a clean clone of b1b6f5a: synthesis, the frozen floorplan,
placement, the clock tree, global and detailed routing (no violation left
after nine passes), fill, extraction and the GDS, then the project's own
scripts and every sign-off check in both modes. Synthesis, floorplan and
global placement came from an earlier build of the same files, which the
stages' content keys accepted, and every later stage ran in the clone. The verdict was SIGNOFF
FAIL. Eleven groups failed only because `signoff/pending` still held rows,
written before any route had finished, for checks that pass-3 passed
(routing, extraction, the grid, LVS, power, the constraint audits and the
record), and those rows are now removed. The checks that miss are setup at
SS and TT, hold on scan inputs, slew on one scan-enable net, static IR drop,
five DRC rules in the supply grid and the pin shapes, and the all-gather
link figure. Each stands in `signoff/pending` with its figure and is
described in `runs/pass-3.rst`. A second `signoff run` on the same
database with the updated list gave SIGNOFF OPEN: 23 groups passed and
every miss is on the list.

## Targets and results

The following table gives each target of the specification against the
figure measured, with the run that gave it. Layout figures are from run
pass-3 on the RTL of 466fb82, with extracted parasitics unless noted, and
testbench figures from the current commit.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, func, setup at SS | 1,000 ps, no negative slack | WNS -213.9 ps, 3,980 of 38,718 endpoints fail, -206 ns in all | pass-3, `signoff run` slack |
| Setup at TT | no negative slack | WNS -35.7 ps (`rst_n` to a clock-gate enable), 28 endpoints | pass-3, `signoff run` slack |
| Hold at FF, func and shift | no negative slack | WNS -20.8 ps on scan inputs, 149 endpoints | pass-3, `signoff run` slack |
| Admission worst slack per bank | reported | -110.4, -67.0, -79.1, -97.7 ps | pass-3, `make admission-report` |
| Slew | 320 ps | 43 pins at 334.7 ps at SS, all on one scan-enable net of bank 3 | pass-3, `signoff run` electrical |
| Static IR drop | <= 3 % | VDD 4.71 %, VSS 6.89 % | pass-3, `signoff run` ir |
| Global-route overflow | none | 0, 35.18 % of resources used | pass-3 |
| Detailed routing | no violation | 0 after 9 passes (95 min, 14 threads) | pass-3 |
| DRC | no rule beyond a stock block's | 5 rules: M6.W.3 (108), M8.S.1 (62), V8.S.1-2 (32), M7.W.2 (8), M7.W.3 (4), on 83 of 414 windows | pass-3, `signoff run` drc |
| LVS | clean | passed (metal traced to cell pins; the kit has no LVS deck) | pass-3, `signoff run` lvs |
| Gate-level simulation | testbench passes | passed, 24 items | pass-3, `signoff run` gatesim |
| All-gather latency | <= 9 cycles | 6 | bench `latency` |
| Reduce latency | <= 12 cycles | 12 | bench `latency` |
| Reduce throughput per bank | >= 98 % | 100 % | bench `workload` |
| Power | reported | 91.6 mW (workload activity, TT) | pass-3, `signoff run` power |
| Egress links busy in all-gather | >= 98 % | 69.89 % (open) | bench `workload` |
| Cells | 145,000 planned (the estimate of about 50,000, corrected by the first synthesis at four banks); setting 290,000 | 143,633 synthesized, 162,693 in the final database (pass-3); 129,500 without buffers and ties on c122ab7 (sign-off `size`) | pass-3, pass-1 |
| Utilization | 53 % at the start | 53.27 % at the start, 63.84 % routed | pass-3, `make check-floorplan`, `make utilization` |
| Outline, north-south / east-west | 1.3 | 1.300 (die 175.446 x 228.150 um, frozen) | `make outline`, `make check-floorplan` |
| SLVT share | <= 32 % | 12.11 % | pass-3, `make vt-share` |
| Clock insertion at SS | SRAM pins within the registers' spread | registers 327.4 to 397.9 ps, SRAM pins 362.6 to 398.8 ps (0.9 ps late, open) | pass-3, `make clock-tree` |
| Scan | 16 chains within one flop | 16 chains of 1,181 to 1,182 flops; shift simulation passes on the final netlist | pass-3, `make check-floorplan`, `make scan-shift` |
| Layers | signals M1 to M7, power M8 and M9 | signals M2 to M7, clock M5 to M7, supply straps M8 and M9 | `make check-floorplan` |
| Coverage | 90 % of lines and branches | 100 % (919 lines, 265 branches) | pass-3, `signoff run` coverage |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 28 of 30, 18 of 20 (466fb82) | pass-3, `signoff run` mutants |

The block is flat, so flat timing across a hierarchy does not apply.

## RTL freeze

The RTL is frozen at c122ab7, and the outline is fixed from its synthesis at
53% starting utilization with the north-south side 1.3 times the east-west
side: die 175.446 x 228.150 um, `die_area_um2` 40,028.0 (`make outline`,
specification section on the outline). One change has followed, 466fb82,
with its reason from the pass-1 placement report (review row R6). It passes
the testbench, coverage and mutant checks, and pass-3 took it through the
whole flow and sign-off run.

## Own scripts

Sign-off is the `signoff` command. The project's own scripts cover what it
does not measure. Each one is seen to fail on a bad input by
`make checks-selftest`, `make routed-selftest` or `make own-selftest`.

| Script | Checks | Last result |
|---|---|---|
| `make check-floorplan` | outline, utilization, keep-outs, pin sides and layers, macro orientation, scan chains, routing layers | all met on pass-3's placed database (chain ends within 0.27 um of the south edge) |
| `make admission-report` | worst setup slack per bank through the admission logic | -110.4, -67.0, -79.1, -97.7 ps on pass-3's final database (extracted); reported, no bar |
| `make vt-share` | SLVT share of cells | 12.11 % on pass-3's final database, met |
| `make utilization` | cells and macros over the core | 63.84 % on pass-3's final database |
| `make clock-tree` | insertion delay and spread per corner, SRAM clock pins on leaf buffers of their own | fails on pass-3's final database (extracted): the latest SRAM pin is 0.9 ps later than the latest register at SS (398.8 against 397.9 ps) and at FF (264.7 against 263.8 ps); registers spread 327.4 to 397.9 ps at SS and 211.1 to 263.8 ps at FF, each SRAM pin on its own leaf buffer |
| `make scan-shift` | shifts through every chain of the final netlist | passes on pass-3's final netlist (16 chains, 18,899 flops, 2,428 shift cycles) |
| `make four-state` | no control output unknown after reset, Icarus on the RTL written out by Yosys | passes on 466fb82: 18 control outputs known from the first cycle after reset |

## Open items

Every known miss stands in `signoff/pending` with its figure, and
`runs/pass-3.rst` gives each cause. Setup at SS is the largest: the clock
gates and the ungated registers get separate trees, the table-write check
is about 980 ps of logic, and `rst_n` has about 240 ps to reach every
clock-gate enable. The flow now takes the tree builder's top-level delay
buffers out before repair, which gained 32 ps after the tree in a trial on
pass-3's placement; no routed run has that change yet. The IR drop comes
from the two-cut rail stacks that let pass-3 route, and the DRC misses from
the grid's via arrays and the M6 and M7 pin shapes. The all-gather link
figure (`runs/gather-throughput.rst`) also stays open. CI took 43 minutes on a clean
clone for the last landing, against an aim of 20.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from it is signed off. The flow uses OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), Yosys with `read_slang`,
Verilator 5, Icarus Verilog, KLayout with its Python module, Python 3 with
pytest, and for `make model` the Debian package `rumur`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, flow through global placement, `signoff run --early` on that database, the floorplan and scan check, and the checks' own failure cases |
| `make signoff` | rebuilds the block to GDS, runs the own scripts on the final database and netlist, then every sign-off check in both modes (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make handoff` | the hand-off views in `build/handoff/`: GDS, abstract LEF, netlist without physical cells, SPEF, functional SDC, Liberty at SS, TT and FF (each corner in a session of its own, inputs without driving cells), and the admission report of the final database; written from pass-3's final database and SPEF |
| `make bench-local` | builds the testbench with Verilator and runs all twelve runs |
| `make model`, `make model-test` | the two Murphi models (outside CI), and the reference model's tests |
| `make synth`, `make outline`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make finish` | the flow stages, each redone when its inputs' content changes; `make outline` prints the frozen outline's derivation |
| `make route-picture` | the picture of the routed GDS in `build/route.png`, from which `runs/route.png` is copied |
| `make check-floorplan`, `make admission-report`, `make vt-share`, `make utilization`, `make clock-tree` | the own checks on the latest database |
| `make scan-shift`, `make four-state` | the scan shift simulation on the final netlist and the four-state simulation of the RTL |
| `make checks-selftest`, `make routed-selftest`, `make own-selftest` | show each own check failing on its bad inputs |

Build outputs go to `build/`.
