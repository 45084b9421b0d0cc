Khardung-SCB release notes
==========================

After release 1.0
-----------------

These commits follow the release; none changes the RTL (frozen at 9fa5317)
or a slice layout.

- d198f32 balances the scan chains: the restitch after the top's clock tree
  shares the top's ``clk`` registers over the 17 chains of ``clk``, each
  chain through a slice taking a segment of 161 to 184 of them after the
  slice. The longest chain holds 3,645 flops (72.9 us a load at 20 ns)
  against 6,140 (122.8 us) in release 1.0.
- 6aea09f corrects the flat timing check: the port budgets count from the
  top's own registers, as the sign-off reads them at the top, not from a
  mean that the slices' registers join when they are linked flat.
- Both tops rebuilt from d198f32 said ``SIGNOFF PASS`` in whole runs with
  ``--record``: run 039 (base, +61.2 ps setup SS, +7.5 ps hold FF) and run
  040 (strip, +107.2 and +16.7 ps); IR drop, power, coverage and mutants
  stay as in release 1.0 (``runs/039_top_scan_balance.rst``). The own
  checks, the pin comparison, the stacked IR drop and the hand-off views
  passed on these layouts.
- What was not run: ``make signoff`` from a clean checkout, and the tops'
  runs with ``--release``. Runs 039 and 040 ran in a clone of d198f32 whose
  build folder held the release build's slice layouts and slice runs (no
  commit since 105cad2 changes their inputs).
- The global route of each rebuilt top ends with one gcell edge over the
  adjusted capacity (release 1.0: none in base, two in strip); the detailed
  router ends clean.
- The rebuilt tops passed DRC in the draw of their whole runs and with
  seeds 1 and 2; the three draws cover 1,078 of 2,928 and 992 of 2,806
  windows (run 039).

Release 1.0
-----------

Release 1.0 holds both floorplan revisions of Khardung-SCB, ``base`` and
``strip``, at both levels, ``scb_slice`` and ``scb_top``, with the RTL frozen
at 9fa5317. Its figures come from 105cad2: in one fresh clone of that commit,
with ``build/`` a link to a new, empty folder, ``make signoff
SIGNOFF_FLAGS=--release`` built every layout and judged it by the sign-off
command with ``--release`` (runs 028 to 031), by the own checks, the pin
comparison of the two revisions, the stacked IR drop and the read-back of the
hand-off views.

How it was run
~~~~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS=--release`` ran as one command, with seven
cores for each sign-off run (``SIGNOFF_CORES``, the default). Its steps:

#. ``make layouts``: every layout of both revisions, the base slice, the
   base top, the strip slice and the strip top, in 12 minutes on four
   threads each.
#. The slices' sign-off runs, side by side (runs 028 and 029, 49 and 52
   minutes).
#. The tops' sign-off runs, side by side, once the slices' runs had passed,
   since the top's ``levels`` check reads them (runs 030 and 031).
#. ``make checks`` on the final layouts of each revision, ``make
   check-pins``, ``make check-ir-stack``, ``make handoff`` and ``make
   check-handoff`` for each revision.

Every layout came out byte for byte as the builds from 5e86f90 on which the
figures in ``runs/signoff.csv`` were recorded (commits since then change no
input of any layout), and each run's ``record`` check compared its main
figures with that file. Beside the slices' runs, ``signoff run --only drc``
drew two more seeds on each slice layout (run 032), and, after the
target had ended, two more on each top layout (runs 033 and 035, the second
in a later session on the same files).

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - configuration
     - run
     - verdict
     - checks
     - time on seven cores
   * - ``scb_slice``
     - 028
     - SIGNOFF PASS
     - 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     - 49 min
   * - ``scb_slice_strip``
     - 029
     - SIGNOFF PASS
     - 31 passed; not applicable: antenna, rebuilt, levels
     - 52 min
   * - ``scb_top``
     - 030
     - SIGNOFF PASS
     - 30 passed; not applicable: frozen, antenna, rebuilt, faults
     - 109 min
   * - ``scb_top_strip``
     - 031
     - SIGNOFF PASS
     - 32 passed; not applicable: antenna, rebuilt
     - 105 min

Every ``record`` check compared the run's figures with ``runs/signoff.csv``
(17 at each slice, 18 at each top) and found them equal. The own checks
printed 204 ``CHECK`` lines over both revisions, none failed; ``make
check-pins`` compared 536 slice pins and 608 top pins and found none moved,
no top pin on the north edge and all eight slices placed alike from the
south edge; ``make check-ir-stack`` gave 1.715% (VDD) and 1.509% (VSS) in
base and 1.709% and 1.489% in strip against 3%, all at ``u_slice0``; ``make
check-handoff`` passed for both levels in both revisions. ``make signoff``
exited with 0 after 3 hours and 1 minute. The figures are in the README's
targets table and in the hand-off notes (Figures).

What was read of the hand-off views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-handoff`` read each level's LEF and its Liberty at each corner
into the timer, linked a one-instance wrapper, compared every LEF pin with
its Liberty pin, checked that the clock pins carry no timing arc but the
clock tree's, pulse width and period, that each fast clock-to-output lies
below the slow one, and read each GDS for its top cell and its outline
against the LEF's size. Every item passed for both levels in both
revisions.

Open
~~~~

Each is given with its reason in the hand-off notes (Open items and
weaknesses):

- The DRC is a draw of a fifth of each die's windows. Each slice also passed
  seeds 1 to 8 (runs 032 and 037), and each top seeds 1 to 5 (runs 033, 035
  and 037); together the draws cover 60% of each slice's windows and 53 to
  54% of each top's, and the rest were not checked (run 037).
- The strip top's global route ends with two M4 gcell edges one track over
  the adjusted capacity; the base top's ends with none. The detailed router
  ends with no violation in both. Trials at global route traced the edges to
  a band of the spine within a track of its capacity, tipped over by the
  via stacks from the rails to the spine's M5 straps (run 034); no trial
  grid cured both tops, and the grid was not changed in this release.
- The strip top repairs hold with a 30 ps margin, the base top with 15 ps;
  the sign-off's extraction clocks the slices later than the flow's (run
  038).
- One slice mutant survives each draw. Neither survivor changes any port of
  the top at any clock edge of the bench's runs (run 036), so no test at the
  ports catches it.
- The figures that rest on the SRAM's typical-only view, its fixed power, or
  the slice's views at the top are estimates.
