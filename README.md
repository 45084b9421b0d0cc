# Khardung-SCB

Khardung-SCB is the SACK scoreboard of a 400G TCP offload NIC, in ASAP7 at
800 MHz. It keeps the SACKed ranges and the RFC 6675 variables of 2048
scoreboards for connections in loss recovery, takes one parsed ACK per cycle
and transmit events from the scheduler, and returns retransmit requests and
pipe updates. The top level `scb_top` places one hardened partition,
`scb_slice` (256 scoreboards, five 256x128 SRAMs at `RANGES` = 6), eight times.

![The routed top of the base revision: eight slices along the north edge, the spine along the south edge](runs/scb_top_final.png)

**Signed off from the current sources.** Every layout of both revisions was
made again after two RFC 6675 rules were mended (rule 3 of the next segment
never offers the tail, above `high_sack`, and a retransmission reported
before the first ACK is kept in `high_rxt`), the RTL's invariant assertions
were restored, the top's scan restitch finds every synchronizer, and the
top buffers every input port that meets logic after global placement
(records `runs/041_rfc6675_mend.rst` and `runs/045_signoff_all.rst`). The
top's router sees the slice's metal beyond the slice outline, and the
sign-off runs the project's deck `checks/drc/metal_spacing.drc`, which
measures M1 to M3 spacing by the lengths of the facing edges over each whole
GDS, and the hand-off abstracts obstruct each level's metal beyond its
outline (record `runs/049_metal_spacing.rst`). In a fresh clone of e5db742,
with `build/` a link to a new, empty folder, `make signoff
SIGNOFF_FLAGS=--record` built every layout and ran every step in 168
minutes with exit status 0: `scb_slice`, `scb_slice_strip`, `scb_top` and
`scb_top_strip` say `SIGNOFF PASS` (runs 049 to 052), and the own checks
(256 CHECK lines), the pin comparison, the stacked IR drop and the hand-off
views passed; the hand-off views were then made again at 3f74ac3 and
passed `make check-handoff`. The runs wrote their figures into `runs/signoff.csv` with
`--record`; no `--release` run was made of these layouts.
`signoff/pending` holds one row, about the sign-off command (see Tools).
What stays open is listed under Open below.

Release 1.0 (105cad2, tag `v1.0`, runs 028 to 031, made with `--release`)
holds the layouts before these changes. Release notes:
`doc/release_notes.rst`; hand-off notes for the chip's top level:
`doc/handoff.rst`.

## Targets and results

All figures are those of runs 049 to 052 and of the own checks on their
layouts (record `runs/049_metal_spacing.rst`). A figure marked * is an
estimate: it rests on the SRAM's typical-only timing view and fixed power,
or, at the top, on the slice's abstract and Liberty views (see Estimates
below).

| target | limit | `base` | `strip` | run |
|---|---|---|---|---|
| ACKs accepted per 100 cycles, spread over the slices | at least 99 | 100 | 100 | sign-off bench, 049 to 052 |
| operations per 100 cycles, one slice saturated | at least 49.5 | 49.6 | 49.6 | sign-off bench, 049 to 052 |
| ACK port to retransmit request, no contention | at most 15 cycles | 14 | 14 | sign-off bench, 049 to 052 |
| slice setup (SS) and hold (FF), routed, OCV | at least 0 | +40.7 ps, +8.3 ps * | +83.2 ps, +8.3 ps * | sign-off, 049 and 050 |
| top setup (SS) and hold (FF), routed, OCV | at least 0 | +144.4 ps, +13.5 ps * | +102.4 ps, +11.3 ps * | sign-off, 051 and 052 |
| flat setup (SS) and hold (FF) across the hierarchy, `func` | at least 0 | +30.9 ps, +9.2 ps * | +73.1 ps, +8.7 ps * | own check, layouts of 051 and 052 |
| slice static IR drop, VDD and VSS | at most 1% | 0.489%, 0.365% * | 0.434%, 0.311% * | sign-off, 049 and 050 |
| top static IR drop, VDD and VSS | at most 2% | 1.217%, 1.137% * | 1.226%, 1.162% * | sign-off, 051 and 052 |
| top and slice drop added, worst slice, VDD and VSS | at most 3% | 1.706%, 1.502% * | 1.661%, 1.453% * | `make check-ir-stack` on 049 to 052 |
| power on the sign-off workload, TT, slice and top with its slices | none set | 30.41 mW, 251.6 mW * | 30.48 mW, 252.1 mW * | sign-off, 049 to 052 |
| DRC, LVS and routing | clean (DRC: no class beyond a stock block's) | clean | clean | sign-off, 049 to 052 |
| kit DRC deck, windows checked, slice and top (a draw; see Open) | none set | 57 of 285, 586 of 2,928 | 54 of 270, 562 of 2,806 | sign-off, 049 to 052 |
| M1 to M3 spacing by edge length, whole GDS, judged rules (project's deck) | no marker | none | none | sign-off, 049 to 052 |
| die area, slice (goal) | at most 27,522.4 and 25,539.2 um2 | 27,522.4 um2 | 25,539.1 um2 | sign-off, 049 and 050 |
| die area, top (goal) | at most 289,877.3 and 273,845.7 um2 | 289,877 um2 | 273,846 um2 | sign-off, 051 and 052 |
| slice utilization, routed | 52% and 56% | 52.12% | 55.97% | own check |
| top channels between slices | at most 12 um | 1.296 um | 1.296 um | own check |
| SLVT share of cells, slice and top | at most 32% | 4.51%, 7.69% | 13.34%, 4.40% | own check |
| clock skew at the registers, slice and top | at most 62.5 ps (5%) | 15.1 ps, 30.3 ps | 21.2 ps, 42.3 ps | own check |
| pins moved from base to strip, slice (536) and top (608) | none | | none | `make check-pins` |
| longest scan chain, and its shift time at 20 ns | none set | 3,639 flops, 72.8 us | 3,639 flops, 72.8 us | own scan check |
| mutants caught, slice (all, control) | 85% and 70% | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | sign-off, 049 and 050 |
| mutants caught, top (all, control) | 85% and 70% | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | sign-off, 051 and 052 |
| line and branch coverage, top bench | 90% | 99.2%, 98.6% | 99.2%, 98.6% | sign-off, 051 and 052 |
| slice cells at synthesis | 54,000 planned (locked) | 38,387 | 38,387 | sign-off, 049 and 050 |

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
| `scb_slice` | 149.904 x 183.600 um (680 rows) | 149.904 x 170.370 um (631 rows) | 52,104 and 51,542 routed |
| `scb_top` | 1,211.76 x 239.22 um | 1,211.76 x 225.99 um | 33,662 and 46,768 of its own, routed |

Each slice holds five SRAMs along its north edge and has all its pins on the
south edge. The top's spine is 55.62 um (206 rows) in both revisions. The
other pictures (the routed strip top, the slices, placement and clock tree)
are in `runs/`.

## Open

- The layouts were signed off with `--record`, not `--release`.
- The sign-off runs the kit's DRC deck on a fifth of each die's 10 um
  windows, a draw that `--seed` changes and that favours windows with more
  signal wire. These layouts passed the draw of their whole runs: 57 of 285
  and 54 of 270 windows of the slices, 586 of 2,928 and 562 of 2,806 of the
  tops. The other windows were not checked by the kit's deck. The project's
  deck checks M1 to M3 spacing over the whole die, and no other rule.
  Markers of the rules that stock blocks break too are not judged.
- The kit's deck leaves out M1 to M3 gaps at short edges (see Tools), so the
  project's deck stands in for those rules. It does not judge M3.S.2 of the
  design rule manual (25 nm between an edge of 36 nm or less and a longer
  one), which the flow's stock block breaks too (8 markers in its gcd
  design, `make check-metal-spacing-stock`). The layouts break it at 21 nm
  along the 34 nm edge of the M3 pad of each supply via `VIA23_1_3_36_36`
  where a signal wire passes, the stock block's only kind: 2,531 in the base
  slice and 2,416 in the strip slice, and 3,246 and 3,676 in the tops' own
  wiring (`make check-metal-spacing-slice` and `-top`, record 049). The
  technology LEF gives the router its end-of-line rule for edges under
  25 nm alone.
- The tops' global routes end over capacity: the stored route of the strip
  top with four gcell edges over the adjusted capacity, the base top's with
  none; a route from scratch gives 21 in strip and 2 in base (`make
  grt-edges-top`, on the layouts of runs 051 and 052), each at an M5 strap
  of the spine with its rails' via stacks. The router says of each that it
  has free tracks left, and the detailed router ends with no violation on
  both. Trials at global route (runs 034 and 039,
  `make grt-trial-top`) traced such edges to the via stacks from the rails
  to the spine's M5 straps, in a band within a track of its horizontal
  capacity. No grid that keeps the rails joined cured both tops, and the
  grid was not changed.
- The strip top repairs hold with 40 ps kept over the limit, the base top
  with 15 ps, because the sign-off's extraction clocks the slices up to
  19 ps later than the flow's (run 038: the sign-off gives each long wire of
  the slices' clock spine one resistor with most of its capacitance at the
  far end). The flow does not repair on the sign-off's extraction, so the
  margin stays. With 30 ps an earlier strip top missed hold by 0.9 ps on
  `scan_in[1]` into `u_slice0` (record 045); with 40 ps run 052 reads
  +11.3 ps, from `u_admit/ack_west[79]` into `u_slice0`. The margin costs
  area: the strip top holds 17,484 hold buffers of its 46,768 standard
  cells, the base top 5,601 of 33,662 (record 049).
- One slice mutant survives each draw: range SRAM 0 enabled on idle cycles
  (all modules), and a debug read that writes its word back (control). No
  test at the ports catches them: with either one, every port of the top
  kept the same value at every clock edge of all ten bench runs as without
  it (run 036, on the RTL before these changes; neither mutated line changed
  since). The first writes the last word again on idle cycles, which
  changes a stored word only after a reset sweep, and then only ranges at or
  above `range_count`, which no stage reads; the second writes back the word
  already stored. The bench may not look inside the design, so neither is
  caught; the bars are met with 29 of 30 and 19 of 20.
- The block offers no rescue retransmission (RFC 6675, rule 4 of NextSeg):
  octets above `high_sack` are never requested, and a loss at the tail is
  left to the sender's timeout.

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
their bad inputs, among them the spacing deck on its 15 drawn cases
(`make check-metal-spacing-cases`). CI builds no routed layout, so the pin comparison of the
final layouts runs in `make signoff`. A clean run on 3f74ac3, with an empty HOME, took 12 minutes on the machine of runs 049 to 052 (10 passed, 0 failed). `make model` runs the
Murphi models outside CI.

`make signoff SIGNOFF_FLAGS=--release` (or `--record`, which writes the
figures) builds every layout of both revisions from the sources, runs the
sign-off command on all four configurations, then
the own checks (scan shift, reset on RTL and netlists, utilization, channel
width, SLVT share, clock skew, flat timing, the spacing deck with its stock
rules counted), the pin comparison, the stacked
IR drop and the hand-off views (`make handoff`, see `doc/handoff.rst`).
DEVELOPERS.md describes the build folder and how a release is run.

## Tools

The sign-off command `signoff` is a tool the project needs: only its
`SIGNOFF PASS` counts as signed off. One item of it stays open as a `tool:`
row in `signoff/pending`: the kit's DRC deck, which its drc check runs,
leaves out of M1 to M3 rule S.1 every gap that touches an edge of 36 nm or
less, and out of S.2 every gap that touches a longer edge, so a gap under
18 nm at a wire's end passes. The project's deck
`checks/drc/metal_spacing.drc` stands in: the sign-off runs it over each
whole GDS (`[decks] own` in each configuration) and fails on any marker of
the rules that it judges. The synthesis, place-and-route,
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
