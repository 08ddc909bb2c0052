-- Seeded error: the drain loads a head from a ring up to its write pointer, not its commit pointer
--
-- Ring protocol between ingress, ring writer, filter and drain, one message at a time
--
-- Rings of six words and frames of one or two data words. Time advances in ticks, and a tick is taken
-- only when the core side has nothing left to do, because a commit takes far less than the shortest
-- frame. A frame lasts one or two ticks from its start event to its trailer. Stamps are ages, exact up
-- to one frame time and only ranked beyond. Addresses are relative to the read pointer and frame
-- numbers relative to the next one, which changes no behaviour.
--
-- Left out: frame status flags other than the filter rule, the length limit, the counters, settings
-- other than the enable, and the cycles of the SRAM port, which the pipeline model covers. The
-- two-stream run leaves out what the one-stream run covers (see the constants), because with both
-- it did not finish in ten minutes.

const
  -- make model runs this file twice, as it stands and with ONE_STREAM set
  ONE_STREAM: false;

  STREAMS: ONE_STREAM ? 1 : 2;
  RING: 6;
  WORDS: ONE_STREAM ? 2 : 1;
  FRAMETIME: 2;
  FIFODEPTH: 1;
  OWED: 4;
  AGEMAX: FRAMETIME + 2 * OWED + 1;

  -- With two streams, only stream 0 sends frames of two ticks, the enable is held, rx_rst_n stays
  -- high and the writer takes each start event and FIFO entry as it is sent.
  TOGGLE_ENABLE: ONE_STREAM;
  RX_RESET: ONE_STREAM;
  RENDEZVOUS: !ONE_STREAM;

  -- The writer's clock gate also opens on sof_valid. Without it a start event that comes while the
  -- stream is being disabled is lost, and its frame waits for a stamp for ever.
  GATE_SEES_START: true;

type
  stream_t: 0..STREAMS-1;
  pointer_t: 0..2*RING-1;
  address_t: 0..RING-1;
  number_t: 0..3;
  count_t: 0..WORDS;
  length_t: 1..WORDS;
  index_t: 0..WORDS-1;
  position_t: 0..WORDS+1;
  age_t: 0..AGEMAX;
  bit_t: 0..1;

  kind_t: enum { HEADER0, HEADER1, DATA };
  word_t: record
    kind: kind_t;
    number: number_t;
    stamp: age_t;
    length: length_t;
    filter_rule: bit_t;
    index: index_t;
  end;
  ring_t: array[address_t] of word_t;

  entry_t: record
    trailer: boolean;
    first: boolean;
    number: number_t;
    index: index_t;
  end;

  ingress_t: record
    enable: boolean;
    loaded: boolean;
    active: boolean;
    number: number_t;
    sent: count_t;
    age: 0..FRAMETIME;
  end;

  slot_t: record
    valid: boolean;
    number: number_t;
    stamp: age_t;
  end;

  writer_state_t: enum { IDLE, RECEIVE, DISCARD, DECIDE };
  writer_t: record
    state: writer_state_t;
    start: pointer_t;
    write: pointer_t;
    commit: pointer_t;
    number: number_t;
    length: count_t;
    filter_rule: bit_t;
    queue: array[0..1] of slot_t;
  end;

  head_t: record
    valid: boolean;
    number: number_t;
    stamp: age_t;
    length: length_t;
    filter_rule: bit_t;
  end;

  record_t: record
    valid: boolean;
    stream: stream_t;
    number: number_t;
    stamp: age_t;
    length: length_t;
    filter_rule: bit_t;
    start: pointer_t;
    position: position_t;
  end;

  status_t: enum { SENDING, SENT, TAKEN, COMMITTED, CHOSEN };
  frame_t: record
    number: number_t;
    length: count_t;
    stamp: age_t;
    status: status_t;
  end;
  owed_index_t: 0..OWED;
  age_set_t: array[age_t] of boolean;
  age_map_t: array[age_t] of age_t;

var
  core_reset: boolean;
  rx_reset: boolean;

  ingress: array[stream_t] of ingress_t;
  start_pending: array[stream_t] of boolean;
  start_number: array[stream_t] of number_t;
  fifo: array[stream_t] of array[0..FIFODEPTH-1] of entry_t;
  fifo_count: array[stream_t] of 0..FIFODEPTH;

  request: array[stream_t] of boolean;
  request_dead: array[stream_t] of boolean;
  window: array[stream_t] of bit_t;

  writer: array[stream_t] of writer_t;
  ring: array[stream_t] of ring_t;

  read_pointer: array[stream_t] of pointer_t;
  next_record: array[stream_t] of pointer_t;
  head: array[stream_t] of head_t;
  chosen: record_t;
  current: record_t;

  -- frames sent and not yet delivered or dropped, oldest first
  owed: array[stream_t] of array[0..OWED-1] of frame_t;
  owed_count: array[stream_t] of owed_index_t;
  receiving: boolean;
  receiving_stream: stream_t;
  receiving_position: position_t;

-- pointers
function Step(p: pointer_t; n: pointer_t): pointer_t;
begin
  return (p + n) % (2 * RING);
end;

function Distance(a: pointer_t; b: pointer_t): pointer_t;
begin
  return (a + 2 * RING - b) % (2 * RING);
end;

function Writable(s: stream_t; p: pointer_t): boolean;
begin
  return Distance(p, read_pointer[s]) >= Distance(writer[s].commit, read_pointer[s])
       & Distance(p, read_pointer[s]) < RING;
end;

function Readable(s: stream_t; p: pointer_t): boolean;
begin
  return Distance(p, read_pointer[s]) < Distance(writer[s].commit, read_pointer[s]);
end;

function Fits(s: stream_t; p: pointer_t): boolean;
begin
  return Distance(p, read_pointer[s]) <= RING;
end;

-- ring access
procedure Store(s: stream_t; p: pointer_t; w: word_t);
begin
  assert Writable(s, p) "writer overwrites a committed word not yet drained";
  ring[s][p % RING] := w;
end;

function Fetch(s: stream_t; p: pointer_t): word_t;
begin
  assert Readable(s, p) "drain reads a word that is not committed";
  return ring[s][p % RING];
end;

procedure Free(s: stream_t; from: pointer_t; upto: pointer_t);
var p: pointer_t;
begin
  p := from;
  while p != upto do
    undefine ring[s][p % RING];
    p := Step(p, 1);
  end;
end;

-- Rotating a ring so that its read pointer is zero leaves the protocol as it is.
procedure Rotate(s: stream_t);
var
  r: pointer_t;
  copy: ring_t;
begin
  r := read_pointer[s];
  if r != 0 then
    copy := ring[s];
    for a: address_t do
      ring[s][a] := copy[(a + r) % RING];
    end;
    alias w: writer[s] do
      w.write := Distance(w.write, r);
      w.commit := Distance(w.commit, r);
      if !isundefined(w.start) then
        w.start := Distance(w.start, r);
      endif;
    end;
    next_record[s] := Distance(next_record[s], r);
    if chosen.valid then
      if chosen.stream = s then
        chosen.start := Distance(chosen.start, r);
      endif;
    endif;
    if current.valid then
      if current.stream = s then
        current.start := Distance(current.start, r);
      endif;
    endif;
    read_pointer[s] := 0;
  endif;
end;

-- Frame numbers are kept relative to the ingress's next number, and the queue turns with them.
procedure Shift(var n: number_t; k: number_t);
begin
  n := (n + 4 - k) % 4;
end;

procedure Normalize(s: stream_t);
var
  k: number_t;
  slot: slot_t;
begin
  k := ingress[s].number;
  if k != 0 then
    ingress[s].number := 0;
    if start_pending[s] then Shift(start_number[s], k); endif;
    for i: 0..FIFODEPTH-1 do
      if i < fifo_count[s] then Shift(fifo[s][i].number, k); endif;
    end;
    alias w: writer[s] do
      if !isundefined(w.number) then Shift(w.number, k); endif;
      for e: 0..1 do
        if w.queue[e].valid then Shift(w.queue[e].number, k); endif;
      end;
      if k % 2 = 1 then
        slot := w.queue[0];
        w.queue[0] := w.queue[1];
        w.queue[1] := slot;
      endif;
    end;
    for a: address_t do
      if !isundefined(ring[s][a].kind) then Shift(ring[s][a].number, k); endif;
    end;
    if head[s].valid then Shift(head[s].number, k); endif;
    if chosen.valid then
      if chosen.stream = s then Shift(chosen.number, k); endif;
    endif;
    if current.valid then
      if current.stream = s then Shift(current.number, k); endif;
    endif;
    for i: 0..OWED-1 do
      if i < owed_count[s] then Shift(owed[s][i].number, k); endif;
    end;
  endif;
end;

-- frame list
function First(s: stream_t; status: status_t): owed_index_t;
begin
  for i: 0..OWED-1 do
    if i < owed_count[s] then
      if owed[s][i].status = status then
        return i;
      endif;
    endif;
  end;
  return OWED;
end;

procedure Remove(s: stream_t; i: owed_index_t);
begin
  assert i < owed_count[s] "frame list index";
  for j: 0..OWED-2 do
    if j >= i & j + 1 < owed_count[s] then
      owed[s][j] := owed[s][j + 1];
    endif;
  end;
  owed_count[s] := owed_count[s] - 1;
  undefine owed[s][owed_count[s]];
end;

procedure Cut(s: stream_t);
var i: owed_index_t;
begin
  i := 0;
  while i < owed_count[s] do
    if owed[s][i].status = SENDING | owed[s][i].status = SENT then
      Remove(s, i);
    else
      i := i + 1;
    endif;
  end;
end;

-- stamps
procedure Mark(var present: age_set_t; a: age_t);
begin
  present[a] := true;
end;

procedure Renumber(var map: age_map_t; var a: age_t);
begin
  a := map[a];
end;

procedure Older(var a: age_t);
begin
  assert a < AGEMAX "stamp range";
  a := a + 1;
end;

procedure Tick();
var
  present: age_set_t;
  map: age_map_t;
  level: age_t;
begin
  for a: age_t do
    present[a] := false;
  end;

  -- age every stamp
  for s: stream_t do
    if ingress[s].active then
      ingress[s].age := ingress[s].age + 1;
    endif;
    for e: 0..1 do
      if writer[s].queue[e].valid then Older(writer[s].queue[e].stamp); Mark(present, writer[s].queue[e].stamp); endif;
    end;
    for a: address_t do
      if !isundefined(ring[s][a].kind) then
        if ring[s][a].kind = HEADER0 then Older(ring[s][a].stamp); Mark(present, ring[s][a].stamp); endif;
      endif;
    end;
    if head[s].valid then Older(head[s].stamp); Mark(present, head[s].stamp); endif;
    for i: 0..OWED-1 do
      if i < owed_count[s] then Older(owed[s][i].stamp); Mark(present, owed[s][i].stamp); endif;
    end;
  end;
  if chosen.valid then Older(chosen.stamp); Mark(present, chosen.stamp); endif;
  if current.valid then Older(current.stamp); Mark(present, current.stamp); endif;

  -- keep ages up to a frame time, and only the order of older stamps
  level := FRAMETIME;
  for a: age_t do
    if a <= FRAMETIME then
      map[a] := a;
    elsif present[a] then
      level := level + 1;
      map[a] := level;
    endif;
  end;

  for s: stream_t do
    for e: 0..1 do
      if writer[s].queue[e].valid then Renumber(map, writer[s].queue[e].stamp); endif;
    end;
    for a: address_t do
      if !isundefined(ring[s][a].kind) then
        if ring[s][a].kind = HEADER0 then Renumber(map, ring[s][a].stamp); endif;
      endif;
    end;
    if head[s].valid then Renumber(map, head[s].stamp); endif;
    for i: 0..OWED-1 do
      if i < owed_count[s] then Renumber(map, owed[s][i].stamp); endif;
    end;
  end;
  if chosen.valid then Renumber(map, chosen.stamp); endif;
  if current.valid then Renumber(map, current.stamp); endif;
end;

-- clearing
procedure ClearWriter(s: stream_t);
begin
  undefine writer[s];
  writer[s].state := IDLE;
  writer[s].write := 0;
  writer[s].commit := 0;
  for e: 0..1 do
    writer[s].queue[e].valid := false;
  end;
end;

procedure ClearSlot(s: stream_t; e: 0..1);
begin
  undefine writer[s].queue[e];
  writer[s].queue[e].valid := false;
end;

procedure ClearIngress(s: stream_t);
begin
  ingress[s].loaded := false;
  ingress[s].active := false;
  ingress[s].number := 0;
  undefine ingress[s].sent;
  undefine ingress[s].age;
  start_pending[s] := false;
  undefine start_number[s];
  undefine fifo[s];
  fifo_count[s] := 0;
end;

procedure ClearRecord(var r: record_t);
begin
  undefine r;
  r.valid := false;
end;

procedure ClearHead(s: stream_t);
begin
  undefine head[s];
  head[s].valid := false;
end;

procedure ClearCore();
begin
  for s: stream_t do
    ingress[s].enable := false;
    ClearIngress(s);
    request[s] := false;
    request_dead[s] := false;
    undefine window[s];
    ClearWriter(s);
    undefine ring[s];
    read_pointer[s] := 0;
    next_record[s] := 0;
    ClearHead(s);
    undefine owed[s];
    owed_count[s] := 0;
  end;
  ClearRecord(chosen);
  ClearRecord(current);
  receiving := false;
  undefine receiving_stream;
  undefine receiving_position;
end;

-- FIFO
procedure Push(s: stream_t; e: entry_t);
begin
  assert fifo_count[s] < FIFODEPTH "FIFO overflow";
  fifo[s][fifo_count[s]] := e;
  fifo_count[s] := fifo_count[s] + 1;
end;

procedure Pop(s: stream_t);
begin
  for i: 0..FIFODEPTH-1 do
    if i + 1 < FIFODEPTH then
      fifo[s][i] := fifo[s][i + 1];
    endif;
  end;
  fifo_count[s] := fifo_count[s] - 1;
  undefine fifo[s][fifo_count[s]];
end;

function Ticks(s: stream_t): 1..FRAMETIME;
begin
  return s = 0 ? FRAMETIME : 1;
end;

-- A writer in RECEIVE or DISCARD with an empty FIFO waits for the line, not for the core.
function Quiet(): boolean;
begin
  for s: stream_t do
    if start_pending[s] | fifo_count[s] > 0 | request[s] then
      return false;
    endif;
    if writer[s].state = DECIDE then
      return false;
    endif;
    if ingress[s].active then
      if ingress[s].age = Ticks(s) then
        return false;
      endif;
    endif;
  end;
  return true;
end;

function GateOpen(s: stream_t): boolean;
begin
  return ingress[s].enable
       | writer[s].state != IDLE
       | fifo_count[s] > 0
       | writer[s].queue[0].valid
       | writer[s].queue[1].valid
       | request[s]
       | (GATE_SEES_START & start_pending[s]);
end;

function Before(t: stream_t; a: age_t; s: stream_t; b: age_t): boolean;
begin
  return a > b | (a = b & t < s);
end;

-- writer
procedure TakeStart(s: stream_t);
begin
  alias slot: writer[s].queue[start_number[s] % 2] do
    assert !slot.valid "start event for a queue entry in use";
    slot.valid := true;
    slot.number := start_number[s];
    slot.stamp := 0;
  end;
  start_pending[s] := false;
  undefine start_number[s];
end;

-- The next frame's words wait in the FIFO until this frame is committed or dropped, and a trailer
-- waits for its start event.
function CanTake(s: stream_t): boolean;
begin
  return (writer[s].state = IDLE | writer[s].state = RECEIVE | writer[s].state = DISCARD)
       & (!fifo[s][0].trailer
          | (!request[s]
             & writer[s].queue[fifo[s][0].number % 2].valid
             & writer[s].queue[fifo[s][0].number % 2].number = fifo[s][0].number));
end;

procedure TakeEntry(s: stream_t);
var
  e: entry_t;
  w: word_t;
  i: owed_index_t;
begin
  e := fifo[s][0];
  Pop(s);
  alias wr: writer[s] do

    if !e.trailer & e.first then
      assert wr.state = IDLE "first word inside a frame";
      wr.number := e.number;
      wr.start := wr.write;
      wr.length := 1;
      if Fits(s, Step(wr.start, 3)) then
        undefine w;
        w.kind := DATA;
        w.number := e.number;
        w.index := 0;
        Store(s, Step(wr.start, 2), w);
        wr.write := Step(wr.start, 3);
        wr.state := RECEIVE;
      else
        wr.state := DISCARD;
      endif;

    elsif !e.trailer then
      assert (wr.state = RECEIVE | wr.state = DISCARD) & e.number = wr.number "word outside a frame";
      if wr.state = RECEIVE & Fits(s, Step(wr.write, 1)) then
        undefine w;
        w.kind := DATA;
        w.number := e.number;
        w.index := e.index;
        Store(s, wr.write, w);
        wr.write := Step(wr.write, 1);
      elsif wr.state = RECEIVE then
        Free(s, wr.start, wr.write);
        wr.write := wr.start;
        wr.state := DISCARD;
      endif;
      wr.length := wr.length + 1;

    else
      assert (wr.state = RECEIVE | wr.state = DISCARD) & e.number = wr.number "trailer outside a frame";
      i := First(s, SENT);
      assert i < OWED & owed[s][i].number = e.number "trailer of another frame";
      if wr.state = DISCARD then
        ClearSlot(s, e.number % 2);
        Remove(s, i);
        wr.state := IDLE;
        undefine wr.start;
        undefine wr.number;
        undefine wr.length;
      else
        alias slot: wr.queue[wr.number % 2] do
          undefine w;
          w.kind := HEADER0;
          w.number := wr.number;
          w.stamp := slot.stamp;
          Store(s, wr.start, w);
        end;
        assert !request[s] "second filter request";
        request[s] := true;
        window[s] := wr.length - 1;
        owed[s][i].status := TAKEN;
        wr.state := DECIDE;
      endif;
    endif;

  end;
end;

-- The choice waits until every ring that holds a committed record shows it in its head.
function CanChoose(s: stream_t): boolean;
begin
  return !chosen.valid & head[s].valid
       & (forall t: stream_t do
            head[t].valid | next_record[t] = writer[t].commit
          endforall)
       & (forall t: stream_t do
            !head[t].valid | t = s | Before(s, head[s].stamp, t, head[t].stamp)
          endforall);
end;

-- port checker
procedure Deliver(s: stream_t; w: word_t; first: boolean; last: boolean);
begin
  if first then
    assert !receiving "first word inside a record";
    assert owed_count[s] > 0 "record of a frame never sent";
    assert owed[s][0].status = CHOSEN "record is not the oldest frame of its stream";
    assert w.kind = HEADER0 & w.number = owed[s][0].number & w.stamp = owed[s][0].stamp "header word 0";
    receiving := true;
    receiving_stream := s;
    receiving_position := 0;
  else
    assert receiving & receiving_stream = s "word outside a record";
    receiving_position := receiving_position + 1;
    alias frame: owed[s][0] do
      if receiving_position = 1 then
        assert w.kind = HEADER1 & w.number = frame.number "header word 1";
        assert w.length = frame.length & w.filter_rule = frame.length - 1 "header word 1 fields";
      else
        assert w.kind = DATA & w.number = frame.number "data word of another frame";
        assert w.index = receiving_position - 2 "data word out of place";
      endif;
      assert last = (receiving_position = frame.length + 1) "drain_last";
    end;
  endif;

  if last then
    Remove(s, 0);
    receiving := false;
    undefine receiving_stream;
    undefine receiving_position;
  endif;
end;

startstate
begin
  core_reset := false;
  rx_reset := false;
  ClearCore();
end;

-- resets
rule "core reset"
  !core_reset
==>
begin
  ClearCore();
  core_reset := true;
end;

rule "core reset release"
  core_reset
==>
begin
  core_reset := false;
end;

rule "rx reset"
  RX_RESET & !rx_reset
==>
begin
  rx_reset := true;
  for s: stream_t do
    ClearIngress(s);

    -- hold drops every frame not yet committed and empties the queue
    alias w: writer[s] do
      if w.state != IDLE then
        if w.state = DECIDE then
          request_dead[s] := true;
        endif;
        Free(s, w.start, w.write);
        w.write := w.start;
        w.state := IDLE;
        undefine w.start;
        undefine w.number;
        undefine w.length;
      endif;
      for e: 0..1 do
        ClearSlot(s, e);
      end;
    end;
    for i: 0..OWED-1 do
      if i < owed_count[s] then
        if owed[s][i].status = TAKEN then
          owed[s][i].status := SENT;
        endif;
      endif;
    end;
    Cut(s);
  end;
end;

rule "rx reset release"
  rx_reset
==>
begin
  rx_reset := false;
end;

rule "tick"
  !core_reset & !rx_reset & Quiet()
==>
begin
  Tick();
end;

ruleset s: stream_t do

  -- enable
  rule "enable write"
    !core_reset & (TOGGLE_ENABLE | !ingress[s].enable)
  ==>
  begin
    ingress[s].enable := !ingress[s].enable;
  end;

  rule "enable load"
    !core_reset & !rx_reset & !ingress[s].active & ingress[s].loaded != ingress[s].enable
  ==>
  begin
    ingress[s].loaded := ingress[s].enable;
  end;

  -- ingress
  rule "frame start"
    !core_reset & !rx_reset & ingress[s].loaded & !ingress[s].active
  ==>
  begin
    assert !start_pending[s] "start event overrun";
    assert owed_count[s] < OWED "frame list overflow";
    ingress[s].active := true;
    ingress[s].sent := 0;
    ingress[s].age := 0;
    start_pending[s] := true;
    start_number[s] := ingress[s].number;
    owed[s][owed_count[s]].number := ingress[s].number;
    owed[s][owed_count[s]].length := 0;
    owed[s][owed_count[s]].stamp := 0;
    owed[s][owed_count[s]].status := SENDING;
    owed_count[s] := owed_count[s] + 1;
    if RENDEZVOUS then
      TakeStart(s);
    endif;
  end;

  rule "frame word"
    ingress[s].active & ingress[s].sent < WORDS & fifo_count[s] < FIFODEPTH
    & (!RENDEZVOUS | writer[s].state = IDLE | writer[s].state = RECEIVE | writer[s].state = DISCARD)
  ==>
  var e: entry_t;
  begin
    e.trailer := false;
    e.first := ingress[s].sent = 0;
    e.number := ingress[s].number;
    e.index := ingress[s].sent;
    Push(s, e);
    ingress[s].sent := ingress[s].sent + 1;
    owed[s][owed_count[s] - 1].length := ingress[s].sent;
    if RENDEZVOUS then
      TakeEntry(s);
    endif;
  end;

  rule "frame trailer"
    ingress[s].active & ingress[s].sent > 0 & ingress[s].age > 0 & fifo_count[s] < FIFODEPTH
    & (!RENDEZVOUS | writer[s].state = RECEIVE | writer[s].state = DISCARD)
  ==>
  var e: entry_t;
  begin
    undefine e;
    e.trailer := true;
    e.first := false;
    e.number := ingress[s].number;
    Push(s, e);
    owed[s][owed_count[s] - 1].status := SENT;
    ingress[s].active := false;
    ingress[s].number := (ingress[s].number + 1) % 4;
    undefine ingress[s].sent;
    undefine ingress[s].age;
    if RENDEZVOUS then
      TakeEntry(s);
    endif;
    Normalize(s);
  end;

  -- writer
  rule "take start event"
    !RENDEZVOUS & !core_reset & start_pending[s] & GateOpen(s)
  ==>
  begin
    TakeStart(s);
  end;

  rule "start event unseen"
    !RENDEZVOUS & !core_reset & start_pending[s] & !GateOpen(s)
  ==>
  begin
    start_pending[s] := false;
    undefine start_number[s];
  end;

  rule "take FIFO entry"
    !RENDEZVOUS & !core_reset & fifo_count[s] > 0 & GateOpen(s) & CanTake(s)
  ==>
  begin
    TakeEntry(s);
  end;

  -- A decision for a request cut by hold is dropped.
  rule "filter decision"
    !core_reset & request[s] & GateOpen(s)
  ==>
  var
    w: word_t;
    i: owed_index_t;
  begin
    request[s] := false;
    if request_dead[s] then
      request_dead[s] := false;
      undefine window[s];
      return;
    endif;
    assert writer[s].state = DECIDE "decision for a stream that is not waiting";

    -- header word 1 and commit
    alias wr: writer[s] do
      wr.filter_rule := window[s];
      undefine window[s];
      undefine w;
      w.kind := HEADER1;
      w.number := wr.number;
      w.length := wr.length;
      w.filter_rule := wr.filter_rule;
      Store(s, Step(wr.start, 1), w);

      i := First(s, TAKEN);
      assert i < OWED & owed[s][i].number = wr.number "commit of another frame";
      owed[s][i].status := COMMITTED;

      -- head bypass
      if !head[s].valid & next_record[s] = wr.start then
        head[s].valid := true;
        head[s].number := wr.number;
        head[s].stamp := wr.queue[wr.number % 2].stamp;
        head[s].length := wr.length;
        head[s].filter_rule := wr.filter_rule;
      endif;

      wr.commit := wr.write;
      ClearSlot(s, wr.number % 2);
      wr.state := IDLE;
      undefine wr.start;
      undefine wr.number;
      undefine wr.length;
      undefine wr.filter_rule;
    end;
  end;

  -- drain
  rule "head read"
    !core_reset & !head[s].valid & next_record[s] != writer[s].write
  ==>
  var w: word_t;
  begin
    w := Fetch(s, next_record[s]);
    assert w.kind = HEADER0 "head read finds no header word 0";
    head[s].number := w.number;
    head[s].stamp := w.stamp;
    w := Fetch(s, Step(next_record[s], 1));
    assert w.kind = HEADER1 & w.number = head[s].number "head read finds no header word 1";
    head[s].length := w.length;
    head[s].filter_rule := w.filter_rule;
    head[s].valid := true;
  end;

  rule "choose"
    !core_reset & CanChoose(s)
  ==>
  var i: owed_index_t;
  begin
    i := First(s, COMMITTED);
    assert i < OWED & owed[s][i].number = head[s].number "head is not the oldest record of its ring";
    for t: stream_t do
      for j: 0..OWED-1 do
        if j < owed_count[t] then
          if (t != s | j != i) & owed[t][j].status != CHOSEN
             & Before(t, owed[t][j].stamp, s, owed[s][i].stamp) then
            assert owed[t][j].status != COMMITTED "choice is not the oldest committed record";
            assert owed[t][j].stamp <= FRAMETIME "record passed by one more than a frame time younger";
          endif;
        endif;
      end;
    end;
    owed[s][i].status := CHOSEN;

    chosen.valid := true;
    chosen.stream := s;
    chosen.number := head[s].number;
    chosen.stamp := head[s].stamp;
    chosen.length := head[s].length;
    chosen.filter_rule := head[s].filter_rule;
    chosen.start := next_record[s];
    chosen.position := 0;
    next_record[s] := Step(next_record[s], 2 + head[s].length);
    ClearHead(s);
    if !current.valid then
      current := chosen;
      ClearRecord(chosen);
    endif;
  end;

end;

-- The first data word goes out with the header, which comes from the drain's own copy.
rule "send data"
  !core_reset & current.valid
==>
var
  w: word_t;
  p: pointer_t;
  last: boolean;
  s: stream_t;
begin
  s := current.stream;

  if current.position = 0 then
    undefine w;
    w.kind := HEADER0;
    w.number := current.number;
    w.stamp := current.stamp;
    Deliver(s, w, true, false);
    undefine w;
    w.kind := HEADER1;
    w.number := current.number;
    w.length := current.length;
    w.filter_rule := current.filter_rule;
    Deliver(s, w, false, false);
    assert read_pointer[s] = current.start "record does not start at the read pointer";
    Free(s, current.start, Step(current.start, 2));
    read_pointer[s] := Step(current.start, 2);
    current.position := 2;
  endif;

  p := Step(current.start, current.position);
  w := Fetch(s, p);
  last := current.position = current.length + 1;
  Deliver(s, w, false, last);
  Free(s, p, Step(p, 1));
  read_pointer[s] := Step(p, 1);
  if !last then
    current.position := current.position + 1;
  elsif chosen.valid then
    current := chosen;
    ClearRecord(chosen);
  else
    ClearRecord(current);
  endif;
  Rotate(s);
end;

-- properties
invariant "pointers in order"
  forall s: stream_t do
    Distance(writer[s].commit, read_pointer[s]) <= RING
    & Distance(writer[s].write, read_pointer[s]) <= RING
    & Distance(writer[s].write, read_pointer[s]) >= Distance(writer[s].commit, read_pointer[s])
  endforall;

-- Either reset clears every frame, so a liveness property would hold through them. Instead, work
-- that is waiting must always have a step that moves it.
invariant "core side stalls"
  core_reset
  | forall s: stream_t do
      (!start_pending[s] & fifo_count[s] = 0 & !request[s])
      | start_pending[s]
      | (request[s] & GateOpen(s))
      | (fifo_count[s] > 0 & GateOpen(s) & CanTake(s))
    endforall;

invariant "drain stalls"
  core_reset
  | (forall s: stream_t do
       forall i: 0..OWED-1 do
         i >= owed_count[s] | owed[s][i].status != COMMITTED & owed[s][i].status != CHOSEN
       endforall
     endforall)
  | current.valid
  | exists s: stream_t do
      (!head[s].valid & next_record[s] != writer[s].commit) | CanChoose(s)
    endexists;

-- cases the checks must meet
cover "frame dropped for room" writer[0].state = DISCARD;
cover "two stamps queued" writer[0].queue[0].valid & writer[0].queue[1].valid;
cover "two records in a ring" next_record[0] != writer[0].commit & head[0].valid;
cover "request cut by rx reset" !RX_RESET | request_dead[0];
cover "record passed by a younger one"
  ONE_STREAM
  | exists t: stream_t do exists u: stream_t do
      t != u & owed_count[t] > 0 & owed_count[u] > 0
      & owed[t][0].status = CHOSEN & owed[u][owed_count[u] - 1].status = SENDING
      & Before(u, owed[u][owed_count[u] - 1].stamp, t, owed[t][0].stamp)
    endexists endexists;
