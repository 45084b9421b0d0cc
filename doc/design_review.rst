Khardung-SCB design review
==========================

The plan was reviewed against the requirements before design work began.
Findings R1 to R11 come from the first review, S1 to S6 from a second
review of the plan, and M1 to M6 are counterexamples of the Murphi models.
Every fix is part of the specification or the interface description. The
outcome column is filled in as the tests land.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 12 8

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - outcome
   * - R1
     - high
     - With separate ACK and transmit credit counters of four each, an ACK
       and a transmit event for slice 0 on each of four edges put eight
       entries into a four-entry FIFO that drains one every second edge.
       Split two and two, back-to-back ACKs to one slice ran at about one
       per three cycles.
     - One pool of four credits per slice shared by both intakes, and a FIFO
       of one entry per credit plus one reserved for a debug read.
     - ``+test=slice_rate``
     - passes, 49.6% of cycles
   * - R2
     - high
     - With slice 0 out of credit, an ACK for scoreboard 5 waited while
       close(5) and open(5) went ahead on their own credits. The stale ACK
       then set the new connection's ``snd_una`` and pipe came out near
       893,000 octets.
     - Credits are granted per slice in acceptance order, transmit event
       first on a tie, and no entry passes an older one for the same slice.
     - ``+test=directed_flow``, message model
     - passes
   * - R3
     - high
     - Three duplicate ACKs two cycles apart on one scoreboard each requested
       octets 1,000 to 2,000, because the write and the bypass took the
       stage B state before ``high_req`` had moved.
     - ``high_req`` is a second two-cycle loop in the next-segment stage, the
       whole state is written at t+7 and the bypass covers the three
       operations ahead.
     - ``+test=directed_flow``, pipeline model
     - passes
   * - R4
     - high
     - With toggle handshakes, ``mgmt_rst_n`` alone after an odd number of
       accesses made the core run an access to address 0 that was never
       issued, and ``rst_n`` alone repeated the last access. A debug read
       just after ``rst_n`` reached a slice in its sweep.
     - A four-phase level handshake, each reset synchronized into the other
       domain, a core-ready bit set after the sweep, and ``reg_error`` for
       core accesses during reset or sweep.
     - ``+test=reset_core``, ``+test=reset_mgmt``
     - passes
   * - R5
     - medium
     - With ``snd_una`` at 1,000 and ``snd_nxt`` at 10,000, the block
       [10,500, 13,500) was merged, which marked the whole window lost and
       requested octets never sent.
     - A block that ends after ``snd_nxt`` is ignored and counted in
       ``BLOCK_IGNORED``.
     - ``+test=directed_regs``, ``+test=random``
     - passes
   * - R6
     - high
     - A single SMSS register held 8,948 while a connection used 1,448. A
       hole under twelve SACKed segments (17,376 octets) stayed below
       2 x 8,948 and was never marked lost.
     - ``smss`` is held per scoreboard and loaded from ``tx_smss`` at open.
     - ``+test=directed_flow``, ``+test=workload``, ``+test=random``
     - passes
   * - R7
     - medium
     - Of ten segments, 1 and 9 were lost. After 1 was retransmitted only one
       SACKed segment lay above 9, so rule 1 never marked it and it waited
       for the retransmission timeout.
     - When rule 1 finds nothing, the rule 3 candidate is requested with
       ``rtx_rule3`` set and ``high_req`` unchanged.
     - ``+test=directed_flow``
     - passes
   * - R8
     - medium
     - A free list that hands out indices 0, 1, 2 in order put up to 256
       recovering connections in slice 0, and the top then took one ACK
       every two cycles.
     - Index bits [2:0] select the slice and bits [10:3] the SRAM address.
     - ``+test=workload``
     - passes, an ACK on 100% of cycles
   * - R9
     - high
     - With the broadcast register at mid-spine, the ACK bus ran east and
       back west, so about 1,250 wires crossed the west half and needed
       69 um of spine against 50 um planned.
     - The broadcast passes each point of the spine once, and the spine
       height is set from the track count at its busiest point.
     - top placement report and global route, run 030
     - 903 wires at the busiest point against 1,009 planned; the top routes
       with no router violation (run 030)
   * - R10
     - medium
     - The merged outputs left mid-spine 800 um from the east pins. The
       wire alone took 544 ps on M4, against about 515 ps left in the cycle
       after the 560 ps output budget, clock-to-output and OCV.
     - The round-robin stays at mid-spine and the ``rtx_`` and ``pipe_``
       port registers sit at the east end, for a worst-case latency of
       14 cycles.
     - top placement, ``+test=latency``, top sign-off
     - 14 cycles measured; the routed top meets setup at the slow corner in
       both revisions (runs 030 and 031)
   * - R11
     - medium
     - At ``RANGES`` = 12 a slice holds eight SRAMs (11,236 um2 and 134 um of
       row, against 8,427 um2 and 100 um at 8), so an outline fixed for 8
       no longer fits.
     - Slice width, SRAM row, top length and pin positions follow from
       ``RANGES``, which is fixed from the first synthesis before the outline
       is placed.
     - slice placement
     - ``RANGES`` = 6 from the first synthesis (run 002), outline and
       pins derived from it (run 003)
   * - S1
     - medium
     - ``high_req`` moved with every request. A rule 3 candidate of 1,448
       octets that the scheduler declined because it had new data was never
       offered again, and the segment waited for the retransmission timeout.
     - ``high_req`` advances only for rule 1 requests, and the scheduler
       ignores repeats of a candidate it has already sent.
     - ``+test=directed_flow``
     - passes
   * - S2
     - high
     - Index 5 was closed while a pipe update of 40,000 octets and a request
       were still in its slice, then opened for a new connection. The
       scheduler applied both to the new connection.
     - A 4-bit tag given at open is kept in the flags word of ``ctrl_ram1``
       and returned with every request and pipe update. The scheduler
       discards words whose tag is not current.
     - ``+test=directed_flow``, ``+test=wrap``, message model
     - passes
   * - S3
     - medium
     - At ``RANGES`` = 8 an ACK that left nine ranges dropped the highest, 20
       SACKed segments of 1,448 octets below ``snd_nxt``. Pipe was then
       28,960 octets too high and could hold sending back until the
       timeout.
     - On overflow the lowest ``RANGES`` - 1 ranges and the highest range
       are kept.
     - ``+test=wrap``
     - passes
   * - S4
     - medium
     - A burst loss of 40 segments of 1,448 octets was requested one segment
       per ACK. At two or three ACKs per round trip, recovery took 13 to 20
       round trips.
     - A rule 1 request covers the whole lost hole up to 65,535 octets (here
       one request of 57,920 octets), and ``high_req`` moves to its end.
     - ``+test=directed_flow``
     - passes
   * - S5
     - high
     - Each debug read returned a pool credit when popped although it had
       taken none. After four debug reads the pool of slice 0 held eight
       credits for a five-entry FIFO, and a run of ACKs overflowed it.
     - A pool credit is returned only when an ACK or transmit event is
       popped. The debug read uses the reserved entry, which is free again
       when its answer is seen.
     - ``+test=slice_rate``, ``+test=directed_regs``
     - passes
   * - S6
     - medium
     - ``rst_n`` fell while a read of ``ACK_ACCEPTED`` was crossing. The reset
       cleared the core's read-data register, and the management side
       returned 0 with ``reg_error`` clear.
     - Only the handshake bits are reset. The address, write-data and
       read-data holding registers on both sides have no reset.
     - ``+test=reset_core``
     - passes
   * - M1
     - high
     - Two ACKs on one scoreboard were read six cycles apart, with the two
       read slots between idle or taken by another scoreboard. The second
       read the SRAM before the first was written and did not see its
       result.
     - The intake matches the three operations ahead that are not yet
       written, and the operation three ahead is taken from its
       next-segment register, held until its write.
     - ``+test=directed_flow``, pipeline model
     - passes
   * - M2
     - high
     - ACKs on one scoreboard at edges 0, 2 and 6 each requested a
       retransmission, and the third repeated the request of the second.
     - The three matches are taken at different stages, so that
       ``high_req`` of the operation two ahead reaches stage A.
     - ``+test=directed_flow``, pipeline model
     - passes
   * - M3
     - high
     - A debug read right behind an ACK to the same scoreboard in one slice
       returned the state from before the ACK.
     - A debug read passes down the pipeline with the bypass and is
       answered at the output stage.
     - ``+test=directed_regs``, pipeline model
     - passes
   * - M4
     - high
     - ACK(X) was accepted and open(X) followed on the next cycle. A fixed
       priority of the transmit port let the open pass the ACK, which then
       applied to the new connection, also with credits to spare.
     - Transmit event first applies to a true tie only, and no entry passes
       an older one for the same slice, including one queued second behind
       another slice's entry.
     - ``+test=directed_flow``, message model
     - passes
   * - M5
     - high
     - One slice was saturated with ACKs and transmit events while
       ``pipe_ready`` was low, with repeated debug reads, and its admission
       credits could exceed ``CREDITS``.
     - A debug pop returns no admission credit, and a popped ACK or
       transmit event returns exactly one.
     - ``+test=slice_rate``, message model
     - passes
   * - M6
     - high
     - One index was reopened while one of its words was held at a port
       (``pipe_ready`` low), and a later connection was given the tag that
       the held word carried.
     - The scheduler does not give an index a tag again while a word
       carrying it can still leave the block.
     - ``+test=wrap``, message model
     - passes
