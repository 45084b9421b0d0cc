035 DRC with a third seed on each top layout
============================================

On the final top layouts of the release set (runs 030 and 031, the same
files in the same release clone of 105cad2 as runs 033), each top was
checked on one more draw of windows:

::

   signoff run signoff/CONFIG.toml --only drc --seed 2 -j 6 --out build/seeds/CONFIG_s2

The two runs went side by side, on six cores each.

.. list-table::
   :header-rows: 1

   * - configuration
     - seed
     - verdict of ``drc``
     - windows
     - markers of stock rules, not judged
     - time
   * - ``scb_top``
     - 2
     - PASS, 3 of 3 items; no marker beyond the stock rules
     - 586 of 2,928
     - 386,481 in 15 rules
     - 91 min
   * - ``scb_top_strip``
     - 2
     - PASS, 3 of 3 items; no marker beyond the stock rules
     - 562 of 2,806
     - 357,884 in 15 rules
     - 88 min

Each run's verdict line was ``SIGNOFF PARTIAL``, with ``drc`` its one check.
The first window's GDS differs (md5) from those of the default draw and of
seed 1 in both, so seed 2 checked another set of windows again; how many
windows the three draws share was not counted. Each top layout has
therefore passed three draws: the default one of its whole run (030, 031),
seed 1 (033) and seed 2 (this run), as each slice layout has (028, 029,
032).
