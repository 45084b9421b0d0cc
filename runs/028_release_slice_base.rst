028 Release run, slice, base revision
=====================================

The tops' runs of the set 026 to 029 were stopped in ``drc`` when the
machine was shut down, and the machine was replaced with an empty build
cache, so the release was run once more as one set, runs 028 to 031, by
``make signoff SIGNOFF_FLAGS=--release`` as one command, in one fresh clone
of 105cad2 with ``build/`` a link to a new, empty folder. Commits after
5e86f90 change no input of any layout, and every layout came out byte for
byte as before: the DEF sha256 of the base slice is 6f6c9656bc6e2c29...,
the same as runs 018, 022 and 026. The target built all four layouts in 12
minutes (13:15 to 13:27) and then ran this sign-off on seven cores, beside
the strip slice's run (029) and, from 13:41, two DRC runs with other seeds
(run 032). It took 49 minutes.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          7 of 7 items passed, 258 s
   PASS  equiv        6 of 6 items passed, 828 s
   PASS  coverage     3 of 3 items passed, 1210 s
   PASS  slack        36 of 36 items passed, 1737 s
   PASS  power        3 of 3 items passed, 2386 s
   PASS  bench        13 of 13 items passed, 2418 s
   PASS  ir           2 of 2 items passed, 2588 s
   PASS  gatesim      20 of 20 items passed, 2827 s
   PASS  drc          3 of 3 items passed, 2913 s
           note: the deck ran on 57 of the die's 285 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2959 s
           note: survivor 4 (all): rtl/scb_sram_256x128.sv:10: g_range[0].u_range_ram.enable stuck at 1 ...
           note: survivor 106 (control): rtl/slice_nextseg.sv:198: '!next_info.is_dbg' stuck at 1 ...
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS scb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - run 028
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
the specification gives. Every figure equals runs 022's and 026's, and the
``record`` check compared all 17 recorded figures.

Worst paths
-----------

The same as in run 026, read from the sign-off's ``timing/func/SS/setup.rpt``
and ``timing/func/FF/hold.rpt``:

Setup, ``func`` at SS, +39.1 ps: ``u_merge/merged_state[320]`` to
``u_loss/loss[138]``. The loss count is a ripple of about twenty full adders
and majority gates (``FAx1``, ``MAJx2``), 1.12 ns of the 1.25 ns cycle after
a 0.23 ns clock insertion. The adder chain limits it.

Hold, ``func`` at FF, +8.3 ps: ``u_out/g_pipe_entry[0].data[5]`` to
``u_merge/a_una_new[8]``, a direct path between two gated branches of the
tree. The capture flop's clock arrives 19 ps after the launch flop's, behind
another clock gate, and that skew limits it. In ``shift`` the worst hold
path is the same; the worst setup path there, +14.66 ns, is ``ack_valid`` to
the ACK port's clock gate.
