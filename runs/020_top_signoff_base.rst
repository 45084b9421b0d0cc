020 Top sign-off, base revision
===============================

The top was rebuilt with the M9 straps of run 019 and signed off in one whole
run with ``--record`` and twelve cores, in 113 minutes. The slice's run 018
stood as its level below.

::

   PASS  slack        36 of 36 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        14 of 14 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  power        4 of 4 items passed
   ERROR ir           0 of 2 items passed
           error drop/VDD: power.sources: ['M9', 47.0, 42.0] lies on no wire of VDD
           error drop/VSS: power.sources: ['M9', 97.0, 42.0] lies on no wire of VSS
   PASS  routing      6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 586 of the die's 2928 windows; --seed draws others
   PASS  levels       1 of 1 items passed
   PASS  goals        2 of 2 items passed
   SIGNOFF FAIL scb_top (not signed off): 28 passed; failed: ir

Every check but one passed, DRC with no marker beyond the stock rules and
``levels`` on the slice's passing run. The IR check could not run, because
the feed points had been written for five M9 straps under each bump column,
and the grid builder had laid only the three at a 6 um pitch (44, 50 and
56 um for the first VDD column). ``flow/scb_top/pdn.tcl`` now asks for those
three straps and the generator puts the feed points on them. A copy of the
top flow with that script, run in a folder of its own, wrote this run's DEF
and netlist byte for byte.

With the corrected feed points, ``signoff run --only ir`` on this same layout
passed in 31 minutes:

::

   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD at the 360 points of power.sources; VSS at the 360 points of power.sources
   VDD: Worstcase IR drop: 8.77e-03 V, Percentage drop: 1.25 %
   VSS: Worstcase IR drop: 1.32e-02 V, Percentage drop: 1.89 %

The top is therefore not signed off. Its one failing check stands in the
pending list, and the next whole run of this layout is expected to pass,
which has not been shown. VSS is within 0.11% of its 2% limit.

.. list-table::
   :header-rows: 1

   * - figure
     - run 020
   * - setup slack, SS (ps)
     - +108.6
   * - hold slack, FF (ps)
     - +10.3
   * - power, workload, TT, slices included (mW)
     - 252.4
   * - static IR drop, VDD / VSS (``--only ir``)
     - 1.25% / 1.89%
   * - mutants caught, all / control
     - 30 of 30 / 20 of 20
   * - DRC markers beyond the stock rules
     - 0

The DRC window files also held markers of M5.W.5, GCUT.AUX.1, M4.W.5 and
others that the deck did not count. The M5.W.5 markers seen lie on the
window's clip line, where a router patch is cut off from the via beside it.
A diagnostic KLayout run over the whole GDS, for M5.W.5 and for M8 and M9
wider than 2 um, found none. It is not one of the project's checks and is not
kept, and it flagged a planted 24 x 38 nm M5 shape before it was used.

Own checks on the rebuilt layouts
---------------------------------

``make checks`` on the final base layouts after the M9 change, and
``make REVISION=strip checks`` on the strip layouts rebuilt the same way,
passed every check (58 lines each).

.. list-table::
   :header-rows: 1

   * - check
     - ``base``
     - ``strip``
   * - flat setup and hold, func
     - +30.4 ps SS, +7.8 ps FF
     - +48.8 ps SS, +8.5 ps FF
   * - top clock skew and port spread
     - 37.6 ps, 20.5 ps
     - 38.4 ps, 16.0 ps
   * - SLVT share, top
     - 11.15%
     - 5.59%
   * - slice utilization
     - 51.55%
     - 56.27%
