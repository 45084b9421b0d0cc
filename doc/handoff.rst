Khardung-SCB hand-off notes
===========================

``scb_top`` is delivered to the chip as one hardened block. It holds eight
copies of the hardened partition ``scb_slice`` (``u_slice0`` to ``u_slice7``)
in a row along its north edge, and the spine with the top's own logic along
its south edge. Both levels are built from one netlist in two floorplan
revisions. ``base`` is the full outline. ``strip`` lowers the north edge of
the slice, and with it that of the top, to leave room for the receive packet
buffer north of the block, and it moves no pin, no slice and no feed point of
the power grid.

The function, the ports and the registers are given in the specification and
the interface description. These notes give what the chip's top level needs
to build, place, connect, clock, power, test and reset the block. Both
levels are signed off in both revisions from the current sources: the
sign-off command said SIGNOFF PASS in runs 049 to 052, made with
``--record`` (release notes). The items that stay open
are listed under Open items and weaknesses. Every figure measured on a layout or in a sign-off run
is kept in the table Figures at the end, and the text refers to it.

Building
--------

Every layout is built by ``make`` in the repository's root into ``build/``,
which is a link to a folder outside the repository (Working on Khardung-SCB,
Build folder). A release build starts from a fresh clone with an empty folder
behind the link. Each stage is redone when the content of its inputs changes,
not their dates.

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``make``
     - the slice, synthesized and placed
   * - ``make views-slice``
     - the routed slice and the views that the top's flow reads
   * - ``make final-top``
     - the routed top, with the slice's views of the same revision
   * - ``make layouts``
     - every layout of both revisions
   * - ``make handoff``
     - the hand-off views of both levels, from their final databases
   * - ``make check-handoff``
     - reads the hand-off views back
   * - ``make checks CHECK_SLICE_STAGE=final CHECK_TOP_STAGE=final``
     - the own checks on the routed layouts
   * - ``make check-pins``
     - compares the pins of the two revisions of each level
   * - ``make check-ir-stack``
     - adds the top's IR drop at each slice to the slice's own
   * - ``make signoff-run-slice``, ``make signoff-run-top``
     - the sign-off run of one configuration, on layouts that are built
   * - ``make signoff SIGNOFF_FLAGS=--release``
     - the release check, below
   * - ``make feed-points``, ``make check-feed-points``
     - writes the IR analysis's feed points, or compares the committed file
       with the generator's

Every target takes ``REVISION=strip``. The strip revision has folders of its
own (``build/scb_slice_strip``, ``build/scb_top_strip``,
``build/stamps_strip``, ``build/checks_strip``) and the sign-off
configurations ``signoff/scb_slice_strip.toml`` and
``signoff/scb_top_strip.toml``. Each level of the strip starts from the base
revision's final netlist of the same level, keeps its scan chains and is
repaired only by sizing and buffering, so ``make REVISION=strip`` builds the
base layouts first. Both strip configurations hold a ``[frozen]`` table on
the base layout, and the sign-off fails when the logic or any pin shape of
the strip differs from the base.

Note that ``make -n`` lists every stage behind a content stamp whether or not
it would be redone, so it cannot show that a target leaves the layouts alone.
No target may be run on a level while a sign-off run reads that level's
layout, because a stage that is redone rewrites its files in place.

.. list-table:: Where the results land
   :header-rows: 1

   * - files
     - ``base``
     - ``strip``
   * - final layouts (``6_final`` DEF, GDS, netlist, SPEF and database)
     - ``build/scb_slice/results/asap7/scb_slice/base``,
       ``build/scb_top/results/asap7/scb_top/base``
     - ``build/scb_slice_strip/results/asap7/scb_slice/strip``,
       ``build/scb_top_strip/results/asap7/scb_top/strip``
   * - slice views read by the top's flow
     - ``build/scb_slice/views``
     - ``build/scb_slice_strip/views``
   * - hand-off views
     - ``build/handoff/base/scb_slice``, ``build/handoff/base/scb_top``
     - ``build/handoff/strip/scb_slice``, ``build/handoff/strip/scb_top``
   * - sign-off runs
     - ``build/signoff/scb_slice``, ``build/signoff/scb_top``
     - ``build/signoff/scb_slice_strip``, ``build/signoff/scb_top_strip``
   * - own checks
     - ``build/checks``
     - ``build/checks_strip``

The chip takes the folder ``build/handoff/<revision>/scb_top``: the abstract,
a Liberty view per corner, the GDS with the slices merged in, the DEF, the
netlists with and without supply pins, the SPEF and the constraints of each
mode. Its files are described in the integration notes (Khardung-SCB
integration notes, Hand-off views). The top's Liberty views are timed with
the slice's views of the same hand-off.

``make signoff`` builds every layout of both revisions. It then runs the
sign-off of the two slices side by side and after them that of the two tops,
since the top's ``levels`` check reads the slice's run. The own checks on the
routed layouts of each revision, the pin comparison and the stacked IR check
follow, and last the hand-off views of both revisions and their read-back.
Each step runs even when an earlier one failed, and the target fails if any
did. Only ``SIGNOFF PASS`` from the sign-off command counts as signed off.

Outlines
--------

At both levels the die and the core are the same rectangle. The strip lowers
the north edge of the slice by 49 rows (13.23 um), and that of the top by the
same amount, because the top's height is the spine and a slice.

.. list-table::
   :header-rows: 1

   * - item
     - ``base``
     - ``strip``
   * - slice, width x height
     - 149.904 x 183.600 um (680 rows)
     - 149.904 x 170.370 um (631 rows)
   * - top, width x height
     - 1,211.76 x 239.22 um
     - 1,211.76 x 225.99 um
   * - spine height
     - 55.62 um (206 rows)
     - 55.62 um (206 rows)
   * - origin of ``u_slice<i>``, orientation N
     - x = 1.728 + 151.2 i um, y = 55.62 um
     - the same
   * - channel between slices
     - 1.296 um
     - 1.296 um
   * - SRAM row of the slice, origin y
     - 99.600 um
     - 86.352 um

The top routes signals and the clock up to M7 and carries power on M1, M2
and M5 to M9. M8 and M9 carry power only. The top's abstract blocks every
layer from M1 to M9 over the whole outline, so no wire of the chip may cross
the block. The block's metal reaches past its outline on the south and
north edges: half of each edge rail on M1 and M2 (9 nm), the cuts on those
rails, and the supply via pads on them, on M3 (17 nm), M4 (12 nm) and, from
the slices at the north edge, M5 (23 nm). The abstract obstructs each of
these shapes on its own layer (``flow/common/abstract_edges.py``; ``make
check-handoff`` holds every shape beyond the outline to the abstract's
obstructions). The chip's router must keep them as they are: obstructions
clipped to the outline let it draw wires closer to that metal than the
kit's spacing.

Top pins
~~~~~~~~

The top has 606 signal pins and the supply pins VDD and VSS. Pins on the
west and east edges are M4 rectangles of 0.240 x 0.024 um on M4 tracks, and
pins on the south edge are M5 rectangles of 0.024 x 0.240 um on M5 tracks.
The west and east pins lie within the spine's height, so the strip moves none
of them. No pin is placed on the north edge.

.. list-table:: Top signal pins
   :header-rows: 1

   * - edge
     - layer
     - ports in order
     - position (um)
   * - west (x = 0)
     - M4
     - from the north: ``ack_valid``, ``ack_ready``, ``ack_index``,
       ``ack_cum``, ``ack_sack_start``, ``ack_sack_end``,
       ``ack_sack_count``, ``ack_dup``, ``tx_valid``, ``tx_ready``,
       ``tx_index``, ``tx_seq_end``, ``tx_op``, ``tx_smss``, ``tx_tag``
     - y = 54.108 down to 0.972, 0.144 apart
   * - east (x = 1,211.76)
     - M4
     - from the north: ``rtx_valid``, ``rtx_ready``, ``rtx_index``,
       ``rtx_start``, ``rtx_length``, ``rtx_rule3``, ``rtx_tag``,
       ``pipe_valid``, ``pipe_ready``, ``pipe_index``, ``pipe_value``,
       ``pipe_tag``
     - y = 50.220 down to 0.972, 0.432 apart
   * - south, register port
     - M5
     - from the west: ``mgmt_clk``, ``mgmt_rst_n``, ``scan_in[17]``,
       ``scan_out[17]``, ``reg_req``, ``reg_ack``, ``reg_write``,
       ``reg_error``, ``reg_addr``, ``reg_wdata``, ``reg_rdata``
     - x = 561.468 to 577.404, 0.192 apart
   * - south, middle
     - M5
     - from the west: ``clk``, ``rst_n``, ``scan_en``, ``scan_in[16]``,
       ``scan_out[16]``
     - x = 605.388 to 606.156, 0.192 apart
   * - south, under slice i
     - M5
     - ``scan_in[2i]``, ``scan_in[2i+1]``, ``scan_out[2i]``,
       ``scan_out[2i+1]``
     - x = 77.052, 77.148, 94.668 and 94.764, each plus 151.2 i

On the west and east edges every bus runs from bit 0 at its north end, and on
the south edge from bit 0 at its west end. The scan pins of slice i stand
below the slice's own scan pins.

The supply pins of the abstract are the M9 straps, on which the package feeds
the block, and the ends of the grid at the west and east edges (the M1 and M2
rails of the spine's rows, the M6 straps and the M8 straps). The M9 straps
are given under Power grid and bumps.

Slice pins
~~~~~~~~~~

The slice has 534 signal pins and the supply pins VDD and VSS. Every signal
pin is an M5 rectangle of 0.024 x 0.084 um on the south edge, and ``clk``
stands at x = 74.940 um. The groups and their spans are given in the
integration notes (Khardung-SCB integration notes, Slice pins). VDD and VSS
are pins on the M6 straps only, 0.288 um wide across the whole width, VSS
centred at y = 0.600 + 5.4 k um and VDD at y = 0.984 + 5.4 k um. The base
slice has 34 straps of each net and the strip 32, since the strip only
removes straps at the north edge. The top joins them from its M7 straps.

Revisions compared
~~~~~~~~~~~~~~~~~~

``make check-pins`` (``checks/pin_compare.py``) compares every pin of the two
revisions of each level by name, layer, shape and position, the slice's from
its south-west corner and the top's on its die. It fails a top pin on the
north edge, and a slice that stands at a different place from the south edge
in the two revisions. Supply pin shapes of ``base`` that lie above the
strip's lower north edge are left out by design and reported as notes. The
pin counts and the result are in Figures.

Timing at the ports
-------------------

The block is timed in two modes, ``func`` and ``shift``, with the constraints
``constraints/scb_top_func.sdc`` and ``constraints/scb_top_shift.sdc``, and
the sign-off holds the same budgets in the ``[[timing.port]]`` entries of
``signoff/scb_top.limits.toml``. ``clk`` and ``mgmt_clk`` are asynchronous to
each other in every mode.

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - period in ``func``
     - period in ``shift``
     - setup uncertainty
     - hold uncertainty
   * - ``clk``
     - 1.25 ns
     - 20 ns
     - 35 ps
     - 8 ps
   * - ``mgmt_clk``
     - 5.0 ns
     - 20 ns
     - 150 ps
     - 8 ps

The input and output delays are the share of the period left to the logic
outside the block. They are measured from the mean clock arrival at the
block's port registers, not from the clock pin. The minimum delays are 0, so
a path outside may be of any length down to nothing.

.. list-table:: Port budgets in ``func``
   :header-rows: 1

   * - ports
     - clock
     - input and output delay (max)
   * - ``ack_*``
     - ``clk``
     - 440 ps
   * - ``tx_*``
     - ``clk``
     - 625 ps
   * - ``rtx_*``, ``pipe_*``
     - ``clk``
     - 560 ps
   * - ``reg_*``
     - ``mgmt_clk``
     - 2.25 ns
   * - ``scan_en``, ``scan_in[0]`` to ``[16]``, ``scan_out[0]`` to ``[16]``
     - ``clk``
     - 440 ps
   * - ``scan_in[17]``, ``scan_out[17]``
     - ``mgmt_clk``
     - 440 ps

In ``shift`` every port has 5 ns, a quarter of the period, on the clock of
its chain or its interface. ``rst_n`` and ``mgmt_rst_n`` are bounded by one
``clk`` period (1.25 ns) from the pin to the first stage of their
synchronizers, with clock latency ignored, and have no hold check. Every
input was timed with a ``BUFx4_ASAP7_75t_L`` driving it and every output with
a load of 4 fF, so a chip net that loads an output with more, or drives an
input through a weaker cell, must be timed again with the block's Liberty
view. Cells are derated by 5% early and late, and the SRAMs inside the slices
by 10% because their view is typical only.

The hand-off SDC of each mode holds these budgets with
``-reference_pin`` set to the port register whose clock arrival is nearest
the mean, as resolved on the routed tree. The clock-to-output and setup times
of the Liberty views are taken from the clock pin.

Clocks
------

``clk`` enters at the middle of the south edge. Its tree runs along the spine
to the top's registers and to the clock pin of each slice, and each slice has
its own tree from that pin. The top's tree balances the slice branch with the
insertion delay that the slice's Liberty view gives for its registers.
``mgmt_clk`` feeds only the register port in the middle of the spine. Clock
gates are ICG cells whose test enable is ``scan_en``.

The chip's tree must deliver ``clk`` to the block's clock pin early by the
insertion delay of the block's port registers, so that the chip's registers
and the port registers see the same edge. The port budgets hold only then.
The same applies to ``mgmt_clk``. The insertion delays were measured on the
routed layouts with extracted parasitics by the own clock check
(``checks/clock_skew.py``, ``make check-clock-top CHECK_TOP_STAGE=final``) at
the slow corner, and with the fast libraries at the fast corner. They are in
Figures for the top's registers, the slice clock pins, the slice's own tree
and the slice registers. The slice registers see the sum of the arrival at
the slice pin and the slice's own tree. The stage reports of the top's flow
(``4_repaired_slack.rpt`` and ``5_global_route_slack.rpt``) give the same
figures with estimated wires, and read higher than the extracted ones.

Power
-----

The power of each level is measured by the sign-off on its workload at the
typical corner, with every SRAM at 3 mW. The top's figure includes the eight
slices, each at the figure of its own slice run. Both are in Figures.

The static IR drop of 3% of the supply per rail is shared between the levels
(Khardung-SCB specification, Power). A slice may drop 1% from its M6 pins to
its cells, and the top 2% from the feed points to the slice pins and its own
cells. At the typical supply of 0.7 V these are 7 mV, 14 mV and 21 mV.
``checks/ir_stack.py`` (``make check-ir-stack``) takes the top's worst drop at
each slice instance from the top run's IR results, adds the slice run's worst
drop and holds the sum to 3% on each rail. It reads
``build/signoff/scb_top/ir`` and ``build/signoff/scb_slice/report.json``, and
the ``_strip`` folders for the strip, so it needs whole runs of both levels
whose IR check passed.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

The package feeds the block on M9 alone, through bumps of 16 um in two rows
at y = 50 and 150 um. VDD bumps stand in columns at x = 31 + 100 k um and VSS
bumps at x = 81 + 100 k um, twelve columns of each, so that the plan is its
own mirror image about the die's centre with the nets swapped, and each net
has 24 bumps. All bumps lie inside the strip outline as well.

.. list-table:: Grid to connect to, as ``flow/scb_top/pdn.tcl`` lays it
   :header-rows: 1

   * - layer
     - direction
     - straps
   * - M9
     - vertical
     - 2 um wide, three under each bump column at the column's x and 6 um
       to either side, all of the column's net
   * - M8
     - horizontal
     - 2 um wide across the whole width, in pairs at a 12.5 um pitch, VSS at
       y = 22 + 12.5 k um and VDD at y = 28 + 12.5 k um
   * - M7
     - vertical
     - 0.544 um wide at a 10.8 um pitch, VSS at x = 2.0 + 10.8 k um and VDD
       at x = 3.344 + 10.8 k um, over the slices and the spine

The M8 straps of both nets pass under each bump row (VSS at 47 and 147 um,
VDD at 53 and 153 um). The deck allows no M8 or M9 wider than 2 um (M9.W.5),
which is why a bump is served by three straps and not by one wide strap. The
grid builder drops an M9 strap that stands 2 um from a strap of the other
net, so the two nets do not share a column. M8 joins M9 with a cut pitch of
0.114 um and M6 joins M7 with 0.078 um, because the default via arrays break
the deck's cut spacing. The top's abstract carries every M9 strap as a shape
of its supply pin.

The sign-off's IR analysis models each bump by fifteen feed points, five on
each of its three straps, at the bump's centre and 4 and 8 um north and
south of it. ``flow/scb_top/feed_points.py`` writes them into
``signoff/scb_top_feed_points.toml``, which both top configurations include,
and CI checks that the committed file is the generator's. The supplies are
ideal at the feed points, so the package's own drop is not counted.

Before this plan, VDD columns stood at x = 50 + 100 k um and VSS columns at
x = 100 + 100 k um. VSS then had no column within 100 um of the west edge,
and its drop there was 1.89% against 1.25% for VDD.

Scan
----

Every flop is a scan flop (SDFH) without asynchronous reset, and each of the
18 chains holds registers of one clock domain only, so no chain crosses
between the clocks. The SDFH output is inverting, so a chain of an odd number
of flops shifts its data out complemented. The chain lengths are in
Figures, and the longest chain sets the number of shift cycles.

.. list-table::
   :header-rows: 1

   * - chains
     - registers
     - clock
     - ports
   * - 2i, 2i+1 (0 to 15)
     - slice i, then a segment of the top's ``clk`` registers
     - ``clk``
     - ``scan_in[2i]``, ``scan_in[2i+1]``, ``scan_out[2i]``,
       ``scan_out[2i+1]``, below slice i
   * - 16
     - the rest of the top's ``clk`` registers
     - ``clk``
     - ``scan_in[16]``, ``scan_out[16]``, beside ``clk``
   * - 17
     - the top's ``mgmt_clk`` registers
     - ``mgmt_clk``
     - ``scan_in[17]``, ``scan_out[17]``, beside ``mgmt_clk``

In shift mode ``scan_en`` is held high, which selects the scan input of every
flop and opens every clock gate through its test enable, and both clocks run
at 20 ns. The functional inputs are held by the tester. In ``func``
``scan_en`` must be held low, since the constraints fix it at 0. The reset
synchronizers stay in the chains with no bypass, because the resets reach the
registers only through them.

The own scan check (``make check-scan-top``) traces each chain in the
netlists from ``scan_in`` to ``scan_out``, through the slices, counts its
flops and inversions, and then shifts a random pattern through the simulator
with ``scan_en`` high, both clocks in phase at 20 ns and the kit's cell
models without timing. Shift timing is judged by the sign-off in the
``shift`` mode and by the flat timing check. Capture is not checked. The
top's ``clk`` registers are shared out over chains 0 to 16 so that these
are of about equal length (see the specification, section Scan).

Reset and start-up
------------------

``rst_n`` resets the core and ``mgmt_rst_n`` the register port. Both are
active low and may be asserted asynchronously, and each reaches the registers
only through a two-flop synchronizer, as a synchronous reset. Both clocks
must therefore run while a reset is low. The SRAMs are not cleared by the
reset itself.

#. Both resets are driven low with both clocks running. Within three
   ``clk`` cycles ``ack_ready``, ``tx_ready``, ``rtx_valid`` and
   ``pipe_valid`` are low, and words in flight are lost. The register port
   returns to idle with ``reg_ack`` low, and ``reg_ack`` and ``reg_error``
   are known from the third edge of ``mgmt_clk``.
#. The resets are held low, ``rst_n`` for at least five ``clk`` cycles and
   ``mgmt_rst_n`` for at least three ``mgmt_clk`` cycles. The own reset check
   holds them for 16 edges of ``mgmt_clk``.
#. ``rst_n`` rises. Each slice writes zero, a closed scoreboard, to all 256
   addresses of each of its SRAMs, one address in every write slot, which
   takes 512 ``clk`` cycles (640 ns at 800 MHz).
#. ``ack_ready`` and ``tx_ready`` rise once every slice has finished its
   sweep. The testbench fails any rise within 512 cycles after ``rst_n``
   rises and allows at most 2,048. Bit 0 of ``STATUS`` shows core ready after
   the crossing to ``mgmt_clk``.

A register access to the core side while the core is in reset or in its
sweep is answered with ``reg_error`` and has no effect. After either reset the
management side starts no access until the acknowledge it sees is low. The
other cases are given in the interface description (Khardung-SCB interface,
Resets).

Open items and weaknesses
-------------------------

The kit's DRC deck is sampled.
  The sign-off command runs the kit's deck on a draw of a fifth of the die's
  10 um windows, favouring those with more signal wire, and ``--seed``
  draws others. The current layouts passed the draw of their whole runs: 57
  of 285 windows of the base slice, 54 of 270 of the strip slice, 586 of
  2,928 of the base top and 562 of 2,806 of the strip top. Windows outside
  the draws were not checked by the kit's deck; they lie mostly over the
  SRAMs and, at the tops, over the slices. Markers of the rules that stock
  blocks break too are not judged.

The kit's deck leaves out M1 to M3 gaps at short edges.
  Its rules S.1 and S.2 of M1, M2 and M3 drop every gap that touches an
  edge of 36 nm or less, or a longer one, so a gap under 18 nm at a wire's
  end passes. The project's deck ``checks/drc/metal_spacing.drc``, which
  the sign-off runs over each whole GDS, measures S.1 to S.5 by the lengths
  of the facing edges and found no marker of a judged rule in any layout
  (runs 049 to 052). It does not judge M3.S.2 (25 nm between an edge of
  36 nm or less and a longer one), which the flow's stock block breaks too:
  the layouts break it at 21 nm along the 34 nm edge of the M3 pad of each
  supply via ``VIA23_1_3_36_36`` where a signal wire passes (Figures). The
  item stands as a ``tool:`` row in ``signoff/pending``.

A slice mutant survives in each draw.
  The mutant that keeps range SRAM 0 enabled on idle cycles (all modules)
  and the one that lets a debug read write its word back (control set) are
  not caught (runs 049 and 050). Run 036 built the bench on the sign-off's
  mutated design, before the current changes to the function (neither
  mutated line changed since), and printed every port of the top at every
  clock edge of the ten bench runs: with either mutant the values were the
  same, line for line, as without. The first writes the last word again on idle cycles,
  which changes a stored word only after a reset sweep, and then only
  ranges at or above ``range_count``, which no stage reads; the second
  writes back the word already stored. The bench sees the design at its
  ports alone, as the sign-off requires, so no test of it can catch them;
  the mutant bars are met with 29 of 30 and 19 of 20.

The tops' global routes end over capacity.
  The strip top's final global route ends with four gcell edges over the
  adjusted capacity (at x 591.1 um, y 32.5 to 35.3 um) and the base top's
  with none; routes from scratch give 21 in strip and 2 in base (``make
  grt-edges-top``, which clears the database's old markers and routes the
  final database again). The report puts a supply strap of the spine in the
  gcells of every edge it lists, nearly all of them M5 straps with the
  rails' via stacks to M5, whose M4 landings take horizontal tracks. Trials
  at global route on earlier layouts (runs 034 and 039, ``make
  grt-trial-top``) found that without the rails' connection to M5 neither
  top had an edge over, and that no grid that keeps the rails joined, nor
  cell padding, placement density or a larger reserve in the band, cured
  both tops. A grid change reopens the tops' drop, DRC and timing sign-off,
  so it was left for a later revision. Every edge over still has free
  tracks, and the detailed router ends with no violation on both tops.

Some figures are estimates.
  The SRAM (``fakeram_256x128``) has a typical timing view alone, which every
  corner uses with twice the derate of the cells, and its power is fixed at
  3 mW, so the slice's timing, power and IR drop rest on it. The SRAM is a
  black box in the slice's DRC, taken as its abstract's pins. At the top the
  slices are timed with their Liberty views and placed as their abstracts,
  and each slice counts in the top's power and IR analysis with the power of
  its own run, at one point of the grid. Activity comes from a run without
  cell delays, so glitch power is left out. The three SPEF files of a level
  are one extraction, because the platform's rules hold one process corner.

The hold margin of the tops differs between the revisions.
  The strip top repairs hold with 40 ps kept over the limit, the base top
  with 15 ps. The strip top built with 15 ps missed hold by 6.1 ps at the
  fast corner on five scan inputs that run straight into the slices, and
  one built with 30 ps by 0.9 ps on ``scan_in[1]`` into ``u_slice0``. The
  margin costs area: 17,484 of the strip top's 46,768 standard cells are
  hold buffers, against 5,601 of 33,662 in the base top.
  Where the flow and the sign-off part was read on the release's strip top,
  on the path from ``scan_in[6]`` into ``u_slice3``: the flow's final report
  gives it +22.2 ps at the fast corner, and a timing query in OpenROAD on
  the sign-off's fast-corner extraction (the SDC of ``shift``) gives +7.4
  ps, as the sign-off's own report does (run 031). The data path is the same
  in both (38.7 and 38.6 ps), and the register that each picks as the ports'
  reference for the input budget has its clock 4.8 ps later in the sign-off.
  The rest is the slices' clock: it reaches ``u_slice3/clk`` at 206.9 ps in
  the flow and at 226.3 ps in the sign-off, and 16.8 ps of the 19.4 ps lie
  in the wires of the long clock spine from ``clkbuf_slice_root`` to
  ``clkbuf_slice_3``, whose delay is 16 to 35% larger in the sign-off's
  timing. On these nets the sign-off's extraction (``FF.spef``) has up to
  12% more capacitance than the flow's (``6_final.spef``) and the same
  resistance within 1%, which accounts for part of the gap; the SDC's
  derates stand in the flow's final SDC too. Run 038 traced the rest to
  the extraction: in OpenROAD, with the same netlist, SDC and Liberty and
  only the SPEF changed, the clock reaches ``u_slice3/clk`` 17.8 ps later
  with the sign-off's file than with the flow's, 15.2 ps of it in the spine's
  wires. The sign-off's extraction gives each long straight wire of the
  spine one resistor and puts most of its capacitance at the far end (on
  ``clknet_slice_h0_r2``, 11.45 of 15.87 fF beyond 1,266 ohm), where the
  flow's splits it into many even sections; with equal totals the Elmore
  delay of that net is 43% larger (``flow/scb_top/spef_elmore.py``). The
  flow repairs hold on its own extraction, so the strip top keeps the larger
  margin. The same spine feeds the slices in the base top.

Figures
-------

The figures are those of runs 049 to 052 and of the own checks on their
layouts (record ``runs/049_metal_spacing.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - ``base``
     - ``strip``
     - run
   * - slice setup slack, SS, and hold slack, FF
     - +40.7 ps, +8.3 ps
     - +83.2 ps, +8.3 ps
     - 049, 050
   * - top setup slack, SS, and hold slack, FF
     - +144.4 ps, +13.5 ps
     - +102.4 ps, +11.3 ps
     - 051, 052
   * - flat setup and hold across the hierarchy, ``func``
     - +30.9 ps SS, +9.2 ps FF
     - +73.1 ps SS, +8.7 ps FF
     - own check
   * - flat setup and hold across the hierarchy, ``shift``
     - +14,371.3 ps SS, +9.2 ps FF
     - +14,409.2 ps SS, +8.7 ps FF
     - own check
   * - ``clk`` insertion at the top's registers, SS
     - 435.6 to 465.9 ps, skew 30.3 ps
     - 436.2 to 478.5 ps, skew 42.3 ps
     - own check
   * - ``clk`` mean arrival at the top's port registers, SS
     - 445.8 ps
     - 452.1 ps
     - own check
   * - ``clk`` arrival at the slice clock pins, SS
     - 303.3 to 309.5 ps
     - 298.4 to 302.9 ps
     - own check
   * - ``clk`` insertion of the slice's own tree, SS
     - 188.0 to 203.1 ps, skew 15.1 ps
     - 192.4 to 213.6 ps, skew 21.2 ps
     - own check
   * - ``mgmt_clk`` insertion, SS
     - 53.0 to 54.2 ps
     - 53.7 to 54.3 ps
     - own check
   * - slice power, workload, TT *
     - 30.41 mW
     - 30.48 mW
     - 049, 050
   * - top power with the eight slices, workload, TT *
     - 251.6 mW
     - 252.1 mW
     - 051, 052
   * - slice static IR drop, VDD and VSS *
     - 0.489%, 0.365%
     - 0.434%, 0.311%
     - 049, 050
   * - top static IR drop, VDD and VSS *
     - 1.217%, 1.137%
     - 1.226%, 1.162%
     - 051, 052
   * - top and slice drop added at the worst slice, VDD and VSS *
     - 1.706%, 1.502%, both at ``u_slice0``
     - 1.661%, 1.453%, both at ``u_slice0``
     - ``make check-ir-stack`` on 049 to 052
   * - pins compared by ``make check-pins``, and pins moved
     - slice 536, top 608
     - none moved, 8 of 8 slices placed alike from the south edge
     - ``make check-pins`` on the layouts of 049 to 052
   * - scan chain length, chains 0 to 15: the slice's 3,461 flops and a
       segment of the top's 158 to 178
     - 3,619 to 3,639 flops
     - 3,619 to 3,639 flops
     - own check
   * - scan chain length, chains 16 and 17
     - 3,473 and 76 flops
     - 3,473 and 76 flops
     - own check
   * - shift time of a load, longest chain, at 20 ns
     - 72.8 us
     - 72.8 us
     - own check
   * - control outputs known after the resets are asserted
     - from edge 3
     - from edge 3
     - own check
   * - top global route, gcell edges over the adjusted capacity at its end,
       and in a route from scratch
     - 0, 2
     - 4, 21
     - ``make grt-edges-top``
   * - kit DRC deck: windows checked, slice and top, in the default draw
     - 57 of 285, 586 of 2,928
     - 54 of 270, 562 of 2,806
     - 049 to 052
   * - project's spacing deck, whole GDS: markers of judged rules
     - none in slice and top
     - none in slice and top
     - 049 to 052
   * - M3.S.2 markers (not judged; the stock block's kind), slice and the
       top's own wiring
     - 2,531 and 3,246
     - 2,416 and 3,676
     - ``make check-metal-spacing-slice`` and ``-top``
   * - mutants caught, slice, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 049, 050
   * - mutants caught, top, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 051, 052
   * - slice utilization, routed
     - 52.12%
     - 55.97%
     - own check
   * - standard cells, slice and top's own
     - 52,104 and 33,662
     - 51,542 and 46,768
     - own check

Figures marked * are estimates (Open items and weaknesses).
