Khardung-SCB release notes
==========================

After release 1.0
-----------------

These changes follow the release. Every layout of both revisions was made
again from the changed sources, and each level was signed off again in both
revisions (runs 049 to 052, ``runs/049_metal_spacing.rst``; the changes in
``runs/041_rfc6675_mend.rst`` and ``runs/049_metal_spacing.rst``).

- Next segment: rule 3 leaves out the tail hole, which lies above
  ``high_sack``, as RFC 6675 requires. The block makes no rescue
  retransmission (rule 4).
- First ACK: a retransmission reported between the open and the first ACK
  is kept in ``high_rxt`` (``dup_count`` marks it), and the first ACK takes
  ``max(high_rxt, ack_cum)``.
- The RTL's internal invariant assertions are back, for simulation alone.
- The top's scan chains are balanced (d198f32): the longest holds 3,638
  flops (72.8 us a load at 20 ns) against 6,140 in release 1.0. The restitch
  finds synchronizers through their ``scb_sync`` instances and guards the
  end of every chain against a first stage.
- The flat timing check counts the port budgets from the top's own
  registers (6aea09f).
- The slice outline is held at the rows set at the RTL freeze.
- The top buffers every input port that meets logic after global
  placement (the strip top's ``tx_valid``).
- The top's router sees the slice's metal and cuts beyond the slice outline
  (e5db742): a gap of 14 nm between a top M3 wire and a slice's supply via
  pad is gone from the base top.
- The sign-off runs the project's deck ``checks/drc/metal_spacing.drc``,
  which measures M1 to M3 spacing by the lengths of the facing edges over
  each whole GDS, because the kit's deck leaves out gaps at short edges (a
  ``tool:`` row in ``signoff/pending``). M3.S.2, which the flow's stock
  block breaks too, is measured and not judged.
- The hand-off abstracts obstruct each level's metal and cuts beyond its
  outline, and ``make check-handoff`` holds them to it (3f74ac3).

How it was run: ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
e5db742, with ``build/`` a link to a new, empty folder, in 168 minutes, exit
status 0. All four configurations said SIGNOFF PASS (049 to 052), and the
own checks, the pin comparison, the stacked IR drop and the hand-off views
passed. The hand-off views were then made again at 3f74ac3 in both
revisions (``make handoff`` and ``make check-handoff``) from the same
layouts; the sign-off does not read them.

.. list-table::
   :header-rows: 1

   * - configuration
     - run
     - verdict
     - setup SS, hold FF
   * - ``scb_slice``
     - 049
     - SIGNOFF PASS, 27 checks passed
     - +40.7 ps, +8.3 ps
   * - ``scb_slice_strip``
     - 050
     - SIGNOFF PASS, 29 checks passed
     - +83.2 ps, +8.3 ps
   * - ``scb_top``
     - 051
     - SIGNOFF PASS, 28 checks passed
     - +144.4 ps, +13.5 ps
   * - ``scb_top_strip``
     - 052
     - SIGNOFF PASS, 30 checks passed
     - +102.4 ps, +11.3 ps

``lock`` was not applicable in the clone, which has no copy of the
specification's lock beside it; ``signoff lock`` passes in the working copy
that holds one. These runs
wrote their figures with ``--record``: no ``--release`` run was made of
these layouts. Open items are as in release 1.0 below, with the figures of
the hand-off notes (Figures).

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
