012 Top routing, fill, GDS and power grid
=========================================

The top of runs 010 and 011 was routed, filled and streamed with the slice's
GDS merged in, with the power grid of run 013. The slice views and GDS were those of ``build/scb_slice/views``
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
     - 36,176, of them 7,033 hold buffers, 564 clock buffers and 7.4% SLVT
   * - cell area, share of the spine's rows
     - 5,089.3 um2, 8.1%
   * - utilization (cells, taps and slices over the die)
     - 76.9%
   * - global route, gcell edges over the adjusted capacity
     - 1, one track, with free tracks
   * - detailed route violations
     - 0
   * - signal wire, vias
     - 1,013,484 um, 400,878
   * - setup slack SS, hold slack FF
     - 88.8 ps, 13.6 ps
   * - slice clock pins at SS, FF
     - 319.6 to 323.9 ps, 200.3 to 204.6 ps
   * - top registers less slice registers at SS, FF
     - -16.1 ps, -11.8 ps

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
under it, 24 bumps a net. The strap widths and the M8 pitch come from the
drop analysis of run 013. With that grid the global route ended one track
over on one gcell edge in the middle of the spine (x = 575 um, y = 40 um),
where the previous grid had ended with none, and the detailed router routed
it clean.

Not checked
-----------

No metal fill was added, since the platform has no fill rules. The drop was
not split by layer.
