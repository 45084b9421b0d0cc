045 to 048 Every configuration signed off from one command
==========================================================

The whole run of the strip top on the layout of 8824716 (40 ps of hold
margin) was started on the machine of runs 041 to 044 and was lost with
that machine before it ended. The release check was then run again, as one
command, on a new machine: ``make signoff SIGNOFF_FLAGS=--record`` in a
fresh clone of ba0babc, with ``build/`` a link to a new, empty folder. It
built every layout of both revisions from the sources, ran the slices'
sign-off side by side (045 base, 046 strip, seven cores each), then the
tops' (047 base, 048 strip), then the own checks, the pin comparison, the
stacked IR drop and the hand-off views. It ended with exit status 0 after
248 minutes: layouts 15, slices 66, tops 159, the rest 8. The same steps
took 130 minutes for runs 041 to 043 on the machine before.

The base top's final DEF is byte for byte that of run 043 (sha256 begins
1fba1a0ff137), and the slices' and the base top's figures are those of
runs 041 to 043, to the last digit that ``runs/signoff.csv`` keeps. The
strip top's final DEF begins 08cf34e514c4.

Verdicts
--------

::

   run 045, scb_slice
   PASS  drc          3 of 3 items passed, 3884 s
   PASS  mutants      2 of 2 items passed, 3939 s
   SIGNOFF PASS scb_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   run 046, scb_slice_strip
   SIGNOFF PASS scb_slice_strip: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

   run 047, scb_top
   PASS  mutants      2 of 2 items passed, 4543 s
   PASS  drc          3 of 3 items passed, 9504 s
   SIGNOFF PASS scb_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

   run 048, scb_top_strip
   PASS  electrical   13 of 13 items passed, 231 s
   PASS  frozen       2 of 2 items passed, 312 s
   PASS  drc          3 of 3 items passed, 9333 s
           note: the deck ran on 562 of the die's 2806 windows; --seed draws others
   SIGNOFF PASS scb_top_strip: 30 passed; not applicable: lock, antenna, rebuilt, record

``lock`` was not applicable in the clone, which has no copy of the
specification's lock beside it; ``signoff lock`` passes in the working copy
that holds one. ``record`` is not applicable when ``--record`` writes the
figures.

.. list-table::
   :header-rows: 1

   * - figure
     - 045 slice
     - 046 strip slice
     - 047 top
     - 048 strip top
   * - setup SS / hold FF *
     - +40.7 / +8.3 ps
     - +83.2 / +8.3 ps
     - +140.9 / +11.8 ps
     - +126.1 / +3.2 ps
   * - static IR drop, VDD / VSS *
     - 0.489 / 0.365%
     - 0.434 / 0.311%
     - 1.217 / 1.138%
     - 1.226 / 1.170%
   * - power, workload, TT *
     - 30.41 mW
     - 30.48 mW
     - 251.6 mW
     - 252.2 mW
   * - coverage, lines / branches
     - 100 / 100%
     - 100 / 100%
     - 99.2 / 98.6%
     - 99.2 / 98.6%
   * - mutants, all / control
     - 29 / 30, 19 / 20
     - 29 / 30, 19 / 20
     - 30 / 30, 20 / 20
     - 30 / 30, 20 / 20
   * - DRC windows, markers beyond the stock rules
     - 57 of 285, none
     - 54 of 270, none
     - 586 of 2,928, none
     - 562 of 2,806, none
   * - standard cell area
     - 7,215.0 um2
     - 7,170.0 um2
     - 4,949.2 um2
     - 6,090.1 um2

The strip top's worst paths in run 048: setup at SS from
``u_rtx_merge/fill[3][2]`` to ``u_rtx_merge/result_word[32]``; hold at FF
+3.2 ps from ``scan_in[14]`` into ``u_slice7/scan_in[0]``, a scan input that
runs straight into a slice; no port meets logic without a buffer. Against
run 044 (30 ps of hold margin, ``tx_valid`` unbuffered) the strip top's
standard cell area rose from 5,733.5 to 6,090.1 um2. Its final DEF holds
46,815 standard cells, 18,073 of them hold buffers (instances named
``hold*``), against 34,745 and 6,481 in the base top, which repairs hold
with 15 ps of margin. The top's mutants
came to 30 of 30 and 20 of 20 in both revisions, with the sixteen-request
case of 03c8a4d in the bench.

Own checks
----------

The steps after the runs (``make checks`` in both revisions, ``make
check-pins``, ``make check-ir-stack``, ``make handoff`` and ``make
check-handoff``) printed 212 check lines, none failed.

- Strip top: SLVT 8.39% of 46,815 cells; ``clk`` insertion 461.0 to
  488.8 ps, skew 27.9 ps, mean at the port registers 480.4 ps, at the slice
  clock pins 312.3 to 326.3 ps; ``mgmt_clk`` 52.6 to 53.8 ps; flat ``func``
  +73.1 ps setup (SS) and +8.7 ps hold (FF), ``shift`` +14,353.7 and
  +8.7 ps.
- Base top and both slices: as in record 041.
- Scan chains in both tops: 3,623 to 3,638 flops through the slices,
  3,404 in chain 16 and 76 in chain 17.
- Stacked drop, worst slice ``u_slice0``: 1.706 / 1.503% in base,
  1.661 / 1.452% in strip (limit 3%).
- Pin comparison: 536 slice pins and 608 top pins, none moved, 8 of 8
  slices placed alike from the south edge.

Global route, after the runs (``make grt-edges-top`` in each revision, one
at a time): the stored route ends with no gcell edge over the adjusted
capacity in base and one in strip (at x 985.5, y 49.6 um), and a route from
scratch gives three in each.

What was not run
----------------

- No ``--release`` run: these runs wrote the figures. The strip top's
  figures moved from those of run 044 by more than 2% (cell area), so a
  release run compares with the figures written here.
- No DRC draw beyond that of each whole run.
