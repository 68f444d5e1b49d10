# Sagitta-CCR collective chunk router

`ccr` is the all-gather and reduce-scatter slice of a scale-up switch, built as
one flat ASAP7 hard macro on a single 1.0 GHz clock (`core_clk`). Eight
credit-based ingress links on the west edge feed four banks, each with two
128x64 two-port SRAMs (`fakeregfile_128x64`) and two BF16-into-FP32 reduce
lanes. Results and shards leave through a multicast pull scheduler and eight
egress links on the east edge. The specification is in `doc/spec.rst`, the
port-level behaviour in `doc/interface.rst` and the review of the plan in
`doc/design_review.rst`.

![Placed layout after the clock tree (run pass-2): ingress blue, banks green, egress orange, SRAM columns purple](runs/place.png)

No routed layout exists yet, so the picture is the placed one of pass-2.

The block is **not signed off**. The RTL of 466fb82 (the frozen c122ab7 with
one change for timing) has been through synthesis, the frozen floorplan,
placement, the clock tree and global routing in run pass-2, which was started
by `make signoff` in a clean clone. Pass-1's router had stopped on SRAM pins
that lay off the M4 tracks, and the floorplan now puts every pin on a track.
Pass-2's router then reached every pin but could not converge, because the
clock rule's doubled widths are not legal on M5 to M7 and the rail stacks
under the M9 straps closed M3. Both are fixed in the flow, and a trial route
of pass-2's global route with the fixes ended with no violation after six
passes in 77 minutes (`runs/pass-2.rst`). The trial rebuilt the grid after
global routing and went no further than detailed routing, so there is still
no GDS from the flow, no extracted timing and no final netlist, and
`make signoff` has not run end to end. The sign-off checks were run once on pass-1's globally routed
database, and every group that failed or could not run is listed in
`signoff/pending` with its reason.

## Targets and results

The following table gives each target of the specification against the
figure measured so far, with the run that gave it. Layout figures are from
run pass-2 on the RTL of 466fb82, testbench figures from the current
commit.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, func, SS, setup after the tree | 1,000 ps, no negative slack | WNS -197.7 ps, TNS -135,495 ps at 2,336 endpoints (placement parasitics) | pass-2, tree stage |
| Hold at FF after the tree | no negative slack | WNS -18.2 ps after 12,634 hold buffers | pass-2, tree stage |
| Setup at placement, ideal clocks | | WNS -252.3 ps at 742 endpoints | pass-2, placement |
| Admission worst slack per bank | reported | -24.9, -68.0, -44.5, -51.9 ps (placement parasitics, built tree) | pass-2 tree stage, `make admission-report` |
| Global-route overflow | none | 0, 39.67 % of resources used | pass-2 |
| Detailed routing, DRC, LVS, GDS | clean | not reached: pass-2 stopped at 10,149 router violations after 6 passes (clock-rule widths on M5, shorts to rail stacks on M3); the trial with both fixed routed with 0 violations after 6 passes | pass-2, drt-trial |
| All-gather latency | <= 9 cycles | 6 | bench `latency` |
| Reduce latency | <= 12 cycles | 12 | bench `latency` |
| Reduce throughput per bank | >= 98 % | 100 % | bench `workload` |
| Egress links busy in all-gather | >= 98 % | 69.89 % (open) | bench `workload` |
| Cells | about 50,000 (estimate), 100,000 planned in the locked limits | 143,641 synthesized, 162,481 after the tree (pass-2); 129,500 without buffers and ties on c122ab7 (sign-off `size`) | pass-2, pass-1 |
| Start utilization | 53 % | 53.27 % (58.21 % placed, 63.99 % after the tree) | pass-2, `make check-floorplan`, `make utilization` |
| Outline, north-south / east-west | 1.3 | 1.300 (die 175.446 x 228.150 um, frozen) | `make outline`, `make check-floorplan` |
| SLVT share | <= 32 % | 12.16 % | pass-2 tree stage, `make vt-share` |
| Scan | 16 chains within one flop | 16 chains of 1,181 to 1,182 flops, ends within 0.27 um of the south edge; shift simulation passes on the global-route netlist | pass-2, `make check-floorplan`, `make scan-shift` |
| Layers | signals M1 to M7, power M8 and M9 | signals M2 to M7, clock M5 to M7, supply straps M8 and M9 | `make check-floorplan` |
| Coverage | 90 % of lines and branches | 100 % (919 lines, 265 branches) | `signoff run --only coverage` |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 28 of 30, 19 of 20 (c122ab7); 28 of 30, 18 of 20 (466fb82) | `signoff run --only mutants` |

The block is flat, so flat timing across a hierarchy does not apply.

## RTL freeze

The RTL is frozen at c122ab7, and the outline is fixed from its synthesis at
53% starting utilization with the north-south side 1.3 times the east-west
side: die 175.446 x 228.150 um, `die_area_um2` 40,028.0 (`make outline`,
specification section on the outline). One change has followed, 466fb82,
with its reason from the pass-1 placement report (review row R6). It passes
the testbench, coverage and mutant checks, and pass-2 took it through global
routing.

## Own scripts

Sign-off is the `signoff` command. The project's own scripts cover what it
does not measure. Each one is seen to fail on a bad input by
`make checks-selftest`, `make routed-selftest` or `make own-selftest`.

| Script | Checks | Last result |
|---|---|---|
| `make check-floorplan` | outline, utilization, keep-outs, pin sides and layers, macro orientation, scan chains, routing layers | all met on pass-2's placed database (chain ends within 0.27 um of the south edge) |
| `make admission-report` | worst setup slack per bank through the admission logic | -24.9, -68.0, -44.5, -51.9 ps on pass-2's tree stage (placement parasitics); reported, no bar |
| `make vt-share` | SLVT share of cells | 12.16 % on pass-2's tree stage, met |
| `make utilization` | cells and macros over the core | 63.99 % after the tree (pass-2) |
| `make clock-tree` | insertion delay and spread per corner, SRAM clock pins on leaf buffers of their own | passed on pass-2's tree stage (placement parasitics): registers 344.5 to 412.3 ps at SS and 222.6 to 272.5 ps at FF, the 16 SRAM clock pins 389.2 to 408.3 and 248.2 to 266.9 ps, each on its own leaf buffer |
| `make scan-shift` | shifts through every chain of the final netlist | no final netlist yet; passed on pass-2's global-route netlist (16 chains, 18,899 flops, 2,428 shift cycles) |
| `make four-state` | no control output unknown after reset, Icarus on the RTL written out by Yosys | passed on c122ab7: 18 control outputs known from the first cycle after reset |

## Open items

Every known miss stands in `signoff/pending` with its figure. The main ones
are a finished detailed route with the new clock rule and rail stacks,
setup after
the tree (two clock trees with delay buffers between them, the table-write
check, and the reset's fan-out to every clock-gate enable, all in
`runs/pass-2.rst`), the all-gather link figure
(`runs/gather-throughput.rst`) and the cell count against its estimate
(`runs/sizing.rst`). CI took 52 minutes on a clean clone for the last
landing, against an aim of 20.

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
| `make handoff` | the hand-off views in `build/handoff/`: GDS, abstract LEF, netlist without physical cells, SPEF, functional SDC, Liberty at SS, TT and FF (each corner in a session of its own, inputs without driving cells), and the admission report of the final database; tried so far only on pass-2's tree database with estimated wires |
| `make bench-local` | builds the testbench with Verilator and runs all twelve runs |
| `make model`, `make model-test` | the two Murphi models (outside CI), and the reference model's tests |
| `make synth`, `make outline`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make finish` | the flow stages, each redone when its inputs' content changes; `make outline` prints the frozen outline's derivation |
| `make check-floorplan`, `make admission-report`, `make vt-share`, `make utilization`, `make clock-tree` | the own checks on the latest database |
| `make scan-shift`, `make four-state` | the scan shift simulation on the final netlist and the four-state simulation of the RTL |
| `make checks-selftest`, `make routed-selftest`, `make own-selftest` | show each own check failing on its bad inputs |

Build outputs go to `build/`.
