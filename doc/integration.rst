Khardung-SCB integration notes
==============================

The slice (``scb_slice``) is hardened once and placed eight times in the top.
These notes give what the top sees of it: the outline, the pins, the supply
and scan connections, and the port budgets that its constraints assume. The
figures are those of ``RANGES`` = 6 and follow from the synthesized netlist
by ``flow/scb_slice/outline.py``, so they move with the RTL.

Slice outline
-------------

The die and the core are the same rectangle. Its width is the SRAM row of the
specification (five SRAMs of 16.72 um and three channels of 22 um, 149.60 um),
rounded up to a multiple of 0.432 um. Its height is the largest whole number
of rows at which the estimated utilization after the clock tree and hold
repair is still at least 52%.

.. list-table:: Outline at ``RANGES`` = 6
   :header-rows: 1

   * - item
     - value
   * - standard cells as synthesized
     - 38,248 cells, 5,408.9 um2
   * - scan flops (SDFH in place of DFFHQN, exact)
     - 504.6 um2
   * - repair, clock tree and hold buffers (23% of the synthesized area)
     - 1,244.1 um2
   * - taps and end cells (estimate)
     - 135.4 um2
   * - SRAMs (5 x 1,404.5 um2)
     - 7,022.4 um2
   * - core, width x height
     - 149.904 x 183.600 um (680 rows)
   * - core area
     - 27,522.4 um2
   * - utilization after the tree, estimated
     - 52.0%
   * - utilization as routed (run 016)
     - 51.55%
   * - SRAM origin y, and height of the band under the SRAMs
     - 99.600 um

The growth allowance is taken apart because scan is large here. Every
register becomes an SDFH, which is 0.27 um wider than its DFFHQN, and
registers are 18% of the cells, so scan alone adds 9.3% to the synthesized
area. Placement added a further 6.4% in repair buffers, and the clock tree
and hold repair most of the rest. The allowance of 23% is the growth measured
on the routed slice of run 009, where about 8,600 hold buffers at the SRAM
inputs, the input ports and the scan paths had filled the first outline, made
with 10%, to 54.7%.

The SRAM row runs from the west edge of the core. The control pair stands at
the west end, because it takes the west one of the two middle positions, then
the range pair, then the single range SRAM with its channel along the east
edge. The extra 0.304 um of the width widens that channel.

.. list-table:: SRAM placement, west to east
   :header-rows: 1

   * - SRAM
     - orientation
     - x of the lower-left corner (um)
   * - ``u_ctrl_ram0``
     - MY
     - 0.000
   * - ``u_ctrl_ram1``
     - R0
     - 38.720
   * - ``range_ram`` 0
     - MY
     - 55.440
   * - ``range_ram`` 1
     - R0
     - 94.160
   * - ``range_ram`` 2
     - MY
     - 110.880

Every SRAM has a 2 um keep-out, in which the rows are cut. The rows in each
channel are 18 um wide and hold taps.

Slice pins
----------

All 534 signal pins are on M5 at the south edge, on M5 tracks at least
0.096 um apart. Tracks under the M5 supply straps, with 0.06 um on each side,
are skipped, so the pins take 58.6 um of the edge instead of 51 um. ``clk`` is
on the free track nearest the middle of the edge, at x = 74.940 um.

.. list-table:: Pin groups, west to east
   :header-rows: 1

   * - ports
     - from x (um)
     - to x (um)
   * - ``ack_*``, then ``tx_*``
     - 34.476
     - 74.844
   * - ``clk``
     - 74.940
     - 74.940
   * - ``rst_n``, ``cfg_rule3_en``, ``scan_en``, ``scan_in``, debug inputs and
       outputs, ``credit_return``, ``credit_ready``
     - 75.036
     - 81.132
   * - ``rtx_*``, ``credit_rtx``, ``pipe_*``, ``credit_pipe``, ``scan_out``
     - 81.660
     - 93.036

Buses run from bit 0 in the west. The positions hold relative to the
south-west corner in both revisions, because the strip moves only the north
edge and the straps are laid from the south-west corner.

Slice supply
------------

VDD and VSS are pins on the M6 straps only (0.288 um wide, 5.4 um pitch, the
first at y = 0.6 um). The grid also gives pin shapes to the rail ends on M1 and
M2 at the die edge, which the flow removes, so the top must join the slice on
M6 from M7. The slice grid has no M7.

Slice scan
----------

Every register is an SDFH. Two chains run from ``scan_in[0]`` to
``scan_out[0]`` and from ``scan_in[1]`` to ``scan_out[1]``. They are stitched
after the first global placement. The flops are split into a west and an east
half, and each half is walked in eight columns, north and south in turn. At
``RANGES`` = 6 each chain holds 3,461 flops. The SDFH output is inverting, so
the data come out of a chain complemented when its length is odd.
``scan_en`` reaches the SE pin of every flop and the test enable of every
clock gate.

Slice port budgets
------------------

Every slice input comes from a top register one spine hop away, and every
slice output goes to a top register, so each slice port shares one period
with a spine wire. The longest hop is about 600 um. Slices 0 to 3 take the
broadcast from the west broadcast register, and slice 3 has its ACK pins up to
about 600 um from it at a slice pitch of about 162 um (149.9 um and a 12 um
channel). Slices 4 to 7 take it from the mid-spine register, at about the
same distance for slice 7. The outputs of slice 0 and slice 7 run a similar
distance to the merges in the middle of the spine.

The design review puts 800 um of buffered M4 wire at 608 ps with the flow's
wire values, which is 0.76 ps/um. For 600 um that is 456 ps, and with the
clock-to-output of the top's register (about 60 ps at SS) and the 5% derate,
about 540 ps lie outside the slice. Half of the period, 625 ps, is given to the
outside, which leaves the top about 85 ps for its own placement. The slice
keeps the other 625 ps, less the 35 ps of uncertainty, for its port buffer,
the wire to its port register and the setup time.

.. list-table:: Slice port budgets, against the mean clock arrival at the slice registers
   :header-rows: 1

   * - ports
     - mode
     - input delay (max, min)
     - output delay (max, min)
   * - all but ``clk`` and ``scan_en``
     - ``func``
     - 625 ps, 0
     - 625 ps, 0
   * - all but ``clk`` and ``scan_en``
     - ``shift``
     - 5,000 ps, 0
     - 5,000 ps, 0

The minimum delays are 0 because the nearest top register can stand right at
the pin. In ``shift`` a quarter of the 20 ns period is left outside, as at the
top. ``scan_en`` has no delay, since it is constant in each mode. Every input
is driven by a ``BUFx4_ASAP7_75t_L`` and every output carries 4 fF, as the
top's limits give for its own ports.

Own checks
----------

The sign-off command leaves the figures below unmeasured, so the project
checks them with its own scripts in ``checks/``. Each script prints one line
for each figure, ``CHECK name value limit PASS|FAIL``, and exits non-zero on
any failure or on an input that it cannot read. ``make checks`` runs them all
and ``make checks-bad`` runs each on its bad input, on which it must fail.
Results and work files are kept in ``build/checks``, and in
``build/checks_strip`` for ``REVISION=strip``.

The targets take the placed levels by default. ``CHECK_SLICE_STAGE=final`` and
``CHECK_TOP_STAGE=final`` select the routed results of the flow, and every
input can also be named on the command line (``CHECK_SLICE_DEF``,
``CHECK_SLICE_NETLIST``, ``CHECK_SLICE_SPEF`` and the same for the top). A
placed level has no netlist that matches its DEF and no parasitics, so both
are written from the DEF first, with the wires estimated from the placement.

.. list-table::
   :header-rows: 1

   * - check (target)
     - measures
     - limit
     - leaves out
   * - scan shift (``check-scan-slice``, ``check-scan-top``)
     - Each chain is traced in the netlist from ``scan_in`` to ``scan_out``,
       into the slices at the top, and its flops and inversions are counted.
       The simulator then shifts a random pattern with ``scan_en`` high, both
       clocks in phase at 20 ns and the kit's cell models without timing, and
       compares every output bit once the chain length has passed.
     - no mismatch, and every chain ends at its own ``scan_out``
     - capture, shift timing, chain balance, lockups between the clocks
   * - outputs after reset (``check-reset``, ``check-reset-netlist``)
     - Four-state simulation of ``scb_top``, as RTL or as the slice's and
       the top's netlists with the kit's cell models, with both resets low
       for 16 edges of ``mgmt_clk``, then 2,000 edges of ``clk`` of idle
       traffic (no valid, ``rtx_ready`` and ``pipe_ready`` high). The control
       outputs ``ack_ready``, ``tx_ready``, ``rtx_valid`` and ``pipe_valid``
       are sampled on ``clk``, and ``reg_ack`` and ``reg_error`` on
       ``mgmt_clk``.
     - known from the fourth edge of its own clock after the resets are
       asserted, and never unknown after
     - data outputs, ``scan_out``, a reset during traffic, and, in the RTL
       run, unknowns that RTL semantics hide in conditions
   * - slice utilization (``check-utilization-slice``)
     - standard cells, taps and macros over the core, from the DEF and the
       LEFs, with fill and decap cells left out
     - the revision's target (52% in ``base``, 56% in ``strip``), passed
       from 2% under it to 0.5% over it, on the routed slice
     - the top, and the density of any one region
   * - channel width (``check-channel-top``)
     - the gap between each slice instance and its neighbor to the east, from
       the top's DEF and the slice's LEF
     - at most 12 um, and no overlap
     - what stands or is routed in the channels
   * - SLVT share (``check-slvt-slice``, ``check-slvt-top``)
     - cells whose master ends in ``_SL`` over every standard cell of one
       level, taps, fill and decap left out, from a DEF or a netlist
     - at most 32%
     - shares by area or leakage, and the threshold of flops and clock cells
   * - clock tree (``check-clock-slice``, ``check-clock-top``)
     - The latency of each flop is the mean of its early and late clock
       arrival at the slow corner in ``func``, with propagated clocks. It is
       written to a report, with the minimum and maximum insertion delay and
       the skew (maximum less minimum) of each clock. Port registers, the
       flops reached from an input or reaching an output, are measured
       against their own mean. Clock pins of macros (the SRAMs, and the
       slices at the top) are reported apart.
     - skew at most 5% of the period (62.5 ps on ``clk``, 250 ps on
       ``mgmt_clk``), port registers within 5% of the period or 30 ps of
       their mean, whichever is larger
     - the fast corner, uncertainty and reconvergence pessimism, clock slew,
       and latency across the slice boundary
   * - flat timing (``check-flat``)
     - Both netlists are read and the top is linked with the slices as
       netlists, the top's SPEF and the slice's SPEF once for each
       ``u_slice<i>``. Each mode (``func``, ``shift``) is timed with the
       top's constraints at each corner (slow, fast), in a session of its
       own, and the worst setup and hold paths are reported. The port
       budgets count from the mean clock arrival at the top's own
       registers, as the sign-off reads them at the top: a first session
       reads the top with the slices as their Liberty views and writes the
       constraints as resolved, and the flat session takes each clock's
       reference pin from them. Linked flat, the slices' registers would
       join the mean and move every port budget later, to a register
       inside a slice (run 039).
     - slack at least 0
     - the typical corner, crosstalk, and nets that a SPEF lacks, which are
       timed without wire

The clock check reads the tree that the flow builds. A placed level has none,
so its figures are those of one unbuffered clock net and it fails. The check
is meant for the levels from the clock tree on. The flat check propagates
clocks only when every level comes with extracted parasitics. Otherwise the
parasitics are estimated from placement, the clocks are ideal, and each line
says so.

The slice height is a whole number of rows, chosen for 52% after the clock
tree and hold repair. A placed slice lacks both and reads lower, which the
lower bound of 50% allows. Growth past the 10% allowance is accepted up to
52.5%, half a point or 131 um2 of cells. Beyond that the outline must be
derived again from the netlist instead.

.. list-table:: Bad inputs
   :header-rows: 1

   * - check (target)
     - bad input
     - failure expected
   * - scan shift (``check-scan-bad``)
     - ``tests/cases/scan_broken_chain.v``, in which one chain has a flop
       with SE tied low and the other a flop whose SI hangs on a data input
     - mismatches on chain 0, and chain 1 does not reach ``scan_out[1]``
   * - outputs after reset (``check-reset-bad``)
     - ``tests/cases/ack_ready_reset_removed.patch``, applied to a copy of the
       RTL, which takes the reset off the register behind ``ack_ready``
     - ``ack_ready`` unknown while the core reset is asserted
   * - slice utilization (``check-utilization-bad``)
     - ``tests/cases/utilization_sparse.def``, the SRAMs and two cells
     - 26.86%
   * - channel width (``check-channel-bad``)
     - ``tests/cases/channel_wide.def`` and ``tests/cases/channel_slice.lef``
     - 14.496 um between ``u_slice3`` and ``u_slice4``
   * - SLVT share (``check-slvt-bad``)
     - ``tests/cases/slvt_heavy.v``
     - 75%
   * - clock tree (``check-clock-bad``)
     - the routed slice against bounds of 1% of the period for the skew and
       0.2% for the port registers
     - skew and port spread
   * - flat timing (``check-flat-bad``)
     - a ``clk`` period of 300 ps in place of 1.25 ns; on final layouts
       also ``tests/cases/flat_virtual_reference.sdc``, a port budget
       counted from a clock that reaches no register
     - negative setup slack; no reference pin for that clock

Hand-off views
--------------

``make handoff`` writes the views of both levels from their final databases
into ``build/handoff/<revision>/scb_slice`` and ``build/handoff/<revision>/scb_top``,
for ``base`` by default and for ``strip`` with ``REVISION=strip``. The views
are built and never committed. Each folder holds the files below, named after
the level.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``scb_slice.lef``
     - abstract, with the occupied layers blocked over the whole outline
   * - ``scb_slice_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing model of one corner, each written in a session that loads that
       corner alone, from the ``func`` constraints without
       ``set_driving_cell``
   * - ``scb_slice.gds``, ``scb_slice.def``
     - the final layout as the flow wrote it
   * - ``scb_slice.v``, ``scb_slice.pg.v``
     - the final netlist without and with supply pins, both without fillers,
       taps and decaps
   * - ``scb_slice_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - parasitics of the final layout
   * - ``scb_slice_func.sdc``, ``scb_slice_shift.sdc``
     - the constraints of each mode, with the port budgets resolved against
       the routed clock tree
   * - ``MANIFEST.txt``
     - size and sha256 of every file

The slice's LEF and Liberty views are the same files as those in
``build/scb_slice/views``, which the top's flow reads. The top's abstract
carries its M9 straps as shapes of its supply pins, since the package's bumps
land on them. The top's views are
timed with the slice's views of the same hand-off. The SPEF files are the
final stage's extraction with the platform's rules. Those rules hold one
process corner, so the three files of a level are equal, and they are the
parasitics with which the Liberty views are timed.

``make check-handoff`` reads the views of one revision back. Each Liberty is
read with the technology LEF and the abstract into OpenROAD, and one instance
of the level is linked in a wrapper. The check then requires a Liberty pin for
every LEF pin and the reverse, in the same direction, and clock pins (``clk``,
and ``mgmt_clk`` at the top) that are inputs marked as clocks and carry no
combinational arc. The clock-to-output of every output is timed from the edge
at the clock pin, without load, and must be smaller at the fast corner than at
the slow one. The setup times are reported. The GDS is read with KLayout. Its
only top cell must be the level, and its cell outline (``DIEAREA``, layer
235/0) must equal the LEF's ``SIZE`` and the DEF's ``DIEAREA``. The outline
is compared rather than the box of all shapes, because drawn shapes reach up
to 0.023 um past the south and north edges. Every file must match its size
and sha256 in the manifest.

``make check-handoff-bad`` runs the check on the views of a small block in
``tests/cases/handoff_block*``. The good views must pass. The truncated LEF,
the Liberty without the clock pin and the Liberty with a combinational arc
from the clock must each fail.
