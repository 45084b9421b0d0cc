031 Release run, top, strip revision
====================================

The strip top of the release set 028 to 031, built by the same ``make
signoff SIGNOFF_FLAGS=--release`` in the fresh clone of 105cad2, from the
base top's final netlist, on the strip slice's views; its DEF has the sha256
d296d2f209758132..., the same as in the stopped run that followed 026. Its
sign-off ran on seven cores beside run 030: 105 minutes, about the last hour
of it in ``drc``. This is the first whole run of the strip top to end.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 253 s
   PASS  frozen       2 of 2 items passed, 260 s
   PASS  slack        36 of 36 items passed, 294 s
   PASS  grid         7 of 7 items passed, 374 s
   PASS  crossings    9 of 9 items passed, 759 s
   PASS  clocks       16 of 16 items passed, 1015 s
   PASS  sdc          21 of 21 items passed, 1016 s
   PASS  lvs          7 of 7 items passed, 1126 s
   PASS  macros       7 of 7 items passed, 1253 s
   PASS  rtl          6 of 6 items passed, 1760 s
   PASS  power        4 of 4 items passed, 1802 s
   PASS  coverage     3 of 3 items passed, 1836 s
   PASS  bench        14 of 14 items passed, 2156 s
   PASS  ir           2 of 2 items passed, 2262 s
   PASS  gatesim      20 of 20 items passed, 2384 s
   PASS  routing      6 of 6 items passed, 2698 s
   PASS  mutants      2 of 2 items passed, 3535 s
   PASS  drc          3 of 3 items passed, 6288 s
           note: the deck ran on 562 of the die's 2806 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       1 of 1 items passed, 6 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS scb_top_strip: 32 passed; not applicable: antenna, rebuilt

``levels`` read the strip slice's run 029.

.. list-table::
   :header-rows: 1

   * - figure
     - run 031
   * - setup slack, SS / hold slack, FF *
     - +135.5 ps / +6.9 ps
   * - static IR drop, VDD / VSS (limit 2%) *
     - 1.225% / 1.139%, both at ``u_slice0``
   * - power, workload, TT, slices included *
     - 252.3 mW (243.7 mW of it in the slices)
   * - die area (goals at most 289,877.3 and 273,845.7 um2)
     - 273,846 um2 (1,211.76 x 225.99 um)
   * - ``frozen`` against the base top: logic and pin changes
     - 0 and 0 (23,072 cells added, 14,869 removed, 4,411 resized by the
       strip's own placement and repair)
   * - fault ``moved_top_pin``
     - caught: the pin comparison exited with 2 and printed
       ``FAIL pin ack_ready moved by (+0.192, +0.000) um``
   * - line and branch coverage, top bench
     - 938 of 946 (99.2%), 336 of 341 (98.5%)
   * - mutants caught, all / control
     - 30 of 30 / 20 of 20
   * - DRC windows checked (default draw) and markers beyond the stock rules
     - 562 of 2,806, none (358,814 markers of stock rules not judged)

Figures marked * are estimates, for the reasons given in run 030. Every
recorded figure equals run 025's, and the ``record`` check compared all 18.

Worst paths
-----------

Setup, ``func`` at SS, +135.5 ps: ``tx_valid`` to the enable of
``u_tx_in/u_head_gate/u_icg``. The input budget of 0.625 ns counts from the
port's reference register (clock at 0.512 ns), two gates of ``u_tx_in``
follow, and the clock gate, early in the tree (0.313 ns), asks 78.5 ps of
setup. The port budget and the gate's early clock limit it.

Hold, ``func`` at FF, +6.9 ps: ``scan_in[10]`` to ``u_slice5``'s
``scan_in[0]``. The input budget counts from the reference register's clock
at 276.1 ps, two buffers give 38.9 ps of data path, and the slice's view
asks 72.5 ps of hold after its clock pin, which the slices' clock spine
reaches at 227.6 ps. The slices' clock latency limits it: the flow, whose
final report read this kind of path about 15 ps better (hand-off notes, Open
items), repaired hold with 30 ps kept over the limit for that reason.
