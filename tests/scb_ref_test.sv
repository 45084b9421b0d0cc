module scb_ref_test;

  import scb_pkg::RANGES;
  import scb_pkg::SRAMS;
  import scb_pkg::SLICES;
  import scb_pkg::TX_NEW;
  import scb_pkg::TX_RETRANSMIT;
  import scb_pkg::TX_OPEN;
  import scb_pkg::TX_CLOSE;
  import scb_ref_pkg::*;

  scb_ref model;
  bit [31:0] none [$];
  int failures;
  int checks;

  function automatic model_ack_t make_ack(int index, bit [31:0] cum, bit dup,
                                         bit [31:0] starts [$], bit [31:0] ends [$]);
    model_ack_t ack = '0;
    ack.index = index;
    ack.cum = cum;
    ack.dup = dup;
    ack.sack_count = starts.size();
    foreach (starts[k]) begin
      ack.sack_start[k] = starts[k];
      ack.sack_end[k] = ends[k];
    end
    return ack;
  endfunction

  function automatic void tx(int index, bit [1:0] op, bit [31:0] seq_end,
                             bit [13:0] smss = 0, bit [3:0] tag = 0);
    model_tx_t word = '0;
    word.index = index;
    word.op = op;
    word.seq_end = seq_end;
    word.smss = smss;
    word.tag = tag;
    model.apply_tx(word);
  endfunction

  function automatic void expect_value(string what, longint got, longint expected);
    checks++;
    if (got != expected) begin
      failures++;
      $display("MISMATCH %s: got %0d (0x%08h), expected %0d (0x%08h)", what, got, got,
               expected, expected);
    end
  endfunction

  // apply one ACK and compare pipe and request with the hand-worked values
  function automatic void ack(string name, int index, bit [31:0] cum, bit dup,
                              bit [31:0] starts [$], bit [31:0] ends [$],
                              bit applied, longint pipe, bit request = 0,
                              bit [31:0] start = 0, int length = 0, bit rule3 = 0);
    model_pipe_t pipe_out;
    model_rtx_t rtx_out;
    bit rtx_present;
    bit result;
    result = model.apply_ack(make_ack(index, cum, dup, starts, ends), pipe_out, rtx_present,
                             rtx_out);
    expect_value({name, " applied"}, result, applied);
    if (!applied)
      return;
    expect_value({name, " pipe"}, pipe_out.value, pipe);
    expect_value({name, " request"}, rtx_present, request);
    if (request && rtx_present) begin
      expect_value({name, " start"}, rtx_out.start, start);
      expect_value({name, " length"}, rtx_out.length, length);
      expect_value({name, " rule3"}, rtx_out.rule3, rule3);
    end
  endfunction

  initial begin
    bit [31:0] starts [$];
    bit [31:0] ends [$];
    model_pipe_t spare_pipe;
    model_rtx_t spare_rtx;
    bit spare_present;

    model = new();

    // declined rule 3 candidate, later found by rule 1
    tx(3, TX_OPEN, 10000, 1000, 1);
    ack("decline 1", 3, 1000, 0, none, none, 1, 9000, 0);
    tx(3, TX_RETRANSMIT, 2000);
    ack("decline 2", 3, 1000, 1, {2000, 4000}, {3000, 5000}, 1, 8000, 1, 3000, 1000, 1);
    ack("decline 3", 3, 1000, 1, {4000}, {7000}, 1, 4000, 1, 3000, 1000, 0);
    expect_value("decline high_req", model.lane(3, 1, 2), 4000);
    expect_value("decline flags", model.lane(3, 1, 3),
                 1000 | (2 << 14) | (2 << 22) | (1 << 26) | (1 << 27) | (1 << 28));
    expect_value("decline range 1 end", model.lane(3, 2, 3), 7000);
    expect_value("decline range 2 start", model.lane(3, 3, 0), 0);

    // back-to-back duplicate ACKs request each lost hole once
    tx(9, TX_OPEN, 20000, 1000, 2);
    ack("dup 0", 9, 10000, 0, none, none, 1, 10000, 0);
    starts = {11000, 13000, 15000};
    ends = {12000, 14000, 16000};
    ack("dup 1", 9, 10000, 1, starts, ends, 1, 6000, 1, 10000, 1000, 0);
    starts = {11000, 13000, 15000, 17000};
    ends = {12000, 14000, 16000, 18000};
    ack("dup 2", 9, 10000, 1, starts, ends, 1, 4000, 1, 12000, 1000, 0);
    ack("dup 3", 9, 10000, 1, starts, ends, 1, 4000, 1, 14000, 1000, 1);
    model.rule3_enable = 0;
    ack("dup 4", 9, 10000, 1, starts, ends, 1, 4000, 0);
    model.rule3_enable = 1;
    expect_value("dup count", model.lane(9, 1, 3) >> 14 & 8'hff, 4);

    // invalid blocks near the wrap
    tx(17, TX_OPEN, 32'h0000_0800, 512, 3);
    starts = {32'hFFFF_E000, 32'h0000_0900, 32'h0000_0400, 32'hFFFF_E000};
    ends = {32'hFFFF_F200, 32'h0000_0A00, 32'h0000_0200, 32'hFFFF_EF00};
    ack("wrap 1", 17, 32'hFFFF_F000, 0, starts, ends, 1, 5632, 0);
    expect_value("wrap ignored", model.counters[BLOCK_IGNORED], 3);
    starts = {32'hFFFF_FE00, 32'hFFFF_FE00, 32'h0000_0300, 32'h0000_0500};
    ends = {32'h0000_0100, 32'h0000_0100, 32'h0000_0400, 32'h0000_0600};
    ack("wrap 2", 17, 32'hFFFF_F000, 1, starts, ends, 1, 1280, 1, 32'hFFFF_F200, 3072, 0);
    expect_value("wrap high_sack", model.lane(17, 0, 3), 32'h600);
    ack("wrap 3", 17, 32'h0000_0200, 0, none, none, 1, 1024, 1, 32'h200, 256, 1);
    expect_value("wrap ranges", model.lane(17, 1, 3) >> 22 & 4'hf, 2);

    // tail loss, above high_sack, is not offered by rule 3
    tx(25, TX_OPEN, 10000, 1000, 4);
    ack("tail 1", 25, 1000, 0, {2000}, {9000}, 1, 1000, 1, 1000, 1000, 0);
    tx(25, TX_RETRANSMIT, 2000);
    ack("tail 2", 25, 9000, 0, none, none, 1, 1000, 0);

    // rule 3 never offers octets above high_sack
    tx(560, TX_OPEN, 10000, 1000, 1);
    ack("above high_sack 1", 560, 1000, 0, none, none, 1, 9000, 0);
    tx(560, TX_RETRANSMIT, 2000);
    ack("above high_sack 2", 560, 1000, 1, {2000}, {3000}, 1, 9000, 0);

    // a retransmission before the first ACK is kept in high_rxt
    tx(478, TX_OPEN, 10000, 1000, 1);
    tx(478, TX_RETRANSMIT, 2000);
    expect_value("early retransmission high_rxt", model.lane(478, 0, 2), 2000);
    ack("early retransmission", 478, 1000, 0, {2000, 4000, 6000}, {3000, 5000, 7000}, 1, 6000, 1,
        3000, 1000, 1);
    expect_value("early retransmission kept", model.lane(478, 0, 2), 2000);
    expect_value("early retransmission dup_count", model.lane(478, 1, 3) >> 14 & 8'hff, 0);

    // more ranges than held
    tx(33, TX_OPEN, 100000, 100, 5);
    ack("limit 0", 33, 0, 0, none, none, 1, 100000, 0);
    for (int round = 0; 4 * round < RANGES + 2; round++) begin
      starts = {};
      ends = {};
      for (int k = 4 * round; k < 4 * round + 4 && k < RANGES + 2; k++) begin
        starts.push_back(1000 * k + 500);
        ends.push_back(1000 * k + 600);
      end
      if (4 * round + 4 >= RANGES + 2)
        ack("limit last", 33, 0, 1, starts, ends, 1, 102200 - 1000 * RANGES, 1,
            1000 * (round - 1) + 600, 900, 0);
      else
        void'(model.apply_ack(make_ack(33, 0, 1, starts, ends), spare_pipe, spare_present,
                              spare_rtx));
    end
    expect_value("limit count", model.lane(33, 1, 3) >> 22 & 4'hf, RANGES);
    expect_value("limit second highest start", model.lane(33, 2 + (RANGES - 2) / 2, 0),
                 1000 * (RANGES - 2) + 500);
    expect_value("limit highest start", model.lane(33, 2 + (RANGES - 1) / 2, 2),
                 1000 * (RANGES + 1) + 500);
    expect_value("limit highest end", model.lane(33, 2 + (RANGES - 1) / 2, 3),
                 1000 * (RANGES + 1) + 600);

    // burst loss, requests cut to 65535 octets
    tx(41, TX_OPEN, 200000, 1460, 6);
    ack("burst 0", 41, 0, 0, none, none, 1, 200000, 0);
    ack("burst 1", 41, 0, 1, {150000}, {160000}, 1, 40000, 1, 0, 65535, 0);
    ack("burst 2", 41, 0, 1, {150000}, {160000}, 1, 40000, 1, 65535, 65535, 0);
    ack("burst 3", 41, 0, 1, {150000}, {160000}, 1, 40000, 1, 131070, 18930, 0);
    ack("burst 4", 41, 0, 1, {150000}, {160000}, 1, 40000, 0);

    // SMSS held per connection
    tx(49, TX_OPEN, 28960, 1448, 7);
    ack("smss 1448", 49, 0, 0, {1448}, {18824}, 1, 10136, 1, 0, 1448, 0);
    tx(57, TX_OPEN, 28960, 8948, 8);
    ack("smss 8948", 57, 0, 0, {1448}, {18824}, 1, 11584, 1, 0, 1448, 1);

    // drops, recovery end and reopen
    ack("closed", 65, 100, 0, none, none, 0, 0);
    tx(65, TX_NEW, 500);
    expect_value("tx dropped", model.counters[TX_DROP_CLOSED], 1);
    tx(65, TX_OPEN, 5000, 1000, 9);
    ack("cum beyond", 65, 5001, 0, none, none, 0, 0);
    ack("first", 65, 1000, 0, none, none, 1, 4000, 0);
    ack("recovered", 65, 5000, 0, none, none, 1, 0, 0);
    tx(65, TX_NEW, 9000);
    ack("after recovery", 65, 5000, 1, {6000}, {9000}, 1, 0, 0);
    tx(65, TX_CLOSE, 0);
    expect_value("closed flag", model.lane(65, 1, 3) >> 26 & 1, 0);
    expect_value("closed keeps snd_nxt", model.lane(65, 0, 1), 9000);
    tx(65, TX_OPEN, 9000, 1000, 10);
    expect_value("reopen ranges", model.lane(65, 2, 0), 0);
    expect_value("reopen tag", model.lane(65, 1, 3) >> 28, 10);
    expect_value("drop closed", model.counters[ACK_DROP_CLOSED], 1);
    expect_value("drop cum", model.counters[ACK_DROP_CUM], 1);

    if (failures == 0)
      $display("MODEL TEST PASS (%0d checks)", checks);
    else
      $error("MODEL TEST FAIL (%0d of %0d checks)", failures, checks);
    $finish;
  end

endmodule
