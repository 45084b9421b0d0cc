-- Scoreboard state is reduced to open, tag, connection and a version parity
-- that every applied ACK or transmit event flips and close clears. New data
-- and retransmission have the same effect here and share one message kind.
-- Connection numbers are model bookkeeping that the design does not hold.

-- Credits, output FIFOs and the transmit skid buffer are smaller than in the
-- design, and at most MESSAGES messages are between the ports and the
-- scoreboards at once, so that the run ends within five minutes.
const
  SLICES: 2;
  INDICES: 2;
  CREDITS: 2;
  OUT_CREDITS: 1;
  ACK_SKID: 2;
  TX_SKID: 1;
  TAGS: 2;
  CONNECTIONS: 2;
  VERSIONS: 2;
  MESSAGES: 5;

  WAITING: ACK_SKID + TX_SKID;

type
  slice_t: 0..SLICES-1;
  index_t: 0..INDICES-1;
  tag_t: 0..TAGS-1;
  connection_t: 0..CONNECTIONS-1;
  version_t: 0..VERSIONS-1;
  kind_t: enum { ACK, TRANSMIT, OPEN, CLOSE, DEBUG };
  port_t: enum { ACK_PORT, TX_PORT };

  state_t: record
    open: boolean;
    tag: tag_t;
    connection: connection_t;
    version: version_t;
  end;

  entry_t: record
    kind: kind_t;
    index: index_t;
    tag: tag_t;
    connection: connection_t;
    seen: state_t;
  end;

  word_t: record
    index: index_t;
    tag: tag_t;
    connection: connection_t;
  end;

  waiting_t: record
    port: port_t;
    entry: entry_t;
  end;

var
  -- top intakes, both ports in acceptance order
  waiting: array [0..WAITING-1] of waiting_t;
  waiting_count: 0..WAITING;
  credits: array [slice_t] of 0..CREDITS;
  debug_busy: boolean;

  -- slices
  fifo: array [slice_t] of array [0..CREDITS] of entry_t;
  fifo_count: array [slice_t] of 0..CREDITS+1;
  scoreboard: array [index_t] of state_t;
  pipe_fifo: array [slice_t] of array [0..OUT_CREDITS-1] of word_t;
  pipe_count: array [slice_t] of 0..OUT_CREDITS;
  rtx_count: array [slice_t] of 0..OUT_CREDITS;

  -- reference states after every accepted and every admitted message
  accepted: array [index_t] of state_t;
  admitted: array [index_t] of state_t;

function slice_of(index: index_t): slice_t;
begin
  return index % SLICES;
end;

function applied(entry: entry_t; before: state_t): state_t;
var
  after: state_t;
begin
  after := before;
  if entry.kind = OPEN then
    after.open := true;
    after.tag := entry.tag;
    after.connection := entry.connection;
    after.version := 0;
  elsif entry.kind = CLOSE then
    after.open := false;
    after.version := 0;
  elsif entry.kind != DEBUG & before.open then
    after.version := (before.version + 1) % VERSIONS;
  endif;
  return after;
end;

function held(port: port_t): 0..WAITING;
var
  count: 0..WAITING;
begin
  count := 0;
  for k: 0..WAITING-1 do
    if k < waiting_count then
      if waiting[k].port = port then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

function older_for_slice(position: 0..WAITING-1): boolean;
begin
  for k: 0..WAITING-1 do
    if k < position then
      if slice_of(waiting[k].entry.index) = slice_of(waiting[position].entry.index) then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function debug_entries(s: slice_t): 0..1;
begin
  for k: 0..CREDITS do
    if k < fifo_count[s] then
      if fifo[s][k].kind = DEBUG then
        return 1;
      endif;
    endif;
  endfor;
  return 0;
end;

function pending_ack(entry: entry_t; index: index_t; tag: tag_t): boolean;
begin
  return entry.index = index & entry.kind = ACK
       & entry.seen.open & entry.seen.tag = tag;
end;

-- The scheduler cannot see inside the block, so this stands for a rule on
-- its tag allocation: a tag is not given to an index again while a word of
-- an earlier connection with that tag can still come out.
function tag_in_flight(index: index_t; tag: tag_t): boolean;
begin
  for k: 0..WAITING-1 do
    if k < waiting_count then
      if pending_ack(waiting[k].entry, index, tag) then
        return true;
      endif;
    endif;
  endfor;
  for s: slice_t do
    for k: 0..CREDITS do
      if k < fifo_count[s] then
        if pending_ack(fifo[s][k], index, tag) then
          return true;
        endif;
      endif;
    endfor;
    for k: 0..OUT_CREDITS-1 do
      if k < pipe_count[s] then
        if pipe_fifo[s][k].index = index & pipe_fifo[s][k].tag = tag then
          return true;
        endif;
      endif;
    endfor;
  endfor;
  return false;
end;

function in_flight(): 0..WAITING+SLICES*(CREDITS+1);
var
  count: 0..WAITING+SLICES*(CREDITS+1);
begin
  count := waiting_count;
  for s: slice_t do
    count := count + fifo_count[s];
  endfor;
  return count;
end;

function drained(): boolean;
begin
  return waiting_count = 0 & !debug_busy
       & forall s: slice_t do
           fifo_count[s] = 0 & pipe_count[s] = 0 & rtx_count[s] = 0
         end;
end;

procedure accept(port: port_t; kind: kind_t; index: index_t);
var
  entry: entry_t;
begin
  assert held(port) < (port = ACK_PORT ? ACK_SKID : TX_SKID) "skid buffer overflow";
  undefine entry;
  entry.kind := kind;
  entry.index := index;
  if kind = OPEN then
    entry.tag := (accepted[index].tag + 1) % TAGS;
    entry.connection := (accepted[index].connection + 1) % CONNECTIONS;
  endif;
  entry.seen := accepted[index];
  accepted[index] := applied(entry, accepted[index]);
  waiting[waiting_count].port := port;
  waiting[waiting_count].entry := entry;
  waiting_count := waiting_count + 1;
end;

procedure push(s: slice_t; entry: entry_t);
begin
  if entry.kind = DEBUG then
    assert debug_entries(s) = 0 "second debug read in the intake FIFO";
  else
    assert fifo_count[s] - debug_entries(s) < CREDITS "intake FIFO overflow";
  endif;
  assert fifo_count[s] <= CREDITS "intake FIFO overflow";
  fifo[s][fifo_count[s]] := entry;
  fifo_count[s] := fifo_count[s] + 1;
end;

procedure pop(s: slice_t);
begin
  for k: 0..CREDITS-1 do
    if k + 1 < fifo_count[s] then
      fifo[s][k] := fifo[s][k + 1];
    endif;
  endfor;
  fifo_count[s] := fifo_count[s] - 1;
  undefine fifo[s][fifo_count[s]];
end;

startstate "after reset sweep"
begin
  undefine waiting;
  waiting_count := 0;
  debug_busy := false;
  for s: slice_t do
    credits[s] := CREDITS;
    undefine fifo[s];
    fifo_count[s] := 0;
    undefine pipe_fifo[s];
    pipe_count[s] := 0;
    rtx_count[s] := 0;
  endfor;
  for i: index_t do
    scoreboard[i].open := false;
    scoreboard[i].tag := 0;
    scoreboard[i].connection := 0;
    scoreboard[i].version := 0;
    accepted[i] := scoreboard[i];
    admitted[i] := scoreboard[i];
  endfor;
end;

-- parser, scheduler and register port

ruleset i: index_t do
  rule "ACK accepted"
    held(ACK_PORT) < ACK_SKID & in_flight() < MESSAGES
  ==>
  begin
    accept(ACK_PORT, ACK, i);
  end;

  rule "new data or retransmission accepted"
    held(TX_PORT) < TX_SKID & in_flight() < MESSAGES
    & accepted[i].open
  ==>
  begin
    accept(TX_PORT, TRANSMIT, i);
  end;

  rule "close accepted"
    held(TX_PORT) < TX_SKID & in_flight() < MESSAGES & accepted[i].open
  ==>
  begin
    accept(TX_PORT, CLOSE, i);
  end;

  rule "open accepted"
    held(TX_PORT) < TX_SKID & in_flight() < MESSAGES & !accepted[i].open
    & !tag_in_flight(i, (accepted[i].tag + 1) % TAGS)
  ==>
  begin
    accept(TX_PORT, OPEN, i);
  end;

  rule "debug read sent"
    !debug_busy
  ==>
  var
    entry: entry_t;
  begin
    undefine entry;
    entry.kind := DEBUG;
    entry.index := i;
    entry.seen := admitted[i];
    push(slice_of(i), entry);
    debug_busy := true;
  end;
end;

-- admission

ruleset k: 0..WAITING-1 do
  rule "entry admitted"
    k < waiting_count
    & credits[slice_of(waiting[k].entry.index)] > 0
    & !older_for_slice(k)
  ==>
  var
    entry: entry_t;
    s: slice_t;
  begin
    entry := waiting[k].entry;
    s := slice_of(entry.index);
    credits[s] := credits[s] - 1;
    admitted[entry.index] := applied(entry, admitted[entry.index]);
    push(s, entry);
    for j: 0..WAITING-2 do
      if j >= k & j + 1 < waiting_count then
        waiting[j] := waiting[j + 1];
      endif;
    endfor;
    waiting_count := waiting_count - 1;
    undefine waiting[waiting_count];
  end;
end;

-- slice

-- An ACK takes one credit of each output before it starts, because its
-- request is known only at the next segment stage.
ruleset s: slice_t; request: boolean do
  rule "operation applied"
    fifo_count[s] > 0
    & (fifo[s][0].kind = ACK
       ? pipe_count[s] < OUT_CREDITS & rtx_count[s] < OUT_CREDITS
       : !request)
  ==>
  var
    entry: entry_t;
    before: state_t;
    after: state_t;
  begin
    entry := fifo[s][0];
    before := scoreboard[entry.index];
    if entry.kind = DEBUG then
      assert before = entry.seen "debug read sees a state other than the admitted one";
    else
      assert before.open = entry.seen.open & before.connection = entry.seen.connection
        "message applied to another connection than the one it was accepted for";
      assert before = entry.seen "message applied out of acceptance order";
    endif;
    after := applied(entry, before);
    scoreboard[entry.index] := after;

    if entry.kind = ACK & before.open then
      pipe_fifo[s][pipe_count[s]].index := entry.index;
      pipe_fifo[s][pipe_count[s]].tag := after.tag;
      pipe_fifo[s][pipe_count[s]].connection := after.connection;
      pipe_count[s] := pipe_count[s] + 1;
      if request then
        rtx_count[s] := rtx_count[s] + 1;
      endif;
    endif;

    if entry.kind = DEBUG then
      debug_busy := false;
    else
      credits[s] := credits[s] + 1;
    endif;
    pop(s);
  end;
end;

-- merge, east ports and scheduler

-- The round robin and the port registers keep the order of each slice, so
-- the scheduler takes words straight from the slice output FIFOs. Leaving a
-- word untaken is the port held not ready.
ruleset s: slice_t do
  rule "pipe update taken"
    pipe_count[s] > 0
  ==>
  var
    word: word_t;
  begin
    word := pipe_fifo[s][0];
    for k: 0..OUT_CREDITS-1 do
      if k + 1 < pipe_count[s] then
        pipe_fifo[s][k] := pipe_fifo[s][k + 1];
      endif;
    endfor;
    pipe_count[s] := pipe_count[s] - 1;
    undefine pipe_fifo[s][pipe_count[s]];

    if word.tag = accepted[word.index].tag then
      assert word.connection = accepted[word.index].connection
        "word of an earlier connection taken as the current one's";
    endif;
  end;

  rule "retransmit request taken"
    rtx_count[s] > 0
  ==>
  begin
    rtx_count[s] := rtx_count[s] - 1;
  end;
end;

-- Without new messages every step below shrinks the work left, so a step
-- being possible in every undrained state means that everything drains.
invariant "no deadlock"
  drained()
  | (exists k: 0..WAITING-1 do
       k < waiting_count
       & credits[slice_of(waiting[k].entry.index)] > 0
       & !older_for_slice(k)
     end)
  | (exists s: slice_t do
       fifo_count[s] > 0
       & (fifo[s][0].kind = ACK
          -> pipe_count[s] < OUT_CREDITS & rtx_count[s] < OUT_CREDITS)
     end)
  | (exists s: slice_t do pipe_count[s] > 0 | rtx_count[s] > 0 end);
