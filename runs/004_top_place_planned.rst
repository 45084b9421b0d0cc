004 Top placement at the planned slice outline
==============================================

The top (12,948 cells as synthesized, 2,471 um2) was placed at the slow corner
with ideal clocks, 5% derates, the port budgets of its limits and a stand-in of
the slice at the planned outline of the specification (190 x 133 um at
``RANGES`` = 8). The stand-in's Liberty takes 60 ps of setup at each slice
input and gives each output 140 ps after the clock, so every figure here is an
estimate. The die was 1,560.33 x 188.62 um with a 55.62 um spine.

Cause
-----

With the register port on the south edge at 0.375 of the die width, under
slices 2 and 3, the register block was placed west of the middle and the
debug answers of slices 4 to 7 ran to it across the busiest part of the
spine. The debug answer register was the worst endpoint, and the two runs
with these settings came out 62 ps apart:

::

   worst setup slack (slow) 62.6 ps
   u_regs/dbg_answer[27]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L) 1198.56 1135.94   62.61 (MET)
   [INFO GRT-9010] 30 gcell edges exceed the adjusted capacity by 30 tracks; all have free tracks.

Fix
---

The register port now sits at 0.47 of the width, just west of the clock pins,
because the register block gathers the debug answers of all eight slices and
drives ``cfg_rule3_en`` to all of them. The spine height was left as derived
(1,009 wires at 18.2 tracks per um). The count of nets that cross each slice
edge stays below that figure in every run.

.. list-table::
   :header-rows: 1

   * - figure
     - port at 0.375
     - port at 0.47
   * - worst setup slack, slow
     - 62.6 ps (124.6 ps in a second run)
     - 94.2 ps
   * - total negative slack
     - 0
     - 0
   * - nets across the busiest slice edge
     - 907 (992)
     - 818
   * - global route, gcell edges over capacity
     - 30 (43)
     - 16, one track each
   * - standard cell area after placement
     - 3,619 um2
     - 3,536 um2

Not checked
-----------

Hold, the clock tree and the top's own scan chains (16 and 17) are not part of
this stage. The top's flops are still plain DFFHQN, so each path lacks the
scan flop's extra delay. The run-to-run spread of about 60 ps at equal
settings was not traced further.
