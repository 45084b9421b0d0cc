006 Top placement at the slice outline of RANGES = 6
====================================================

The slice views were taken from the slice's placed database of run 003: an
abstract LEF of its outline (149.904 x 174.420 um), its 534 pins on M5 and its
M6 supply straps, and a timing model at each corner, written with ideal clocks
from the slice constraints without their driving cells. The slice pitch came
out at 151.2 um (14 strap pitches of 10.8 um), with 1.296 um channels, and the
die at 1,211.76 x 230.04 um with the same 55.62 um spine. Figures rest on
these placed views and are estimates.

Cause
-----

At the placement density of runs 004 and 005 (0.45), the placer packed the
merges and the register block into dense blocks in the middle four slice
columns, and their local wiring overflowed the horizontal layers there,
though the nets crossing each slice edge (at most 837) stayed under the 1,009
of the spine height:

::

   [INFO GRT-9010] 824 gcell edges exceed the adjusted capacity by 827 tracks; all have free tracks.
   M2   1917218   477567   24.91%   2 /  0 / 235
   M4   1807839   521673   28.86%   2 /  0 / 363
   M6   1169083   367883   31.47%   1 /  0 / 229

Fix
---

``PLACE_DENSITY`` was lowered to 0.30. The spine's rows are about 5% full, so
the cells can spread without lengthening the spine hops, and the slack rose as
well. The same placement was then timed against the slice port budgets alone
(run 005's view), which it meets.

.. list-table::
   :header-rows: 1

   * - figure
     - density 0.45
     - density 0.30
     - 0.30, port budgets
   * - worst setup slack, slow
     - 107.4 ps
     - 118.8 ps
     - 20.7 ps
   * - total negative slack
     - 0
     - 0
     - 0
   * - global route, gcell edges over capacity
     - 824
     - 13
     - 38
   * - nets across the busiest slice edge
     - 837
     - 811
     - 
   * - standard cell area after placement
     - 3,396 um2
     - 3,634 um2
     - 3,283 um2

The worst path of the placed views runs from ``tx_valid`` through the transmit
intake's handshake and the admission's ordering counts into
``u_ack_in/head_ahead[0]`` (118.8 ps). Against the port budgets the worst is the
west broadcast register to the ACK pins of slice 3, about 500 um away:

::

   u_admit/ack_west[200]$_DFF_P_/QN   123.93
   u_slice3/ack_sack_start[68]        569.31 arrival, 590.00 required, 20.69 slack (MET)

``signoff run signoff/scb_top.toml --early`` on this placed DEF, in a copy of
the project with these views at the paths that ``signoff/scb_top.toml`` names,
gave SIGNOFF PARTIAL with lock, placement (taps), exceptions, constrained and
sdc all passing. With views that were equal at every corner, sdc failed on
``derate/func`` and ``derate/shift``, because the slice then counts as
typical-only and needs 10% derates.

``check_power_grid`` finds every shape of VDD and VSS connected, the slices'
M6 straps included. ``signoff run --only crossings`` on the same placed design,
with ``[files] def`` pointed at it in that copy, passed 12 of 12 items in both
modes, with no crossing left without an entry (68 crossings in all).

Not checked
-----------

Hold, the clock tree, routing and IR drop are later stages. The top's own
scan chains are not stitched yet. The views are not the slice flow's
abstract, and the run in the project itself waits for that abstract at
``build/scb_slice/views``. There, ``make early-top`` gives SIGNOFF PARTIAL
with the slice's paths not judged, for want of its Liberty.
