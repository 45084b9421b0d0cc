021 Slice sign-off, strip revision
==================================

The strip slice of run 017 was rebuilt by the flow from the same settings in
its own folder before this run (its DEF was not compared with run 017's), and
signed off in one whole run with ``--record`` and ten cores, in
50 minutes, while CI ran on another clone.

::

   PASS  slack        36 of 36 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS scb_slice_strip: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``base`` (run 018)
     - ``strip`` (run 021)
   * - core (um)
     - 149.904 x 183.600
     - 149.904 x 170.370
   * - utilization, own check
     - 51.55%
     - 56.27%
   * - setup slack, SS (ps)
     - +39.1
     - +59.0
   * - hold slack, FF (ps)
     - +8.3
     - +4.2
   * - static IR drop, VDD / VSS
     - 0.50% / 0.37%
     - 0.45% / 0.33%
   * - power, workload, TT (mW)
     - 30.5
     - 30.6
   * - mutants caught, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20

The strip top has not had a whole run. Its ``levels`` check will read this
run.
