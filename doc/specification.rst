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
     - 8 (even, 6 to 12)
     - SACKed ranges held per scoreboard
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
``a`` is before ``b`` when ``(a - b) mod 2^32`` has bit 31 set. ``max`` and
``min`` below use this order. Every value held in a scoreboard lies between
``snd_una`` and ``snd_nxt``, so the order is total over the values of one
scoreboard as long as the send window is below 2^31 octets.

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
     - duplicate ACKs since ``snd_una`` last moved, saturating at 255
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
  ``max(high_rxt, tx_seq_end)``.

None of them produces an output.

ACK
~~~

An ACK on a closed scoreboard is dropped and counted in ``ACK_DROP_CLOSED``.
An ACK whose ``ack_cum`` lies after ``snd_nxt`` is dropped and counted in
``ACK_DROP_CUM``. A dropped ACK leaves the state unchanged and produces no
output. Otherwise the ACK is applied in these steps.

1. Cumulative ACK. If ``una_known`` is clear, ``snd_una``, ``high_rxt``,
   ``high_req`` and ``high_sack`` are set to ``ack_cum`` and ``una_known`` is
   set. Otherwise, if ``ack_cum`` lies after ``snd_una``, ``snd_una`` is set
   to ``ack_cum`` and ``dup_count`` is cleared. Otherwise, if ``ack_cum``
   equals ``snd_una`` and ``ack_dup`` is set, ``dup_count`` is incremented up
   to 255. An ``ack_cum`` before ``snd_una`` moves nothing, and its blocks are
   still applied.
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
  lowest hole, the tail included, whose end lies after ``floor`` gives a
  request from ``max(hole start, floor)`` of at most ``smss`` octets, with
  ``rtx_rule3`` set. ``high_req`` is not moved.
* Otherwise there is no request.

A rule 3 candidate that the scheduler does not use is offered again by later
ACKs, so that a hole that becomes lost later is still found by rule 1. The
scheduler uses a candidate only when it has no new data to send, reports its
use by a retransmission event, which moves ``high_rxt``, and ignores repeats
of a candidate that it has already sent.

Each retransmit request and pipe update carries the scoreboard's ``tag``. The
scheduler gives a new tag at each open and discards words whose tag is not
the current one for their index, because words of a closed connection can
still be in the block when its index is opened again.

Debug read
~~~~~~~~~~

A debug read returns one 32-bit lane of one SRAM word of one scoreboard, as
stored after every operation admitted before it. It changes nothing.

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
