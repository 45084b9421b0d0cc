003 Slice floorplan and placement
=================================

The slice at ``RANGES`` = 6 (run 002) was taken through floorplan and global
and detailed placement in the base outline, with the scan flops swapped in
after the floorplan and the two chains stitched after the first global
placement. Timing is at the slow corner with ideal clocks, 5% derates (10% on
the SRAM), 35 ps of setup uncertainty and the slice port budgets.

Cause
-----

The first floorplan, made while the slice was still at ``RANGES`` = 8, sized
the outline with a flat 15% over the synthesized cell area for scan, repair
and the clock tree. After placement that outline was already at 51.7%
utilization against the 52% target, so the clock tree and hold repair had no
room left. Scan alone took most of the allowance. Every register becomes an
SDFH, 0.27 um wider than its DFFHQN, and registers are 18% of the cells, so
the swap adds 9.3% to the synthesized area.

The same run showed two more faults. The floorplan check found 1,950 supply
pin shapes on M1 and M2, which the power grid puts on the rail ends at the die
edge because the die has no margin. And the pins, channels and grid followed
the first plan (pins on M3 and M5, 14 um channels, straps at 4.32 um) rather
than the specification's floorplan.

Fix
---

The outline script now adds the exact area of the scan swap, counted from the
netlist, plus 10% for repair buffers, the clock tree and hold buffers, and an
estimate of the taps. Placement used 6.4% of the 10%. The flow removes every
supply pin shape that is not on M6. Channels are 22 um, the back edges of the
pairs abut, the control pair takes the west middle position, the odd SRAM has
its channel along the east edge, the straps are at 5.4 um from the south-west
corner, and the pins are on M5 two tracks apart and clear of the straps.

The before column is the first floorplan at ``RANGES`` = 8, but for the supply
pin shapes, which were counted on the first floorplan at ``RANGES`` = 6.

.. list-table::
   :header-rows: 1

   * - figure
     - before (``RANGES`` = 8)
     - after (``RANGES`` = 6)
   * - growth allowance over the synthesized area
     - 15%
     - 9.3% scan, 10% repair and tree, taps
   * - core (um)
     - 154.656 x 210.600, with a 1.08 um margin
     - 149.904 x 174.420, no margin
   * - utilization after placement
     - 51.7%
     - 51.3%
   * - utilization left for the tree and hold repair
     - 0.3 points
     - 0.7 points, and the estimate reaches 52.0%
   * - supply pin shapes off M6
     - 1,950
     - 0
   * - signal pins
     - M3 and M5, over 153 um of the edge
     - M5, from x = 34.476 to 93.036 um

Placed results
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cells without taps
     - 42,815 (6,922 SDFH, 23 clock gates)
   * - taps and end cells
     - 3,555
   * - SLVT share of the cells
     - 11.0%
   * - scan chains
     - 3,461 and 3,461 flops
   * - worst setup slack, slow
     - +66.8 ps
   * - total negative setup slack, slow
     - 0 ps
   * - worst hold slack, fast (ideal clocks, no hold repair yet)
     - -0.5 ps

The worst setup paths all run in merge stage A and in loss marking:

::

   u_merge/a_is_start[8]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1186.81 1120.00   66.81 (MET)
   u_loss/loss[105]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1191.65 1121.60   70.05 (MET)
   u_loss/loss[138]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1176.94 1104.65   72.29 (MET)
   u_merge/a_is_end[7]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1186.30 1106.63   79.66 (MET)
   u_nextseg/next_state[479]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1187.14 1096.19   90.95 (MET)

The worst one starts at ``u_merge/read_op[224]`` and passes ten MAJ cells in a
row and then six AO332 cells, which is a 32-bit order compare built as a
ripple chain, 40 cells deep. It meets the target with room at this stage, and
it is the first path to watch once the clock tree adds skew.

Intake and output logic were placed along the south edge, next to their
pins, and the merge and loss logic in the middle of the band under the
SRAMs. The channels between the pin edges of the SRAMs hold few cells.

Checks
------

The placed-design check found no unconstrained endpoint, no SDC query that
matches nothing in either mode, legal and fixed SRAMs in R0 and MY, and every
supply pin connected. It was seen to fail on an SDC with a port pattern that
matches nothing and on the placed design read with an SDC that lacks the
output delays (150 unconstrained outputs). The floorplan check passed and
fails on ``tests/cases/bad_floorplan.def``. The placed netlist, with its scan
chains, is equivalent to the RTL with ``scan_en`` held low. The early sign-off
run on the placed DEF passed every check that it makes in both modes
(``SIGNOFF PARTIAL``).

``make ci-slice`` took 6 min 12 s from a clean build folder: about 25 s of
synthesis, 75 s of floorplan and placement, 25 s for the equivalence proof and
3 min 50 s for the early sign-off run, the rest in the checks.

Not checked
-----------

No clock tree, hold repair or routing was run, so the hold figure and the
room left for hold buffers at the SRAM inputs are open. The shift mode was not
timed in the flow, because the flow reads the functional constraints only. The
SRAM timing comes from an abstract model, so every slack through an SRAM is an
estimate.
