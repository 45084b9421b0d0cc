037 DRC: more draws of windows, and how much of each die the draws cover
========================================================================

The sign-off's ``drc`` check runs the deck on a draw of a fifth of the die's
windows, favouring windows that hold more signal wire, and ``--seed`` draws
others (runs 032, 033 and 035). On the final layouts of the release set (the
release clone of 105cad2, runs 028 to 031), each layout was checked on more
draws with

::

   signoff run signoff/CONFIG.toml --only drc --seed N -j J --out build/seeds/CONFIG_sN

each with its own ``--out``, at a lower priority, several side by side:
seeds 3 to 8 on each slice (``-j 2``) and seeds 3, 4 and 5 on each top
(``-j 3``, ``-j 4`` and ``-j 7``).

Verdicts
--------

Every run's ``drc`` check passed (3 of 3 items; no marker beyond the rules
that stock blocks break too), and each run's verdict line was
``SIGNOFF PARTIAL``, with ``drc`` its one check.

.. list-table::
   :header-rows: 1

   * - configuration
     - seeds of this run
     - windows a draw
     - markers of stock rules, not judged, per seed
     - time per seed
   * - ``scb_slice``
     - 3, 4, 5, 6, 7, 8
     - 57 of 285
     - 30,762; 34,220; 33,293; 32,222; 32,919; 31,657
     - 15 to 17 min
   * - ``scb_slice_strip``
     - 3, 4, 5, 6, 7, 8
     - 54 of 270
     - 27,603; 28,961; 29,227; 28,306; 29,728; 27,913
     - 14 to 16 min
   * - ``scb_top``
     - 3, 4, 5
     - 586 of 2,928
     - 389,276; 395,961; 395,273
     - 116, 90 and 54 min
   * - ``scb_top_strip``
     - 3, 4, 5
     - 562 of 2,806
     - 364,313; 362,939; 363,078
     - 112, 87 and 51 min

Windows covered
---------------

How many windows the draws share was counted with ``flow/drc_windows.py``
(in a Python with the klayout module), for example on the base slice

::

   python flow/drc_windows.py 149.904 183.6 15 19 99.6 \
       build/signoff/scb_slice/drc build/seeds/scb_slice_s{1,2,3,4,5,6,7,8}/drc

from the window files that each run leaves in its ``drc`` folder (given a
folder with none, it fails). Each holds the shapes of one window
and its surroundings, and the window was taken as the cell of the die's
grid (15 x 19 windows on the base slice, 15 x 18 on the strip slice, 122 x
24 and 122 x 23 on the tops, each the die's width or height divided evenly)
that holds the centre of the joint extent of the layers whose shapes span
at most 15 um. In one slice draw two windows fell on the same cell, and in
a top draw up to two pairs did, so the counts may be off by a few windows. The counts are of this reading, not
figures of the sign-off.

.. list-table::
   :header-rows: 1

   * - layout
     - draws (default and seeds)
     - windows checked at least once
     - of them below the SRAMs (slice) or in the spine (top)
   * - ``scb_slice``
     - 9 (default, seeds 1 to 8)
     - 170 of 285 (60%)
     - 129 of the 150 windows wholly below the SRAMs (86%)
   * - ``scb_slice_strip``
     - 9 (default, seeds 1 to 8)
     - 162 of 270 (60%)
     - 121 of the 135 windows wholly below the SRAMs (90%)
   * - ``scb_top``
     - 6 (default, seeds 1 to 5)
     - 1,593 of 2,928 (54%)
     - 466 of the 610 windows wholly in the spine (76%)
   * - ``scb_top_strip``
     - 6 (default, seeds 1 to 5)
     - 1,488 of 2,806 (53%)
     - 471 of the 610 windows wholly in the spine (77%)

The draws favour windows with more signal wire, so each new draw adds
fewer: on the base slice the nine draws reached 57, 95, 121, 136, 146, 153,
160, 164 and 170 windows, and on the base top the six reached 584, 857,
1,075, 1,267, 1,435 and 1,593. The windows left out lie mostly over the SRAMs,
which the deck takes as their LEF pins (black boxes), and, at the tops, over
the slices, whose own layouts are checked in the slices' runs. Windows
outside every draw were not checked.
