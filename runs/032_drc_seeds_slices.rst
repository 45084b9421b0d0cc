032 DRC with two more seeds on each slice layout
================================================

The sign-off's ``drc`` check runs the deck on a draw of a fifth of the die's
10 um windows (57 of 285 on the base slice, 54 of 270 on the strip slice),
favouring windows that hold more signal wire; ``--seed`` draws others. On
the final slice layouts of the release set (runs 028 and 029, the same files
in the same release clone of 105cad2), four runs of

::

   signoff run signoff/CONFIG.toml --only drc --seed N -j 2 --out build/seeds/CONFIG_sN

ran beside the slices' whole runs, at a lower priority, two at a time.

.. list-table::
   :header-rows: 1

   * - configuration
     - seed
     - verdict of ``drc``
     - windows
     - markers of stock rules, not judged
     - time
   * - ``scb_slice``
     - 1
     - PASS, 3 of 3 items
     - 57 of 285
     - 31,818 in 11 rules
     - 30 min
   * - ``scb_slice``
     - 2
     - PASS, 3 of 3 items
     - 57 of 285
     - 31,189 in 11 rules
     - 28 min
   * - ``scb_slice_strip``
     - 1
     - PASS, 3 of 3 items
     - 54 of 270
     - 28,589 in 12 rules
     - 29 min
   * - ``scb_slice_strip``
     - 2
     - PASS, 3 of 3 items
     - 54 of 270
     - 28,833 in 12 rules
     - 27 min

Each run's verdict line was ``SIGNOFF PARTIAL`` (``--only`` leaves the other
checks out), with ``drc`` its one check. The first window's GDS differs
(md5) between the default draw and each seed, so each seed checked another
set of windows; how many windows the three draws share was not counted.
Together with the default draw of runs 028 and 029, each slice layout passed
three draws. The tops' layouts have 2,928 (base) and 2,806 (strip)
windows, of which each whole run checked 586 and 562 (runs 030 and 031).
