# Khardung-SCB

Khardung-SCB is the SACK scoreboard of a 400G TCP offload NIC, in ASAP7 at
800 MHz. It keeps the SACKed ranges and the RFC 6675 variables of 2048
scoreboards for connections in loss recovery, takes one parsed ACK per cycle
and transmit events from the scheduler, and returns retransmit requests and
pipe updates. The top level `scb_top` places one hardened partition,
`scb_slice` (256 scoreboards, five 256x128 SRAMs at `RANGES` = 6), eight times.

![The placed top: eight slices along the north edge, the spine along the south edge](runs/scb_top_place.png)

The design is not signed off. Both levels of the base revision are routed to
GDS and the RTL is frozen at 9fa5317. The slice's whole sign-off run (run
014) failed only on a stale pending row, since removed. The top's whole run
(run 015) passed 26 checks and was stopped during DRC, so DRC, `levels`,
`goals` and `record` of the top are not judged yet. The strip revision is not
built yet.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| ACKs accepted per 100 cycles, spread over the slices | at least 99 | 100 | sign-off bench, run 014, e54955c |
| operations per 100 cycles, one slice saturated | at least 49.5 | 49.6 | sign-off bench, run 014 |
| ACK port to retransmit request, no contention | at most 15 cycles | 14 | sign-off bench, run 014 |
| slice setup slack, SS, routed, OCV | at least 0 | +49.7 ps | sign-off, run 014 |
| slice hold slack, FF, routed | at least 0 | +5.5 ps | sign-off, run 014 |
| slice static IR drop | at most 1% | 0.48% | sign-off, run 009 |
| slice DRC and LVS | clean | clean | sign-off, run 014 |
| top setup and hold, routed, sign-off checks | at least 0 | +90.8 ps SS, +3.8 ps FF | sign-off, run 013 |
| flat setup and hold across the hierarchy, routed | at least 0 | +42.9 ps SS, +5.1 ps FF | own check, run 015 |
| top gate-level runs, mutants, LVS, IR | pass | all pass | sign-off whole run, run 015 |
| top static IR drop | at most 2% | passes, with the slices at their Liberty power only | sign-off, run 015 |
| slice utilization, base | 52% | 54.67% routed (miss) | own check, run 015 |
| top channels between slices | at most 12 um | 1.296 um | own check, run 015 |
| SLVT share of cells | at most 32% | 6.32% slice, 7.38% top | own check, run 015 |
| clock skew, port registers | 5% of the period | 20.5 and 7.7 ps slice, 34.7 and 12.9 ps top | own check, run 015 |
| slice cells at synthesis | 54,000 planned (locked) | 38,253 | run 002 |
| mutants caught, top level | 85% and 70% | 30 of 30, 20 of 20 | testbench, 4fa3846 |
| line and branch coverage | 90% | 99.2%, 98.5% | testbench, 4fa3846 |

## Layout

| level | outline | cells |
|---|---|---|
| `scb_slice` | 149.904 x 174.420 um, 5 SRAMs along the north edge, all pins south | 52,253 routed (6.3% SLVT) |
| `scb_top` | 1,211.76 x 230.04 um, spine 55.62 um (206 rows) | 35,953 of its own, routed |

![The routed slice](runs/scb_slice_final.png)

## Open

- The slice is at 54.7% utilization against 52%, because about 8,600 hold
  buffers outgrew the outline's allowance. The specification proposes the
  outlines that 52% and 56% give from the frozen netlist.
- A whole sign-off run of the slice, then of the top, on the present GDS
  and RTL, and the strip revision, are the next work.
- The slice-level mutant draw left six survivors (run 014). Four now have
  directed tests that catch them in every slice (6821257). The other two
  change no output: range SRAM 0 enabled on idle cycles only rewrites words
  at or above `range_count`, which nothing reads, and a debug read that
  writes back stores the state it just read. They stay listed as weaknesses
  of the mutant check, not of the bench.

## Tests

`bash .ci/run` is the test command. It runs the reference model's self-test,
`signoff run` on the top with `--only lock,design,bench,coverage,mutants` and
on the slice with `--only lock,design,bench`, synthesis and the flow through
placement of the slice with its floorplan, placement and constraint checks,
the equivalence check of the placed slice netlist against the RTL,
`signoff run --early` on both levels, and the project's own checks with their
bad inputs. `make model` runs the Murphi models outside CI. `make checks` runs
the own checks (scan shift, reset, utilization, channel width, SLVT share,
clock skew, flat timing) on the built layouts.

## Tools

The sign-off command `signoff` is a tool the project needs: only its
`SIGNOFF PASS` counts as signed off. The synthesis, place-and-route,
simulation and equivalence tools, their versions and the step each runs are
listed in [tools/README.rst](tools/README.rst).

## Documents

- `doc/specification.rst`: function, pipeline, state layout, floorplan,
  clocking, power and the RTL freeze
- `doc/interface.rst`: ports, registers, collisions and resets
- `doc/integration.rst`: what the top sees of the slice, and the own checks
- `doc/design_review.rst`: the review findings and the tests that cover them
- `runs/`: the run table and a record of each run that decided something
