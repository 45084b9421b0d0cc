Khardung-SCB specification
==========================

Khardung-SCB holds the SACK scoreboards of the TCP offload engine for
connections in loss recovery. It takes parsed ACKs from the receive parser and
transmit events from the transmit scheduler, keeps the SACKed ranges and the
RFC 6675 variables of 2048 scoreboards, and returns retransmit requests and
pipe updates to the transmit scheduler. The block is one top level
(``scb_top``) that places one hardened partition (``scb_slice``) eight times,
as ``u_slice0`` to ``u_slice7``. Two floorplan revisions, ``base`` and
``strip``, are built from one netlist.

The ports, the register map and the outcome of every collision are given in
the interface description. This document gives the function, the pipeline,
the state layout, the floorplan, the clocking and the power plan.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``RANGES``
     - 6 (even, 6 to 12)
     - SACKed ranges held per scoreboard, set from the first synthesis
   * - ``SCOREBOARDS``
     - 2048
     - 256 in each of the eight slices
   * - ``CREDITS``
     - 4
     - admission credits per slice
   * - ``OUT_CREDITS``
     - 4
     - merge FIFO entries per slice and output
   * - DupThresh
     - 3
     - RFC 6675 duplicate threshold, fixed

Scoreboard index bits [2:0] select the slice and bits [10:3] the SRAM address
within it, so that consecutively allocated indices spread over all eight
slices.

Sequence arithmetic
-------------------

Every sequence number is 32 bits and every comparison is made modulo 2^32.
``a`` is before ``b`` when ``(a - b) mod 2^32`` has bit 31 set, and ``a`` is
after ``b`` when ``b`` is before ``a``. ``max`` and ``min`` below use this
order. Every value held in a scoreboard lies between ``snd_una`` and
``snd_nxt``, so the order is total over the values of one scoreboard as long
as the send window is below 2^31 octets.

``high_rxt`` and ``high_req`` are exclusive ends: an octet ``s`` counts as
retransmitted when ``s`` is before ``high_rxt``, and as requested when ``s``
is before ``high_req``.

Scoreboard state
----------------

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - ``open``
     - 1
     - the scoreboard is allocated
   * - ``una_known``
     - 1
     - an ACK has been applied since open
   * - ``snd_una``
     - 32
     - highest cumulative ACK (HighACK)
   * - ``snd_nxt``
     - 32
     - end of the data sent (HighData)
   * - ``high_rxt``
     - 32
     - end of the highest retransmission (HighRxt)
   * - ``high_sack``
     - 32
     - end of the highest SACKed octet seen (HighSACK)
   * - ``recovery_point``
     - 32
     - RecoveryPoint, ``snd_nxt`` at open
   * - ``pipe``
     - 32
     - the last pipe value computed
   * - ``high_req``
     - 32
     - end of the last rule 1 retransmit request
   * - ``smss``
     - 14
     - the connection's SMSS
   * - ``dup_count``
     - 8
     - duplicate ACKs since ``snd_una`` last moved, saturating at 255, and
       before the first ACK 1 once a retransmission has been reported
   * - ``range_count``
     - 4
     - ranges held, 0 to ``RANGES``
   * - ``tag``
     - 4
     - the connection tag given at open
   * - ``range[i]``
     - 2 x 32
     - ``{start, end}`` of SACKed range ``i``, ``i`` below ``range_count``

Ranges are held in sequence order, each non-empty, and no two overlap or
touch. Ranges at or above ``range_count`` are stored as zero.

State layout in the SRAMs
-------------------------

The state of one scoreboard is one 128-bit word at the same address in
``2 + RANGES/2`` single-port 256x128 SRAMs. Lane ``k`` of a word is bits
``[32k+31:32k]``.

.. list-table::
   :header-rows: 1

   * - SRAM (debug word)
     - lane 0
     - lane 1
     - lane 2
     - lane 3
   * - ``ctrl_ram0`` (0)
     - ``snd_una``
     - ``snd_nxt``
     - ``high_rxt``
     - ``high_sack``
   * - ``ctrl_ram1`` (1)
     - ``recovery_point``
     - ``pipe``
     - ``high_req``
     - flags word
   * - ``range_ram<k>`` (2 + k)
     - start of range 2k
     - end of range 2k
     - start of range 2k+1
     - end of range 2k+1

The flags word holds ``smss`` in bits [13:0], ``dup_count`` in [21:14],
``range_count`` in [25:22], ``open`` in [26], ``una_known`` in [27] and
``tag`` in [31:28].

Operations
----------

A slice applies one operation at a time to one scoreboard, in the order in
which the operations were accepted at the top ports. Every operation reads the
whole state and writes the whole state back.

Open
~~~~

A transmit event with ``tx_op`` = 2 sets ``open``, clears ``una_known``,
``dup_count``, ``range_count``, ``pipe`` and every range, sets ``snd_una``,
``snd_nxt``, ``high_rxt``, ``high_sack``, ``recovery_point`` and ``high_req``
to ``tx_seq_end``, loads ``smss`` from ``tx_smss`` and ``tag`` from
``tx_tag``. Open is applied whether or not the scoreboard is open. It produces
no output.

Close, new data and retransmission
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On a closed scoreboard these are dropped and counted in ``TX_DROP_CLOSED``,
and the state is written back unchanged. On an open scoreboard:

* close (``tx_op`` = 3) clears ``open`` and keeps every other field,
* new data (``tx_op`` = 0) sets ``snd_nxt`` to ``max(snd_nxt, tx_seq_end)``,
* a retransmission (``tx_op`` = 1) sets ``high_rxt`` to
  ``max(high_rxt, tx_seq_end)``. Before the first ACK (``una_known`` clear)
  it sets ``high_rxt`` to ``tx_seq_end`` when ``dup_count`` is 0 and sets
  ``dup_count`` to 1, so that ``high_rxt`` holds the end of the highest
  retransmission reported since open.

None of them produces an output.

ACK
~~~

An ACK on a closed scoreboard is dropped and counted in ``ACK_DROP_CLOSED``.
An ACK whose ``ack_cum`` lies after ``snd_nxt`` is dropped and counted in
``ACK_DROP_CUM``. A dropped ACK leaves the state unchanged and produces no
output. Otherwise the ACK is applied in these steps.

1. Cumulative ACK. If ``una_known`` is clear, ``snd_una``, ``high_req`` and
   ``high_sack`` are set to ``ack_cum``, ``high_rxt`` is set to ``ack_cum``
   when ``dup_count`` is 0 and to ``max(high_rxt, ack_cum)`` when it is 1,
   ``dup_count`` is cleared and ``una_known`` is set. Otherwise, if
   ``ack_cum`` lies after ``snd_una``, ``snd_una`` is set to ``ack_cum`` and
   ``dup_count`` is cleared. Otherwise, if ``ack_cum`` equals ``snd_una`` and
   ``ack_dup`` is set, ``dup_count`` is incremented up to 255. An
   ``ack_cum`` before ``snd_una`` moves nothing, and its blocks are still
   applied.
2. Floors. ``high_rxt``, ``high_req`` and ``high_sack`` are raised to at least
   the new ``snd_una``.
3. Blocks. Blocks 0 to ``min(ack_sack_count, 4) - 1`` are taken. A block is
   ignored and counted in ``BLOCK_IGNORED`` when its start is not before its
   end, when its end is not after ``snd_una``, or when its end is after
   ``snd_nxt``. A block that starts before ``snd_una`` is clipped to start at
   ``snd_una``. ``high_sack`` is raised to the end of each block taken.
4. Clip. A held range whose end is not after ``snd_una`` is removed, and one
   that starts before ``snd_una`` is clipped to start there.
5. Merge. The held ranges and the blocks taken are joined into their union,
   in which ranges that overlap or touch become one.
6. Limit. When the union has more than ``RANGES`` ranges, the lowest
   ``RANGES - 1`` and the highest are kept. The highest range keeps the octets
   SACKed at the top of the window counted in loss marking and pipe, so that
   a loss of many holes cannot leave pipe far above the true value.
7. Loss marking, pipe and the next segment, below, on the new state.

Every applied ACK produces exactly one pipe update with the new ``pipe`` and
at most one retransmit request.

Loss marking
~~~~~~~~~~~~

With ``n`` ranges held after the merge, the holes are ``[snd_una,
range[0].start)``, ``[range[i-1].end, range[i].start)`` for ``i`` from 1 to
``n - 1``, and the tail ``[range[n-1].end, snd_nxt)`` (``[snd_una, snd_nxt)``
when ``n`` is 0). An empty hole is skipped. Every octet of one hole has the
same SACKed octets above it, so loss is decided per hole. The hole below
``range[i]`` is lost when ``n - i`` is at least 3, or when the octets held in
``range[i]`` to ``range[n-1]`` are more than ``2 x smss``. The tail is never
lost.

Pipe
~~~~

Pipe follows SetPipe of RFC 6675, in octets:

``pipe`` = sum over every hole ``h`` of (``len(h)`` when ``h`` is not lost,
else 0) + (the octets of ``h`` before ``high_rxt``).

Next segment
~~~~~~~~~~~~

No request is made once ``snd_una`` has reached ``recovery_point``, since
recovery has ended. Otherwise, with ``floor = max(high_rxt, high_req)``:

* Rule 1. The lowest lost hole whose end lies after ``floor`` gives a request
  from ``max(hole start, floor)`` to the hole's end, cut to 65,535 octets.
  ``high_req`` is set to the end of the request. The request covers the whole
  lost hole, and the scheduler cuts it into segments as its window allows.
* Rule 3. When rule 1 finds nothing and rule 3 is enabled (``CONTROL``), the
  lowest hole other than the tail whose end lies after ``floor`` gives a
  request from ``max(hole start, floor)`` of at most ``smss`` octets, with
  ``rtx_rule3`` set. ``high_req`` is not moved. The tail lies above
  ``high_sack``, where RFC 6675 allows only the rescue retransmission of its
  rule 4, which the block does not make.
* Otherwise there is no request.

A rule 3 candidate that the scheduler does not use is offered again by later
ACKs, so that a hole that becomes lost later is still found by rule 1. The
scheduler uses a candidate only when it has no new data to send, reports its
use by a retransmission event, which moves ``high_rxt``, and ignores repeats
of a candidate that it has already sent.

Each retransmit request and pipe update carries the scoreboard's ``tag``. The
scheduler gives a new tag at each open and discards words whose tag is not
the current one for their index, because words of a closed connection can
still be in the block when its index is opened again. With four bits the
scheduler must not give an index a tag again while a word carrying that tag
can still leave the block. A word can wait at a port for as long as
``rtx_ready`` or ``pipe_ready`` is low, so the scheduler holds back the
sixteenth reopening of one index until every word of the oldest connection
has been taken.

Debug read
~~~~~~~~~~

A debug read returns one 32-bit lane of one SRAM word of one scoreboard, as
stored after every operation admitted before it. It changes nothing. A debug
read is admitted when the top's admission sends it to the slice, so it
follows every entry already granted and precedes entries still waiting in a
skid buffer. It passes down the pipeline with the bypass and is answered at
the output stage, where both loops have settled, because the SRAM word is
stale while an earlier operation on the same scoreboard is in flight. A debug
read queued behind an ACK that waits for output credits is answered only when
``rtx_ready`` and ``pipe_ready`` let the ACK go.

Reset sweep
~~~~~~~~~~~

The SRAMs are not cleared by reset. After the core reset ends, each slice
writes zero, a closed scoreboard, to all 256 addresses of every SRAM (512
cycles) before it raises ``credit_ready``.

Pipeline
--------

An operation reads all SRAMs on an even cycle and writes them on an odd
cycle, so a slice takes one operation every two cycles. Counting from the read
edge ``t``:

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - t
     - SRAM read, address from the intake register
   * - t+1
     - read data registered
   * - t+2
     - merge stage A registered
   * - t+3
     - merge stage B registered (new ranges and control state)
   * - t+4
     - loss and pipe registered
   * - t+5
     - next segment registered (request and new ``high_req``)
   * - t+6
     - slice output register
   * - t+7
     - SRAM write of the whole state

Merge stages A and B form the state loop: an operation on the same
scoreboard can follow every two cycles and enters stage A exactly when the
previous result leaves stage B. ``high_req`` forms a second two-cycle loop in
the next-segment stage. Because the write lags to ``t+7``, the intake compares
each operation's address with the three operations ahead of it that have not
been written, and each loop takes the newest matching result in place of the
SRAM data.

The three matches are taken at different stages, because each earlier
operation is in a different place when the new one needs it:

.. list-table::
   :header-rows: 1

   * - operation ahead
     - merge state taken from
     - ``high_req`` and ``pipe`` taken from
   * - one (read at t-2)
     - stage B's result, into the read register at t+1
     - its next-segment register, into the loss stage at t+4
   * - two (read at t-4)
     - its stage B register, into the read register at t+1
     - its next-segment register, into stage A at t+2
   * - three (read at t-6)
     - its next-segment register, held until its write at t+1, into the read
       register
     - the same register, into the read register

An ACK takes one credit of each output before it leaves the intake FIFO,
since its request is known only at t+5. Transmit events and debug reads take
no output credit.

Model checking
--------------

Two Murphi models, run by ``make model``, check the ordering rules and the
pipeline before and beside the RTL.

.. list-table::
   :header-rows: 1

   * - model
     - size
     - checks
     - leaves out
   * - messages per scoreboard
     - 2 slices, 2 indices, 2 credits, 2 tags, at most 5 messages in flight
     - ownership, the state each message sees, acceptance order per slice,
       skid and FIFO overflow, credits, tag reuse, deadlock after back-pressure
     - timing, data values, output FIFO depth above 1, the resets and
       counters
   * - slice pipeline
     - 2 scoreboards, any mix of updates, debug reads and idle slots
     - every operation starts from its predecessor's state and ``high_req``,
       no lost write, read and write slots, debug answers not stale
     - the merge, loss and next-segment functions, intake stalls, more than
       2 scoreboards

The message model explores 12.9 million states in 92 s and the pipeline
model 0.6 million in 8 s, on four threads. Each was seen to fail on a broken
variant: a bypass two operations deep, a debug read that returns a credit, an
operation two ahead taken without its ``high_req``, and a close that returns
no credit.

The models settled these rules, which the sections above state:

* Transmit event first applies to a true tie only. A fixed priority of the
  transmit port lets an open accepted after an ACK pass it, which is the
  failing case of review finding R2 without any credit shortage.
* The three bypass matches are taken at different stages (above).
* A debug read goes through the pipeline and is answered at the output stage.
* A tag is not given to an index again while a word carrying it can leave
  the block.
* A debug pop returns no admission credit.

Floorplan
---------

Both levels are built from one netlist in two revisions. ``base`` is the
full outline. ``strip`` lowers the north edge of every slice, and of the
top, by the same amount to leave room for the receive packet buffer north of
the block, and it moves no pin. Outlines below are core outlines, and the die
adds no margin at either level.

Slice
~~~~~

The slice is a rectangle with every pin on its south edge. Its
``2 + RANGES/2`` SRAMs (``fakeram_256x128``, 16.72 x 84.0 um, signal pins on
the west edge on M4) stand in one row along the north edge in mirrored pairs.
The first SRAM of a pair is placed MY and the second R0, so that their pin
edges face a logic channel between them. The back edges of neighboring pairs
abut, and the outer SRAMs stand at the west and east edges of the core. SRAMs
are used in R0 and MY only, which keeps their M4 pins horizontal. Intake and
output logic lie along the south edge next to the pins, and the merge lies in
the middle of the band under the SRAMs.

The two SRAMs of a pair have 534 signal pins spread over the full height of
their pin edges, with the read data at the south end and the address, enables
and clock at the north end. All 534 wires pass the south end of the channel
on the vertical layers. At half the capacity of M3 (0.036 um pitch) and M5
(0.048 um pitch), 24.3 tracks per um, the channel must be 22 um wide. Every
SRAM has a 2 um placement keep-out, which leaves 18 um rows in the channel.
Rows narrower than 14 um beside a macro receive no taps, so the back edges
abut rather than leave a narrow gap.

.. list-table:: SRAM placement at ``RANGES`` = 6, west to east
   :header-rows: 1

   * - SRAM
     - orientation
     - x of the lower-left corner (um)
   * - ``ctrl_ram0``
     - MY
     - 0.000
   * - ``ctrl_ram1``
     - R0
     - 38.720
   * - ``range_ram0``
     - MY
     - 55.440
   * - ``range_ram1``
     - R0
     - 94.160
   * - ``range_ram2``
     - MY
     - 110.880

The control pair takes the middle position (the west one of the two middle
positions when the pair count is even), and range pairs are added on either
side. With an odd SRAM count the last range SRAM is placed MY at the east end
with a 22 um channel of its own along the east edge, which keeps its rows wide
enough for taps. The SRAM origins lie on multiples of 0.048 um in y, as high
as the core allows, so that every SRAM pin lies on an M4 track. With the
outlines below this puts them at y = 99.600 um in ``base`` and 86.352 um in
``strip``.

The slice width is the SRAM row, 16.72 um per SRAM and 22 um per channel,
rounded up to a multiple of 0.432 um. That step is a whole number of
placement sites (0.054 um) and of M5 tracks, so every slice pin falls on a
track of the top.

.. list-table:: Slice width against ``RANGES``
   :header-rows: 1

   * - ``RANGES``
     - SRAMs
     - SRAM area (um2)
     - slice width (um)
   * - 6
     - 5
     - 7,022
     - 149.904
   * - 8
     - 6
     - 8,427
     - 166.320
   * - 10
     - 7
     - 9,831
     - 205.200
   * - 12
     - 8
     - 11,236
     - 222.048

The slice height is the largest whole number of rows (0.27 um) at which
utilization is still at least the target of its revision, 52% in ``base`` and
56% in ``strip``. Utilization counts standard cells, taps and macros over the
core area. The first synthesis at ``RANGES`` = 8 gave 46,000 cells, and at
``RANGES`` = 6 38,253 cells, the value nearest the planned 27,000 within the
accepted range, so ``RANGES`` is 6 and the planned slice size is corrected to
about 38,000 cells (runs 002 and 003 of the run table). The cell area below
is that of the synthesized netlist with the exact scan area and an allowance
of 23% for repair, the clock tree and hold buffers. The allowance is the
growth measured on the routed slice of run 009. The first outline took 10%,
and the routed slice then filled 54.7% of it (run 015).

.. list-table:: Slice outlines at ``RANGES`` = 6
   :header-rows: 1

   * - item
     - ``base``
     - ``strip``
   * - standard cells as synthesized
     - 5,408.9 um2
     - 5,408.9 um2
   * - scan flops and the 23% allowance
     - 1,748.7 um2
     - 1,748.7 um2
   * - taps and end cells
     - 135.4 um2
     - 128.3 um2
   * - SRAMs (5 x 1,404.5 um2)
     - 7,022.4 um2
     - 7,022.4 um2
   * - core outline, width x height
     - 149.904 x 183.600 um
     - 149.904 x 170.370 um
   * - rows
     - 680
     - 631
   * - core area
     - 27,522 um2
     - 25,539 um2
   * - utilization
     - 52.0%
     - 56.0%
   * - band under the SRAMs
     - 99.6 um
     - 86.4 um

The strip lowers the north edge of the slice by 49 rows (13.23 um), and the
SRAM row moves down with it. Pins keep their position relative to the
south-west corner of the slice. The routed slice on the ``base`` outline
fills 51.55% of its core (run 016).

The 534 slice pins are on M5 along the south edge, at least two tracks
(0.096 um) apart. Tracks under the M5 straps are skipped, so the pins take
58.6 um of the edge. They are grouped by interface, with ``clk`` near the
middle of the edge.

Top
~~~

The top is a long rectangle. The eight slices stand in one row along its north
edge, ``u_slice0`` at the west end, and the spine runs under them along the
whole south edge. The spine holds all of the top's own logic:

* at the west end, the ACK and transmit intakes, admission and the west
  broadcast register,
* in the middle, the mid-spine broadcast register, both round-robin merges,
  the register port and the reset synchronizers,
* at the east end, the ``rtx_`` and ``pipe_`` port registers.

Slices 0 to 3 take the ACK and transmit words from the wires that feed the
mid-spine register, and slices 4 to 7 take them from that register, so the
broadcast passes each point of the spine once.

Channels between slices are 1.296 um wide. They carry no logic and no row,
and stay well inside the limit of 12 um. The slice pitch is 151.2 um, and
slice ``i`` has its origin at x = 1.728 + 151.2 i um, y = 55.62 um.

Above the slices the top owns only M7, which is vertical, so every east-west
wire of the top runs in the spine on M2, M4 and M6, with M2 left to local
wiring. The spine height is set by the horizontal track count at its busiest
point, just west of the middle units. The count below follows the port widths
of the interface description, with the tags included, and does not depend on
``RANGES``.

.. list-table:: Wires crossing the spine just west of the middle
   :header-rows: 1

   * - group
     - make-up
     - wires
   * - ACK broadcast word, once
     - 300 shared bits and the valid bits of slices 4 to 7
     - 304
   * - transmit word, once
     - 60 shared bits and the valid bits of slices 4 to 7
     - 64
   * - debug read, once
     - 13 shared bits and the valid bits of slices 4 to 7
     - 17
   * - outputs of slices 0 to 3
     - 4 x (62 retransmit + 45 pipe)
     - 428
   * - output credits to slices 0 to 3
     - 4 x 2
     - 8
   * - admission credit and sweep done of slices 4 to 7
     - 4 x 2
     - 8
   * - debug answers of slices 0 to 3
     - 4 x 33
     - 132
   * - counter increments of slices 0 to 3
     - 4 x 6
     - 24
   * - configuration, debug command, counts, reset, ``scan_en``
     -
     - 24
   * - total
     -
     - 1,009

M4 (0.048 um pitch) and M6 (0.064 um pitch) give 36.5 horizontal tracks per
um. At half that capacity, 1,009 wires need 55.35 um, so the spine is 206 rows
(55.62 um). The placed top measures 818 to 992 nets across the busiest slice
edge. The global route of the top must show no overflow in the spine. At 206
rows it overflowed by one track on 551 gcell edges once the scan chains were
stitched (run 007). The overflow was local, at the columns where the M5 VDD
and VSS straps stood side by side and under the slice pin groups, and taller
spines did not remove it. With the M5 straps half a pitch apart and a routing
reserve of 15% on M4 and M6, the routed top ends its global route with at
most one gcell edge one track over and routes clean (runs 010 and 012), so
the spine stays at the derived 206 rows.

.. list-table:: Top outline at ``RANGES`` = 6, as placed
   :header-rows: 1

   * - item
     - ``base``
   * - die, width x height
     - 1,211.76 x 239.22 um
   * - slice pitch
     - 151.2 um (a multiple of the 10.8 um M7 strap pitch)
   * - channels between slices
     - 1.296 um
   * - spine height
     - 55.62 um (206 rows)

The length is eight slices at the strap pitch and two margins of 1.728 um.
The height is the spine and a slice, so the strip lowers the north edge of the
top by the same amount as the slice's.

West and east pins lie within the spine's height, at least two M4 tracks
apart (the west pins take about 36 um), so the strip moves none of them.
The register port pins and ``clk`` lie in the middle of the south edge, and the
scan pins of chains 2i and 2i+1 below slice i.

Routing layers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - signal and clock layers
     - supply layers
   * - slice
     - M1 to M6
     - M1, M2, M5, M6
   * - top
     - M1 to M7
     - M1, M2, M5 to M9

M8 and M9 carry power only.

Clocking and test
-----------------

Clocks
~~~~~~

``clk`` and ``mgmt_clk`` are asynchronous to each other in every mode. In
``func`` each runs at its own period, and in ``shift`` both run at 20 ns with
``scan_en`` high.

.. list-table::
   :header-rows: 1

   * - clock
     - period in ``func``
     - period in ``shift``
     - setup uncertainty
     - hold uncertainty
   * - ``clk``
     - 1.25 ns
     - 20 ns
     - 35 ps
     - 8 ps
   * - ``mgmt_clk``
     - 5.0 ns
     - 20 ns
     - 150 ps
     - 8 ps

Port budgets apply in ``func`` and are measured from the mean clock arrival at
the port registers.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input or output delay
   * - ``ack_*``
     - ``clk``
     - 440 ps
   * - ``tx_*``
     - ``clk``
     - 625 ps
   * - ``rtx_*``, ``pipe_*``
     - ``clk``
     - 560 ps
   * - ``reg_*``
     - ``mgmt_clk``
     - 2.25 ns

Clock trees
~~~~~~~~~~~

The slice has its own ``clk`` tree from its clock pin in the middle of the
south edge. The SRAM clock pins are sinks of the register tree, not of a
separate branch. They sit at the north end of the SRAM pin edges and are the
farthest sinks of the slice.

``clk`` enters the top in the middle of the south edge and its tree runs along
the spine to the top's registers and to the clock pin of each slice. The top's
tree is balanced against the insertion latency that the slice timing views
give for the slice's registers, so that registers on both sides of the slice
boundary see the same arrival. ``mgmt_clk`` feeds only the register port in
the middle of the spine.

Clock gating
~~~~~~~~~~~~

Pipeline registers, FIFO entries and configuration registers are gated by
ICG cells (``scb_clock_gate``) whose test enable is ``scan_en``. Every gate is
open while ``scan_en`` is high, which is what ``shift`` needs.

Scan
~~~~

Every flop is a scan flop (ASAP7 SDFH). The SDFH output is inverting, so a
bit shifted through a chain of an odd number of flops comes out complemented.
Each chain holds registers of one clock domain only. No chain ends on the
first stage of a synchronizer, so that a value captured from the other domain
is sampled once more before it reaches a port.

The top's ``clk`` registers are shared out over the 17 chains of ``clk``,
so that the chains are of about equal length and the longest sets the shift
time: each chain through a slice takes, after the slice, the top's
clock-tree leaves nearest to the slice's scan output, about (N - L) / 17
registers, where N is the count of the top's ``clk`` registers and L the
length of a slice chain, and chain 16 keeps the rest. The segment follows
the slice so that every input of a slice keeps the net that the RTL gives
it. Leaves that hold a flop of an ``scb_sync`` instance stay in chain 16,
and where a first stage would end a chain, the nearest flop before it that
is no first stage is moved to the end. The flow stitches the top's chains
after the clock tree is built (``flow/scb_top/scan_restitch.tcl``).

.. list-table::
   :header-rows: 1

   * - chains
     - registers
     - ends
   * - 2i, 2i+1
     - slice i, then a segment of the top's ``clk`` registers (``clk``)
     - south pins of the top, through the south pins of the slice
   * - 16
     - the rest of the top's ``clk`` registers
     - south pins of the top
   * - 17
     - the top's ``mgmt_clk`` registers
     - south pins of the top

ASAP7 scan flops have no asynchronous reset. The reset ports are asserted
asynchronously but reach the registers only through synchronizers, as
synchronous resets that act through the data path. The reset synchronizers
can therefore stay in the chains with no bypass in ``shift``.

Register port crossing
~~~~~~~~~~~~~~~~~~~~~~

The register port crosses to ``clk`` by a four-phase level handshake. Only the
request and acknowledge levels pass through two-flop synchronizers
(``scb_sync``). The management side's holding registers keep address and write
data stable while its request to the core is high, and read data and error
stay stable while the acknowledge is high, so the receiving side captures them
only after the synchronized level has arrived. Every path from a holding
register to the other domain is bounded by one ``clk`` period (1.25 ns). The
capture comes at least one period of the receiving clock after the level
changes, and that period is never below 1.25 ns, so the data have settled by
then. Each reset is also synchronized into the other domain.

Power
-----

Both levels use VDD and VSS. The slice grid runs from M1 and M2 rails on every
row to M5 and M6 straps, and its M6 straps are its supply pins. Over the SRAMs
the M5 straps also connect to the SRAMs' own M4 supply pins. The top uses the
same rails and straps in the spine, adds M7 straps over the slices and the
spine, and carries M8 and M9 as a mesh that holds power only.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - use
   * - M1, M2
     - horizontal
     - rails on row edges (0.27 um)
   * - M5
     - vertical
     - VDD and VSS straps, 5.4 um pitch
   * - M6
     - horizontal
     - VDD and VSS straps, 5.4 um pitch, the slice's supply pins
   * - M7
     - vertical
     - top straps over the slices and the spine, connected to the slices'
       M6 pins
   * - M8, M9
     - horizontal, vertical
     - top power mesh, fed at M9 points

Straps are laid from the south-west corner, so the strip only removes straps
at the north edge. M8 straps wider than 1.805 um need two cuts per
connection, and the connections from M6 to M7 and from M8 to M9 must use a cut
pitch that the DRC deck accepts.

The top is fed only at points on M9, not over every strap. Each net has 24
bumps of 16 um, VDD at x = 31 + 100k um and VSS at x = 81 + 100k um, both
at y = 50 and 150 um, so that the plan is its own mirror image with the nets
swapped and neither net lacks a column near one end of the die. With VSS
columns from x = 100 um, the VSS drop at the west end was half as large
again as the VDD drop. Under each column of bumps stand three M9 straps of
its net, 2 um wide at a 6 um pitch, because the DRC deck allows no M8 or M9
wider than 2 um. Each bump is modelled by five points on each of the three
straps under it. M8 straps are 2 um wide at a 12.5 um pitch under the bump
rows. All points lie inside the ``strip`` outline as well.

The static IR drop limit of 3% of the supply per rail is shared out between
the levels, because their drops add. A slice may drop 1% from its M6 pins to
its cells, and the top 2% from the feed points to the slice pins and its own
cells. At the typical supply of 0.7 V these are 7 mV and 14 mV. For IR
analysis every SRAM draws 3 mW, which is 18 mW, or 26 mA, for the SRAMs of one
slice. The SRAM power and timing come from an abstract model, so every figure
that rests on them is an estimate.

Flops and the clock tree use LVT cells. SLVT cells are used only where repair
needs them and make up at most 32% of the cells of each level.

Latency
-------

Latency is counted in ``clk`` edges from the edge at which an ACK is
transferred at the ACK port to the edge at which the resulting retransmit
request is loaded into the east port register, after which ``rtx_valid`` is
high. It is measured with no other traffic and with ``rtx_ready`` high. The
limit is 15.

.. list-table:: Worst case, an ACK for slices 4 to 7
   :header-rows: 1

   * - edge
     - register
   * - 0
     - ACK port register at the west end
   * - 1
     - west broadcast register, after admission
   * - 2
     - mid-spine broadcast register (slices 0 to 3 load their port register
       here)
   * - 3
     - port register of the slice, which addresses the SRAMs when the intake
       FIFO is empty
   * - 4
     - SRAM read (t), or 5 when the operation misses the even read slot
   * - 5 to 10
     - slice pipeline t+1 to t+6, ending in the slice output register
   * - 11
     - merge input register at mid-spine
   * - 12
     - round-robin result register
   * - 13
     - east port register

The worst case is 14 edges, when the read slot is missed. Slices 0 to 3 take
one edge less. The margin against the limit is one cycle.

Throughput
----------

.. list-table::
   :header-rows: 1

   * - point
     - rate
   * - ACK port
     - one ACK per cycle while the target slice has an admission credit
   * - transmit port
     - one event per cycle while the target slice has an admission credit
   * - slice
     - one operation every two cycles
   * - retransmit and pipe ports
     - one word per cycle each

A slice reads its SRAMs on even cycles and writes them on odd cycles, so it
starts one operation every two cycles. Because index bits [2:0] select the
slice, consecutively allocated scoreboards spread over all eight slices, and
eight slices at one operation every two cycles take four times the ACK port's
rate.

For slices 4 to 7 a credit comes back to admission about seven cycles after it
is granted. The word passes the west and mid-spine broadcast registers and the
slice's port register, is popped at the next read slot, and the slice
registers ``credit_return``, which passes one register on its way west before
the admission counter takes it. With ``C`` credits a slice can receive at most
``C`` operations per loop, so four credits allow 4/7 of an operation per cycle
and cover the slice rate of 1/2 for any loop up to eight cycles. Three credits
would allow only 3/7. The intake FIFO has one entry per credit and the
reserved debug entry, five in all, so it cannot overflow.

Each applied ACK yields exactly one pipe update and at most one retransmit
request, and transmit events and debug reads yield neither. Since the top
admits at most one ACK per cycle, each output needs at most one word per cycle,
which is what its round-robin merge delivers. A slice sends each output at most
one word every two cycles. Its output credit loop (merge input register, pop,
credit register and the slice's credit counter) is about five cycles, and
``OUT_CREDITS`` = 4 covers any such loop up to eight cycles.

The throughput workload uses consecutively allocated indices, holds
``ack_valid``, ``rtx_ready`` and ``pipe_ready`` high, and must transfer an ACK
on at least 99% of its cycles. A slice whose intake FIFO is never empty must
start an operation on at least 49.5% of cycles.

RTL freeze and proposed outlines
--------------------------------

The RTL was frozen for layout at commit 9fa5317. A change to the function
after the freeze is laid out either as an ECO on the frozen design or by a new
run of every layout of both revisions from the changed sources. The current
layouts are new runs from the current sources.

The RTL holds internal invariant assertions for simulation alone:

* ``slice_intake``: the intake FIFO holds at most ``CREDITS`` operations, one
  debug read is in the slice at a time, and no operation arrives before
  ``credit_ready``.
* ``slice_out``: the retransmit and pipe FIFOs never overflow, and a returned
  output credit never takes the count above ``OUT_CREDITS``.
* ``top_ack_in`` and ``top_tx_in``: the skid entry is free whenever ready is
  high.
* ``top_admit``: no slice holds more than ``CREDITS`` admission credits, and a
  pop comes only with valid.
* ``top_merge``: no merge input FIFO or skid entry overflows, and the port
  credits never exceed ``PORT_DEPTH``.

They stand under ```ifndef SYNTHESIS``, which synthesis defines, so no netlist
holds them. Each waits until its module's synchronized reset has been
asserted at a clock edge after the first, because the gate-level runs of the
sign-off start every register at random. The sign-off's RTL bench and its
gate-level runs check them: the slice's runs simulate the top's modules as
RTL around the slice's netlist, and the top's runs simulate the slices as RTL
inside the top's netlist.

The routed slice of run 009 holds 7,168.8 um2 of standard cells (52,253
cells, with about 8,600 hold buffers at the SRAM inputs, the input ports and
the scan paths) and 111 um2 of taps, against 5,408.9 um2 at synthesis. That
was 54.7% of the first outline, so the growth allowance of the outline script
was raised from 10% to the measured 23%. The outlines it then gives from the
frozen netlist are proposed for both revisions, and the flow holds the slice
at their rows (``SLICE_ROWS``) for every later netlist.

.. list-table:: Proposed outlines from the frozen netlist
   :header-rows: 1

   * - item
     - ``base`` (52%)
     - ``strip`` (56%)
   * - slice core, width x height
     - 149.904 x 183.600 um
     - 149.904 x 170.370 um
   * - slice rows
     - 680
     - 631
   * - slice utilization, outline script
     - 52.0%
     - 56.0%
   * - slice utilization, routed
     - 52.12% (run 041)
     - 55.97% (run 042)
   * - top die, width x height
     - 1,211.76 x 239.22 um
     - 1,211.76 x 225.99 um

The strip lowers the slice's north edge by 49 rows (13.23 um). The top keeps
its length of 1,211.76 um and its spine of 55.62 um, so its height is the
spine and a slice. Hold buffers follow the placement, so the utilization of
each revision is measured on its routed slice.
