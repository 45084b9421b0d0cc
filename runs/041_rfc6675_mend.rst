041 to 044 Next segment and first ACK mended, every layout made again
=====================================================================

Two cases broke the RFC 6675 rules that the block claims, with legal input.
Rule 3 of NextSeg offered octets of the tail hole, above HighSACK, where
RFC 6675 allows only the rescue retransmission of rule 4, which the block
does not make. A retransmission reported between the open and the first ACK
was forgotten, because open set ``high_rxt`` to the open's ``snd_nxt`` and
the first ACK set it to ``ack_cum``. Two smaller faults were mended in the
same layout: the internal invariant assertions were back in the RTL, and
the top's scan restitch found synchronizers by name and missed one. Every
layout of both revisions was made again from the changed sources, and all
four configurations were signed off again in whole runs: the slices and
the base top in runs 041 to 043, and all four again, from one command, in
runs 045 to 048 (record ``runs/045_signoff_all.rst``), after the strip top
had failed in run 044.

The cases
---------

Both with ``CONTROL`` at its reset value, each transfer made after the words
of the one before had left. Figures from the testbench's directed cases
(``+test=directed_flow``) on the RTL before the change (old RTL and
reference model, new testbench) and after it.

.. list-table::
   :header-rows: 1

   * - case
     - before
     - after
   * - open 10000 (SMSS 1000), ACK 1000 with no block
     - request {1000, 1000, rule 3}
     - no request, pipe 9000
   * - then a retransmission to 2000, ACK 1000 with [2000, 3000)
     - request {3000, 1000, rule 3}
     - no request, pipe 9000
   * - open 10000, retransmission to 2000, ACK 1000 with [2000, 3000),
       [4000, 5000), [6000, 7000)
     - pipe 5000, request {1000, 1000, rule 1}
     - pipe 6000, request {3000, 1000, rule 3}

The testbench run before the change ended "BENCH FAIL ... 7 mismatches",
among them::

   BENCH FAIL at 10245.0 ns: above high_sack: a request after an ACK with no SACK
   BENCH FAIL at 10302.5 ns: above high_sack: a request for octets above high_sack
   BENCH FAIL at 10377.5 ns: early retransmission: pipe 5000 for index 478, expected 6000
   BENCH FAIL at 10377.5 ns: early retransmission rule 3: 0 requests (3000, 1000, rule3 1) for index 478, expected 1

The reference model's self-test gained the same cases, and failed 15 of 153
checks with the previous model.

The changes
-----------

- Next segment (``slice_nextseg``, reference model): the tail hole is left
  out of the rule 3 search. Expectations of a tail candidate in eight places
  of the model's self-test and four of the testbench (tail loss, burst loss,
  serial number wrap, quick reopen) now expect none; the quick reopen case
  gives its new connection a block, so that it still makes a request.
- First ACK (``slice_merge``, reference model): before the first ACK, a
  retransmission sets ``high_rxt`` to its end when ``dup_count`` is 0 and
  sets ``dup_count`` to 1; the first ACK takes ``max(high_rxt, ack_cum)``
  when ``dup_count`` is 1 and clears it. Every control field of the 128-bit
  SRAM words is in use, and ``dup_count`` counts nothing before the first
  ACK, so it carries the flag.
- Assertions: the invariant assertions of ``slice_intake``, ``slice_out``,
  ``top_ack_in``, ``top_tx_in``, ``top_admit`` and ``top_merge`` are back,
  under ```ifndef SYNTHESIS``, each waiting until its module's reset has been
  asserted at a clock edge after the first.
- Scan restitch at the top: synchronizer flops are found through the
  ``scb_sync`` module instances, and the end of every chain is guarded
  against a synchronizer's first stage.
- Slice outline: the mended netlist holds 38,387 cells against 38,248, and
  the outline script gave 682 rows in base and 634 in strip, over both die
  area limits. The flow now holds the rows set at the RTL freeze (680 and
  631, ``SLICE_ROWS``).
- Testbench: ``case_stalled_requests`` holds ``rtx_ready`` low while each
  slice makes sixteen requests, more than the merge, its skid and the port
  hold, so that some wait in the slice's output FIFO. It was added after
  run 043, where the top's draw left a control mutant that never pops that
  FIFO (``slice_out``, ``rtx_pop`` of ``u_slice2``) alive. A first form with
  eight requests a slice (21b817b) left it alive in CI, because eight fit
  ahead of the FIFO. With the pop cut in every slice and the case run first,
  ``+test=directed_flow`` fails from the ninth request of slice 0 on; on the
  RTL it passes (03c8a4d).
- Strip top: the strip revision starts from the base top's final netlist,
  and global placement removes its buffers, port buffers included. Port
  buffering then left ``tx_valid`` driving an AND2 directly, and the first
  whole run of the strip top failed ``electrical`` ("1 ports meet logic with
  no buffer or pad between: tx_valid"). ``flow/scb_top/port_buffers.tcl``,
  after global placement, buffers each input port that still meets logic at
  its pin. The base top has no such port, and its DEF came out byte for
  byte as before.

Checks of the assertions and the restitch
-----------------------------------------

The assertions were restored on the RTL before the two function changes
and checked there, each run with ``--only`` and its own ``--out``:

- Synthesis of slice and top with and without them gave byte-identical
  netlists, and so did the current sources against the layouts' build.
- The RTL bench of slice and top (10 runs each), their gate-level runs (20
  items, 80 runs each) and 30 more random starts of both netlists at both
  levels (1,200 runs) passed.
- With a first qualifier that counted a reset at the first clock edge,
  ``no_early_op`` fired at 2.0 ns in 50 of the top's 80 gate-level runs: at
  that edge the slice's reset register still held its random start value.
  The committed qualifier counts a reset from the second edge on.
- Planted faults, in copies never committed: admission credits reset to
  ``CREDITS + 1`` failed all 10 top RTL runs and all 80 slice gate-level
  runs on ``top_admit``'s credit assertion; ``rtx_credit`` reset to
  ``OUT_CREDITS + 1`` failed 8 of 10 slice RTL runs and 64 of 80 top
  gate-level runs on ``rtx_credit_held``.

The restitch was checked on the base top of the release's sources. It finds
all six synchronizers, ``u_reset/u_mgmt_to_core`` among them, and keeps
every leaf that holds one in chain 16 or 17. With ``u_mgmt_to_core``'s leaf
forced into chain 0's tail and first stages put last in chains 0, 16 and
17, the previous script ended chains 0 and 16 on a first stage and failed
the crossing check on both; the new one moved a flop to each chain's end
and passed.

Layouts
-------

The trial layouts of both revisions took 8 minutes on four threads and met
timing in ``--only slack`` runs before the whole runs. ``make signoff
SIGNOFF_FLAGS=--record`` then ran in a fresh clone of 6a6c2a8, with
``build/`` a link to a new, empty folder. It built every layout, ran the
slices' sign-off side by side and then the tops', the own checks, the pin
comparison, the stacked IR drop and the hand-off views, in 130 minutes. Every
step passed but the strip top's sign-off (above). After the port buffer
change (21b817b) the strip top was built again in that clone, and the base
top came out byte for byte as before. Its whole run 044 failed ``electrical``
on ``tx_valid`` again: the buffer stood in the placed database and was gone
after the clock tree stage, whose repair removes buffers. With the buffer
kept from repairs (613d6c0), ``tx_valid`` drives ``port_buffer9356`` in the
final netlist, and the base top is again byte for byte the same. That
strip top missed hold in its first whole run by 0.9 ps at the fast corner,
on ``scan_in[1]`` into ``u_slice0``, a scan input that runs straight into a
slice, whose clock the sign-off's extraction delays (run 038). Built with
40 ps of hold margin instead of 30 (8824716), it meets setup by +126.1 ps
and hold by +3.2 ps in ``--only slack,electrical``. Its whole run was
started there and was lost with that machine before it ended; runs 045 to
048 made every layout and run again on a new machine (record 045).

Global route (``make grt-edges-top``): the stored route of the base top
ends with no gcell edge over the adjusted capacity and that of the strip
top with one; the probe's route from scratch gives 3 on each. The detailed
router ends with no violation on both.

Whole runs
----------

Seven cores each, the slices side by side and then the tops::

   run 041, scb_slice
   PASS  coverage     3 of 3 items passed, 1290 s
   PASS  bench        13 of 13 items passed, 1775 s
   PASS  gatesim      20 of 20 items passed, 2001 s
   PASS  drc          3 of 3 items passed, 2069 s
   PASS  mutants      2 of 2 items passed, 2103 s
   PASS  ir           2 of 2 items passed, 2133 s
   SIGNOFF PASS scb_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   run 042, scb_slice_strip
   SIGNOFF PASS scb_slice_strip: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

   run 043, scb_top
   PASS  gatesim      20 of 20 items passed, 1860 s
   PASS  mutants      2 of 2 items passed, 2807 s
   PASS  drc          3 of 3 items passed, 4810 s
   SIGNOFF PASS scb_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

   first strip top, before the port buffer change
   FAIL  electrical   12 of 13 items passed, 188 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: tx_valid
   SIGNOFF FAIL scb_top_strip (not signed off): 29 passed; failed: electrical; not applicable: lock, antenna, rebuilt, record

   run 044, scb_top_strip, 21b817b
   FAIL  electrical   12 of 13 items passed, 230 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: tx_valid
   SIGNOFF FAIL scb_top_strip (not signed off): 29 passed; failed: electrical; not applicable: lock, antenna, rebuilt, record

``lock`` was not applicable in the clone, which has no copy of the
specification's lock beside it; ``signoff lock`` passes in the working copy
that holds one. ``record`` is not applicable when ``--record`` writes the
figures.

.. list-table::
   :header-rows: 1

   * - figure
     - 041 slice
     - 042 strip slice
     - 043 top
     - 044 strip top
   * - setup SS / hold FF *
     - +40.7 / +8.3 ps
     - +83.2 / +8.3 ps
     - +140.9 / +11.8 ps
     - +120.5 / +4.8 ps
   * - static IR drop, VDD / VSS *
     - 0.489 / 0.365%
     - 0.434 / 0.311%
     - 1.217 / 1.138%
     - not given
   * - power, workload, TT *
     - 30.41 mW
     - 30.48 mW
     - 251.6 mW
     - 252.2 mW
   * - coverage, lines / branches
     - 100 / 100%
     - 100 / 100%
     - 99.2 / 98.6%
     - 99.2 / 98.6% (044)
   * - mutants, all / control
     - 29 / 30, 19 / 20
     - 29 / 30, 19 / 20
     - 30 / 30, 19 / 20
     - 30 / 30, 19 / 20 (044)
   * - DRC windows, markers beyond the stock rules
     - 57 of 285, none
     - 54 of 270, none
     - 586 of 2,928, none
     - no draw yet of 2,806

Against release 1.0 (runs 028 to 031) the slices' setup slack rose from
+39.1 and +51.4 ps, the tops' from +106.5 and +135.5 ps, and hold stayed
within 5 ps. The worst setup path of each top is ``tx_valid`` into the
clock gate of the transmit intake, on the port's 625 ps budget.

The top's control mutant 91 of run 043 (``slice_out.sv:82``, ``rtx_pop``
of ``u_slice2`` never true) survived. It changes nothing until a request
waits in that FIFO, so no bench run had queued one there once the tail
candidates were gone. ``case_stalled_requests`` queues requests in each
slice's FIFO. In CI on 03c8a4d, with the case queueing sixteen requests a
slice, the top's draw came to 30 of 30 and 20 of 20, and coverage to 99.2%
of lines and 98.6% of branches.

Own checks
----------

On the layouts of 041 to 043 and the strip top of 613d6c0 (``make
checks``, ``make check-pins``, ``make check-ir-stack``, ``make
check-handoff``): no line failed. Utilization
52.12% and 55.97%; clock skew 15.1 and 21.2 ps in the slices, 33.3 and
30.4 ps in the tops; flat ``func`` timing +30.9 ps setup and +9.2 ps hold in
base, +73.1 and +8.7 ps in strip; stacked drop 1.706 / 1.503% in base, at
``u_slice0`` (the strip top's is in record 045); no pin moved. The scan chains hold
3,623 to 3,638 flops through the slices, 3,404 in chain 16 and 76 in chain
17.

What was not run
----------------

- No ``--release`` run. The strip top was not signed off in these runs;
  its figures above are those of the failed run 044, and run 048 (record
  045) signed it off.
- No DRC draw beyond that of each whole run.
- The restitch's bad-input trial and the assertions' planted faults ran on
  the sources before the function changes.
