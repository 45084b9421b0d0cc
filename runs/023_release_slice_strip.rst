023 Release run, slice, strip revision
======================================

The strip slice of run 021 was placed and routed from the synthesized
netlist, so its scan order and some repaired cones differed from the base
slice. Against the base layout it failed the new ``[frozen]`` table
(``keep = ["logic", "pins"]``) with 6,818 changes, nearly every register
input among them. The strip revision now starts from the base slice's final
netlist, keeps its scan chains and repairs with ``SKIP_PIN_SWAP``, which also
rebuilds no cone of logic. Built so, the slice read +28.0 ps setup and
+10.3 ps fast hold after global route and passed ``--only frozen``.

The release clone of run 022 built it. Since its figures had moved, a run
with ``--record --only placement,routing,power,slack,constrained,exceptions``
wrote them first, and the whole run with ``--release`` followed on seven
cores (about 80 minutes, beside the base slice's run and the tops' record
runs).

::

   PASS  frozen       2 of 2 items passed, 360 s
   PASS  slack        36 of 36 items passed, 385 s
   PASS  gatesim      20 of 20 items passed, 4432 s
   PASS  drc          3 of 3 items passed, 4447 s
           note: the deck ran on 54 of the die's 270 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 4602 s
   PASS  ir           2 of 2 items passed, 4913 s
   PASS  faults       1 of 1 items passed, 8 s
           moved_slice_pin: the command exited with 2 and printed 'FAIL pin tx_valid moved by (+0.192, +0.000) um'
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS scb_slice_strip: 31 passed; not applicable: antenna, rebuilt, levels

.. list-table::
   :header-rows: 1

   * - figure
     - run 021, own netlist
     - run 023, base netlist
   * - setup slack, SS / hold slack, FF
     - +59.0 ps / +4.2 ps
     - +51.4 ps / +7.8 ps
   * - static IR drop, VDD / VSS (limit 1%)
     - 0.45% / 0.33%
     - 0.484% / 0.350%
   * - power, workload, TT
     - 30.6 mW
     - 30.47 mW
   * - cell area
     - 7,247.4 um2
     - 7,090.3 um2
   * - utilization, own check
     - 56.27%
     - 55.66%
   * - ``[frozen]`` against the base layout
     - not judged
     - logic and pins, 0 changes
   * - mutants caught, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
   * - DRC windows checked
     - 54 of 270
     - 54 of 270

The utilization of 55.66% lies within the own check's band of 54.0% to
56.5% around the 56% target, and the die's 25,539.1 um2 meets the strip
goal of 25,539.2 um2.

Worst paths
-----------

Setup, ``func`` at SS, +51.4 ps: ``u_merge/read_state[33]`` to
``u_merge/a_is_end[9]``, the merge's range compare, limited by the logic
depth of the compare and the clock-to-output of an ``SDFHx2`` on a gated
branch (90 ps).

Hold, ``func`` at FF, +7.8 ps: ``u_merge/merged_state[409]`` to
``u_loss/loss_state[409]``, a direct flop-to-flop path between branches
behind two clock gates, whose capture clock is 15 ps later. The skew between
gated branches limits it, as in the base slice.
