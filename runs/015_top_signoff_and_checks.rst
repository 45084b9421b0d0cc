015 Top whole sign-off, flat timing and own checks on the routed layouts
========================================================================

The routed top of run 012 was signed off in one whole run with ``--record``,
after the slice's run 014. It had passed 26 checks when the session ended it
during DRC, which the deck runs on a fifth of the die's 2,783 windows of
10 um, about 80 minutes at five windows a minute. DRC, ``levels``, ``goals``
and ``record`` were therefore not judged. ``levels`` would fail, because the
slice's last whole run (run 014) failed on its stale pending row.

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing 
   PASS  lock         2 of 2 items passed,
   N/A   antenna      the kit has no antenna
   PASS  size         2 of 2 items passed,
   PASS  structure    7 of 7 items passed,
   PASS  design       14 of 14 items passed,
   PASS  crossings    9 of 9 items passed,
   PASS  placement    4 of 4 items passed,
   PASS  parasitics   3 of 3 items passed,
   PASS  electrical   13 of 13 items passed,
   PASS  slack        36 of 36 items passed,
   PASS  corners      11 of 11 items passed,
   PASS  equiv        6 of 6 items passed,
   PASS  constrained  19 of 19 items passed,
   PASS  clocks       16 of 16 items passed,
   PASS  exceptions   3 of 3 items passed,
   PASS  sdc          21 of 21 items passed,
   PASS  rtl          6 of 6 items passed,
   PASS  bench        14 of 14 items passed,
   PASS  grid         7 of 7 items passed,
   PASS  macros       7 of 7 items passed,
   PASS  coverage     3 of 3 items passed,
   PASS  power        4 of 4 items passed,
   PASS  gatesim      20 of 20 items passed,
   PASS  routing      6 of 6 items passed,
   PASS  lvs          7 of 7 items passed,
   PASS  ir           2 of 2 items passed,
   PASS  mutants      2 of 2 items passed,

All twenty gate-level runs pass at the top, with the slices as RTL around
the top's netlist, and the mutant check catches its draw.

The own checks ran on the final layouts of both levels (``make checks`` with
``CHECK_SLICE_STAGE=final CHECK_TOP_STAGE=final``). Flat timing reads both
final netlists, the top's SPEF and the slice's SPEF for each of the eight
copies, with propagated clocks.

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - limit
     - result
   * - flat setup, func, SS
     - +42.9 ps (inside ``u_slice4``, merge stage A)
     - 0
     - pass
   * - flat hold, func, FF
     - +5.1 ps (inside ``u_slice4``, scan input of the read register)
     - 0
     - pass
   * - flat setup and hold, shift, SS
     - +14,310.6 ps, +12.6 ps
     - 0
     - pass
   * - slice clock skew, port spread
     - 20.5 ps, 7.7 ps
     - 62.5 ps
     - pass
   * - top clock skew, port spread
     - 34.7 ps, 12.9 ps
     - 62.5 ps
     - pass
   * - SLVT share, slice and top
     - 6.32%, 7.38%
     - 32%
     - pass
   * - channel between slices
     - 1.296 um
     - 12 um
     - pass
   * - slice utilization
     - 54.67%
     - 50.0 to 52.5%
     - fail

The slice misses its utilization, because about 8,600 hold buffers outgrew
the outline's 10% allowance. The specification proposes the outlines that
52% and 56% give from the frozen netlist. The scan shift and reset checks
were not repeated on the final netlists.
