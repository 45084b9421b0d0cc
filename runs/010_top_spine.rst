010 Top spine height and global route overflow
==============================================

The top was taken through the clock tree, repair and global route with the
slice's routed views (``build/scb_slice/views``), at three spine heights and
with changes to the power grid and the router's layer reserve. The global
route of the flow runs after the tree and after each repair, so its figures
include the clock nets and the 7,000 to 13,000 hold buffers of the runs. Runs
of equal settings differ by a few gcell edges.

Cause
-----

The count of nets that cross a slice edge stays below the 1,009 wires that set
the spine height (at most 856). The overflow was local instead. Every edge
that overflowed was horizontal and one track over the adjusted capacity, at y
between 35 and 54 um, and they clustered at the columns of the M5 straps:

::

   x   961.02 y  46.74 cap 21 use 22  M5 strap in the gcell
   x   971.85 y  47.88 cap 22 use 23  M5 strap in the gcell
   x   982.68 y  45.03 cap 21 use 22  M5 strap in the gcell

The VDD and VSS straps on M5 stood 0.192 um apart, so both via stacks down to
the M2 rails fell in one gcell column, with an M4 landing on every row edge.
The rest lay under the slice pin groups and in the middle of the spine, where
the merges, the register block and their hold buffers fill the rows. A taller
spine did not spread these cells, which stay close to the slice pins.

Fix
---

The M5 straps of VDD and VSS now stand half a pitch (2.7 um) apart, which
halved the first global route's overflow on the same placement (40 to 20
gcell edges). The global router's reserve for the detailed router is 15% on
M4 and M6 and 20% on M2 instead of the platform's 25%, since the spine's
through wires run straight on M4 and M6 with vias only at their ends, and its
rows are about 8% full after routing, so few cell pins need room on M2. The
spine stays at the derived 206 rows, and the derivation in
``flow/scb_top/layout.tcl`` records why.

.. list-table:: Gcell edges over the adjusted capacity at the end of the flow's global route
   :header-rows: 1

   * - setting
     - 206 rows
     - 216 rows
     - 226 rows
   * - run 007 grid, 25% reserve
     - 26
     - 21
     - 116
   * - M5 straps apart, 25%
     - 13
     - 16
     -
   * - M5 straps apart, 20% on M4 and M6
     - 0, 2
     - 0
     - 0
   * - M5 straps apart, 15% on M4 and M6
     - 0, 2, 2
     -
     -
   * - M5 straps apart, 15% on M4 and M6, 20% on M2
     - 0, 0, 0, 1
     -
     -

Where a cell holds several figures, the settings were run that many times,
with the later clock tree and hold changes of run 011 in between, and the
last with the power grid of run 013. The
detailed router found no violation in any run that was taken to the end (at
20% and 15% on M4 and M6).

Not checked
-----------

The heights were compared only at the old reserve, where the overflow did not
fall with height. Whether the reserves hold on the ``strip`` outline is not
known.
