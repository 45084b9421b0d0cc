036 The slice's two surviving mutants at the ports
==================================================

The sign-off's ``mutants`` check left one survivor in each draw of the slice
(runs 028 and 029, the same mutated design in both):

- number 4, all modules: ``g_range[0].u_range_ram.enable`` stuck at 1 at
  pin ``ce_in`` of range SRAM 0;
- number 106, control: ``'!next_info.is_dbg'`` stuck at 1 in
  ``u_intake.write_valid``, so that a debug read writes its word back.

The question was whether a better test can catch them, that is, whether
either changes any port of the top in any cycle.

What was run
------------

In the release clone of 105cad2, the bench was built as the sign-off builds
it for the slice's mutants (the Verilator command of
``build/signoff/scb_slice/mutants/bench0/build.log.cmd``, on that run's
``models.sv``, ``rtl8.sv``, ``nets.v`` and ``mutated.v``), from a copy of
``tb/scb_tb.sv`` kept outside the repository with two processes added: one
prints every output port of ``scb_top`` at each rising edge of ``clk``
(``scan_out``, ``ack_ready``, ``tx_ready`` and every ``rtx_`` and ``pipe_``
output, valid or not), the other ``reg_ack``, ``reg_rdata`` and
``reg_error`` at each rising edge of ``mgmt_clk``. Each of the ten bench
runs then ran three times with the sign-off's simulator seeds
(``+verilator+seed+1 +verilator+rand+reset+1``): with no mutant
(``+signoff_mutant=150``), with mutant 4 and with mutant 106.

Result
------

Every run passed (``BENCH PASS``) in all three versions, and the printed
port values were the same, line for line, with each mutant as without:
0 lines differ in any of the 20 comparisons, over 3,371 (``latency``) to
60,791 (``directed_flow``) rising edges of ``clk`` per run. So neither
mutant reaches a port of the top in the bench's runs, valid or not, which
is why no run fails.

Why no test at the ports reaches them
-------------------------------------

This part is reasoning from the RTL, not a proof; the sign-off's own proof
of each stayed undecided.

- Mutant 4 enables range SRAM 0 on every cycle. On a read slot without an
  operation it reads an address whose data no stage takes, since the merge
  stage takes the SRAM's output only in the cycle after an issue. On a write
  slot without a write it writes the word of the operation that last left
  the pipeline, at that operation's index: the same word the SRAM already
  holds there, unless the reset sweep has cleared it since. After a core
  reset, so, range SRAM 0 takes back the last operation's ranges 0 and 1 at
  its index, over the sweep's zeros, while the control words there say
  ``range_count`` = 0; the same happens once after power-up with the
  pipeline register's first content. The merge uses a range only below
  ``range_count`` and forms every word that it writes or that a debug read
  returns from those ranges alone, and the open that starts a scoreboard
  writes all its words, so these SRAM words never reach a port. They break
  the specification's rule that ranges at or above ``range_count`` are
  stored as zero (Scoreboard state), which only the SRAM's content shows.
- Mutant 106 lets a debug read write back the word it carried down the
  pipeline. A debug read changes nothing, so that word equals the one stored
  (the stored word is the result of the last operation on that scoreboard,
  and a debug read's pass leaves it as it is), and an operation behind it on
  the same scoreboard takes its state through the bypass and writes later.
  Only the count of SRAM writes, which no port shows, differs.

The bench sees the design at its ports alone, as the sign-off requires
(a bench that reaches inside the design fails its ``design`` check; a
monitor bound to the SRAM's ports was tried and refused that way), so no
test of this bench can catch either mutant. Both stay open as survivors;
the bars (26 of 30 and 14 of 20) are met with 29 of 30 and 19 of 20, and
the RTL and the draw were not changed.
