038 Why the slices' clock arrives later in the sign-off than in the flow
========================================================================

The strip top repairs hold with a margin of 30 ps, the base top with 15 ps,
because built with 15 ps the strip top missed hold at the fast corner on scan
inputs that run straight into the slices (run 031 and the hand-off notes). On
the final strip top the sign-off's timing has the slices' clock at
``u_slice3/clk`` 19.4 ps later than the flow's final report, 16.8 ps of it
in the wires of the slices' clock spine; the flow's and the sign-off's
extractions had the same resistance on those nets and up to 12% more
capacitance in the sign-off's, which did not account for all of it. This run
traced the rest. No layout changed.

What was run
------------

On the release build of 105cad2 (the strip top of run 031), in OpenROAD
(``openroad``), two sessions that differ only in the SPEF file: the
sign-off's fast-corner Liberty files, its ``layout/final.odb`` and its
effective SDC of the ``shift`` mode at the fast corner
(``build/signoff/scb_top_strip/timing/shift/FF/``), propagated clocks, and
then ``read_spef`` of either the sign-off's ``parasitics/FF.spef`` or the
flow's ``6_final.spef``. Each printed the early arrival, cell delay and wire
delay of each stage of the clock path from ``clkbuf_slice_root`` to
``u_slice3/clk``. ``flow/scb_top/spef_elmore.py`` then read the Elmore delay
of each of those nets from both files.

Result
------

With the same netlist, constraints and timer, the SPEF alone moves the
slices' clock: it reaches ``u_slice3/clk`` at 199.7 ps with the sign-off's
file and at 181.9 ps with the flow's, 17.8 ps apart (the absolute values
leave out what the clock source adds in both). The wires give 15.2 ps of it,
the buffers 2.7 ps through their slower input slews:

.. list-table::
   :header-rows: 1

   * - net (driver to next buffer)
     - wire delay, sign-off / flow SPEF
     - total capacitance, sign-off / flow
     - resistors in the net, sign-off / flow
     - Elmore delay, sign-off / flow
   * - ``clknet_slice_root``
     - 15.94 / 13.70 ps
     - 35.00 / 33.07 fF
     - 17 / 62
     - 15.27 / 13.47 ps
   * - ``clknet_slice_h0_r1``
     - 12.38 / 9.91 ps
     - 15.81 / 14.13 fF
     - 10 / 32
     - 13.41 / 9.98 ps
   * - ``clknet_slice_h0_r2``
     - 14.58 / 11.30 ps
     - 15.87 / 15.86 fF
     - 8 / 32
     - 16.71 / 11.66 ps
   * - ``clknet_slice_h0``
     - 10.62 / 8.74 ps
     - 26.06 / 23.58 fF
     - 14 / 48
     - 10.63 / 8.13 ps
   * - ``clknet_slice_q01_r1``
     - 9.31 / 6.83 ps
     - 12.43 / 11.22 fF
     - 6 / 24
     - 7.85 / 6.41 ps
   * - ``clknet_slice_q01``
     - 10.40 / 7.58 ps
     - 25.58 / 23.04 fF
     - 14 / 48
     - 10.47 / 6.83 ps
   * - ``clknet_slice_3``
     - 1.36 / 1.33 ps
     - 0.77 / 0.84 fF
     - 5 / 5
     - 0.09 / 0.10 ps

Cause
-----

``clknet_slice_h0_r2`` shows it plainest: both files have the same
capacitance (15.87 and 15.86 fF) and resistance (1,483 and 1,476 ohm to the
next buffer), yet its Elmore delay is 43% larger in the sign-off's. The
sign-off's extraction (OpenROAD's, with the platform's rules) gives the net's
long straight wire one resistor of 1,265.7 ohm and puts 3.98 fF at its near
end and 11.45 fF at its far end; the flow's extraction splits the same wire
into 25 resistors of 48.7 ohm with about 0.6 fF at each node, an even spread.
A one-section model of a uniform wire puts half its capacitance at each
end, which gives the same Elmore delay as the even spread; the sign-off's
split, with nearly three quarters of it beyond the resistance, gives a
longer one. The other spine nets show the same, with up to 12% more
capacitance on top. The slices' clock spine is made of
such long wires, so the sign-off clocks the slices later than the flow does,
which costs hold on paths from the top's registers and ports into the
slices, and the flow, timing its own extraction, does not see it.

So the difference is in the extraction, not in the timer or the
constraints. The strip top keeps its hold margin of 30 ps, which covers it
(run 031: +6.9 ps of hold at the sign-off). A flow that repaired hold on the
sign-off's own extraction, as an ECO on the routed database, would not need
the larger margin; that was not built in this release.
