007 Top placement with its scan chains
======================================

Run 006 was repeated with the top's own scan in place. After the floorplan
every DFFHQN of the top becomes an SDFH with SE on ``scan_en`` (6,216 flops),
and after the first global placement the clk flops are stitched into chain 16
(6,140 flops) and the mgmt_clk flops into chain 17 (76 flops), each walked
west to east in 20 um columns. The slice views, outline and spine are those of
run 006, so the figures are estimates.

Cause
-----

The scan flops cost each path their extra delay, and the chain nets pull the
registers along the spine. Slack fell by 80 ps and the global route overflowed
again by one track on several hundred gcell edges in the middle of the spine,
between y = 35 and 50 um:

::

   worst setup slack (slow) 38.8 ps
   tx_valid (input port clocked by clk) ... u_tx_in/head_ahead[0]$_SDFFE_PP0P_/D   38.76 (MET)
   [INFO GRT-9010] 551 gcell edges exceed the adjusted capacity by 552 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (981.5, 54.7) (983.8, 57.0) um: 100% of what detailed routing can fill; 0.0% of the die is above 100%.

Fix
---

The placement density was tried at three values, and the spine once at 10%
more height. The density stays at 0.30 and the spine at the derived 206 rows,
so the overflow is left open for the router's own check.

.. list-table::
   :header-rows: 1

   * - setting
     - worst setup slack
     - total negative slack
     - gcell edges over capacity
   * - run 006, no scan, density 0.30
     - 118.8 ps
     - 0
     - 13
   * - scan, density 0.22
     - -74.6 ps
     - -1,499 ps
     - 786
   * - scan, density 0.30
     - 38.8 ps
     - 0
     - 551
   * - scan, density 0.35
     - 78.0 ps
     - 0
     - 882
   * - scan, density 0.30, spine 61.02 um (226 rows)
     - 25.5 ps
     - 0
     - 81
   * - scan, density 0.30, slice port budgets
     - -12.2 ps
     - -25.5 ps
     - 31

Against the slice port budgets three endpoints miss, the merge fill counters
of slices 7 and 0 and one debug answer bit, by at most 12.2 ps.

With the chains stitched, signoff no longer searches the shift mode for
crossings, so the entry that named the resets in that mode matched nothing and
was removed. ``signoff run --only crossings`` then passed, and the early run on
this placement gave SIGNOFF PARTIAL with lock, placement (taps), exceptions,
constrained and sdc passing.

Not checked
-----------

The chains were not simulated, and their order was not checked against the
clock gates' branches. Whether the detailed router clears the one-track
overflows is not known until routing.
