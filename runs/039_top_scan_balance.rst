039 and 040 Balanced scan chains at the top, both tops signed off again
=======================================================================

Release 1.0 (runs 028 to 031) left scan chain 16 with every ``clk``
register of the top, 6,140 flops, against 3,461 in each chain through a
slice, so that it set the shift time: 123 us a load at the ``shift`` mode's
20 ns, against 69 us for a slice chain. This record covers the change that
balances the chains, the two whole sign-off runs of the rebuilt tops (039
base, 040 strip), and the own checks on them. The slices are unchanged: no
input of a slice layout changed since 105cad2, and the runs read the release
build's slice layouts, views and sign-off runs 028 and 029.

The change
----------

``flow/scb_top/scan_restitch.tcl`` stitches the top's chains again once the
clock tree stands, leaf by leaf (d198f32). It now shares the top's ``clk``
registers out over the 17 chains of ``clk``: each chain through a slice
takes, after the slice, the clock-tree leaves nearest to the slice's scan
output, one leaf at a time to each chain in turn, until it holds about
(N - L) / 17 = (6,140 - 3,461) / 17 = 158 flops; chain 16 keeps the rest.
Leaves that hold a synchronizer stay in chain 16. A new buffer at each
scan output port drives it from the segment's last flop.

The first form of the change put each segment ahead of the slice, between
``scan_in`` and the slice's scan input. Its layouts passed every timing and
layout group of the sign-off (``--only logic,timing,layout,lvs``), but
``equiv`` and ``rtl`` failed: "16 of 3072 macro inputs differ from the
synthesised netlist: u_slice7/scan_in[0], ...". The sign-off compares every
input of a hardened block with the RTL's net in functional mode, and the
slice's scan input was then a top register's output. With the segment after
the slice, every slice input keeps its RTL net, the scan outputs are
outputs that ``[[inserted]]`` names, and both checks passed.

Chain lengths, from the own scan check (``make checks``) on the final
netlists of both revisions, which shifted a random pattern through each:

.. list-table::
   :header-rows: 1

   * - chains
     - release 1.0
     - now
   * - 0 to 15 (slice, then the segment)
     - 3,461 each
     - 3,622 to 3,645
   * - 16 (the top's other ``clk`` registers)
     - 6,140
     - 3,443
   * - 17 (``mgmt_clk``)
     - 76
     - 76
   * - shift time a load at 20 ns, longest chain
     - 122.8 us
     - 72.9 us

Layout
------

Both tops were built by ``make REVISION=base final-top`` and ``make
REVISION=strip final-top`` from d198f32, in a clone whose build folder held
copies of the release build's slices and top synthesis. Floorplan and
placement of the base top came out byte for byte as in the release; from the
clock tree on they differ. A rebuild after a comment-only edit of the
restitch script gave both DEF files byte for byte again.

.. list-table::
   :header-rows: 1

   * - stage report (flow's own timing)
     - base, release
     - base, now
     - strip, release
     - strip, now
   * - after the tree, setup SS / hold FF
     - +54.5 / +15.0 ps
     - +56.6 / +15.0 ps
     - +19.1 / +30.0 ps
     - +50.4 / +30.0 ps
   * - global route, setup SS / hold FF
     - +20.7 / +15.0 ps
     - +34.0 / +15.0 ps
     - +22.9 / +30.0 ps
     - +34.1 / +30.0 ps
   * - gcell edges over the adjusted capacity at the end of global
       route, the stored route / from scratch (``make grt-edges-top``)
     - 0 / 1
     - 1 / 2
     - 2 / 3
     - 1 / 7
   * - detailed route violations
     - 0
     - 0
     - 0
     - 0

Each edge over lies again in the spine's upper band on a gcell column with
an M5 strap and its rails' via stacks (run 034): base at x = 987.81, y =
53.01 um (capacity 23, usage 23 on the marked layer), strip at x = 553.47,
y = 42.75 um (capacity 19, usage 20). The router's own message for each is
that the edges exceed the adjusted capacity "and all have free tracks".
Three trials on the base top at global route did not cure it: a placement
density of 0.25 left two edges over, and 0.20 none in the stored route but
one from scratch, with setup at -54.7 ps after the tree; a 10% larger
reserve on M4 and M6 in the spine's upper 20 um, set with the floorplan,
left the stage's own route unchanged and gave 23 edges in the probe's route
from scratch. None was kept. These trials ran with the first form of the change.

Whole runs
----------

``signoff run signoff/scb_top.toml --record -j 7`` and the same for
``scb_top_strip`` ran side by side on the layouts above, in 82 and 79
minutes (``drc`` ended at 4,892 s and 4,737 s). Both said ``SIGNOFF PASS``; ``levels`` read
the release build's runs 028 and 029 of the slices.

::

   run 039, scb_top
   PASS  equiv        6 of 6 items passed, 178 s
   PASS  crossings    9 of 9 items passed, 501 s
   PASS  slack        36 of 36 items passed, 630 s
   PASS  rtl          6 of 6 items passed, 1117 s
   PASS  clocks       16 of 16 items passed, 1351 s
   PASS  power        4 of 4 items passed, 1399 s
   PASS  ir           2 of 2 items passed, 1876 s
   PASS  gatesim      20 of 20 items passed, 1935 s
   PASS  mutants      2 of 2 items passed, 2638 s
   PASS  drc          3 of 3 items passed, 4892 s
           note: the deck ran on 586 of the die's 2928 windows; --seed draws others
   SIGNOFF PASS scb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   run 040, scb_top_strip
   SIGNOFF PASS scb_top_strip: 31 passed; not applicable: antenna, rebuilt, record

(``record`` is not applicable when ``--record`` writes the figures.)

.. list-table::
   :header-rows: 1

   * - figure
     - run 039, base
     - run 040, strip
   * - setup slack, SS / hold slack, FF *
     - +61.2 ps / +7.5 ps
     - +107.2 ps / +16.7 ps
   * - static IR drop, VDD / VSS (limit 2%) *
     - 1.219% / 1.140%, at ``u_slice0``
     - 1.225% / 1.139%, at ``u_slice0``
   * - power, workload, TT, slices included *
     - 252.4 mW
     - 252.6 mW
   * - cell area of the top's own cells
     - 4,867.8 um2
     - 5,653.8 um2
   * - line and branch coverage, mutants (all, control)
     - 99.2%, 98.5%; 30 of 30, 20 of 20
     - 99.2%, 98.5%; 30 of 30, 20 of 20
   * - DRC windows checked, markers beyond the stock rules
     - 586 of 2,928, none
     - 562 of 2,806, none

Worst paths
~~~~~~~~~~~

- Base setup, SS, +61.2 ps: ``tx_valid`` to ``u_ack_in/head_ahead[0]``, the
  transmit port's 625 ps input budget, then a full adder cell of
  ``u_admit`` and three buffers of the flow's hold repair.
- Base hold, FF, +7.5 ps: ``u_admit/ack_west[173]`` to
  ``u_slice0/ack_sack_start[41]``: the slice view's hold time of 80.2 ps at
  that input, which holds the slice's own clock insertion, counted from
  ``u_slice0/clk`` at 245.4 ps, against the top register's clock at
  285.4 ps and 55.7 ps to the pin.
- Strip setup, SS, +107.2 ps: ``tx_valid`` to the clock gate
  ``u_tx_in/u_head_gate/u_icg``, the same port budget into a gate's enable.
- Strip hold, FF, +16.7 ps: ``u_admit/ack_west[243]`` to
  ``u_slice0/ack_sack_start[111]``, the same kind of path. The strip top
  repairs hold with 30 ps kept over the limit (run 038).
- Output hold, FF, where the new scan outputs end: worst +44.0 ps in base
  (at ``reg_rdata[12]``; every scan output more) and +39.0 ps in strip (at
  ``scan_out[0]``).

Further DRC draws
-----------------

On each rebuilt top, ``signoff run signoff/CONFIG.toml --only drc --seed N
-j 3 --out build/seeds/CONFIG_sN`` with seeds 1 and 2, four runs side by
side at a lower priority. Each passed its ``drc`` check (3 of 3 items, no
marker beyond the rules that stock blocks break too) and said ``SIGNOFF
PARTIAL``, with ``drc`` its one check.

.. list-table::
   :header-rows: 1

   * - layout
     - seed
     - windows
     - markers of stock rules, not judged
     - time
   * - ``scb_top``
     - 1, 2
     - 586 of 2,928 each
     - 396,923; 386,419
     - 130 and 126 min
   * - ``scb_top_strip``
     - 1, 2
     - 562 of 2,806 each
     - 369,715; 362,418
     - 124 and 122 min

Counted by ``flow/drc_windows.py`` (as in run 037) from the window files of
the whole run and of both seeds, the three draws cover 1,078 of 2,928
windows of the base top (382 of the 610 wholly in the spine, 63%) and 992
of 2,806 of the strip top (380 of 610, 62%). The other windows of these
layouts were not checked. The release's top layouts were covered by six
draws each (run 037).

Own checks on the same layouts
------------------------------

``make checks CHECK_SLICE_STAGE=final CHECK_TOP_STAGE=final`` in both
revisions, ``make check-pins``, ``make check-ir-stack``, ``make handoff``
and ``make check-handoff`` for both revisions:

- Scan shift passed on all 18 chains of the top and both of the slice, in
  both revisions, with the lengths above.
- The flat timing check failed at first: hold -18.6 ps at FF (base) and
  -9.1 ps (strip) from the last flop of a segment to its scan output. Linked
  flat, the slices' 55,376 registers joined the mean clock arrival from which
  the port budgets count, and the reference moved to a register inside a
  slice (``u_slice0/u_merge/read_op[192]``, its clock at 349.9 ps against
  281.4 ps at the segment's flop). The sign-off times the top with the
  slices as Liberty views, so its reference is a top register. The check
  now reads the top so in a first session and takes each clock's reference
  pin from the constraints that the timer resolved there (6aea09f). On the
  same layouts it then passed: ``func`` +30.4 ps SS and +7.8 ps FF (base),
  +40.6 ps and +7.7 ps (strip); ``shift`` +14,365.0 / +7.8 ps and
  +14,386.0 / +7.7 ps. Its bad inputs: the 300 ps period and a budget
  counted from a clock with no register both fail it.
- Clock tree, SS: the top's registers 467.2 to 501.5 ps (skew 34.4 ps) in
  base and 449.8 to 474.5 ps (24.7 ps) in strip; the slice clock pins 328.8
  to 332.5 ps and 280.6 to 286.4 ps; the port registers' mean 475.3 ps and
  455.8 ps; ``mgmt_clk`` 50.0 to 50.9 ps and 42.0 to 43.2 ps.
- SLVT share of the top's cells 10.40% (3,598 of 34,581) and 6.99% (2,955
  of 42,298); channels 1.296 um; slice figures as in release 1.0.
- Reset: every control output known from edge 3, on RTL and netlists.
- Pins: 536 slice pins and 608 top pins compared, none moved, no top pin on
  the north edge, eight of eight slices placed alike from the south edge.
- Stacked IR drop: 1.714% and 1.509% (base), 1.709% and 1.489% (strip)
  against 3%, all at ``u_slice0``.
- Hand-off views of both levels built and read back, 0 checks failed.

Figures marked * are estimates (the SRAM's typical-only view, its fixed
power, and the slices' views at the top).
