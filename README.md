# Khardung-SCB

Khardung-SCB is the SACK scoreboard of a 400G TCP offload NIC, in ASAP7 at
800 MHz. It keeps the SACKed ranges and the RFC 6675 variables of 2048
scoreboards for connections in loss recovery, takes one parsed ACK per cycle
and transmit events from the scheduler, and returns retransmit requests and
pipe updates. The top level `scb_top` places one hardened partition,
`scb_slice` (256 scoreboards, five 256x128 SRAMs at `RANGES` = 6), eight times.

![The routed top of the base revision: eight slices along the north edge, the spine along the south edge](runs/scb_top_final.png)

**Release 1.0, signed off in both revisions at 105cad2.** In a fresh clone
of that commit, with `build/` a link to a new, empty folder, `make signoff
SIGNOFF_FLAGS=--release` ran as one command in three hours and ended with
exit 0: the sign-off command says `SIGNOFF PASS` with `--release` for all four
configurations, `scb_slice`, `scb_slice_strip`, `scb_top` and
`scb_top_strip` (runs 028 to 031), and the own checks (204 lines, none
failed), the pin comparison of the two revisions, the stacked IR drop and
the read-back of the hand-off views passed on the same layouts.
`signoff/pending` is empty. What stays open is listed under Open below:
sampled DRC, a global-route edge over the adjusted capacity in each top
that the detailed router resolves, the strip top's larger hold margin, one
surviving slice mutant, and the figures that are estimates. Release notes:
`doc/release_notes.rst`; hand-off notes for the chip's top level:
`doc/handoff.rst`. The tag `v1.0` marks the commit of the release records.

**Since release 1.0: balanced scan chains (d198f32).** The top's `clk`
registers are now shared out over the 17 chains of `clk`, each chain through
a slice taking a segment of them after the slice, so that the longest chain
holds 3,645 flops (72.9 us a load in `shift`) against 6,140 in release 1.0.
Both tops were rebuilt from d198f32 and say `SIGNOFF PASS` in whole runs 039
and 040, made with `--record`; the slices are unchanged and keep their
release runs 028 and 029. Runs 039 and 040 were not made with `--release` or
by `make signoff` from a clean checkout: they ran in a clone of d198f32
whose build folder held the release build's slice layouts and runs, which no
commit since 105cad2 changes. The flat timing check now counts the port
budgets from the top's own registers, as the sign-off does (6aea09f). The
top figures below are those of runs 039 and 040 (record
`runs/039_top_scan_balance.rst`).

## Targets and results

Slice figures are those of the release runs 028 and 029, built from 105cad2
in one fresh clone; top figures are those of runs 039 and 040, on the tops
rebuilt from d198f32 on those slices, and the own checks were run on these
layouts (run records in `runs/`). A figure marked * is an estimate: it rests on the SRAM's
typical-only timing view and fixed power, or, at the top, on the slice's
abstract and Liberty views (see Estimates below).

| target | limit | `base` | `strip` | run |
|---|---|---|---|---|
| ACKs accepted per 100 cycles, spread over the slices | at least 99 | 100 | 100 | sign-off bench, 028, 029, 039, 040 |
| operations per 100 cycles, one slice saturated | at least 49.5 | 49.6 | 49.6 | sign-off bench, 028, 029, 039, 040 |
| ACK port to retransmit request, no contention | at most 15 cycles | 14 | 14 | sign-off bench, 028, 029, 039, 040 |
| slice setup (SS) and hold (FF), routed, OCV | at least 0 | +39.1 ps, +8.3 ps * | +51.4 ps, +7.8 ps * | sign-off, 028 and 029 |
| top setup (SS) and hold (FF), routed, OCV | at least 0 | +61.2 ps, +7.5 ps * | +107.2 ps, +16.7 ps * | sign-off, 039 and 040 |
| flat setup (SS) and hold (FF) across the hierarchy, `func` | at least 0 | +30.4 ps, +7.8 ps * | +40.6 ps, +7.7 ps * | own check, layouts of 039 and 040 |
| slice static IR drop, VDD and VSS | at most 1% | 0.495%, 0.370% * | 0.484%, 0.350% * | sign-off, 028 and 029 |
| top static IR drop, VDD and VSS | at most 2% | 1.219%, 1.140% * | 1.225%, 1.139% * | sign-off, 039 and 040 |
| top and slice drop added, worst slice, VDD and VSS | at most 3% | 1.714%, 1.509% * | 1.709%, 1.489% * | `make check-ir-stack` on 028, 029, 039, 040 |
| power on the sign-off workload, TT, slice and top with its slices | none set | 30.49 mW, 252.4 mW * | 30.47 mW, 252.6 mW * | sign-off, 028, 029, 039, 040 |
| DRC, LVS and routing | clean (DRC: no class beyond a stock block's) | clean | clean | sign-off, 028, 029, 039, 040 |
| DRC windows checked, slice and top (a draw; see Open) | none set | 57 of 285, 586 of 2,928 | 54 of 270, 562 of 2,806 | sign-off, 028, 029, 039, 040; further draws passed: seeds 1 to 8 of each slice (032, 037), seeds 1 and 2 of each rebuilt top (039) |
| die area, slice (goal) | at most 27,522.4 and 25,539.2 um2 | 27,522.4 um2 | 25,539.1 um2 | sign-off, 028 and 029 |
| die area, top (goal) | at most 289,877.3 and 273,845.7 um2 | 289,877 um2 | 273,846 um2 | sign-off, 039 and 040 |
| slice utilization, routed | 52% and 56% | 51.55% | 55.66% | own check |
| top channels between slices | at most 12 um | 1.296 um | 1.296 um | own check |
| SLVT share of cells, slice and top | at most 32% | 4.84%, 10.40% | 4.71%, 6.99% | own check |
| clock skew at the registers, slice and top | at most 62.5 ps (5%) | 19.3 ps, 34.4 ps | 17.9 ps, 24.7 ps | own check |
| pins moved from base to strip, slice (536) and top (608) | none | | none | `make check-pins` |
| longest scan chain, and its shift time at 20 ns | none set | 3,645 flops, 72.9 us | 3,645 flops, 72.9 us | own scan check |
| mutants caught, slice (all, control) | 85% and 70% | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | sign-off, 028 and 029 |
| mutants caught, top (all, control) | 85% and 70% | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | sign-off, 039 and 040 |
| line and branch coverage, top bench | 90% | 99.2%, 98.5% | 99.2%, 98.5% | sign-off, 039 and 040 |
| slice cells at synthesis | 54,000 planned (locked) | 38,248 | 38,248 | sign-off, 028 |

The power of the workload has no limit in the requirements; it is given for
the chip's budget.

## Layout

Both revisions are built from one netlist. `make` builds `base`, and
`make REVISION=strip` builds `strip` in folders of its own, with the sign-off
configurations `signoff/scb_slice_strip.toml` and `signoff/scb_top_strip.toml`.
The strip revision starts from the base revision's final netlists, and its
sign-off judges that it changes no logic and no pin (`[frozen]`).

| level | `base` | `strip` | standard cells, `base` and `strip` |
|---|---|---|---|
| `scb_slice` | 149.904 x 183.600 um (680 rows) | 149.904 x 170.370 um (631 rows) | 50,859 and 51,603 routed |
| `scb_top` | 1,211.76 x 239.22 um | 1,211.76 x 225.99 um | 34,581 and 42,298 of its own, routed |

Each slice holds five SRAMs along its north edge and has all its pins on the
south edge. The top's spine is 55.62 um (206 rows) in both revisions. The
other pictures (the routed strip top, the slices, placement and clock tree)
are in `runs/`.

## Open

- The sign-off DRC checks a fifth of each die's 10 um windows, a draw that
  `--seed` changes and that favours windows with more signal wire. Each
  slice passed eight further draws (seeds 1 to 8, runs 032 and 037), and
  each top five besides that of its whole run (seeds 1 to 5, runs 033, 035
  and 037), all with no marker beyond the stock rules. Together the draws
  cover 170 of 285 and 162 of 270 windows of the slices (86% and 90% of
  those wholly below the SRAMs), and 1,593 of 2,928 and 1,488 of 2,806 of
  the release's tops (76% and 77% of those wholly in the spine), as counted
  by `flow/drc_windows.py` (run 037). The tops rebuilt for the balanced scan
  chains passed the draw of their whole runs and seeds 1 and 2, which
  together cover 1,078 of 2,928 and 992 of 2,806 windows (63% and 62% of
  the spine; run 039). The other windows were not checked.
  Markers of the rules that stock blocks break too are not judged.
- Each top's global route ends with one gcell edge over the adjusted
  capacity, in the spine's upper band (`make grt-edges-top`, which clears
  the database's old markers that the stage's report files carry; runs 039
  and 040). In release 1.0 the strip top's ended with two and the base
  top's with none; the router says of each that it has free tracks left,
  and the detailed router ends with no violation on both. Trials at global route (run 034,
  `make grt-trial-top`) traced it: the band of the spine where the long
  wires to the slices run stands within a track of its horizontal capacity,
  and every edge over sits on one of the spine's M5 straps, whose via
  stacks to the rails take M4 tracks; without those stacks neither top has
  an edge over. No grid that keeps the rails joined cured both tops: M5
  straps at half the density, or the rails' straps on M3, cleared one top
  and moved edges to the other, or left no site for the strip top's port
  clock gates. The grid was not changed. With the balanced scan chains,
  placement densities of 0.25 and 0.20 and a larger reserve in the band
  did not cure it either (run 039).
- The strip top repairs hold with 30 ps kept over the limit, the base top
  with 15 ps: built with 15 ps, the strip top missed hold by 6.1 ps at the
  fast corner in the sign-off on five scan inputs that run straight into
  the slices, where the flow had read +15 ps. On the release's strip top
  the two part on the slices' clock, which arrives 19 ps later in the
  sign-off. Run 038 traced it to the extraction: with the same netlist,
  constraints and timer, the sign-off's SPEF alone puts the clock at
  `u_slice3/clk` 17.8 ps later than the flow's. The sign-off's extraction
  gives each long wire of the slices' clock spine one resistor and places
  most of its capacitance at the far end, where the flow's spreads it
  evenly over many; the Elmore delays differ by up to 53% at equal or up
  to 12% larger capacitance. The flow does not repair on the sign-off's
  extraction, so the margin stays; the rebuilt strip top holds +16.7 ps in
  the sign-off (run 040).
- One slice mutant survives each draw: range SRAM 0 enabled on idle cycles
  (all modules), and a debug read that writes its word back (control). No
  test at the ports catches them: with either one, every port of the top
  kept the same value at every clock edge of all ten bench runs as without
  it (run 036). The first writes the last word again on idle cycles, which
  changes a stored word only after a reset sweep, and then only ranges at or
  above `range_count`, which no stage reads; the second writes back the word
  already stored. The bench may not look inside the design, so neither is
  caught; the bars are met with 29 of 30 and 19 of 20.

## Estimates

The SRAM (`fakeram_256x128`) has a typical timing view alone, which every
corner uses with a derate, and its power is fixed at the 3 mW that the
specification gives; every timing, power and IR figure of a level that holds
SRAMs rests on it. At the top the slices are timed with their Liberty views,
placed as their abstracts, and count in the power and IR analysis with the
power of their own runs. Activity comes from a run without cell delays, so
glitch power is left out. The flat timing across the hierarchy reads both
netlists with their extraction, but with the same SRAM view.

## Tests

`bash .ci/run` is the test command. It runs the reference model's self-test,
`signoff run` on the top with `--only lock,design,bench,coverage,mutants` and
on the slice with `--only lock,design,bench`, synthesis and the flow through
placement of the slice in both revisions with its floorplan, placement and
constraint checks, the equivalence check of each placed slice netlist against
the RTL, `signoff run --early` on both levels, the pin comparison of the two
placed slices, and the project's own checks on the placed slices and with
their bad inputs. CI builds no routed layout, so the pin comparison of the
final layouts runs in `make signoff`. A clean run on 105cad2, with an empty
HOME and beside the release build, took 16 minutes (10 passed, 0 failed); its
three lanes run side by side, and the longest step, the top's bench, coverage
and mutants at ten jobs, took 16 of them, with the layout lane (12
minutes) and the slice bench lane (9 minutes) beside it. On d500290
(105cad2 with records and documents added), it took 12 minutes on an
idle machine (10 passed, 0 failed), 12 minutes again on ba840f3 (the
later records, the route probe and the grid trials added; 10 passed, 0
failed), 13 minutes on 60a926b (runs 036 to 038 added; 10 passed, 0
failed), and 13 minutes on 7ed5283 (the balanced scan chains, the flat
check's reference and runs 039 and 040; 10 passed, 0 failed). `make model` runs the
Murphi models outside CI.

`make signoff SIGNOFF_FLAGS=--release` builds every layout of both revisions
from the sources, runs the sign-off command on all four configurations, then
the own checks (scan shift, reset on RTL and netlists, utilization, channel
width, SLVT share, clock skew, flat timing), the pin comparison, the stacked
IR drop and the hand-off views (`make handoff`, see `doc/handoff.rst`).
DEVELOPERS.md describes the build folder and how a release is run.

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
- `doc/handoff.rst`: hand-off notes for the chip's top level, and the open items
- `doc/release_notes.rst`: release 1.0, its runs and what is open
- `runs/`: the run table, a record of each run that decided something, and
  `runs/signoff.csv`, the figures that `--release` compares
