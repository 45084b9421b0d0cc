034 The tops' global-route edges over capacity, and their cause
================================================================

Two scripts, run on the release build of 105cad2 (runs 030 and 031) without
changing any layout:

- ``flow/scb_top/grt_edges.tcl`` (``make grt-edges-top``) reads a top's
  final global-route database back and routes it again, incrementally with
  the stage's layer settings (which leaves the stored routes, the state that
  detailed routing starts from) and then from scratch. Before each route it
  clears the congestion markers that the database keeps from the last route
  that stored any, since a route that stores none writes those old markers
  into its report file. For each marked gcell edge it lists the supply
  straps, the rails' via stacks and the cells inside the edge's two gcells.
  It ran through the flow's run target on copies of the release build's top
  results (the strip top's ``5_1_grt.odb`` has sha256 d550b00f…).
- ``make grt-trial-top PDN_TRIAL=...`` builds a top from its floorplan to
  global routing in a folder of its own with a trial copy of ``pdn.tcl``
  (``flow/scb_top/pdn_trial.py``), then runs ``grt_edges.tcl`` on it. It ran
  in a clone of bc02e82, with ``m3_straps`` and ``m3_straps_wide`` as the
  commit of this record adds them, whose build folder held copies of the release build's top
  netlists and slice views. The ``control`` trial
  rebuilt both tops' ``5_1_grt.odb`` byte for byte as the release build had
  (sha256 3889c1ff… base, d550b00f… strip), so the trials start from the
  release's own inputs.

Edges over capacity
-------------------

.. list-table::
   :header-rows: 1

   * - grid
     - base, final route / from scratch
     - strip, final route / from scratch
     - slack at global route, slow setup / slow hold, base and strip
   * - as committed (``control``, the release layouts)
     - 0 / 1
     - 2 / 3
     - +20.7 / +35.0 ps, +22.9 / +61.4 ps
   * - no M2-to-M5 connection (``no_rail_stacks``; rails float, a routing
       trial only)
     - 0 / 0
     - 0 / 0
     - +47.5 / +38.2 ps, +19.5 / +55.4 ps
   * - M5 straps at twice the pitch (``half_m5``)
     - 3 / 1
     - 1 / 1
     - +59.3 / +38.2 ps, +12.2 / +50.4 ps
   * - rails' straps on M3, joined to M6 (``m3_straps``)
     - 0 / 0
     - stopped in detailed placement
     - +52.8 / +28.3 ps, none
   * - as ``m3_straps``, straps at twice the pitch (``m3_straps_wide``)
     - 3 / 2
     - 0 / 0
     - +88.6 / +35.8 ps, +31.8 / +48.2 ps

The base top's final global route leaves no edge over capacity, as the
records of runs 030 and 031 say. Its stage's report files still hold two
markers because they are the database's markers from the route after design
repair, carried into each later report; the router says so when it writes
them, and the probe, with them cleared, counts none. The strip top's final
route leaves two edges over, one track each:

::

   EDGE Horizontal at x 558.6000 y 42.7500 um (gcells 558.60 42.75 559.74 43.32): capacity 25 usage 25
     straps: VDD M5 x 559.140 to 559.260
     M4 to M5 via stacks of the rails: 1
     cells: 4 masters, 1xAO332x1, 3xAO332x2, 1xBUFx3, 1xBUFx2
   EDGE Horizontal at x 564.3000 y 45.0300 um (gcells 564.30 45.03 565.44 45.60): capacity 25 usage 26
     straps: VDD M7 x 564.672 to 565.216; VDD M5 x 564.540 to 564.660
     M4 to M5 via stacks of the rails: 1
     cells: 3 masters, 1xINVx1, 1xBUFx3, 1xBUFx2
   SUMMARY final route: 2 gcell edges over capacity

Cause
-----

Each of the six edges of the committed grid's routes (the strip top's two
final and three from scratch, the base top's one from scratch) lies in the
spine's upper band, y = 35.9 to 45.6 um, under the slices (which start at
y = 55.62 um), where the spine's long repeated wires to the slices run on
M4, and each has one of the spine's M5 straps in its gcells, with the
rails' M2-to-M5 via stacks, whose M4 landings take horizontal tracks. The
trials test it: without those stacks neither top has an edge over, in
either route. Halving the straps does not cure it, and moved edges to the
base top. Straps on M3, whose vias to the rails have no M4 landing, cleared
the base top's routes, but the strip top then stopped in detailed placement,
where the M3 supply wiring left no site for the clock gates of the register
ports (ICG cells). With the M3 straps at twice the pitch the strip top had
no edge over, but the base top had three, now all in the row of an M6 VSS
strap at y = 43.3 um (capacity 9 to 12), where the M3-to-M6 stacks land.
So the band's horizontal demand stands within a track of its capacity, and
whichever supply wiring takes horizontal tracks there tips single edges
over: the M5 straps' stacks in the committed grid, the M6 strap rows in the
last trial. A cure that holds for both tops lowers that demand in the band
or keeps supply wiring out of it; none was found among these grids, and
none of the trial grids' drop, DRC or sign-off timing was analysed.

No layout was changed: a grid change reopens the tops' IR, DRC and timing
sign-off, and the detailed router already ends with no violation on both
tops (runs 030, 031, 033 and 035). The strip top's two edges stay open.
