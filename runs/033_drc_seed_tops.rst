033 DRC with one more seed on each top layout
=============================================

After ``make signoff`` had ended (runs 028 to 031), each top's final
layout in the same release clone of 105cad2 was checked on one more draw of
windows:

::

   signoff run signoff/CONFIG.toml --only drc --seed 1 -j 7 --out build/seeds/CONFIG_s1

The two runs went side by side, on seven cores each.

.. list-table::
   :header-rows: 1

   * - configuration
     - seed
     - verdict of ``drc``
     - windows
     - markers of stock rules, not judged
     - time
   * - ``scb_top``
     - 1
     - PASS, 3 of 3 items; no marker beyond the stock rules
     - 586 of 2,928
     - 395,475 in 15 rules
     - 84 min
   * - ``scb_top_strip``
     - 1
     - PASS, 3 of 3 items; no marker beyond the stock rules
     - 562 of 2,806
     - 367,092 in 15 rules
     - 80 min

Each run's verdict line was ``SIGNOFF PARTIAL``, with ``drc`` its one check.
The first window's GDS differs (md5) from the default draw's in both, so
each seed checked another set of windows; how many windows the two draws
share was not counted. Each top layout has therefore passed two draws, the
default one of its whole run and seed 1. A second seed was not run on the
tops: at about 80 minutes a run, it did not fit in the time left for the
release.

Seed 2 was run on both top layouts in a later session (run 035): both
passed.
