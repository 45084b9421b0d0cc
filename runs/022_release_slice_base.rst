022 Release run, slice, base revision
=====================================

A fresh clone of 2cc6341, with ``build/`` a link to a new, empty folder,
built both slices with ``make REVISION=strip views-slice`` and
``make views-slice`` (9 minutes). The base slice's DEF came out byte for byte
that of run 018 (sha256 6f6c9656...), since no input of the slice changed.
``make REVISION=base SIGNOFF_FLAGS=--release signoff-run-slice`` then ran
the whole sign-off on seven cores in 73 minutes, side by side with the strip
slice's runs. A first start without the specification's lock beside the
clone read ``lock`` as N/A and was stopped; this run compared the lock.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 567 s
   PASS  gatesim      20 of 20 items passed, 4210 s
   PASS  drc          3 of 3 items passed, 4290 s
           note: the deck ran on 57 of the die's 285 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 4383 s
           note: survivor 4 (all): rtl/scb_sram_256x128.sv:10: g_range[0].u_range_ram.enable stuck at 1 ...
           note: survivor 106 (control): rtl/slice_nextseg.sv:198: '!next_info.is_dbg' stuck at 1 ...
   PASS  ir           2 of 2 items passed, 4385 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS scb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - run 022
   * - setup slack, SS / hold slack, FF
     - +39.1 ps / +8.3 ps
   * - static IR drop, VDD / VSS (limit 1%)
     - 0.495% / 0.370%
   * - power, workload, TT
     - 30.49 mW
   * - die area (goal at most 27,522.4 um2)
     - 27,522.4 um2
   * - mutants caught, all / control
     - 29 of 30 / 19 of 20
   * - DRC windows checked
     - 57 of 285

Every figure equals run 018's, and the ``record`` check compared all 17
recorded figures.

Worst paths
-----------

Setup, ``func`` at SS, +39.1 ps: ``u_merge/merged_state[320]`` to
``u_loss/loss[138]``. The loss count is a ripple of about twenty full adders
and majority gates (``FAx1``, ``MAJx2``), 1.12 ns of the 1.25 ns cycle after
a 0.23 ns clock insertion. The adder chain limits it.

Hold, ``func`` at FF, +8.3 ps: ``u_out/g_pipe_entry[0].data[5]`` to
``u_merge/a_una_new[8]``, a direct path between two gated branches of the
tree. The capture flop's clock arrives 19 ps after the launch flop's, behind
another clock gate, and that skew limits it.

The timing of paths through the SRAMs rests on their typical-only view with
a 10% derate, and the SRAM power on the 3 mW that the specification gives, so
those figures are estimates.
