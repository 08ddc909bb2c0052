-- Seeded error: a commit may fill the head register while it still sends header word 1
--
-- Ring writer and drain pipelines, one core_clk cycle per rule, after tap_ring_writer and tap_drain
--
-- Two streams in one comparison pair, rings of four words (pointers with a lap bit), frames of one or two
-- data words of eight bytes. Every register below is named as in the RTL. The environment picks, each
-- cycle, a start event and the next FIFO entry for each stream, the filter's decision and the hold. It
-- sends no third start event before the first frame is committed or dropped. Stamps keep only their
-- order.
--
-- Left out: core_rst_n, the stream enable and the write clock gate (always open), drain_ready (held
-- high, so the output buffer stays empty), the length limit, the counters, status flags and the rule
-- number, and the drain's comparison between pairs. The two-stream run also leaves out the hold and sends
-- two frames a stream (see the constants), because with both streams free it did not finish in five
-- minutes.

const
  STREAMS: 2;
  RING: 4;
  WORDS: 2;
  CREDITS: 8;
  LATENCY: 7;
  LEAD: 5;
  CHOICE_LAG: 2;
  OWED: 4;
  AGEMAX: 10;

  -- make model runs this file twice, as it stands and with BOTH_STREAMS set
  BOTH_STREAMS: false;

  -- With one stream, stream 1 stays silent. With both, each stream sends two frames, stream 1 frames
  -- of one word, and hold stays low.
  HOLD: !BOTH_STREAMS;
  FRAMES: BOTH_STREAMS ? 2 : 0;
  WORDS1: 1;

  -- With both streams, a start event comes before its frame's first FIFO word, as it does for frames of
  -- eight bytes or more. With one, it may also come after the trailer.
  EARLY_START: BOTH_STREAMS;

type
  stream_t: 0..STREAMS-1;
  pointer_t: 0..2*RING-1;
  address_t: 0..RING-1;
  number_t: 0..3;
  words_t: 0..WORDS;
  index_t: 0..WORDS-1;
  age_t: 0..AGEMAX;
  credit_t: 0..CREDITS;

  kind_t: enum { NONE, DATA, HEADER0, HEADER1 };
  word_t: record
    kind: kind_t;
    number: number_t;
    stamp: age_t;
    length: words_t;
    index: index_t;
  end;

  entry_t: record
    trailer: boolean;
    first: boolean;
    number: number_t;
    index: index_t;
  end;

  header_state_t: enum { HEADER_IDLE, HEADER_SECOND, HEADER_WAIT };

  writer_t: record
    -- write side
    commit_ptr: pointer_t;
    write_ptr: pointer_t;
    in_frame: boolean;
    discard: boolean;
    frame_number: number_t;
    frame_words: words_t;
    request: boolean;
    request_dead: boolean;
    stamp_valid: array[0..1] of boolean;
    stamp_number: array[0..1] of number_t;
    stamp: array[0..1] of age_t;

    -- read side
    entry_valid: boolean;
    entry_number: number_t;
    entry_stamp: age_t;
    entry_words: words_t;
    entry_start: pointer_t;
    header_state: header_state_t;
    header_ptr: pointer_t;
    data_ptr: pointer_t;
    data_left: words_t;
    read_credit: credit_t;
    read_done: boolean;
    release_ptr: pointer_t;
    emit_header0: boolean;
    emit_header1: boolean;

    -- SRAM port and capture
    sram_enable: boolean;
    sram_write: boolean;
    sram_addr: address_t;
    sram_wdata: word_t;
    sram_mark: boolean;
    kind_addr: kind_t;
    kind_read: kind_t;
    kind_capture: kind_t;
    last_addr: boolean;
    last_read: boolean;
    last_capture: boolean;
    rdata: word_t;
    capture: word_t;
  end;

  port_t: record
    valid: boolean;
    first: boolean;
    last: boolean;
    stream: stream_t;
    word: word_t;
  end;

  drain_t: record
    pair_valid: boolean;
    pair_odd: boolean;
    pending_any: boolean;
    take: array[stream_t] of boolean;
    taken_before: boolean;
    active: array[stream_t] of boolean;
    reading: boolean;
    read_done_q: array[stream_t] of boolean;
    read_left: words_t;
    read_request: array[stream_t] of boolean;
    owed: credit_t;
    returned: boolean;
    column: port_t;
    gather: port_t;
    port: port_t;
  end;

  ingress_t: record
    number: number_t;
    sent: words_t;
    trailer_sent: boolean;
    sof_ahead: 0..2;
    budget: 0..FRAMES;
    fifo_valid: boolean;
    fifo: entry_t;
  end;

  status_t: enum { STARTED, COMMITTED, TAKEN };
  frame_t: record
    number: number_t;
    length: words_t;
    stamp: age_t;
    status: status_t;
    commit_age: 0..CHOICE_LAG;
  end;
  owed_index_t: 0..OWED;
  age_set_t: array[age_t] of boolean;
  age_map_t: array[age_t] of age_t;

var
  writer: array[stream_t] of writer_t;
  memory: array[stream_t] of array[address_t] of word_t;
  needed: array[stream_t] of array[address_t] of boolean;
  drain: drain_t;
  ingress: array[stream_t] of ingress_t;
  hold: boolean;

  -- frames started and not yet delivered or dropped, oldest first
  owed: array[stream_t] of array[0..OWED-1] of frame_t;
  owed_count: array[stream_t] of owed_index_t;
  receiving: boolean;
  receiving_stream: stream_t;
  receiving_position: 0..WORDS+1;
  waiting_history: array[1..LEAD] of boolean;
  gap_watch: boolean;
  gap_idle: 0..2;
  latency_watch: boolean;
  latency_stream: stream_t;
  latency_number: number_t;
  latency_cycles: 0..LATENCY;
  renumber: boolean;

-- pointers
function Step(p: pointer_t; n: pointer_t): pointer_t;
begin
  return (p + n) % (2 * RING);
end;

function Distance(a: pointer_t; b: pointer_t): pointer_t;
begin
  return (a + 2 * RING - b) % (2 * RING);
end;

function Address(p: pointer_t): address_t;
begin
  return p % RING;
end;

-- frame list
function FindNumber(s: stream_t; n: number_t; status: status_t): owed_index_t;
begin
  for i: 0..OWED-1 do
    if i < owed_count[s] then
      if owed[s][i].number = n & owed[s][i].status = status then
        return i;
      endif;
    endif;
  end;
  return OWED;
end;

function FirstCommitted(s: stream_t): owed_index_t;
begin
  for i: 0..OWED-1 do
    if i < owed_count[s] then
      if owed[s][i].status = COMMITTED then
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
  renumber := true;
end;

procedure Started(s: stream_t; n: number_t);
begin
  if FindNumber(s, n, STARTED) = OWED then
    assert owed_count[s] < OWED "frame list overflow";
    owed[s][owed_count[s]].number := n;
    owed[s][owed_count[s]].length := 0;
    owed[s][owed_count[s]].status := STARTED;
    owed_count[s] := owed_count[s] + 1;
  endif;
end;

function Before(t: stream_t; a: age_t; s: stream_t; b: age_t): boolean;
begin
  return a < b | (a = b & t < s);
end;

-- port checker
procedure Deliver(p: port_t);
var s: stream_t;
begin
  s := p.stream;
  if p.first then
    assert !receiving "first word inside a record";
    assert owed_count[s] > 0 "record of a frame never sent";
    assert owed[s][0].status = TAKEN "record is not the oldest frame of its stream";
    assert p.word.kind = HEADER0 & p.word.number = owed[s][0].number & p.word.stamp = owed[s][0].stamp
      "header word 0";
    receiving := true;
    receiving_stream := s;
    receiving_position := 0;
    if latency_watch then
      if latency_stream = s & latency_number = p.word.number then
        latency_watch := false;
        undefine latency_stream;
        undefine latency_number;
        undefine latency_cycles;
      endif;
    endif;
  else
    assert receiving & receiving_stream = s "word outside a record";
    receiving_position := receiving_position + 1;
    alias frame: owed[s][0] do
      if receiving_position = 1 then
        assert p.word.kind = HEADER1 & p.word.number = frame.number & p.word.length = frame.length "header word 1";
      else
        assert p.word.kind = DATA & p.word.number = frame.number & p.word.index = receiving_position - 2
          "data word";
      endif;
      assert p.last = (receiving_position = frame.length + 1) "drain_last";
    end;
  endif;

  if p.last then
    Remove(s, 0);
    receiving := false;
    undefine receiving_stream;
    undefine receiving_position;
  endif;
end;

-- stamps
-- A new stamp is one above every stamp still held, so only the order of stamps is kept. Every copy
-- of a stamp belongs to a frame on the list, and stamps are renumbered whenever the list changes.
function Fresh(): age_t;
var newest: age_t;
begin
  newest := 0;
  for s: stream_t do
    for i: 0..OWED-1 do
      if i < owed_count[s] then
        if !isundefined(owed[s][i].stamp) then
          if owed[s][i].stamp > newest then
            newest := owed[s][i].stamp;
          endif;
        endif;
      endif;
    end;
  end;
  assert newest < AGEMAX "stamp range";
  return newest + 1;
end;

procedure Renumber(var map: age_map_t; var a: age_t);
begin
  a := map[a];
end;

procedure Compact();
var
  present: age_set_t;
  map: age_map_t;
  level: age_t;
begin
  for a: age_t do
    present[a] := false;
  end;
  for s: stream_t do
    for i: 0..OWED-1 do
      if i < owed_count[s] then
        if !isundefined(owed[s][i].stamp) then
          present[owed[s][i].stamp] := true;
        endif;
      endif;
    end;
  end;

  level := 0;
  for a: age_t do
    if present[a] then
      level := level + 1;
      map[a] := level;
    endif;
  end;

  for s: stream_t do
    alias w: writer[s] do
      for e: 0..1 do
        if !isundefined(w.stamp[e]) then Renumber(map, w.stamp[e]); endif;
      end;
      if !isundefined(w.entry_stamp) then Renumber(map, w.entry_stamp); endif;
      if w.sram_wdata.kind = HEADER0 then Renumber(map, w.sram_wdata.stamp); endif;
      if w.rdata.kind = HEADER0 then Renumber(map, w.rdata.stamp); endif;
      if w.capture.kind = HEADER0 then Renumber(map, w.capture.stamp); endif;
    end;
    for a: address_t do
      if memory[s][a].kind = HEADER0 then Renumber(map, memory[s][a].stamp); endif;
    end;
    for i: 0..OWED-1 do
      if i < owed_count[s] then
        if !isundefined(owed[s][i].stamp) then Renumber(map, owed[s][i].stamp); endif;
      endif;
    end;
  end;
  if drain.column.word.kind = HEADER0 then Renumber(map, drain.column.word.stamp); endif;
  if drain.gather.word.kind = HEADER0 then Renumber(map, drain.gather.word.stamp); endif;
  if drain.port.word.kind = HEADER0 then Renumber(map, drain.port.word.stamp); endif;
end;

-- idle words
procedure NoWord(var w: word_t);
begin
  undefine w;
  w.kind := NONE;
end;

procedure NoPort(var p: port_t);
begin
  undefine p;
  p.valid := false;
  p.first := false;
  p.last := false;
  NoWord(p.word);
end;

procedure Forget(s: stream_t; from: pointer_t; upto: pointer_t);
var p: pointer_t;
begin
  p := from;
  while p != upto do
    if !needed[s][Address(p)] then
      NoWord(memory[s][Address(p)]);
    endif;
    p := Step(p, 1);
  end;
end;

startstate
begin
  for s: stream_t do
    undefine writer[s];
    alias w: writer[s] do
      w.commit_ptr := 0;
      w.write_ptr := 2;
      w.in_frame := false;
      w.discard := false;
      w.frame_number := 0;
      w.frame_words := 0;
      w.request := false;
      w.request_dead := false;
      for e: 0..1 do
        w.stamp_valid[e] := false;
      end;
      w.entry_valid := false;
      w.header_state := HEADER_IDLE;
      w.header_ptr := 0;
      w.data_ptr := 0;
      w.data_left := 0;
      w.read_credit := 0;
      w.read_done := false;
      w.release_ptr := 0;
      w.emit_header0 := false;
      w.emit_header1 := false;
      w.sram_enable := false;
      w.sram_write := false;
      NoWord(w.sram_wdata);
      w.sram_mark := false;
      w.kind_addr := NONE;
      w.kind_read := NONE;
      w.kind_capture := NONE;
      w.last_addr := false;
      w.last_read := false;
      w.last_capture := false;
      NoWord(w.rdata);
      NoWord(w.capture);
    end;
    for a: address_t do
      NoWord(memory[s][a]);
      needed[s][a] := false;
    end;
    ingress[s].number := 0;
    ingress[s].sent := 0;
    ingress[s].trailer_sent := false;
    ingress[s].sof_ahead := 0;
    ingress[s].budget := FRAMES;
    ingress[s].fifo_valid := false;
    undefine ingress[s].fifo;
    undefine owed[s];
    owed_count[s] := 0;
  end;

  undefine drain;
  drain.pair_valid := false;
  drain.pair_odd := false;
  drain.pending_any := false;
  for s: stream_t do
    drain.take[s] := false;
    drain.active[s] := false;
    drain.read_done_q[s] := false;
    drain.read_request[s] := false;
  end;
  drain.taken_before := false;
  drain.reading := false;
  drain.read_left := 0;
  drain.owed := 0;
  drain.returned := false;
  NoPort(drain.column);
  NoPort(drain.gather);
  NoPort(drain.port);

  hold := false;
  renumber := false;
  receiving := false;
  undefine receiving_stream;
  undefine receiving_position;
  for k: 1..LEAD do
    waiting_history[k] := false;
  end;
  gap_watch := false;
  gap_idle := 0;
  latency_watch := false;
  undefine latency_stream;
  undefine latency_number;
  undefine latency_cycles;
end;

-- Environment choices for one stream: 0 nothing, 1 a start event, 2 the next data word, 3 the trailer.
-- FIFO entries show in the cycle after they are chosen.
function Allowed(s: stream_t; action: 0..3; next_hold: boolean): boolean;
begin
  alias g: ingress[s] do
    if action = 0 then
      return true;
    elsif hold | (s = 1 & !BOTH_STREAMS) then
      return false;
    elsif action = 1 then
      return ((g.sof_ahead = 0 & (!EARLY_START | (!g.trailer_sent & g.sent = 0)))
              | (g.sof_ahead = 1 & g.trailer_sent))
           & (FRAMES = 0 | g.budget > 0);
    elsif next_hold then
      return false;
    elsif action = 2 then
      return !g.trailer_sent & g.sent < (s = 0 ? WORDS : WORDS1) & (!EARLY_START | g.sof_ahead > 0);
    else
      return !g.trailer_sent & g.sent > 0 & (!EARLY_START | g.sof_ahead > 0);
    endif;
  end;
end;

-- one core_clk cycle
procedure Cycle(action: array[stream_t] of 0..3; decide: 0..STREAMS; next_hold: boolean);
var
  -- writer signals
  head_valid: array[stream_t] of boolean;
  head_pending: array[stream_t] of boolean;
  head_words: array[stream_t] of words_t;
  head_stamp: array[stream_t] of age_t;
  read_done: array[stream_t] of boolean;
  emit: array[stream_t] of port_t;
  fifo_pop: array[stream_t] of boolean;
  commit_now: array[stream_t] of boolean;

  live: boolean;
  data: boolean;
  trailer: boolean;
  first: boolean;
  room: boolean;
  word_start: boolean;
  word_write: boolean;
  word_overflow: boolean;
  trailer_drop: boolean;
  trailer_stray: boolean;
  trailer_open: boolean;
  stamped: boolean;
  dec_valid: boolean;
  sof_valid: boolean;
  sof_number: number_t;
  write_now: boolean;
  write_addr: address_t;
  write_data: word_t;
  write_mark: boolean;
  frame_base: pointer_t;
  entry_free: boolean;
  bypass: boolean;
  header_first: boolean;
  header_second: boolean;
  data_ptr_next: pointer_t;
  data_left_next: words_t;
  read_credit_next: 0..CREDITS+2;
  data_read: boolean;
  loaded_words: words_t;
  push: array[0..1] of boolean;
  pop: array[0..1] of boolean;
  i: owed_index_t;
  w: word_t;

  -- drain signals
  pair_odd_next: boolean;
  winner: array[stream_t] of boolean;
  stale: boolean;
  done_now: boolean;
  can_take: boolean;
  credits_free: 0..CREDITS+1;
  fire: boolean;
  taken_words: words_t;
  remaining: words_t;
  issue: boolean;
  column: port_t;
  old_active: array[stream_t] of boolean;
  old_rdata: word_t;
  fresh: age_t;
  old_gather: port_t;
  old_column: port_t;
begin
  fresh := Fresh();

  -- outputs towards the drain, from registers
  for s: stream_t do
    alias r: writer[s] do
      head_valid[s] := r.entry_valid;
      head_pending[s] := !r.entry_valid & r.header_ptr != r.commit_ptr;
      if r.entry_valid then
        head_words[s] := r.entry_words;
        head_stamp[s] := r.entry_stamp;
      else
        head_words[s] := 0;
      endif;
      read_done[s] := r.read_done;

      NoPort(emit[s]);
      emit[s].stream := s;
      if r.emit_header0 then
        emit[s].valid := true;
        emit[s].first := true;
        emit[s].word.kind := HEADER0;
        emit[s].word.number := r.entry_number;
        emit[s].word.stamp := r.entry_stamp;
      elsif r.emit_header1 then
        emit[s].valid := true;
        emit[s].word.kind := HEADER1;
        emit[s].word.number := r.entry_number;
        emit[s].word.length := r.entry_words;
      elsif r.kind_capture = DATA then
        emit[s].valid := true;
        emit[s].last := r.last_capture;
        emit[s].word := r.capture;
      endif;
    end;
  end;

  -- writers
  for s: stream_t do
    alias r: writer[s] do
    alias g: ingress[s] do
      dec_valid := decide = s + 1;
      sof_valid := action[s] = 1;
      sof_number := (g.number + g.sof_ahead) % 4;
      if dec_valid then
        assert r.request "decision without a request";
      endif;

      -- FIFO head decode
      live := g.fifo_valid & !hold;
      data := live & !g.fifo.trailer;
      trailer := live & g.fifo.trailer;
      first := data & g.fifo.first;
      room := Distance(r.write_ptr, r.release_ptr) < RING;
      frame_base := Step(r.commit_ptr, 2);

      word_start := first;
      word_write := data & (first ? room : (r.in_frame & !r.discard & room));
      word_overflow := data & !first & r.in_frame & !r.discard & !room;
      stamped := r.in_frame & r.stamp_valid[r.frame_number % 2];
      trailer_drop := trailer & r.discard & stamped;
      trailer_stray := trailer & !r.in_frame;
      trailer_open := trailer & r.in_frame & !r.discard & !r.request & stamped;
      commit_now[s] := trailer & r.in_frame & !r.discard & r.request & !r.request_dead & dec_valid;
      fifo_pop[s] := live & (!g.fifo.trailer | trailer_drop | trailer_stray | commit_now[s]);

      assert !(data & (first = r.in_frame)) "FIFO entry out of frame order";
      assert !(trailer & r.in_frame & g.fifo.number != r.frame_number) "trailer of another frame";
      assert !trailer_stray "trailer outside a frame";

      -- SRAM write request
      NoWord(write_data);
      write_mark := false;
      write_now := word_write | trailer_open | commit_now[s];
      if trailer_open then
        assert r.stamp_number[r.frame_number % 2] = r.frame_number "header word 0 with another frame's stamp";
        write_addr := Address(r.commit_ptr);
        write_data.kind := HEADER0;
        write_data.number := r.frame_number;
        write_data.stamp := r.stamp[r.frame_number % 2];
      elsif commit_now[s] then
        write_addr := Address(Step(r.commit_ptr, 1));
        write_data.kind := HEADER1;
        write_data.number := r.frame_number;
        write_data.length := r.frame_words;
      elsif word_write then
        write_addr := Address(r.write_ptr);
        write_data.kind := DATA;
        write_data.number := g.fifo.number;
        write_data.index := g.fifo.index;
      else
        undefine write_addr;
      endif;

      -- read side
      entry_free := !r.entry_valid & !drain.take[s];
      bypass := commit_now[s] & entry_free & r.header_ptr = r.commit_ptr;
      if commit_now[s] then
        write_mark := !bypass;
      endif;
      header_first := !write_now & r.header_state = HEADER_IDLE & (!r.entry_valid | drain.take[s])
                    & r.header_ptr != r.commit_ptr;
      header_second := !write_now & r.header_state = HEADER_SECOND;
      if drain.take[s] then
        data_ptr_next := r.entry_start;
      elsif r.data_left != 0 then
        data_ptr_next := r.data_ptr;
      else
        undefine data_ptr_next;
      endif;
      data_left_next := drain.take[s] ? r.entry_words : r.data_left;
      read_credit_next := r.read_credit + (drain.take[s] ? 1 : 0) + (drain.read_request[s] ? 1 : 0);
      data_read := !write_now & !header_first & !header_second & read_credit_next != 0 & data_left_next != 0;

      assert !drain.take[s] | (r.entry_valid & r.data_left = 0 & r.read_credit = 0) "take without a head";
      assert read_credit_next <= data_left_next "more read requests than words";

      -- timestamp queue
      for e: 0..1 do
        push[e] := sof_valid & !hold & sof_number % 2 = e;
        pop[e] := (trailer_drop | commit_now[s]) & r.frame_number % 2 = e;
        assert !(push[e] & r.stamp_valid[e] & !pop[e]) "timestamp queue overflow";
        assert !(pop[e] & !r.stamp_valid[e]) "timestamp queue underflow";
        if pop[e] then
          assert r.stamp_number[e] = r.frame_number "timestamp of another frame";
        endif;
      end;

      -- SRAM macro, from the registers of the last cycle
      old_rdata := r.rdata;
      if r.sram_enable & r.sram_write then
        assert !needed[s][r.sram_addr] "writer overwrites a committed word not yet read";
        if r.sram_wdata.kind = HEADER1 & !r.sram_mark then
          NoWord(memory[s][r.sram_addr]);
        else
          memory[s][r.sram_addr] := r.sram_wdata;
        endif;
        needed[s][r.sram_addr] := r.sram_mark;
        NoWord(r.rdata);
      elsif r.sram_enable then
        assert needed[s][r.sram_addr] "drain side reads a word that is not committed or already read";
        r.rdata := memory[s][r.sram_addr];
        needed[s][r.sram_addr] := false;
        NoWord(memory[s][r.sram_addr]);
      else
        NoWord(r.rdata);
      endif;

      -- ghost frame list
      if word_start then
        Started(s, g.fifo.number);
      endif;
      if word_write then
        i := FindNumber(s, g.fifo.number, STARTED);
        owed[s][i].length := g.fifo.index + 1;
      endif;
      if sof_valid & !hold then
        Started(s, sof_number);
        i := FindNumber(s, sof_number, STARTED);
        owed[s][i].stamp := fresh;
        renumber := true;
      endif;

      -- capture and read pipeline
      if r.kind_capture = HEADER1 then
        loaded_words := r.capture.length;
      else
        loaded_words := 0;
      endif;

      if r.data_left != 0 then
        r.release_ptr := r.data_ptr;
      elsif r.entry_valid then
        r.release_ptr := r.entry_start;
      else
        r.release_ptr := r.header_ptr;
      endif;

      if r.header_state = HEADER_IDLE & header_first then
        r.header_state := HEADER_SECOND;
      elsif header_second then
        r.header_state := HEADER_WAIT;
      elsif r.kind_capture = HEADER1 then
        r.header_state := HEADER_IDLE;
      endif;

      if bypass then
        r.entry_number := r.frame_number;
        r.entry_stamp := r.stamp[r.frame_number % 2];
        r.entry_words := r.frame_words;
        r.entry_start := frame_base;
      elsif r.kind_capture = HEADER0 then
        r.entry_number := r.capture.number;
        r.entry_stamp := r.capture.stamp;
      elsif r.kind_capture = HEADER1 then
        r.entry_words := loaded_words;
        r.entry_start := Step(r.header_ptr, 2);
      endif;

      if drain.take[s] then
        r.entry_valid := false;
      elsif bypass | r.kind_capture = HEADER1 then
        r.entry_valid := true;
      endif;

      if bypass then
        r.header_ptr := r.write_ptr;
      elsif r.kind_capture = HEADER1 then
        r.header_ptr := Step(r.header_ptr, 2 + loaded_words);
      endif;

      r.capture := old_rdata;
      r.kind_capture := r.kind_read;
      r.kind_read := r.kind_addr;
      r.last_capture := r.last_read;
      r.last_read := r.last_addr;

      r.sram_enable := write_now | header_first | header_second | data_read;
      r.sram_write := write_now;
      r.sram_mark := write_mark;
      if write_now then
        r.sram_addr := write_addr;
        r.sram_wdata := write_data;
      else
        if header_first then
          r.sram_addr := Address(r.header_ptr);
        elsif header_second then
          r.sram_addr := Address(Step(r.header_ptr, 1));
        elsif data_read then
          r.sram_addr := Address(data_ptr_next);
        else
          undefine r.sram_addr;
        endif;
        NoWord(r.sram_wdata);
      endif;
      r.kind_addr := header_first ? HEADER0 : (header_second ? HEADER1 : (data_read ? DATA : NONE));
      r.last_addr := data_read & data_left_next = 1;

      if data_read then
        r.data_ptr := Step(data_ptr_next, 1);
        r.data_left := data_left_next - 1;
        r.read_credit := read_credit_next - 1;
        r.read_done := data_left_next = 1;
      else
        if isundefined(data_ptr_next) then
          undefine r.data_ptr;
        else
          r.data_ptr := data_ptr_next;
        endif;
        r.data_left := data_left_next;
        r.read_credit := read_credit_next;
        r.read_done := false;
      endif;
      if r.data_left = 0 then
        undefine r.data_ptr;
      endif;

      r.emit_header1 := r.emit_header0;
      r.emit_header0 := drain.take[s];

      -- commit in the ghost
      if commit_now[s] then
        i := FindNumber(s, r.frame_number, STARTED);
        assert i < OWED "commit of a frame never started";
        owed[s][i].status := COMMITTED;
        owed[s][i].commit_age := 0;
        for p: 0..2*RING-1 do
          if Distance(p, r.commit_ptr) < Distance(r.write_ptr, r.commit_ptr) then
            if p = r.commit_ptr then
              needed[s][Address(p)] := !bypass;
              if bypass then NoWord(memory[s][Address(p)]); endif;
            elsif p != Step(r.commit_ptr, 1) then
              needed[s][Address(p)] := true;
            endif;
          endif;
        end;
        if !latency_watch
           & forall t: stream_t do
               forall j: 0..OWED-1 do
                 j >= owed_count[t] | owed[t][j].status = STARTED | (t = s & j = i)
               endforall
             endforall
           & !drain.reading & !drain.port.valid & !drain.gather.valid & !drain.column.valid
           & drain.owed = 0 then
          latency_watch := true;
          latency_stream := s;
          latency_number := r.frame_number;
          latency_cycles := 1;
        endif;
      endif;
      if trailer_drop then
        i := FindNumber(s, r.frame_number, STARTED);
        assert i < OWED "drop of a frame never started";
        Remove(s, i);
      endif;

      -- frame state
      if hold then
        Forget(s, r.commit_ptr, r.write_ptr);
        r.write_ptr := frame_base;
        r.in_frame := false;
        r.discard := false;
      else
        if word_start then
          r.frame_number := g.fifo.number;
          r.in_frame := true;
          r.discard := !room;
        endif;
        if word_write then
          r.write_ptr := Step(r.write_ptr, 1);
          r.frame_words := (first ? 0 : r.frame_words) + 1;
        endif;
        if word_overflow then
          Forget(s, r.commit_ptr, r.write_ptr);
          r.write_ptr := frame_base;
          r.discard := true;
        endif;
        if trailer_drop then
          Forget(s, r.commit_ptr, r.write_ptr);
          r.in_frame := false;
          r.discard := false;
        endif;
        if commit_now[s] then
          r.commit_ptr := r.write_ptr;
          r.write_ptr := Step(r.write_ptr, 2);
          r.in_frame := false;
        endif;
      endif;

      r.request_dead := r.request & !dec_valid & (r.request_dead | hold);
      r.request := dec_valid ? false : (r.request | trailer_open);

      for e: 0..1 do
        if push[e] then
          r.stamp_number[e] := sof_number;
          r.stamp[e] := fresh;
        endif;
      end;
      if hold then
        for e: 0..1 do
          r.stamp_valid[e] := false;
          undefine r.stamp[e];
          undefine r.stamp_number[e];
        end;
      else
        for e: 0..1 do
          if pop[e] & !push[e] then
            r.stamp_valid[e] := false;
            undefine r.stamp[e];
            undefine r.stamp_number[e];
          elsif push[e] then
            r.stamp_valid[e] := true;
          endif;
        end;
      endif;
      if !r.in_frame then
        undefine r.frame_number;
        undefine r.frame_words;
      endif;
      if !r.entry_valid & !r.emit_header0 & !r.emit_header1 & r.header_state = HEADER_IDLE then
        undefine r.entry_number;
        undefine r.entry_stamp;
        undefine r.entry_words;
        undefine r.entry_start;
      endif;
    end;
    end;
  end;

  -- hold drops every frame not committed
  if hold then
    for s: stream_t do
      i := 0;
      while i < owed_count[s] do
        if owed[s][i].status = STARTED then
          Remove(s, i);
        else
          i := i + 1;
        endif;
      end;
    end;
  endif;

  -- drain arbitration
  pair_odd_next := head_valid[1] & (!head_valid[0] | head_stamp[1] < head_stamp[0]);
  winner[0] := drain.pair_valid & !drain.pair_odd;
  winner[1] := drain.pair_valid & drain.pair_odd;

  stale := drain.take[0] | drain.take[1] | drain.taken_before;
  done_now := (drain.read_done_q[0] & drain.active[0]) | (drain.read_done_q[1] & drain.active[1]);
  can_take := !drain.reading | done_now;
  credits_free := CREDITS - drain.owed + (drain.returned ? 1 : 0);
  fire := (winner[0] | winner[1]) & !drain.pending_any & !stale & can_take & credits_free >= 3;

  taken_words := 0;
  for s: stream_t do
    if drain.take[s] then
      taken_words := head_words[s];
    endif;
  end;
  remaining := (drain.take[0] | drain.take[1]) ? taken_words - 1 : drain.read_left;
  issue := remaining != 0 & credits_free != 0;
  assert !(fire & issue) "take and read request together";

  -- the choice
  if fire then
    for s: stream_t do
      if winner[s] then
        i := FirstCommitted(s);
        assert i < OWED & owed[s][i].number = writer[s].entry_number "head is not the oldest record of its ring";
        for t: stream_t do
          for j: 0..OWED-1 do
            if j < owed_count[t] then
              if owed[t][j].status = COMMITTED & owed[t][j].commit_age = CHOICE_LAG & (t != s | j != i) then
                assert !Before(t, owed[t][j].stamp, s, owed[s][i].stamp)
                  "choice is not the oldest record committed two cycles before";
              endif;
            endif;
          end;
        end;
        owed[s][i].status := TAKEN;
      endif;
    end;
  endif;

  -- drain registers
  for s: stream_t do
    old_active[s] := drain.active[s];
  end;
  drain.pair_valid := head_valid[0] | head_valid[1];
  drain.pair_odd := pair_odd_next;
  drain.pending_any := head_pending[0] | head_pending[1];
  drain.taken_before := drain.take[0] | drain.take[1];
  for s: stream_t do
    drain.take[s] := winner[s] & fire;
    if fire then
      drain.active[s] := winner[s];
    endif;
    drain.read_done_q[s] := read_done[s];
    drain.read_request[s] := old_active[s] & issue;
  end;
  drain.reading := fire | (drain.reading & !done_now);
  drain.read_left := remaining - (issue ? 1 : 0);
  drain.owed := drain.owed + (fire ? 3 : 0) + (issue ? 1 : 0) - (drain.returned ? 1 : 0);
  drain.returned := drain.port.valid;

  -- gather and port
  assert !(emit[0].valid & emit[1].valid) "two writers send at once";
  if emit[0].valid then
    column := emit[0];
  else
    column := emit[1];
  endif;
  old_gather := drain.gather;
  old_column := drain.column;
  drain.column := column;
  drain.gather := old_column;
  drain.port := old_gather;

  for s: stream_t do
    for j: 0..OWED-1 do
      if j < owed_count[s] then
        if owed[s][j].status = COMMITTED & owed[s][j].commit_age < CHOICE_LAG then
          owed[s][j].commit_age := owed[s][j].commit_age + 1;
        endif;
      endif;
    end;
  end;

  -- checks on the port word of the next cycle
  if drain.port.valid then
    Deliver(drain.port);
  endif;

  -- A head shown, with no ring loading one, five cycles before a last word follows it within two cycles.
  for k: 0..LEAD-2 do
    waiting_history[LEAD - k] := waiting_history[LEAD - k - 1];
  end;
  waiting_history[1] := (head_valid[0] | head_valid[1]) & !head_pending[0] & !head_pending[1];

  if drain.port.valid & drain.port.first then
    if gap_watch then
      assert gap_idle < 2 "two idle cycles between records with a head waiting";
    endif;
    gap_watch := false;
  elsif drain.port.valid & drain.port.last then
    gap_watch := waiting_history[LEAD];
  elsif gap_watch & !drain.port.valid & gap_idle < 2 then
    gap_idle := gap_idle + 1;
  endif;
  if !gap_watch then
    gap_idle := 0;
  endif;
  if latency_watch then
    assert latency_cycles < LATENCY "first word later than seven cycles after its commit";
    latency_cycles := latency_cycles + 1;
  endif;

  -- ingress
  for s: stream_t do
    alias g: ingress[s] do
      if next_hold then
        g.number := 0;
        g.sent := 0;
        g.trailer_sent := false;
        g.sof_ahead := 0;
        g.fifo_valid := false;
        undefine g.fifo;
      else
        if action[s] = 1 then
          g.sof_ahead := g.sof_ahead + 1;
          if FRAMES > 0 then
            g.budget := g.budget - 1;
          endif;
        endif;
        if fifo_pop[s] then
          if g.fifo.trailer then
            g.number := (g.number + 1) % 4;
            g.sent := 0;
            g.trailer_sent := false;
            g.sof_ahead := g.sof_ahead - 1;
          endif;
          g.fifo_valid := false;
          undefine g.fifo;
        endif;
        if action[s] >= 2 & !g.fifo_valid then
          g.fifo_valid := true;
          g.fifo.number := g.number;
          if action[s] = 2 then
            g.fifo.trailer := false;
            g.fifo.first := g.sent = 0;
            g.fifo.index := g.sent;
            g.sent := g.sent + 1;
          else
            g.fifo.trailer := true;
            g.fifo.first := false;
            undefine g.fifo.index;
            g.trailer_sent := true;
          endif;
        endif;
      endif;
    end;
  end;
  hold := next_hold;

  if renumber then
    Compact();
    renumber := false;
  endif;
end;

ruleset a0: 0..3; a1: 0..3; decide: 0..STREAMS; next_hold: boolean do
  rule "cycle"
    (HOLD | !next_hold)
    & Allowed(0, a0, next_hold) & Allowed(1, a1, next_hold)
    & (decide = 0 | writer[decide - 1].request)
  ==>
  var action: array[stream_t] of 0..3;
  begin
    action[0] := a0;
    action[1] := a1;
    Cycle(action, decide, next_hold);
  end;
end;

liveness "every frame leaves or is dropped"
  forall s: stream_t do owed_count[s] = 0 endforall;

-- cases the checks must meet
cover "frame dropped for room" writer[0].discard;
cover "head loaded from the ring" writer[0].header_state = HEADER_WAIT;
cover "two stamps queued" writer[0].stamp_valid[0] & writer[0].stamp_valid[1];
cover "commit latency watched" latency_watch & latency_cycles = LATENCY - 1;
cover "turnaround watched" gap_watch;
cover "request cut by hold" BOTH_STREAMS | writer[0].request_dead;
cover "both heads shown" !BOTH_STREAMS | (writer[0].entry_valid & writer[1].entry_valid);
cover "both heads shown, equal stamps"
  !BOTH_STREAMS | (writer[0].entry_valid & writer[1].entry_valid & writer[0].entry_stamp = writer[1].entry_stamp);
