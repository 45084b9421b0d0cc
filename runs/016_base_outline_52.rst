016 Base revision on the 52% outline
===================================

Cause
-----

The routed slice of run 009 filled 54.67% of its core against the 52% target
(run 015). The outline script had allowed 10% of the synthesized cell area for
repair, the clock tree and hold buffers, and the routed slice had grown by
23%, most of it in about 8,600 hold buffers at the SRAM inputs, the input
ports and the scan paths.

Fix
---

The allowance was raised to the measured 23% (``SLICE_GROWTH`` in
``flow/scb_slice/config.mk``). The script then gives 680 rows, one more than
the 679 that the specification had proposed from the routed area, because it
counts the taps by rule rather than as placed. Both levels were rebuilt from
the frozen netlist on the new outline with no other change. The top takes its
height from the slice abstract, so its north edge rose with the slice.

.. list-table::
   :header-rows: 1

   * - figure
     - runs 008 to 012
     - run 016
   * - slice core (um)
     - 149.904 x 174.420
     - 149.904 x 183.600
   * - slice cells, routed
     - 52,253
     - 50,859
   * - slice utilization, routed
     - 54.67%
     - 51.55%
   * - slice setup, SS, routed (ps)
     - +42.9
     - +30.4
   * - slice global route overflow, total
     - 13
     - 37
   * - slice router violations
     - 0
     - 0
   * - top die (um)
     - 1,211.76 x 230.04
     - 1,211.76 x 239.22
   * - top setup, SS, global route / routed (ps)
     - +26.1 / +88.8
     - +20.0 / +89.9
   * - top global route overflow, total
     - 1
     - 1
   * - top router violations
     - 0
     - 0

The slice's global route ends with a few gcell edges over (at most three
tracks on a horizontal edge) and the router clears them. The sign-off
groups ``slack``, ``electrical``, ``corners``, ``routing`` and ``placement``
passed on the routed top (``--only``, 17 minutes): setup +87.4 ps at SS and
hold +9.6 ps at FF.

Own checks on the final layouts
-------------------------------

``make checks CHECK_SLICE_STAGE=final CHECK_TOP_STAGE=final``, in four
minutes. The reset check now also runs on the final slice and top netlists
with the kit's cell models in four states (``check-reset-netlist``).

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - result
   * - scan shift, 2 slice chains and 18 top chains, final netlists
     - every bit compared equal
     - pass
   * - reset, RTL and final netlists, six control outputs
     - known from the third edge
     - pass
   * - slice utilization
     - 51.55% (50.0 to 52.5% allowed)
     - pass
   * - channel between slices
     - 1.296 um
     - pass
   * - SLVT share, slice and top
     - 4.84%, 10.23%
     - pass
   * - clock skew and port spread, slice
     - 19.3 ps, 12.5 ps
     - pass
   * - clock skew and port spread, top
     - 38.3 ps, 21.2 ps
     - pass
   * - flat setup, func, SS
     - +30.4 ps (inside ``u_slice4``)
     - pass
   * - flat hold, func, FF
     - +7.8 ps (inside ``u_slice3``)
     - pass
   * - flat setup and hold, shift
     - +14,374 ps, +7.8 ps
     - pass
