017 Strip revision, first build
===============================

The strip revision was built from the same frozen netlists as run 016 with
``make REVISION=strip``. Its only setting of its own is the slice's 56%
target (``flow/scb_slice/strip.mk``). The outline script gives 631 rows,
49 fewer than ``base``, so the slice's north edge comes down by 13.23 um. The
SRAM row moves down with it to y = 86.352 um, and every pin keeps its place on
the south edge. The top's north edge comes down by the same amount, and its
pins, slice positions and feed points are those of ``base``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``base`` (run 016)
     - ``strip``
   * - slice core (um)
     - 149.904 x 183.600
     - 149.904 x 170.370
   * - slice cells, routed
     - 50,859
     - 53,447
   * - slice utilization, routed
     - 51.55%
     - 56.27%
   * - slice setup, SS, placed / routed (ps)
     - +73.0 / +30.4
     - +62.1 / +48.8
   * - slice global route overflow, total
     - 37
     - 68
   * - slice router violations
     - 0
     - 0
   * - top die (um)
     - 1,211.76 x 239.22
     - 1,211.76 x 225.99
   * - top setup, SS, global route / routed (ps)
     - +20.0 / +89.9
     - +33.0 / +75.8
   * - top global route overflow, total
     - 1
     - 3
   * - top router violations
     - 0
     - 0

The denser slice took about 2,600 more cells, most of them hold buffers, and
its global route ended with more gcell edges over, which the router cleared.

Own checks on the final layouts
-------------------------------

``make REVISION=strip checks CHECK_SLICE_STAGE=final CHECK_TOP_STAGE=final``,
in three and a half minutes. Every check passed.

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - scan shift, 2 slice chains and 18 top chains
     - every bit compared equal
   * - reset, RTL and final netlists
     - six control outputs known from the third edge
   * - slice utilization
     - 56.27% (54.0 to 56.5% allowed)
   * - channel between slices
     - 1.296 um
   * - SLVT share, slice and top
     - 7.98%, 4.91%
   * - clock skew and port spread, slice
     - 19.8 ps, 12.9 ps
   * - clock skew and port spread, top
     - 32.8 ps, 13.9 ps
   * - flat setup and hold, func
     - +48.8 ps SS, +8.5 ps FF
   * - flat setup and hold, shift
     - +14,380 ps, +8.5 ps

Sign-off groups
---------------

The groups that judge a new layout were run with ``--only`` on both levels
(12 and 16 minutes, four cores each). Every item passed.

::

   scb_slice_strip: placement, lvs, electrical, slack, corners, routing
   figures: setup_slack_ns=0.058951 hold_slack_ns=0.004245 cell_area_um2=7247.4
   scb_top_strip: placement, electrical, slack, corners, routing
   figures: setup_slack_ns=0.080745 hold_slack_ns=0.008106 cell_area_um2=5213.2

No whole sign-off run has been made on this revision yet, so its bench,
gate-level runs, equivalence, DRC, IR drop, power and levels are not judged.
