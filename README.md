# Khardung-SCB

Khardung-SCB is the SACK scoreboard of a 400G TCP offload NIC, in ASAP7 at
800 MHz. It keeps the SACKed ranges and the RFC 6675 variables of 2048
scoreboards for connections in loss recovery, takes one parsed ACK per cycle
and transmit events from the scheduler, and returns retransmit requests and
pipe updates. The top level `scb_top` places one hardened partition,
`scb_slice` (256 scoreboards, five 256x128 SRAMs at `RANGES` = 6), eight times.

![The placed top: eight slices along the north edge, the spine along the south edge](runs/scb_top_place.png)

The design is not signed off. The slice of the base revision is signed off:
its whole run on the 52% outline says `SIGNOFF PASS` (run 018). The top's
whole run (run 020) passed 28 checks, DRC, LVS, gate-level runs, mutants and
`levels` among them, and failed one: its IR check stopped because two of the
five M9 straps per bump column that the feed points named had not been laid.
With the feed points on the three laid straps, the IR check passes on the same
layout (1.25% VDD, 1.89% VSS against 2%), and the item stands in
`signoff/pending` until a whole run shows it. The RTL is frozen at 9fa5317.
In the strip revision the slice is signed off too (run 021, `SIGNOFF PASS`),
and the top is routed and passes the own checks but has had no whole run.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| ACKs accepted per 100 cycles, spread over the slices | at least 99 | 100 | sign-off bench, run 018 |
| operations per 100 cycles, one slice saturated | at least 49.5 | 49.6 | sign-off bench, run 018 |
| ACK port to retransmit request, no contention | at most 15 cycles | 14 | sign-off bench, run 018 |
| slice setup and hold, routed, OCV | at least 0 | +39.1 ps SS, +8.3 ps FF (base), +59.0 ps SS, +4.2 ps FF (strip) | sign-off, runs 018 and 021 |
| slice static IR drop | at most 1% | 0.50% VDD, 0.37% VSS | sign-off, run 018 |
| slice DRC and LVS | clean | clean | sign-off, run 018 |
| slice utilization, base | 52% | 51.55% routed | own check, run 016 |
| slice utilization, strip | 56% | 56.27% routed | own check, run 017 |
| top setup and hold, routed, sign-off, base | at least 0 | +108.6 ps SS, +10.3 ps FF | sign-off, run 020 |
| top setup and hold, routed, sign-off groups, strip | at least 0 | +80.7 ps SS, +8.1 ps FF (before the M9 change) | sign-off `--only`, run 017 |
| top gate-level runs, LVS, routing, base | pass | all pass | sign-off, run 020 |
| top static IR drop, base | at most 2% | 1.25% VDD, 1.89% VSS (`--only ir`; the whole run stopped, see pending) | sign-off `--only`, run 020 |
| top DRC, base | no class beyond a stock block's | none beyond the stock rules, on 586 of 2,928 windows | sign-off, run 020 |
| flat setup and hold across the hierarchy, routed, base | at least 0 | +30.4 ps SS, +7.8 ps FF | own check, run 020 |
| flat setup and hold across the hierarchy, routed, strip | at least 0 | +48.8 ps SS, +8.5 ps FF | own check, run 020 |
| top channels between slices | at most 12 um | 1.296 um | own check, runs 016 and 017 |
| SLVT share of cells, base | at most 32% | 4.84% slice, 11.15% top | own check, run 020 |
| clock skew, port registers, base | 5% of the period | 19.3 and 12.5 ps slice, 37.6 and 20.5 ps top | own check, run 020 |
| slice cells at synthesis | 54,000 planned (locked) | 38,248 | run 002 |
| mutants caught, slice and top | 85% and 70% | 29 of 30, 19 of 20 (slice, run 018); 30 of 30, 20 of 20 (top, run 020) | sign-off |
| line and branch coverage | 90% | 99.2%, 98.5% | testbench, 4fa3846 |

## Layout

Both revisions are built from one netlist. `make` builds `base`, and
`make REVISION=strip` builds `strip` in folders of its own, with the sign-off
configurations `signoff/scb_slice_strip.toml` and `signoff/scb_top_strip.toml`.

| level | `base` | `strip` | cells, `base` |
|---|---|---|---|
| `scb_slice` | 149.904 x 183.600 um (680 rows) | 149.904 x 170.370 um (631 rows) | 50,859 routed |
| `scb_top` | 1,211.76 x 239.22 um | 1,211.76 x 225.99 um | 34,475 of its own, routed |

Each slice holds five SRAMs along its north edge and has all its pins on the
south edge. The top's spine is 55.62 um (206 rows) in both revisions.

![The routed slice, base](runs/scb_slice_final.png)

## Open

- The top's IR check needs a whole run with the corrected feed points to
  show `SIGNOFF PASS` (pending row `scb_top:ir`). VSS drops 1.89% against
  the 2% limit, so the margin is small.
- The strip top needs its whole sign-off run. Its sign-off groups were last
  run before the M9 change (run 017); the own checks were run after it
  (run 020).
- `make signoff` has not been run end to end from a clean checkout. Its steps
  were run one at a time in the working tree (runs 016 to 020).
- The top's global route ends with two gcell edges over in base and none in
  strip; the router clears them (run 020).
- The sign-off DRC checks a fifth of the die's 10 um windows, a draw that
  `--seed` changes. The window files hold markers of M5.W.5, M4.W.5,
  GCUT.AUX.1 and other rules that the deck did not count; the M5.W.5 markers
  looked at lie on a window's clip line (run 020).
- The slice-level mutant draw left one survivor in run 018, range SRAM 0
  enabled on idle cycles. It rewrites only words at or above `range_count`,
  which nothing reads, and is listed as a weakness of the mutant check, not
  of the bench. The other survivor named earlier, a debug read that writes
  back the state it just read, changes no output for the same kind of
  reason.

## Tests

`bash .ci/run` is the test command. It runs the reference model's self-test,
`signoff run` on the top with `--only lock,design,bench,coverage,mutants` and
on the slice with `--only lock,design,bench`, synthesis and the flow through
placement of the slice in both revisions with its floorplan, placement and
constraint checks, the equivalence check of each placed slice netlist against
the RTL, `signoff run --early` on both levels, and the project's own checks
with their bad inputs. A clean run took 43 minutes (10 passed, 0 failed).
`make model` runs the Murphi models outside CI.

`make checks CHECK_SLICE_STAGE=final CHECK_TOP_STAGE=final` runs the own
checks (scan shift, reset on RTL and netlists, utilization, channel width,
SLVT share, clock skew, flat timing) on the routed layouts, and
`make signoff` builds every level from the sources and runs the sign-off
command and those checks; add `REVISION=strip` for the strip revision. The
utilization target applies to the routed slice only, so CI leaves it to the
floorplan check, which holds the placed slice to the outline's estimate.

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
