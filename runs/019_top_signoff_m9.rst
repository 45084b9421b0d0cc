019 Top sign-off on the 52% outline, stopped on the M9 straps
==============================================================

The routed top of run 016 was signed off in one whole run with eight cores.
After 66 minutes it had passed every check but mutants and DRC, with setup
and hold met in both modes at every corner and the slices counted in the IR
analysis at the 30.49 mW of their own run (run 018):

::

   PASS  slack        36 of 36 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  power        4 of 4 items passed
           note: each scb_slice counts with the 30.49 mW of its own run
   PASS  ir           2 of 2 items passed      (VDD 1.00%, 7.0 mV)
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed

Cause
-----

The deck had then finished 72 of the 586 windows that it checks. Every
window over an M9 strap held a marker of rule M9.W.5, the deck's maximum
M9 width of 2 um, which stock blocks do not break:

::

   window0.lyrdb   M9.W.5 polygon: (544,29;544,227;556,227;556,29)
   window16.lyrdb  M9.W.5 polygon: (494,23;494,233.5;506,233.5;506,23)

Each M9 strap was 16 um wide, one bump's width. The run would have failed
DRC on every M9 strap, so it was stopped to save the two hours that the rest
of the deck needed.

Fix
---

Each 16 um strap became three straps of 2 um at a 6 um pitch under the same
bump column (``flow/scb_top/pdn.tcl``). Five straps at a 3 um pitch were
asked for first, and the grid builder laid only those at 6 um, which run 020
found when its feed points on the missing straps lay on no wire. The feed
points of the IR analysis lie on the straps, five points on each strap under
each bump, and are written by ``flow/scb_top/feed_points.py`` into
``signoff/scb_top_feed_points.toml``, which both top configurations include.
CI checks that the committed file is the generator's.

Also seen
---------

Two places in the spine held a marker of M5.W.5, the deck's minimum height
of 44 nm for a horizontal M5 edge pair. Both are router patches of 24 x 38 nm
on M5 beside a via, for example ``NEW M5 ( 596796 50460 ) RECT ( -12 -49 12
-11 )``. Whether the deck counts them inside their windows is left to the
next whole run. Markers of V1.M2.EN.2, M2.A.1, M4.W.5 and GCUT.AUX.1 also
appear in the window files, as they do in the slice's, whose DRC passed.
