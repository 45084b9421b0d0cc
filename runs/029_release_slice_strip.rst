029 Release run, slice, strip revision
======================================

The strip slice of the release set 028 to 031, built by the same ``make
signoff SIGNOFF_FLAGS=--release`` in the fresh clone of 105cad2, from the
base slice's final netlist; its DEF has the sha256 54ae0a78d0efef3a..., the
same as run 027's. The sign-off ran on seven cores beside run 028 and took
52 minutes.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       2 of 2 items passed, 263 s
   PASS  slack        36 of 36 items passed, 302 s
   PASS  equiv        6 of 6 items passed, 322 s
   PASS  lvs          7 of 7 items passed, 369 s
   PASS  bench        13 of 13 items passed, 2242 s
   PASS  coverage     3 of 3 items passed, 2534 s
   PASS  gatesim      20 of 20 items passed, 2828 s
   PASS  drc          3 of 3 items passed, 2865 s
           note: the deck ran on 54 of the die's 270 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2934 s
           note: survivor 4 (all): rtl/scb_sram_256x128.sv:10: g_range[0].u_range_ram.enable stuck at 1 ...
           note: survivor 106 (control): rtl/slice_nextseg.sv:198: '!next_info.is_dbg' stuck at 1 ...
   PASS  power        3 of 3 items passed, 3000 s
   PASS  ir           2 of 2 items passed, 3107 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 4 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS scb_slice_strip: 31 passed; not applicable: antenna, rebuilt, levels

.. list-table::
   :header-rows: 1

   * - figure
     - run 029
   * - setup slack, SS / hold slack, FF *
     - +51.4 ps / +7.8 ps
   * - static IR drop, VDD / VSS (limit 1%) *
     - 0.484% at ``clkbuf_sram_2`` / 0.350% at ``clkbuf_sram_5``
   * - power, workload, TT *
     - 30.47 mW
   * - die area (goals at most 27,522.4 and 25,539.2 um2)
     - 25,539 um2
   * - ``frozen`` against the base slice: logic and pin changes
     - 0 and 0 (5,503 cells added, 4,759 removed, 6,051 resized by the
       strip's own repair)
   * - fault ``moved_slice_pin``
     - caught: the pin comparison exited with 2 and printed
       ``FAIL pin tx_valid moved by (+0.192, +0.000) um``
   * - line and branch coverage of the slice's modules
     - 594 of 594, 195 of 195
   * - mutants caught, all / control
     - 29 of 30 / 19 of 20
   * - DRC windows checked (default draw)
     - 54 of 270

Figures marked * are estimates, for the reasons given in run 028. Every
figure equals runs 023's and 027's.

Worst paths
-----------

The same as in run 027, read from the sign-off's timing reports:

Setup, ``func`` at SS, +51.4 ps: ``u_merge/read_state[33]`` to
``u_merge/a_is_end[9]``, the merge's range compare, limited by the logic
depth of the compare and the clock-to-output of an ``SDFHx2`` on a gated
branch (90 ps).

Hold, ``func`` at FF, +7.8 ps: ``u_merge/merged_state[409]`` to
``u_loss/loss_state[409]``, a direct flop-to-flop path between branches
behind two clock gates, whose capture clock is 15 ps later. The skew between
gated branches limits it, as in the base slice.
