# Sagitta-CCR collective chunk router

`ccr` is the all-gather and reduce-scatter slice of a scale-up switch, built as
one flat ASAP7 hard macro on a single 1.0 GHz clock (`core_clk`). Eight
credit-based ingress links on the west edge feed four banks, each with two
128x64 two-port SRAMs (`fakeregfile_128x64`) and two BF16-into-FP32 reduce
lanes. Results and shards leave through a multicast pull scheduler and eight
egress links on the east edge. The specification is in `doc/spec.rst`, the
port-level behaviour in `doc/interface.rst` and the review of the plan in
`doc/design_review.rst`.

![Placed layout (run place-2): ingress blue, banks green, egress orange, SRAM columns purple](runs/place.png)

The block is **not signed off**. The trial netlist is placed at full size at
1,000 ps; clock tree, routing and the hand-off views come next.

## Targets and results

The following table gives each target of the specification against the
figure measured so far, with the run that gave it. Figures are from RTL
b8bc11f for the layout and from the current commit for the testbench.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, func, SS, placed (ideal clocks) | 1,000 ps, WNS no worse than -50 ps at placement | -2.9 ps WNS, -20.0 ps TNS | place-2 |
| Admission worst slack per bank | reported | +11.2, +42.8, +25.7, +2.5 ps | place-2, `make admission-report` |
| All-gather latency | <= 9 cycles | 6 | bench `latency` |
| Reduce latency | <= 12 cycles | 12 | bench `latency` |
| Reduce throughput per bank | >= 98 % | 100 % | bench `workload` |
| Egress links busy in all-gather | >= 98 % | 69.89 % (open) | bench `workload` |
| Placed cells | about 50,000 (estimate) | 139,495 (141,189 synthesized) | place-2 |
| Start utilization | 53 % | 53.09 % (56.7 % after placement) | place-2, `make check-floorplan` |
| Outline, north-south / east-west | 1.3 | 1.29 (die 174.7 x 225.9 um, not frozen) | place-2 |
| SLVT share | <= 32 % | 13.1 % | place-2, `make vt-share` |
| Scan | 16 chains within one flop | 16 chains of 1,166 to 1,167 flops | place-2, `make check-floorplan` |
| Layers | signals M1 to M7, power M8 and M9 | signals M2 to M7, supply straps M8 and M9 | `make check-floorplan` |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 27 of 30, 18 of 20 | `signoff run --only mutants` |
| Global-route overflow at placement | none | 0, 35 % of resources used | place-2 trial route |
| Hold at FF, shift mode, IR drop, DRC, LVS | met | not run yet | |

The block is flat, so flat timing across a hierarchy does not apply.

## Open items

Every known miss stands in `signoff/pending`. The main ones are the all-gather
link figure (see `runs/gather-throughput.rst`), the cell count against its
estimate (see `runs/sizing.rst`, where the bank count is also recorded), and
the sign-off checks that need a clock tree, routing and a GDS. CI takes about
70 minutes on a clean clone, most of it in synthesis and global placement of
140,000 cells, against an aim of 20 minutes.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from it is signed off. The flow uses OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), Yosys with `read_slang`,
Verilator 5, Python 3 with pytest, and for `make model` the Debian package
`rumur`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,mutants`, flow through global placement, `signoff run --early` on that database, the floorplan and scan check, and the checks' own failure cases |
| `make bench-local` | builds the testbench with Verilator and runs all twelve runs |
| `make model` | the two Murphi models (outside CI) |
| `make model-test` | the reference model's tests |
| `make synth`, `make floorplan`, `make place`, `make place-report` | the flow stages, each redone when its inputs' content changes |
| `make check-floorplan`, `make admission-report`, `make vt-share`, `make utilization` | the project's own checks on the placed database |
| `make checks-selftest` | shows each own check failing on its bad input |

Build outputs go to `build/`.
