034 What sits at the tops' global-route edges over capacity
===========================================================

``flow/scb_top/grt_edges.tcl`` (``make grt-edges-top``) reads a top's final
global-route database back, routes it again incrementally with the stage's
layer settings, which leaves the stored routes as they are, and then routes
it from scratch; for each gcell edge that a route's congestion report file
marks, it lists the supply straps and via stacks and the cells inside the
edge's two gcells. It ran through the flow's run target on copies of the
release build's top results (the release clone of 105cad2; the strip
top's ``5_1_grt.odb`` has sha256 d550b00f…), so the layouts are those of
runs 030 and 031.

Final route, as detailed routing starts from it
-----------------------------------------------

.. list-table::
   :header-rows: 1

   * - revision
     - router's table and summary line
     - markers in the congestion report file
   * - base
     - no layer over capacity
     - 2, each capacity 24 and usage 25 over the horizontal layers
   * - strip
     - 2 M4 edges, one track each
     - 2, capacity 25 with usage 25 and 26

In base the table and the marker file disagree: the table, the summary line
of ``make grt-report-top`` and the overflow column of ``runs/runs.csv``
count no edge, while the marker file holds two, the same two in every
report file of the stage from the route after design repair onwards.
Earlier records said that only the route before hold repair held them;
that is corrected here. The router's output does not say how the two
counts differ.

::

   base
   EDGE Horizontal at x 550.6200 y 41.0400 um (gcells 550.62 41.04 551.76 41.61): capacity 24 usage 25
     straps: VSS M5 x 551.040 to 551.160
     M4 to M5 via stacks of the rails: 2
     cells: 2 masters, 1xINVx1, 1xSDFHx1
   EDGE Horizontal at x 631.5600 y 42.7500 um (gcells 631.56 42.75 632.70 43.32): capacity 24 usage 25
     straps: VSS M5 x 632.040 to 632.160
     M4 to M5 via stacks of the rails: 1
     cells: 2 masters, 1xSDFHx1, 1xBUFx3
   SUMMARY final route: 2 gcell edges over capacity

   strip
   EDGE Horizontal at x 558.6000 y 42.7500 um (gcells 558.60 42.75 559.74 43.32): capacity 25 usage 25
     straps: VDD M5 x 559.140 to 559.260
     M4 to M5 via stacks of the rails: 1
     cells: 4 masters, 1xAO332x1, 3xAO332x2, 1xBUFx3, 1xBUFx2
   EDGE Horizontal at x 564.3000 y 45.0300 um (gcells 564.30 45.03 565.44 45.60): capacity 25 usage 26
     straps: VDD M7 x 564.672 to 565.216; VDD M5 x 564.540 to 564.660
     M4 to M5 via stacks of the rails: 1
     cells: 3 masters, 1xINVx1, 1xBUFx3, 1xBUFx2
   SUMMARY final route: 2 gcell edges over capacity

Route from scratch
------------------

With the stage's settings, a route from scratch left one edge over in base
and three in strip (x = 572.3 and 575.1 um, y = 35.9 to 41.0 um, with
capacities down to 14 where two M5 via stacks and two flip-flops share the
gcells). In strip, 100 and 300 congestion iterations, in place of the
router's default, gave the same three edges; those two routes were run
with a scratch script that differed from ``grt_edges.tcl`` only in that
option, and were not committed.

What the edges share
--------------------

Every marked edge, eight in the four routes, lies in the spine's upper band
(y = 35.9 to 45.6 um, under the slices, which start at y = 55.62 um), where
the spine's long repeated wires to the slices run on M4, and each has one
of the spine's M5 straps in its gcells, with one or two of the rails'
M2-to-M5 via stacks, whose M4 landings take horizontal tracks. A VDD and a
VSS strap run every 5.4 um, half a pitch apart, so a pair of gcells 1.14 um
wide holds one in about half of all places; eight of eight suggests that the straps' via stacks
are part of the cause, but this was not tested by a layout without them.
The cells beside them are the pipe merge's flip-flops, repeaters and hold
buffers, and, at the strip top's first edge, the register block's read
multiplexer (AO332, nine pins each). Local cell area there is about a
quarter of the rows (24.8% in a 22 x 10 um box around the strip edges).

The detailed router ended with no violation on both tops, and the
sign-off's routing and DRC checks passed (runs 030, 031 and 033). No layout
was changed for this record.
