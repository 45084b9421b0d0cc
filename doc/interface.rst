Khardung-SCB interface
======================

All top ports are synchronous to ``clk`` except the register port, which is
synchronous to ``mgmt_clk``, and the two resets. Every input is registered
inside the top before it is used, and every output comes from a register.

Top ports
---------

Streams use valid/ready: a word is transferred on a rising edge at which both
are high. A valid word stays stable until it is transferred.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 800 MHz
   * - ``mgmt_clk``
     - in
     - 1
     - register port clock, 200 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion
   * - ``mgmt_rst_n``
     - in
     - 1
     - register port reset, active low, asynchronous assertion
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 18
     - scan chain inputs
   * - ``scan_out``
     - out
     - 18
     - scan chain outputs
   * - ``ack_valid``, ``ack_ready``
     - in, out
     - 1, 1
     - ACK handshake
   * - ``ack_index``
     - in
     - 11
     - scoreboard index
   * - ``ack_cum``
     - in
     - 32
     - cumulative ACK
   * - ``ack_sack_start``, ``ack_sack_end``
     - in
     - 128, 128
     - SACK block k in bits [32k+31:32k]
   * - ``ack_sack_count``
     - in
     - 3
     - valid blocks, 0 to 4 (5 to 7 count as 4)
   * - ``ack_dup``
     - in
     - 1
     - the parser's duplicate-ACK candidate flag
   * - ``tx_valid``, ``tx_ready``
     - in, out
     - 1, 1
     - transmit event handshake
   * - ``tx_index``
     - in
     - 11
     - scoreboard index
   * - ``tx_seq_end``
     - in
     - 32
     - end of the data sent, or ``snd_nxt`` at open
   * - ``tx_op``
     - in
     - 2
     - new data (0), retransmission (1), open (2), close (3)
   * - ``tx_smss``
     - in
     - 14
     - the connection's SMSS, 1 to 16,383, read only with open
   * - ``tx_tag``
     - in
     - 4
     - the connection tag, read only with open
   * - ``rtx_valid``, ``rtx_ready``
     - out, in
     - 1, 1
     - retransmit request handshake
   * - ``rtx_index``
     - out
     - 11
     - scoreboard index
   * - ``rtx_start``
     - out
     - 32
     - first octet to retransmit
   * - ``rtx_length``
     - out
     - 16
     - octets, at least 1
   * - ``rtx_rule3``
     - out
     - 1
     - NextSeg rule 3 candidate
   * - ``rtx_tag``
     - out
     - 4
     - the scoreboard's tag
   * - ``pipe_valid``, ``pipe_ready``
     - out, in
     - 1, 1
     - pipe update handshake
   * - ``pipe_index``
     - out
     - 11
     - scoreboard index
   * - ``pipe_value``
     - out
     - 32
     - pipe in octets
   * - ``pipe_tag``
     - out
     - 4
     - the scoreboard's tag
   * - ``reg_req``, ``reg_ack``
     - in, out
     - 1, 1
     - four-phase register handshake on ``mgmt_clk``
   * - ``reg_write``
     - in
     - 1
     - write (1) or read (0)
   * - ``reg_addr``
     - in
     - 12
     - register word address
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid while ``reg_ack`` is high
   * - ``reg_error``
     - out
     - 1
     - the access failed and had no effect, valid while ``reg_ack`` is high

Scan chains 2i and 2i+1 run through slice i, each followed by a segment of
the top's ``clk`` registers. Chain 16 holds the rest of the top's ``clk``
registers and chain 17 its ``mgmt_clk`` registers.

Register port
-------------

An access starts when ``reg_req`` rises, with ``reg_write``, ``reg_addr``
and ``reg_wdata`` held stable until ``reg_ack`` rises. The block raises
``reg_ack`` with ``reg_rdata`` and ``reg_error``, holds them until
``reg_req`` falls, then lowers ``reg_ack``. The next access may start when
``reg_ack`` is low.

Registers marked core are answered by the core side across the crossing. A
core access while the core is in reset or in its reset sweep is answered with
``reg_error`` set and has no effect. A write to a read-only register and an
access to an unmapped address are answered with ``reg_error`` and have no
effect. ``reg_rdata`` is zero on a write and on an error. Bits that a
register does not define are ignored on write and read as 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - side
     - access
     - reset
     - contents
   * - 0x000
     - ``ID``
     - management
     - RO
     - 0x5343_4201
     - block identifier
   * - 0x001
     - ``STATUS``
     - management
     - RO
     - 0
     - bit 0 core ready (core out of reset and sweep done)
   * - 0x002
     - ``CONTROL``
     - core
     - RW
     - 0x7
     - bit 0 ACK intake enable (while clear, ``ack_ready`` is low), bit 1
       transmit intake enable (while clear, ``tx_ready`` is low), bit 2 rule 3
       enable. Entries accepted before an intake is disabled are still
       applied.
   * - 0x003
     - ``DBG_CMD``
     - core
     - WO
     -
     - debug read: index in bits [10:0], SRAM word in [14:12], lane in
       [17:16]. The write is acknowledged once the data is held in
       ``DBG_DATA``. A read returns 0.
   * - 0x004
     - ``DBG_DATA``
     - core
     - RO
     - 0
     - the lane returned by the last debug read
   * - 0x010
     - ``ACK_ACCEPTED``
     - core
     - RO
     - 0
     - ACKs accepted at the port
   * - 0x011
     - ``TX_ACCEPTED``
     - core
     - RO
     - 0
     - transmit events accepted at the port
   * - 0x012
     - ``RTX_SENT``
     - core
     - RO
     - 0
     - retransmit requests transferred
   * - 0x013
     - ``PIPE_SENT``
     - core
     - RO
     - 0
     - pipe updates transferred
   * - 0x014
     - ``ACK_DROP_CLOSED``
     - core
     - RO
     - 0
     - ACKs dropped on a closed scoreboard
   * - 0x015
     - ``ACK_DROP_CUM``
     - core
     - RO
     - 0
     - ACKs dropped with ``ack_cum`` after ``snd_nxt``
   * - 0x016
     - ``BLOCK_IGNORED``
     - core
     - RO
     - 0
     - SACK blocks ignored
   * - 0x017
     - ``TX_DROP_CLOSED``
     - core
     - RO
     - 0
     - close, new data and retransmission events dropped on a closed
       scoreboard

Counters are 32 bits and wrap. A read returns the count at one ``clk`` cycle
between the request and the acknowledge. ``ACK_ACCEPTED``, ``TX_ACCEPTED``,
``RTX_SENT`` and ``PIPE_SENT`` count a transfer on the third ``clk`` edge
after it, and the other counters count an operation a few ``clk`` cycles after
its slice applies it, so an operation still in flight may be counted or not. A
debug read with an SRAM word above ``1 + RANGES/2`` is answered with
``reg_error``.

Slice ports
-----------

The slice's ports are synchronous to ``clk``. The top drives one valid bit
per slice on each broadcast bus and shares the rest of the bus. Index ports
carry the SRAM address, bits [10:3] of the scoreboard index.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock, and the core reset after the top's synchronizer
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - scan
   * - ``cfg_rule3_en``
     - in
     - 1
     - rule 3 enable from ``CONTROL``
   * - ``ack_valid``, ``ack_index``, ``ack_cum``, ``ack_sack_start``,
       ``ack_sack_end``, ``ack_sack_count``, ``ack_dup``
     - in
     - 1, 8, 32, 128, 128, 3, 1
     - an admitted ACK, one cycle a word
   * - ``tx_valid``, ``tx_index``, ``tx_seq_end``, ``tx_op``, ``tx_smss``,
       ``tx_tag``
     - in
     - 1, 8, 32, 2, 14, 4
     - an admitted transmit event
   * - ``dbg_valid``, ``dbg_index``, ``dbg_word``, ``dbg_lane``
     - in
     - 1, 8, 3, 2
     - a debug read
   * - ``dbg_rdata_valid``, ``dbg_rdata``
     - out
     - 1, 32
     - the debug read's answer, one cycle
   * - ``dbg_ack_closed``, ``dbg_ack_cum``, ``dbg_tx_closed``,
       ``dbg_block_ignored``
     - out
     - 1, 1, 1, 3
     - counter increments, one cycle each
   * - ``credit_return``
     - out
     - 1
     - one admission credit returned (an ACK or transmit event left the
       intake FIFO)
   * - ``credit_ready``
     - out
     - 1
     - the reset sweep is done
   * - ``rtx_valid``, ``rtx_index``, ``rtx_start``, ``rtx_length``,
       ``rtx_rule3``, ``rtx_tag``
     - out
     - 1, 8, 32, 16, 1, 4
     - a retransmit request, pushed when the slice holds an output credit
   * - ``credit_rtx``
     - in
     - 1
     - one retransmit output credit returned by the merge
   * - ``pipe_valid``, ``pipe_index``, ``pipe_value``, ``pipe_tag``
     - out
     - 1, 8, 32, 4
     - a pipe update, pushed when the slice holds an output credit
   * - ``credit_pipe``
     - in
     - 1
     - one pipe output credit returned by the merge

The slice holds ``OUT_CREDITS`` credits for each output after reset, and the
top holds ``CREDITS`` admission credits for each slice. A transmit event, an
ACK and a debug read may arrive in the same cycle and are queued in that
order, so the top sends an ACK and a transmit event for one slice in the same
cycle only when the transmit event was accepted first or in the same cycle. A debug read uses the reserved intake entry and no admission credit.
The top sends at most one debug read at a time, and the reserved entry is free
again when ``dbg_rdata_valid`` is seen.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ACK and transmit event accepted in one cycle for one slice
     - the transmit event is applied first
   * - ACK and transmit event accepted in one cycle for different slices
     - both are forwarded in the same cycle, order free
   * - an entry waits for its slice's credit
     - no later entry for the same slice from either port passes it; an entry
       for another slice may pass it
   * - several operations on one scoreboard
     - applied in acceptance order, each seeing all earlier ones
   * - debug read and operations on one scoreboard
     - the debug read sees every operation admitted before it, none after
   * - close then open of one index
     - applied in order; earlier words still leave with the old tag
   * - ACK, transmit event or close on a closed scoreboard
     - dropped and counted, no output
   * - outputs of different scoreboards
     - order free between slices; in operation order within one slice
   * - outputs of one scoreboard
     - in operation order
   * - register access while the core is in reset or sweep
     - ``reg_error``, no effect
   * - core register access as the sweep ends
     - ``reg_error`` or the normal answer; an access that starts after
       ``STATUS`` shows core ready is not refused for the sweep
   * - ``CONTROL`` write during traffic
     - takes effect on every operation admitted after the write is
       acknowledged; an operation admitted while the write is in progress may
       see either value
   * - ``rtx_ready`` or ``pipe_ready`` held low
     - the slice stops taking operations when its output credits run out,
       then the admission credits run out and ``ack_ready`` and ``tx_ready``
       fall for entries to that slice; nothing is lost

Resets
------

``rst_n`` is held low for at least five ``clk`` cycles and ``mgmt_rst_n`` for
at least three ``mgmt_clk`` cycles.

.. list-table::
   :header-rows: 1

   * - event
     - effect
   * - ``rst_n`` low
     - every core register is cleared, ``ack_ready``, ``tx_ready``,
       ``rtx_valid`` and ``pipe_valid`` are low within three ``clk`` cycles;
       words in flight are lost
   * - ``rst_n`` rises
     - each slice sweeps its SRAMs (512 cycles); ``ack_ready`` and
       ``tx_ready`` rise once every slice is done; ``STATUS`` shows core ready
       after the crossing
   * - core reset during a register access
     - the access completes with ``reg_error``, or with data held since its
       capture; the answer held in the crossing is never cleared by a reset
   * - ``mgmt_rst_n`` low
     - the register port returns to idle with ``reg_ack`` low; the core side
       finishes any access in flight and drops its answer
   * - after either reset
     - ``reg_req`` is low when ``mgmt_rst_n`` rises; the management side
       starts no access until the acknowledge it sees is low
