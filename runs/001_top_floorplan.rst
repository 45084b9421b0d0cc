001 Top floorplan: rows under the slice keep-out
================================================

The first floorplan of ``scb_top`` was built from the synthesized top
(12,948 cells, 6,216 of them registers) and a stand-in LEF of the planned
slice outline, 190 x 133 um, with the slice's pins on its south edge on M3 and
M5 and its supply pins on M6. The outline follows from that LEF:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 1,560.33 x 188.62 um
   * - spine
     - 206 rows, 55.62 um
   * - slice pitch and channel
     - 194.40 um, 4.40 um
   * - west and east margin
     - 4.752 um

Cause
-----

The spine's top rows reached the slices' south edge. The tap step cut every row
within its 2 um keep-out of a slice, which left short row pieces in the
channels, and the power grid then removed the vias of those pieces:

::

   [WARNING PDN-0195] Removing 7 via(s) between M2 and M5 at (197.0460 um, 54.0000 um) for VSS
   [WARNING PDN-0242] Every via above the rail VSS (196.7760, 53.9910) - (197.1000, 54.0090) on M2
   failed when the grid was written (see PDN-0195 or PDN-0110 above).

The top four rows of each net had rails only in the channels, so cells placed
there under a slice would have had no supply.

Fix
---

Rows are now removed above the spine height less ``MACRO_ROWS_HALO_Y``, right
after they are made. The band under the slice pins stays free for the router,
and the tap keep-out cuts nothing.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - rows
     - 270
     - 198
   * - M2 rail pieces shorter than 100 um, each net
     - 36
     - 0
   * - PDN-0195 and PDN-0242 warnings
     - at every channel
     - none

Not checked
-----------

No IR analysis was run. The M6 to M7 vias over the slices were made against
the stand-in supply pins here, and against the slice's own straps in run 006.
