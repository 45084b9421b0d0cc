008 Slice clock tree, routing and hand-off views
================================================

The slice of run 003 was taken through the clock tree, hold repair, global
and detailed routing, filler cells, the GDS and the hand-off views. The tree
is built from BUFx12f in LVT with clock wires estimated on M5 and a skew
bound of 40 ps. The SRAM clock pins are taken off the clock net before the
tree is built and hung on the register tree after it. The functional
constraints are read again once the tree stands, with ``scan_en`` left free
so that the shift paths get hold repair too, and setup and hold are repaired
at both corners with 10 ps of margin each. The same flow was run on two
placements: the placement of run 003, and a placement with the SRAM channels
held to 30% and a density of 0.50.

SRAM clocks
-----------

Cause
~~~~~

The SRAM clock pins sit at the north end of the SRAM edges, near the top of
the die. The nearest ungated leaf of the tree lies over 160 um away, since
almost every register in the channels and the band below the SRAMs is behind
a clock gate. Hung directly on those leaves, the SRAMs were clocked at up to
726 ps at the slow corner. With a buffer of their own, fed from the nets
above the leaves, they still came about 100 ps after the registers, and hold
repair at their inputs ran into its buffer limit:

::

   g_range[0].u_range_ram/u_ram/clk at slow: (clk ^) r 301.59:349.02
   u_ctrl_ram0/u_ram/clk at slow: (clk ^) r 306.23:354.79
   [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 9272 buffers

Fix
~~~

Each SRAM keeps a clock buffer of its own beside its clock pin, and all five
are driven by one trunk buffer that taps the register tree. The tap is
chosen among the ungated levels of the tree by the mean arrival at the SRAMs
against that at the registers. The root net (``clknet_0_clk``) is the tap on
both placements.

.. list-table::
   :header-rows: 1

   * - figure (placement of run 003)
     - buffers fed above the leaves
     - SRAM branch from the root net
   * - SRAM clock arrival, slow (ps)
     - 265 to 355
     - 204 (mean)
   * - register clock arrival, slow, mean (ps)
     - 211
     - 212
   * - worst hold slack before repair, fast (ps)
     - -108.8
     - -26.7
   * - hold buffers at the tree
     - 9,272 (limit reached)
     - 6,479

The remaining hold buffers serve the SRAM inputs, which need about 50 ps of
hold, the inputs whose minimum delay is 0 against the mean clock arrival, and
the scan paths.

Routing congestion
------------------

Cause
~~~~~

On the placement of run 003 the global route left 493 tracks over the
adjusted capacity, nearly all at the mouth and in the lower part of the
channel between ``g_range[0]`` and ``g_range[1]``:

::

   [INFO GRT-9010] 484 gcell edges exceed the adjusted capacity by 493 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (88.9, 98.0) (91.2, 100.3) um: 115% of what detailed routing can fill; 3.3% of the die is above 100%.

The placer had filled the channels with logic (2,726 cells in the range
channel, 1,831 in the control channel and 2,958 in the east channel), and the
tree and hold repair added about 1,000 buffers to each. The SRAM pins then
compete with that logic for the vertical tracks of a 22 um channel.

Fix
~~~

A soft blockage with a density limit of 30% is put over each channel before
global placement and removed after it, because a DEF reader refuses a
blockage that is both soft and partial. The channels then hold about 950
cells each, and the logic that left them crowds the middle of the band, so
the placement density was lowered from 0.55 to 0.50. A density of 0.45 cost
80 ps of placed slack for no gain. The HB delay cells were tried for hold
repair, and they cut the hold buffers at the tree from 6,479 to 4,619, but
global route was worse (827 tracks over), so they stay barred.

.. list-table::
   :header-rows: 1

   * - placement
     - placed setup, slow (ps)
     - tracks over capacity
     - gcell edges over
   * - run 003 (density 0.55, no limit in the channels)
     - +66.8
     - 493
     - 484
   * - same, HB delay cells free for hold repair
     - +66.8
     - 827
     - 805
   * - channels at 30%, density 0.55
     - +71.6
     - 79
     - 77
   * - channels at 30%, density 0.50 (kept)
     - +83.2
     - 13
     - 13
   * - channels at 30%, density 0.45
     - +2.0
     - 48
     - 48

The 13 tracks left over the adjusted capacity all have free tracks, and lie
in the middle of the band near (83, 38) um. Detailed routing was started with
them and ended with no violation after 13 iterations.

Results
-------

Timing by the flow is at slow (setup) and fast (hold) with estimated
parasitics up to global route and extracted ones after detailed routing.

.. list-table::
   :header-rows: 1

   * - figure
     - placement of run 003
     - channels at 30%, density 0.50
   * - placed setup slack, slow (ps)
     - +66.8
     - +83.2
   * - tree latency (ps)
     - 211.5 to 226.4
     - 216.7 to 233.1
   * - tree skew, own and with derates (ps)
     - 14.9 and 50.9
     - 16.4 and 50.2
   * - setup and hold after the tree and repair (ps)
     - +42.5 and +9.2
     - +43.1 and +9.9
   * - hold buffers, tree and global route
     - 6,479 and 1,382
     - 7,196 and 1,376
   * - setup and hold at global route (ps)
     - +23.7 and +10.1
     - +36.0 and +10.0
   * - tracks over capacity at global route
     - 493
     - 13
   * - detailed route violations
     - 0
     - 0
   * - setup and hold after extraction (ps)
     - +29.0 and +8.7
     - +42.9 and +3.0
   * - cells without taps and fill
     - 50,904
     - 52,253
   * - SLVT share of the cells
     - 5.7%
     - 6.3%
   * - utilization
     - 54.2%
     - 54%

``make views-slice`` writes the LEF, one Liberty file for each of the slow,
typical and fast corners, and a copy of the GDS into ``build/scb_slice/views``.
Each Liberty file is written in a session that has only its own corner
loaded, from the functional constraints without their driving cells. The
clock-to-output of ``rtx_valid`` at the smallest load is 279 ps slow, 206 ps
typical and 164 ps fast, so each view carries its own corner.

Not checked
-----------

ASAP7 has no antenna rules, so the antenna repair after global routing finds
nothing, and the platform has no metal fill rules, so ``USE_FILL`` stays off
and the rows are filled with filler and decap cells only. The flow's final
hold slack (+3.0 ps) is from its own multi-corner report and is below the
10 ps margin, so hold is judged by the sign-off run. The HB delay cells were
judged at global route only.

.. image:: scb_slice_final.png
