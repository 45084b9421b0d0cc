018 Slice sign-off, base revision
=================================

The routed slice of run 016 was signed off in one whole run with
``--record`` and eight cores, in 71 minutes.

::

   PASS  slack        36 of 36 items passed
   PASS  bench        13 of 13 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed
   SIGNOFF PASS scb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 014 (174.420 um outline)
     - run 018 (183.600 um outline)
   * - setup slack, SS (ps)
     - +49.7
     - +39.1
   * - hold slack, FF (ps)
     - +5.5
     - +8.3
   * - standard cell area (um2)
     - 7,168.8
     - 7,057.8
   * - power, workload, TT (mW)
     - 30.6
     - 30.5
   * - static IR drop, VDD / VSS
     - 0.48%
     - 0.50% / 0.37%
   * - mutants, survivors of the draw
     - 6
     - 1 (29 of 30 caught, 19 of 20 control)

The deck ran on 57 of the die's 285 windows of 10 um, as the command does for
every die of more than 36 windows, with no marker beyond the stock ones.
The surviving mutant holds the enable of range SRAM 0 high, which only
rewrites words that nothing reads. It is one of the two survivors listed in
the README as weaknesses of the mutant check.

The rebuilt flow settings (the revision split of run 017) were checked to
give this same layout. A copy of the base flow, run in a folder of its own,
wrote the same DEF, netlist, abstract and Liberty files byte for byte. Its
GDS differs only in the time stamps of its cell records.

While this run was going, a make call meant only to refresh the stage stamps
after the revision split also rebuilt the base slice into its own folder, about 44
minutes into the run. The rebuilt DEF is byte for byte the one that the run
began with, and the GDS has the same size and differs in 708 bytes of time
stamps from the copy run. The run's report names the rebuilt GDS among its
inputs, and checks that read the GDS before the rebuild (LVS) read the
earlier one. Both GDS files hold the same layout.
