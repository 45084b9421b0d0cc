012 Top routing, fill, GDS and power grid
=========================================

The top of runs 010 and 011 was routed, filled and streamed with the slice's
GDS merged in. The slice views and GDS were those of ``build/scb_slice/views``
of 18:52, and the layout is read through the top's copy of the slice abstract
(below). Timing figures are the flow's own, on its extraction of the routed
top with the slices by their Liberty views.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 1,211.76 x 230.04 um, spine 206 rows
   * - cells (no taps or fill)
     - 35,953, of them 6,848 hold buffers, 564 clock buffers and 6.6% SLVT
   * - cell area, share of the spine's rows
     - 5,164.5 um2, 8.2%
   * - utilization (cells, taps and slices over the die)
     - 76.9%
   * - global route, gcell edges over the adjusted capacity
     - 0
   * - detailed route violations
     - 0
   * - signal wire, vias
     - 1,014,672 um, 401,856
   * - setup slack SS, hold slack FF
     - 90.7 ps, 12.9 ps
   * - slice clock pins at SS, FF
     - 315.9 to 319.6 ps, 198.2 to 201.8 ps
   * - top registers less slice registers at SS, FF
     - -14.0 ps, -10.3 ps

Cause
-----

Global route stopped at once on the first run with the slice's routed views:

::

   [ERROR DRT-0073] No access point for u_slice0/dbg_block_ignored[0] (scb_slice). 4272 pins have none
   (...) Fixed metal, fill, blockages, neighbours or the die's edge shut them in.

The slice abstract bloats its obstructions on M1 to M6 to 0.023 um outside
the south and north edges, so the approach to every M5 pin on the south edge
lies inside an obstruction. With the obstructions clipped to the outline,
every pin had access points.

The first feed points for the drop analysis also missed the grid:

::

   error drop/VDD: power.sources: ['M9', 50.0, 42.0] lies on no wire of VDD

The grid lays a pair of straps VSS first, so the M9 straps stood at
x = 49.2 um (VSS) and 99.2 um (VDD).

Fix
---

The top reads ``build/scb_top/slice/scb_slice.lef``, a copy of the slice
abstract whose obstructions are clipped to the outline
(``flow/scb_top/slice_lef.py``), and sign-off names that copy. The abstract
itself should stop at the outline, and the copy then changes nothing.

The M9 straps are laid one net at a time, VDD at x = 50 + 100k um and VSS at
x = 100 + 100k um, 100 um apart for each net. The feed points model 16 um
bumps at those x and at y = 50 and 150 um, five points a bump along the strap
under it, 24 bumps a net. The strap widths and the M8 pitch were set after
this run by the drop analysis of run 013.

Not checked
-----------

No metal fill was added, since the platform has no fill rules. The drop was
not split by layer.
