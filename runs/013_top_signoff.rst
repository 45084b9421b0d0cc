013 Top sign-off checks on the routed layout
============================================

The routed top was judged by ``signoff run signoff/scb_top.toml`` in groups
of checks (``--only``), both modes and all three corners, with the routed DEF
and the merged GDS. Slack and electrical ran on the final layout of run 012;
the other groups ran on the layout before it, which differed only in its M8
and M9 straps (see Fix). The slice's own whole run occupied the machine
from 18:52 and again from 19:46 and had not ended when this record was
written, so the top's whole run, and the checks that only it makes, are
still to come (see Not checked).

.. list-table::
   :header-rows: 1

   * - check
     - result
     - items
   * - slack
     - PASS
     - 36 of 36
   * - electrical
     - PASS
     - 13 of 13
   * - clocks
     - PASS
     - 16 of 16
   * - grid
     - PASS
     - 7 of 7
   * - placement, macros, routing
     - PASS
     - 4, 7 and 6
   * - corners, parasitics
     - PASS
     - 11 and 3
   * - sdc, constrained, exceptions
     - PASS
     - 21, 19 and 3
   * - crossings
     - PASS
     - 9 of 9
   * - structure
     - PASS once the unused write data bits were listed
     - 7 of 7
   * - power
     - PASS
     - 4 of 4
   * - ir
     - PASS with the slices at their Liberty power alone
     - 2 of 2
   * - antenna
     - N/A, the kit has no antenna rules
     -

::

   PASS  slack        36 of 36 items passed, 290 s
   PASS  electrical   13 of 13 items passed, 289 s
   port_skew/func/SS/clk pass 0.01598 ns (at most 0.0625), u_ack_in/second_word[123]$_DFF_P_/CLK at 0.4948, mean 0.5108
   slew/func/TT pass 28.966 ps (at most 60), u_admit/ack_mid[113]$_DFF_P_/CLK; 0 of 6216 pins over
   PASS  routing      6 of 6 items passed, 783 s

.. list-table:: Figures
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - worst setup slack, func
     - 90.8 ps
     - 225.8 ps
     - 299.8 ps
   * - worst hold slack, func and shift
     - 32.8 ps
     - 14.0 ps
     - 3.8 ps
   * - mean clock arrival at the top's clk registers, layout before
     - 510.8 ps
     - 389.9 ps
     - 321.8 ps

Total negative slack is 0 at every corner. The clock figures are those of the
layout before the grid change. The clock skew is 33.0 ps, the
largest distance of a port register from the mean 16.0 ps (limit 62.5 ps),
and the largest clock slew at a register 29.0 ps at TT. The top draws
8.7 mW on the workload, without the slices.

Cause
-----

Two items failed on the way and were mended before the runs above. The
first was hold at FF on four scan inputs that run straight to the slices
(run 011). The second was structure:

::

   fail unread_input: 16 unread inputs not listed under [[allow]] what = "unread_input": reg_wdata[11], reg_wdata[15], reg_wdata[18], reg_wdata[19], reg_wdata[20] and 11 more

No register takes those bits of the write data, so they are listed under
``[[allow]]`` with that reason.

The drop analysis counts a slice only by what its Liberty view and
``power.macro_mw`` give until the slice's own run exists, and the view gives
no power, so the pass above leaves the slices out. With 40 mW added to each
slice (its own run of 009 measured 30.6 mW), the drop fails:

::

   fail drop/VDD: 4.8756 % (at most 2), 34.1 mV at u_slice0 (76.68, 143.004)
   fail drop/VSS: 5.8767 % (at most 2), 41.1 mV at u_slice0 (76.68, 142.62)

The feed points lie on 1.6 um M9 straps 100 um apart for each net, and
between the M8 straps of their net, so each bump's current first runs along
thin M9 before it reaches M8.

Fix
---

The grid was rebuilt on the same layout with M8 straps under every bump row
and wider straps, and the drop solved the way sign-off solves it, with 40 mW
a slice:

.. list-table::
   :header-rows: 1

   * - M8 straps
     - M9 straps
     - VDD
     - VSS
   * - 1.6 um, 27 um pitch (as routed)
     - 1.6 um
     - 4.88%
     - 5.88%
   * - 1.6 um, 25 um pitch, under the bumps
     - 1.6 um
     - 4.14%
     - 5.65%
   * - 2.0 um, 25 um pitch, under the bumps
     - 6 um
     - 2.77%
     - 4.02%
   * - 2.0 um, 12.5 um pitch, under the bumps
     - 16 um
     - 1.46%
     - 2.07%

The last grid is now the flow's (``flow/scb_top/pdn.tcl``). M8 cannot be
wider than 2 um. On the final layout the same analysis gave 1.45% on VDD and
2.06% on VSS at 40 mW a slice, so the slices' own 30.6 mW should put VSS
near 1.6%. Sign-off's own ir check has not yet run on that grid.

Not checked
-----------

The whole run was not made, so lock, design, bench, coverage, mutants,
gatesim, size, equiv, rtl, frozen, drc, lvs, rebuilt, levels, goals, faults
and record are not judged on this layout, and no verdict is given. ``levels``
needs the slice's whole run to pass on the same GDS and RTL. The drop with
the slices' own power is not known until that run exists.
