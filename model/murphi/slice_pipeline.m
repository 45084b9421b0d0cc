-- Each rule is one rising edge of clk. The merge state and high_req are
-- reduced to version counters that every update advances. A debug read
-- takes a read slot like an update, changes nothing, writes its state back
-- and is answered from the output register, the first stage at which both
-- loops have settled.

const
  SCOREBOARDS: 2;
  VERSIONS: 8;

type
  scoreboard_t: 0..SCOREBOARDS-1;
  version_t: 0..VERSIONS-1;
  kind_t: enum { UPDATE, DEBUG };
  distance_t: 1..3;

  stage_t: record
    valid: boolean;
    kind: kind_t;
    scoreboard: scoreboard_t;
    ahead: array [distance_t] of boolean;
    state: version_t;
    high_req: version_t;
    expected_state: version_t;
    expected_high_req: version_t;
  end;

  slot_t: record
    valid: boolean;
    scoreboard: scoreboard_t;
  end;

  word_t: record
    state: version_t;
    high_req: version_t;
  end;

var
  next_edge_odd: boolean;
  slots: array [distance_t] of slot_t;

  read_out: stage_t;
  read_data: stage_t;
  merge_a: stage_t;
  merge_b: stage_t;
  loss: stage_t;
  next_segment: stage_t;
  output: stage_t;

  sram: array [scoreboard_t] of word_t;

  -- reference, in issue order
  issued: array [scoreboard_t] of word_t;

function step(kind: kind_t): 0..1;
begin
  if kind = UPDATE then
    return 1;
  endif;
  return 0;
end;

function bumped(value: version_t; kind: kind_t): version_t;
begin
  return (value + step(kind)) % VERSIONS;
end;

procedure retire(var stage: stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

function pipeline_empty(): boolean;
begin
  return !read_out.valid & !read_data.valid & !merge_a.valid
       & !merge_b.valid & !loss.valid & !next_segment.valid & !output.valid;
end;

procedure clock_edge(issue: boolean; scoreboard: scoreboard_t; kind: kind_t);
var
  new_read_out: stage_t;
  new_read_data: stage_t;
  new_merge_a: stage_t;
  new_merge_b: stage_t;
  new_loss: stage_t;
  new_next_segment: stage_t;
  new_output: stage_t;
  operation: scoreboard_t;
begin
  -- sram write slot
  if output.valid then
    assert next_edge_odd "write outside the odd write slot";
    operation := output.scoreboard;
    assert sram[operation].state = output.expected_state
         & sram[operation].high_req = output.expected_high_req
      "write does not follow the previous write of its scoreboard";
    sram[operation].state := output.state;
    sram[operation].high_req := output.high_req;
  endif;

  -- t+6 output register, debug answer
  new_output := next_segment;
  if new_output.valid & new_output.kind = DEBUG then
    assert new_output.state = new_output.expected_state
         & new_output.high_req = new_output.expected_high_req
      "debug read returns a stale state";
  endif;

  -- t+5 next segment, high_req loop
  new_next_segment := loss;
  if loss.valid then
    if loss.ahead[1] then
      assert output.valid & output.scoreboard = loss.scoreboard
        "high_req loop source is not the previous operation";
      new_next_segment.high_req := output.high_req;
    endif;
    assert new_next_segment.high_req = loss.expected_high_req
      "next segment starts from a stale high_req";
    new_next_segment.high_req := bumped(new_next_segment.high_req, loss.kind);
  endif;

  -- t+4 loss and pipe
  new_loss := merge_b;

  -- t+3 merge stage B
  new_merge_b := merge_a;
  if merge_a.valid then
    new_merge_b.state := bumped(merge_a.state, merge_a.kind);
  endif;

  -- t+2 merge stage A, newest matching result
  -- The previous operation's high_req is registered only at its t+5, so the
  -- merge loop takes its state alone and the next segment stage takes the
  -- high_req. The operation two ahead has both in its next segment register.
  new_merge_a := read_data;
  if read_data.valid then
    if read_data.ahead[1] then
      assert merge_b.valid & merge_b.scoreboard = read_data.scoreboard
        "merge loop source is not the previous operation";
      new_merge_a.state := merge_b.state;
    elsif read_data.ahead[2] then
      assert next_segment.valid & next_segment.scoreboard = read_data.scoreboard
        "bypass source is not the operation two ahead";
      new_merge_a.state := next_segment.state;
      new_merge_a.high_req := next_segment.high_req;
    endif;
    assert new_merge_a.state = read_data.expected_state
      "merge starts from a stale state";
  endif;

  -- t+1 read data
  -- The operation three ahead is written at this edge, after this read, so
  -- its result comes from the output register in place of the SRAM data.
  new_read_data := read_out;
  if read_out.valid then
    if read_out.ahead[3] then
      assert output.valid & output.scoreboard = read_out.scoreboard
        "bypass source is not the operation three ahead";
      new_read_data.state := output.state;
      new_read_data.high_req := output.high_req;
    endif;
  endif;

  -- t sram read slot
  retire(new_read_out);
  if issue then
    assert !next_edge_odd "read outside the even read slot";
    new_read_out.valid := true;
    new_read_out.kind := kind;
    new_read_out.scoreboard := scoreboard;
    for distance: distance_t do
      new_read_out.ahead[distance] := slots[distance].valid
                                    & slots[distance].scoreboard = scoreboard;
    endfor;
    new_read_out.state := sram[scoreboard].state;
    new_read_out.high_req := sram[scoreboard].high_req;
    new_read_out.expected_state := issued[scoreboard].state;
    new_read_out.expected_high_req := issued[scoreboard].high_req;
    issued[scoreboard].state := bumped(issued[scoreboard].state, kind);
    issued[scoreboard].high_req := bumped(issued[scoreboard].high_req, kind);
  endif;

  -- intake compare window
  if !next_edge_odd then
    slots[3] := slots[2];
    slots[2] := slots[1];
    undefine slots[1];
    slots[1].valid := issue;
    if issue then
      slots[1].scoreboard := scoreboard;
    endif;
  endif;

  -- idle fields
  if !new_read_data.valid then retire(new_read_data); endif;
  if !new_merge_a.valid then retire(new_merge_a); endif;
  if !new_merge_b.valid then retire(new_merge_b); endif;
  if !new_loss.valid then retire(new_loss); endif;
  if !new_next_segment.valid then retire(new_next_segment); endif;
  if !new_output.valid then retire(new_output); endif;

  read_out := new_read_out;
  read_data := new_read_data;
  merge_a := new_merge_a;
  merge_b := new_merge_b;
  loss := new_loss;
  next_segment := new_next_segment;
  output := new_output;
  next_edge_odd := !next_edge_odd;
end;

startstate "after reset sweep"
begin
  next_edge_odd := false;
  for distance: distance_t do
    undefine slots[distance];
    slots[distance].valid := false;
  endfor;
  retire(read_out);
  retire(read_data);
  retire(merge_a);
  retire(merge_b);
  retire(loss);
  retire(next_segment);
  retire(output);
  for scoreboard: scoreboard_t do
    sram[scoreboard].state := 0;
    sram[scoreboard].high_req := 0;
    issued[scoreboard].state := 0;
    issued[scoreboard].high_req := 0;
  endfor;
end;

rule "idle edge"
  true
==>
begin
  clock_edge(false, 0, UPDATE);
end;

ruleset scoreboard: scoreboard_t; kind: kind_t do
  rule "operation read"
    !next_edge_odd
  ==>
  begin
    clock_edge(true, scoreboard, kind);
  end;
end;

invariant "sram holds the newest state once the pipeline drains"
  pipeline_empty() ->
    forall scoreboard: scoreboard_t do
      sram[scoreboard].state = issued[scoreboard].state
      & sram[scoreboard].high_req = issued[scoreboard].high_req
    end;

liveness "pipeline drains"
  pipeline_empty();
