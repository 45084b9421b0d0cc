005 Top placement against the slice port budgets, planned outline
=================================================================

Run 004 was repeated with the slice seen only through its port budgets of
the integration notes. Each slice input needs its data 625 ps before the next
edge, and each output is taken to arrive 625 ps after the edge, so the top has
the other half of the period for its register, its spine wire and the
uncertainty. The outline was the planned 190 x 133 um slice, with a slice
pitch of 194.4 um.

Cause
-----

At that pitch the longest spine hops are about 700 um, from the west
broadcast register to slice 3, from the mid-spine register to slice 7 and from
slices 0 and 7 to the merges, and 590 ps does not cover them:

::

   worst setup slack (slow) -167.8 ps
   total negative slack (slow) -44611.3 ps
   u_rtx_merge/fill[0][2]$_SDFF_PP0_/D (DFFHQNx1_ASAP7_75t_L) 1206.17 1373.97 -167.80 (VIOLATED)
   u_slice7/ack_sack_end[52] (scb_slice)  590.00  732.74 -142.74 (VIOLATED)
   u_regs/dbg_answer_valid$_SDFF_PP0_/D (DFFHQNx1_ASAP7_75t_L) 1206.31 1348.39 -142.09 (VIOLATED)
   [INFO GRT-9010] 3613 gcell edges exceed the adjusted capacity by 3664 tracks; all have free tracks.

The repair buffers of the failing paths also crowd the band under the slice
pins, which is where the global route overflowed.

Fix
---

None at this outline. The integration notes derive the 625 ps split for a
hop of about 600 um, which holds only at the narrower slice of ``RANGES`` = 6
(run 006). A wider slice needs either a smaller output delay from the slice or
one more register stage in the spine.

.. list-table::
   :header-rows: 1

   * - figure
     - register port at 0.375
     - register port at 0.47
   * - worst setup slack, slow
     - -183.8 ps
     - -167.8 ps
   * - total negative slack
     - -7,256 ps
     - -44,611 ps
   * - global route, gcell edges over capacity
     - 2,818
     - 3,613
