002 Slice first synthesis and the choice of RANGES
==================================================

The slice RTL at ``RANGES`` = 6 was synthesized hierarchically with the slow
(SS) libraries, LVT and SLVT, flops and clock gates held to LVT, registers
kept as written and every flop without a scan twin barred. The constraints were
``constraints/scb_slice_func.sdc``. The same RTL was also synthesized with the
package set to 8, 10 and 12 in a scratch copy, to give the count that
``RANGES`` is chosen by.

.. list-table:: First synthesis of the slice
   :header-rows: 1

   * - ``RANGES``
     - cells
     - flops
     - area (um2)
     - SRAMs
     - slack, ideal wires (ps)
     - slack, layout estimate (ps)
   * - 6
     - 38,253
     - 6,922
     - 12,288.6
     - 5
     - -33.3
     - +2
   * - 8
     - 45,995
     - 7,612
     - 14,699.4
     - 6
     - -51.7
     - +38
   * - 10
     - 54,775
     - 8,302
     - 17,187.1
     - 7
     - -152.5
     - +29
   * - 12
     - 63,514
     - 8,992
     - 19,720.3
     - 8
     - -114.6
     - +1

Cells and area include the SRAMs (1,375.9 um2 each by their Liberty view) and
the 23 clock gates. The slack by ideal wires is taken before any repair, with
wires estimated by fan-out alone. The other column is the synthesis tool's own
estimate of the layout with wires, clock tree and port buffers, and that one
foretold the placed slack better (see run 003).

At ``RANGES`` = 6 the cells divide by unit as follows.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
   * - ``slice_merge``
     - 17,453
     - 2,353.2
   * - ``slice_loss``
     - 7,936
     - 1,059.1
   * - ``slice_intake``
     - 6,899
     - 1,145.2
   * - ``slice_nextseg``
     - 4,280
     - 565.8
   * - ``slice_out``
     - 1,649
     - 278.5

Outcome
-------

The slice is far above the planned 27,000 cells at every allowed value. Each
step of ``RANGES`` adds about 8,000 cells, most of them in the merge and in
loss marking, whose width grows with the ranges held. ``RANGES`` = 6 is the
value nearest 27,000 and is the one in the RTL. At 38,253 cells the slice is
still 42% over the plan, and the top's eight slices hold about 306,000 cells
where the requirements planned about 216,000.

SLVT cells were 9.0% of the logic, against a limit of 32%. The synthesis log
excerpt is in ``tools/logs/slice_first_synthesis.txt``.

Not checked
-----------

The counts at 8, 10 and 12 come from the RTL of this run with only the
parameter changed. They were not placed.
