030 Release run, top, base revision
===================================

The base top of the release set 028 to 031, built by ``make signoff
SIGNOFF_FLAGS=--release`` in the fresh clone of 105cad2 on the base slice's
views; its DEF has the sha256 908b300b76f7b534..., the same as run 024's.
Once the slices' runs had passed, the target ran this sign-off on seven
cores beside the strip top's (031): 109 minutes, from 14:20 to 16:08, about
the last hour of it in ``drc``. This is the first whole run of the base top
to end: runs 024 and the one after 026 were stopped in ``drc``.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 720 s
   PASS  rtl          6 of 6 items passed, 728 s
   PASS  grid         7 of 7 items passed, 837 s
   PASS  lvs          7 of 7 items passed, 1129 s
   PASS  bench        14 of 14 items passed, 1245 s
   PASS  coverage     3 of 3 items passed, 1772 s
   PASS  macros       7 of 7 items passed, 1773 s
   PASS  electrical   13 of 13 items passed, 1854 s
   PASS  slack        36 of 36 items passed, 1856 s
   PASS  clocks       16 of 16 items passed, 2353 s
   PASS  sdc          21 of 21 items passed, 2354 s
   PASS  routing      6 of 6 items passed, 2381 s
   PASS  gatesim      20 of 20 items passed, 2402 s
   PASS  power        4 of 4 items passed, 2520 s
   PASS  ir           2 of 2 items passed, 2920 s
   PASS  mutants      2 of 2 items passed, 3525 s
   PASS  drc          3 of 3 items passed, 6512 s
           note: the deck ran on 586 of the die's 2928 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS scb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``levels`` read the base slice's run 028 (``report.json says PASS``), and
counted 318,637 cells over both levels.

.. list-table::
   :header-rows: 1

   * - figure
     - run 030
   * - setup slack, SS / hold slack, FF *
     - +106.5 ps / +13.0 ps
   * - static IR drop, VDD / VSS (limit 2%) *
     - 1.219% / 1.140%, both at ``u_slice0``
   * - power, workload, TT, slices included *
     - 252.4 mW (243.9 mW of it in the slices)
   * - die area (goal at most 289,877.3 um2)
     - 289,877 um2 (1,211.76 x 239.22 um)
   * - line and branch coverage, top bench
     - 938 of 946 (99.2%), 336 of 341 (98.5%)
   * - mutants caught, all / control
     - 30 of 30 / 20 of 20
   * - DRC windows checked (default draw) and markers beyond the stock rules
     - 586 of 2,928, none (386,339 markers of stock rules not judged)

Figures marked * are estimates: the slices are timed with their Liberty
views and count in the power and IR analysis with the power of their own
run, and the SRAMs inside them have a typical-only view. Every recorded
figure equals runs 024's, and the ``record`` check compared all 18.

Worst paths
-----------

Read from the sign-off's ``timing/func/SS/setup.rpt`` and
``timing/func/FF/hold.rpt``:

Setup, ``func`` at SS, +106.5 ps: ``tx_valid`` to
``u_ack_in/head_ahead[0]``. The input budget of 0.625 ns counts from the
port's reference register, whose clock arrives at 0.537 ns; the admission
logic (``u_tx_in``, a full adder in ``u_admit``, four AND-OR gates in
``u_ack_in``) and two hold buffers follow, and the capture clock arrives
0.465 ns into the next cycle. The port budget and the admission logic limit
it.

Hold, ``func`` at FF, +13.0 ps: ``u_pipe_merge/g_fifo[0].g_entry[1].entry[38]``
``QN`` to ``g_fifo[2].g_entry[3].entry[14]`` ``SI``, a direct scan link
between two flops behind different clock gates. The capture clock arrives
44 ps after the launch clock, 34.6 ps of which the common path's pessimism
removal gives back; the skew between gated branches limits it.
