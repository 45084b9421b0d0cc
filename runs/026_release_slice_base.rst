026 Release run, slice, base revision
=====================================

Run 022 was the first release run of this slice; the tops' runs that went
with it were stopped in ``drc`` when the machine was shut down, so the
release was run again as one set: runs 026 and 027 and the two tops, all
on layouts built at 5e86f90 in one fresh clone with ``build/`` a link to a
new, empty folder. The two top runs were stopped in ``drc`` in the same way
and have no record; the release was run once more as runs 028 to 031
(run 028).
``make REVISION=base views-slice`` built the slice in 3 minutes on four
threads; its DEF has the sha256 6f6c9656bc6e2c29..., the same as runs 018
and 022. ``make REVISION=base SIGNOFF_FLAGS=--release SIGNOFF_CORES=6
signoff-run-slice`` ran the whole sign-off in 78 minutes, beside the strip
slice's run (027) and a DRC run with another seed.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 260 s
   PASS  lvs          7 of 7 items passed, 316 s
   PASS  slack        36 of 36 items passed, 445 s
   PASS  coverage     3 of 3 items passed, 3086 s
   PASS  bench        13 of 13 items passed, 3366 s
   PASS  ir           2 of 2 items passed, 3701 s
   PASS  gatesim      20 of 20 items passed, 4308 s
   PASS  drc          3 of 3 items passed, 4578 s
           note: the deck ran on 57 of the die's 285 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 4692 s
           note: survivor 4 (all): rtl/scb_sram_256x128.sv:10: g_range[0].u_range_ram.enable stuck at 1 ...
           note: survivor 106 (control): rtl/slice_nextseg.sv:198: '!next_info.is_dbg' stuck at 1 ...
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS scb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - run 026
   * - setup slack, SS / hold slack, FF *
     - +39.1 ps / +8.3 ps
   * - static IR drop, VDD / VSS (limit 1%) *
     - 0.495% at ``clkbuf_sram_2`` / 0.370% at ``clkbuf_sram_5``
   * - power, workload, TT *
     - 30.49 mW
   * - die area (goal at most 27,522.4 um2)
     - 27,522 um2
   * - line and branch coverage of the slice's modules
     - 594 of 594, 195 of 195
   * - mutants caught, all / control
     - 29 of 30 / 19 of 20
   * - DRC windows checked (default draw)
     - 57 of 285

Figures marked * are estimates: paths through the SRAMs are timed with
their typical-only view under a derate, and the SRAM power is the 3 mW that
the specification gives. Every figure equals run 022's, and the ``record``
check compared all 17 recorded figures.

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
