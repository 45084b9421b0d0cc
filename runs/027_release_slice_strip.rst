027 Release run, slice, strip revision
======================================

The strip slice of the release set that began with run 026, built at 5e86f90 in
the same fresh clone by ``make REVISION=strip views-slice`` (3 minutes on
four threads) from the base slice's final netlist; its DEF has the sha256
54ae0a78d0efef3a.... ``make REVISION=strip SIGNOFF_FLAGS=--release
SIGNOFF_CORES=6 signoff-run-slice`` ran the whole sign-off in 77 minutes,
beside run 026.

::

   PASS  frozen       2 of 2 items passed, 289 s
   PASS  lvs          7 of 7 items passed, 424 s
   PASS  slack        36 of 36 items passed, 776 s
   PASS  equiv        6 of 6 items passed, 1068 s
   PASS  coverage     3 of 3 items passed, 3372 s
   PASS  bench        13 of 13 items passed, 3675 s
   PASS  gatesim      20 of 20 items passed, 3895 s
   PASS  ir           2 of 2 items passed, 4310 s
   PASS  drc          3 of 3 items passed, 4552 s
           note: the deck ran on 54 of the die's 270 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 4613 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 10 s
           moved_slice_pin: the command exited with 2 and printed 'FAIL pin tx_valid moved by (+0.192, +0.000) um'
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS scb_slice_strip: 31 passed; not applicable: antenna, rebuilt, levels

.. list-table::
   :header-rows: 1

   * - figure
     - run 027
   * - setup slack, SS / hold slack, FF *
     - +51.4 ps / +7.8 ps
   * - static IR drop, VDD / VSS (limit 1%) *
     - 0.484% at ``clkbuf_sram_2`` / 0.350% at ``clkbuf_sram_5``
   * - power, workload, TT *
     - 30.47 mW
   * - cell area
     - 7,090.3 um2
   * - die area (goals at most 27,522.4 and 25,539.2 um2)
     - 25,539 um2
   * - ``[frozen]`` against the base layout (logic, pins)
     - 0 changes, 0 changes
   * - mutants caught, all / control
     - 29 of 30 / 19 of 20
   * - DRC windows checked (default draw)
     - 54 of 270

Figures marked * are estimates, for the reasons given in run 026. Every
figure equals run 023's. The ``[frozen]`` check counts, beside the logic and
pins it keeps, 5,503 cells added, 4,759 removed, 6,051 resized and 46,103
moved against the base layout, which the table lets change with the
outline.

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
