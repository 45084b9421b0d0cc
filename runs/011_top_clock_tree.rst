011 Top clock tree, hold repair and scan restitch
=================================================

The top's ``clk`` tree is built of BUFx12f in LVT with clock wires estimated
on M5 and a skew bound of 30 ps. The slices are clocked by a branch of their
own along the top of the spine, a binary tree of 23 buffers from a root
between slices 3 and 4, with every hop 101 um or shorter and every path from
the root to a slice pin alike. The tree builder keeps the branch as it is
and sees its root as one sink, behind which lie the branch and the slices'
insertion delay from their views. Hold is repaired at both corners with a
margin of 15 ps, after the constraints are read again against the built
tree. ``mgmt_clk`` got a tree of its own from the builder (76 registers,
latency 57 ps, skew under 1 ps), and the scan enable a buffer tree from the
repair.

Cause
-----

Three faults showed up on the way.

The builder first hung the slices on a macro tree of its own, with delay
buffers strung along the spine. Balanced at the tree, its long hops were
routed unevenly, and the slice pins came out 49 ps apart after global route:

::

   clk slow: top registers 601.4 ps, slice pins 395.2 to 444.4 ps

Hold repair then added 13,221 buffers, 2,514 of whose chains ended at scan
inputs. The top's chains were stitched by location before the tree, so
neighbours in a chain often hung on different branches of a tree half a
nanosecond deep, and the 5% clock derates on the part that they do not share
opened hold misses at the scan inputs.

Lastly, the builder balances the top's registers against the slices' latest
registers, the longest clock tree path of the view (about 230 ps at SS),
while the port budgets count from the mean. The top's registers came out
32 ps after the mean of the slices' registers.

Fix
---

The branch above replaced the macro tree. Chains 16 and 17 are stitched
again once the tree stands, leaf net by leaf net from west to east
(``scan_restitch.tcl``). Two buffers ahead of the branch root make up the
difference to the mean, chosen by timing at the slow corner after the tree.

.. list-table::
   :header-rows: 1

   * - figure
     - builder's macro tree, chains by location
     - branch, chains by leaf
   * - slice pin spread after global route, SS
     - 49.2 ps
     - 5.3 ps
   * - top registers less slice registers after the tree, SS and FF
     - 21.5 ps, 8.4 ps
     - -2.4 ps, -4.0 ps
   * - the same after global route
     - 2.6 ps, -5.8 ps
     - -1.4 ps, 7.3 ps
   * - hold buffers
     - 13,221
     - 6,999
   * - hold buffer chains ending at scan inputs
     - 2,514
     - 404
   * - setup and hold slack after global route, SS
     - 36.7 ps, 25.7 ps
     - 18.4 ps, 37.5 ps
   * - hold slack after global route, FF
     - 10.0 ps
     - 15.0 ps

The tree reaches the top's registers in 313 to 558 ps at SS, the earliest
being the clock gates, and the slice pins in 342 to 346 ps. The slices' mean
insertion is 193.1 ps at SS and 120.4 ps at FF.

With a hold margin of 10 ps the extracted layout still missed hold at FF by
3.3 ps on four scan inputs that run straight to the slices:

::

   fail hold/func/FF: -0.003258 ns (at least 0), scan_in[13] to u_slice6/scan_in[1]; 4 of 15540 endpoints miss

At 15 ps these pass. At 20 ps the repair reached its limit on buffers
before the margin.

Not checked
-----------

The chains were not simulated after the restitch. The slice registers' mean
is taken from the view's shortest and longest clock tree paths at the
lowest slew, not from the slice's own registers.
