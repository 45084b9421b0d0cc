# Khardung-SCB

Khardung-SCB is the SACK scoreboard of a 400G TCP offload NIC, in ASAP7 at
800 MHz. It keeps the SACKed ranges and the RFC 6675 variables of 2048
scoreboards for connections in loss recovery, takes one parsed ACK per cycle
and transmit events from the scheduler, and returns retransmit requests and
pipe updates. The top level `scb_top` places one hardened partition,
`scb_slice` (256 scoreboards, five 256x128 SRAMs at `RANGES` = 6), eight times.

![The placed top: eight slices along the north edge, the spine along the south edge](runs/scb_top_place.png)

The design is not signed off. Both levels of the base revision are placed;
clock trees, routing, GDS and the
whole sign-off runs are the next work.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| ACKs accepted per 100 cycles, spread over the slices | at least 99 | 100.0 | testbench `+test=workload`, 6cf1fb7 |
| operations per 100 cycles, one slice saturated | at least 49.5 | 49.6 | testbench `+test=slice_rate`, 6cf1fb7 |
| ACK port to retransmit request, no contention | at most 15 cycles | 14 | testbench `+test=latency`, 6cf1fb7 |
| slice setup slack at placement, SS | about -60 ps or better | +66.8 ps | run 003, e9a2add |
| top setup slack at placement, SS (slice views estimated) | about -60 ps or better | +38.8 ps | run 007, e9a2add |
| slice cells at synthesis | 54,000 planned (lock) | 38,253 | run 002, e9a2add |
| slice utilization, base | 52% | 52.0% (estimate after the tree) | run 003 |
| top channels between slices | at most 12 um | 1.296 um | run 007 |
| SLVT share of cells | at most 32% | 11% (slice, placed) | run 003 |
| setup and hold at SS and FF with OCV, routed | no negative slack | not yet measured | |
| static IR drop | 1% slice, 2% top | not yet measured | |

## Layout

| level | outline | cells |
|---|---|---|
| `scb_slice` | 149.904 x 174.420 um, 5 SRAMs along the north edge, all pins south | 42,815 placed, 3,555 taps |
| `scb_top` | 1,211.76 x 230.04 um, spine 55.62 um | 12,948 of its own at synthesis |

![The placed slice](runs/scb_slice_place.png)

## Tests

`bash .ci/run` is the test command. It runs the reference model's self-test,
`signoff run` on the top with `--only lock,design,bench,mutants` and on the
slice with `--only lock,design,bench`, synthesis and the flow through
placement of the slice with its floorplan, placement and constraint checks,
the equivalence check of the placed slice netlist against the RTL, and
`signoff run --early` on both levels. `make model` runs the Murphi models
outside CI.

## Tools

The sign-off command `signoff` is a tool the project needs: only its
`SIGNOFF PASS` counts as signed off. The synthesis, place-and-route,
simulation and equivalence tools, their versions and the step each runs are
listed in [tools/README.rst](tools/README.rst).

## Documents

- `doc/specification.rst`: function, pipeline, state layout, floorplan,
  clocking and power
- `doc/interface.rst`: ports, registers, collisions and resets
- `doc/integration.rst`: what the top sees of the slice
- `doc/design_review.rst`: the review findings and the tests that cover them
- `runs/`: the run table and a record of each run that decided something
