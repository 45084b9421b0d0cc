009 Slice sign-off on the routed layout
=======================================

The sign-off command was run whole on the routed slice, in both modes and at
all corners, with the final DEF and GDS of run 008. It ran twice, once on each
placement of run 008. The second run was recorded (``--record``) and its
figures are the first rows of ``runs/signoff.csv``.

Verdict
-------

Both runs end ``SIGNOFF FAIL``. The first failed on ``mutants``, ``gatesim``
and ``record``, and the second on ``gatesim`` alone:

::

   FAIL  mutants      1 of 2 items passed, 1262 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for scb_slice: run once with --record, and commit it

   FAIL  gatesim      0 of 20 items passed, 2243 s
           fail synth/test=workload: fails from seed1, seed2, ones: %Error: top_merge.sv:220: Assertion failed in scb_tb.dut.u_rtx_merge: 'assert' failed.
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL scb_slice (not signed off): 27 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record

The mutant check passed in the second run, which took the finished
testbench (26 of 30 and 18 of 20 caught, against 85% and 70%). The record
check had nothing to compare until the recorded run.

The gatesim runs stop at 1.0 ns, at the first clock edge, on the credit
assertion of ``top_merge`` in the top's RTL. The bench starts the design from
random values and from all ones, and that assertion is checked before the
reset has set ``port_credits``. It fails in the same way on the synthesized
netlist, which has no layout in it, and the RTL bench passes, so the item is
listed in ``signoff/pending`` with that cause.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - placement of run 003
     - channels at 30%, density 0.50
   * - setup slack, func, slow (ps)
     - +39.2
     - +49.7
   * - hold slack, both modes, fast (ps)
     - +9.2
     - +5.5
   * - clock latency, slow (ps)
     - 204.9
     - 214.1
   * - clock skew (ps)
     - 21.6
     - 19.7
   * - port skew (ps)
     - 5.5
     - 6.0
   * - clock slew at the registers (ps)
     - 29.3
     - 25.6
   * - placed cells, without fill and taps
     - 50,904
     - 52,253
   * - cell area (um2)
     - 7,046.6
     - 7,168.8
   * - utilization
     - 54.2%
     - 54.7%
   * - wire length (um)
     - 518,077
     - 536,332
   * - router and DRC violations
     - 0 and 0
     - 0 and 0
   * - power (mW), of which SRAMs
     - 30.5, 26.6
     - 30.6, 26.7
   * - static drop
     - 0.47% (3.3 mV)
     - 0.48% (3.4 mV)
   * - run time
     - 35 min
     - 48 min

Every other check passed in both runs: placement, macros, grid, routing,
drc and lvs on the layout, slack, clocks, electrical, sdc, constrained and
exceptions in both modes, power and ir, equivalence and the RTL match, and
the bench with its coverage. ``antenna`` is not applicable because ASAP7 has
no antenna rules.

Not checked
-----------

The deck ran on 54 of the 270 windows of the die. It left 31,960 markers in
12 rules that stock blocks break too, which it does not judge. The SRAMs are
black boxes in drc and lvs, and their timing comes from a typical view alone.
The hold slack of the second run (+5.5 ps) is under the 10 ps that hold
repair aims for and that the top's flat timing may need.
