049 to 052 Metal spacing at short edges, and every configuration signed off again
==================================================================================

Finding
-------

The base top of 1a2c254 holds an M3 gap of 14 nm, under the kit's 18 nm, at
1087.383, 55.589 um: the end of a top wire (the M3 landing of a ``VIA23``,
18 nm wide) below the M3 pad of a supply via stack (``VIA23_1_3_36_36``
under ``VIA34_1_2_58_52``, 90 nm wide) on the south edge rail of
``u_slice7``. Runs 045 to 048 passed the layout: the sign-off's drc check
runs the kit's deck on a draw of windows, and that deck leaves out of rule
M3.S.1 every gap whose marker touches an edge of 36 nm or less (here the
wire's end), and out of M3.S.2 every gap whose marker touches a longer one
(here the pad's edge). The deck's M1 and M2 rules are written alike.

Measurement
-----------

``checks/drc/metal_spacing.drc`` measures rules S.1 to S.5 of M1, M2 and M3
(ASAP7 design rule manual, section 3.12: 18, 25, 27, 31 and 31 nm by the
lengths of the facing edges) on the whole GDS, hierarchically, so a marker
inside the slice is counted once for its eight copies. Its own cases
(``make check-metal-spacing-cases``, 15 cases) are each marked by exactly
the rules that they break. On the layouts of 1a2c254, built here with
``make layouts`` (``make check-metal-spacing-slice`` and ``-top``, with the
stock rules):

.. list-table::
   :header-rows: 1

   * - layout
     - M3.S.1
     - M3.S.2 (top cell + slice cell)
     - every other rule
   * - base slice
     - 0
     - 2,531
     - 0
   * - strip slice
     - 0
     - 2,416
     - 0
   * - base top
     - 1 (the gap above)
     - 5,870 (3,339 + 2,531)
     - 0
   * - strip top
     - 0
     - 5,830 (3,414 + 2,416)
     - 0

The flow's stock block, its gcd design on asap7 built as installed
(``make check-metal-spacing-stock``), breaks M1.S.2 (84 markers), M1.S.4
(19), M1.S.5 (10) and M3.S.2 (8), and no other of these rules. The
specification allows no class of DRC error beyond a stock block's, so the
deck judges every rule but these four, which it measures only with
``stock=1``. Every M3.S.2 marker of the stock block and of the four layouts
is the same: a gap of 21 nm along a 34 nm edge of the M3 pad of a supply
via ``VIA23_1_3_36_36``, beside a signal wire. The router takes that edge as
no line end, since the technology LEF's end-of-line rule applies to edges
under 25 nm.

Cause and fix
-------------

The top's copy of the slice abstract (``flow/scb_top/slice_lef.py`` at 1a2c254) clips
the abstract's obstructions, bloated 23 nm past the south and north edges,
to the outline so that the router can reach the pins, which stand on the
south edge. That also took away the slice's real shapes beyond the edges:
half of each edge rail on M1 and M2 (9 nm), and the supply via stacks on
the rails (M3 pads 17 nm, M4 12 nm and M5 23 nm past the edge). The router
did not see them. The copy now adds each shape of the slice's GDS that lies
beyond the outline as an obstruction of its own layer: 6,123 rectangles in
base and 6,113 in strip, on M1 to M5 and V1 to V4 (e5db742; the script is
``flow/common/abstract_edges.py --clip`` since 3f74ac3, with the same
output). The slices do
not change.

Both tops laid out again at e5db742 (``make layouts``): the router ends
with no violation, and the deck finds no marker of a judged rule in either.
M3.S.2, not judged, counts 5,777 in base (3,246 + 2,531) and 6,092 in strip
(3,676 + 2,416), every one of them of the kind above. The sign-off's timing
alone (``--only slack,electrical``) gave +144.4 / +13.5 ps in base and
+102.4 / +11.3 ps in strip, setup at SS and hold at FF.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of e5db742, with
``build/`` a link to a new, empty folder, built every layout of both
revisions and ran every step in 168 minutes (05:56 to 08:44), exit status
0. The final DEFs are those of the layouts above, byte for byte (sha256
begins 5357d99147a9 for the base top and 8a2d33506e8d for the strip top).
In each run the drc check ran the project's deck on the whole GDS
(``own/metal_spacing``: 11 rules ran, no marker) beside the kit's deck on
its draw of windows.

::

   run 049, scb_slice
   PASS  drc          4 of 4 items passed, 2728 s
   SIGNOFF PASS scb_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   run 050, scb_slice_strip
   PASS  drc          4 of 4 items passed, 2644 s
           note: the deck ran on 54 of the die's 270 windows; --seed draws others
   SIGNOFF PASS scb_slice_strip: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

   run 051, scb_top
   PASS  drc          4 of 4 items passed, 5431 s
           note: the deck ran on 586 of the die's 2928 windows; --seed draws others
   SIGNOFF PASS scb_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

   run 052, scb_top_strip
   PASS  drc          4 of 4 items passed, 5385 s
           note: the deck ran on 562 of the die's 2806 windows; --seed draws others
   SIGNOFF PASS scb_top_strip: 30 passed; not applicable: lock, antenna, rebuilt, record

``lock`` is not applicable in a clone that has no copy of the
specification's lock beside it; ``signoff lock`` passes in the working copy
that holds one.

.. list-table::
   :header-rows: 1

   * - figure
     - 049 slice
     - 050 strip slice
     - 051 top
     - 052 strip top
   * - setup SS / hold FF *
     - +40.7 / +8.3 ps
     - +83.2 / +8.3 ps
     - +144.4 / +13.5 ps
     - +102.4 / +11.3 ps
   * - static IR drop, VDD / VSS *
     - 0.489 / 0.365%
     - 0.434 / 0.311%
     - 1.217 / 1.137%
     - 1.226 / 1.162%
   * - power, workload, TT *
     - 30.41 mW
     - 30.48 mW
     - 251.6 mW
     - 252.1 mW
   * - coverage, lines / branches
     - 100 / 100%
     - 100 / 100%
     - 99.2 / 98.6%
     - 99.2 / 98.6%
   * - mutants, all / control
     - 29 / 30, 19 / 20
     - 29 / 30, 19 / 20
     - 30 / 30, 20 / 20
     - 30 / 30, 20 / 20
   * - kit deck: windows, markers beyond the stock rules
     - 57 of 285, none
     - 54 of 270, none
     - 586 of 2,928, none
     - 562 of 2,806, none
   * - project's deck, whole GDS: markers of judged rules
     - none
     - none
     - none
     - none
   * - standard cell area
     - 7,215.0 um2
     - 7,170.0 um2
     - 4,828.7 um2
     - 6,073.7 um2

The slices' figures are those of runs 045 and 046. Worst paths of the tops:
base setup +144.4 ps in ``u_regs`` (``steps[2][0]`` to ``counters[2][31]``),
hold +13.5 ps from ``scan_in[7]`` into ``u_slice3/scan_in[1]``; strip setup
+102.4 ps from ``tx_valid`` to the clock gate of ``u_tx_in``, hold +11.3 ps
from ``u_admit/ack_west[79]`` into ``u_slice0/ack_sack_end[75]``. The base
top holds 33,662 standard cells, 5,601 of them hold buffers (run 047:
34,745 and 6,481); the strip top 46,768 and 17,484 (run 048: 46,815 and
18,073).

Own checks
----------

The steps after the runs printed 256 CHECK lines, none failed, and 16 STOCK
lines (the spacing deck's rules that are not judged).

- Spacing deck, with the stock rules: no marker of a judged rule in the four
  layouts; M3.S.2 counts as given above.
- Base top: SLVT 7.69% of 33,662 cells; ``clk`` skew 30.3 ps (insertion
  435.6 to 465.9 ps); flat ``func`` +30.9 ps setup (SS), +9.2 ps hold (FF).
- Strip top: SLVT 4.40% of 46,768 cells; ``clk`` skew 42.3 ps (436.2 to
  478.5 ps); flat ``func`` +73.1 ps setup, +8.7 ps hold.
- Slices: as in record 045.
- Scan chains: 3,619 to 3,639 flops through the slices, 3,473 in chain 16,
  76 in chain 17.
- Stacked drop, worst slice ``u_slice0``: 1.706 / 1.502% in base,
  1.661 / 1.453% in strip (limit 3%).
- Pin comparison: 536 slice pins and 608 top pins, none moved, 8 of 8
  slices placed alike from the south edge.
- Hand-off views built and read back in both revisions.

Global route, after the runs (``make grt-edges-top`` in each revision, one
at a time, on the same layouts): the stored route ends with no gcell edge
over the adjusted capacity in base (run 047: none) and four in strip (run
048: one), all at x 591.1 um, y 32.5 to 35.3 um, beside the spine's VDD M5
strap at x 591.54 um; a route from scratch gives 2 in base and 21 in strip
(runs 047 and 048: 3 in each), each at an M5 strap of the spine with its
rails' via stacks. The detailed router ends with no violation on both.

Hand-off abstracts
------------------

The hand-off abstract of ``scb_top`` that this run made, written with its
occupied layers bloated, reached 23 nm past the south edge but stopped at
the north edge, where the slices' edge rails and supply via pads stand up
to 23 nm beyond the top's outline, and no abstract obstructed the cuts. The
edge check of 3f74ac3 (``flow/handoff/check_edges.py``) finds 48,630 of the
49,298 shapes beyond the top's outline left bare by that abstract. At
3f74ac3 each level's abstract obstructs every such shape on its own layer,
and ``make handoff`` and ``make check-handoff``, run again in the working
copy on the layouts of these runs (the same DEFs), pass in both revisions:
6,123 and 49,298 shapes beyond the outlines of the base slice and top, and
6,113 and 49,218 of the strip ones, none bare. The sign-off runs do not read the hand-off views.

What was not run
----------------

- No ``--release`` run: these runs wrote the figures.
- The kit's deck ran on the draw of each whole run alone; the project's deck
  covers only the M1 to M3 spacing rules over the whole die.
