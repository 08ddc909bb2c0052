// Further tests of harrisite_tap_tb, dispatched ahead of the main list

task run_extra_test();
  case (test_name)
    "read_after_core_reset": test_read_after_core_reset();
    "rx_reset_at_decision": test_rx_reset_at_decision();
    "settings_replaced": test_settings_replaced();
    "core_reset_at_ports": test_core_reset_at_ports();
    "settings_race": test_settings_race();
    default: run_test();
  endcase
endtask

// Reads since the last core reset, whose count sets the read toggle
int reads_since_reset = 0;

task counted_read(bit [11:0] address, bit [31:0] expected, string what);
  reg_expect(address, expected, what);
  reads_since_reset++;
endtask

// Reads of known registers, each checked for its value, its order and its count
task read_sequence(string where, int offset_value, real accept_by);
  bit [31:0] id_value, offset_reset, mask;
  int responses_before = read_responses;
  longint accepts_before = axi_read_edge;
  void'(reg_access(12'h000, id_value, mask));
  void'(reg_access(12'h008, offset_reset, mask));

  counted_read(12'h000, id_value, {" (ID, first read ", where, ")"});
  if (accepts_before == axi_read_edge) fail($sformatf("%s: first read never accepted", where));
  else if (axi_read_time > accept_by)
    fail($sformatf("%s: first read accepted %0.1f ns late", where, axi_read_time - accept_by));
  counted_read(12'h008, offset_reset, {" (FILTER_OFFSET at its reset value ", where, ")"});
  counted_read(12'h004, 0, {" (CONTROL at its reset value ", where, ")"});
  counted_read(12'h020, 8, {" (GAP0 at its reset value ", where, ")"});
  reg_write(12'h008, offset_value);
  counted_read(12'h008, offset_value, {" (FILTER_OFFSET written ", where, ")"});
  counted_read(12'h000, id_value, {" (ID, last read ", where, ")"});

  axi_cycles(8);
  if (read_responses - responses_before != 6)
    fail($sformatf("%s: %0d read responses for 6 reads", where, read_responses - responses_before));
endtask

// Enough reads to leave the read toggle at the given value
task reads_before_reset(bit toggle, int offset_value);
  bit [31:0] id_value, mask;
  void'(reg_access(12'h000, id_value, mask));
  reg_write(12'h008, offset_value);
  counted_read(12'h008, offset_value, " (FILTER_OFFSET before the reset)");
  while (reads_since_reset % 2 != toggle) counted_read(12'h000, id_value, " (ID before the reset)");
endtask

// read after a core reset with the read toggle high or low, and with a read cut by the reset
task test_read_after_core_reset();
  real accept_limit = 16.0 * 2.0 * period_ns + 1.0;
  watchdog_ns = 300000.0;
  reset_pin(0, RESET_NS);
  reads_since_reset = 0;
  read_sequence("after the first core reset", 32'h0F0, $realtime + accept_limit);

  for (int round = 0; round < 12; round++) begin
    bit toggle = (round / 3) % 2;
    int offset_value = 32'h100 + round;
    string where;
    reads_before_reset(toggle, offset_value);
    axi_cycles(random.below(4));

    case (round % 3)
      0: begin
        where = $sformatf("after a core reset with the read toggle at %0d", toggle);
        reset_pin(0, RESET_NS);
        reads_since_reset = 0;
      end
      1: begin
        where = $sformatf("after all three resets with the read toggle at %0d", toggle);
        reset_group(1, 1, 1, RESET_NS, 0.37 * real'(round));
        reads_since_reset = 0;
      end
      default: begin
        where = $sformatf("after a core reset during a read, the read toggle at %0d", toggle);
        read_cut_by_core_reset(round, offset_value);
        reads_since_reset = (axi_read_time > history.core_release[$]) ? 1 : 0;
      end
    endcase
    read_sequence(where, offset_value + 32'h10, $realtime + accept_limit);
  end

  note($sformatf("read after core reset: %0d responses loaded at axi_clk edges 1 to %0d after the fall, %0d of them OKAY, and %0d later in the reset",
                 responses_early, CORE_RESET_EDGES - 1, responses_early_okay, responses_late));
  set_enables(8'hFF);
  wait_settings();
  for (int s = 0; s < STREAMS; s++) send(s, make_frame(s, 64));
  settle("read after core reset");
endtask

// A read whose response is loaded in the core reset follows the response rule, and one already valid when the reset
// came stays OKAY
task read_cut_by_core_reset(int k, int offset_value);
  bit [1:0] write_response, read_response;
  bit [31:0] read_data;
  longint edge_before = axi_read_edge;
  fork
    axi_raw(0, 12'h000, 0, 4'h0, 1, 12'h008, write_response, read_response, read_data);
    begin
      axi_cycles(2);
      core_cycles(k % 5);
      #(period_ns * 0.3);
      reset_pin(0, RESET_NS);
    end
  join

  if (axi_read_edge == edge_before) begin
    fail($sformatf("read cut by core reset, phase %0d: never accepted", k));
  end else if (reset_response_edge(1) > 0) begin
    reset_read_response($sformatf("read cut by core reset, phase %0d", k), read_response, read_data,
                        {32'(offset_value)});
  end else if (axi_read_time < core_reset_fall) begin
    bit answered = axi_read_response_time < core_reset_fall || rvalid_at_core_reset;
    if (answered && (read_response !== 2'b00 || read_data !== offset_value))
      fail($sformatf("read cut by core reset, phase %0d: valid before the reset, answered %02b with %08h", k,
                     read_response, read_data));
    if (!answered && (read_response !== 2'b10 || read_data !== 0))
      fail($sformatf("read cut by core reset, phase %0d: answered %02b with %08h, expected SLVERR with 0", k,
                     read_response, read_data));
  end else if (axi_read_time < history.core_release[$]) begin
    if (read_response !== 2'b10 || read_data !== 0)
      fail($sformatf("read cut by core reset, phase %0d: accepted after the fall, answered %02b with %08h, expected SLVERR with 0",
                     k, read_response, read_data));
  end else if (read_response !== 2'b00 || read_data !== 32'd12) begin
    fail($sformatf("read cut by core reset, phase %0d: accepted after the reset, answered %02b with %08h", k,
                   read_response, read_data));
  end
endtask

// rx reset between the trailers of frames ending together on every stream and their filter decisions
task test_rx_reset_at_decision();
  int offset;
  watchdog_ns = 2500000.0;
  set_enables(8'hFF);
  reg_write(12'h008, 20);
  set_rule(1, 64'h0000_0000_0000_0042, 64'h0000_0000_0000_00FF, 1);
  set_rule(0, 64'h0, 64'h0, 1);
  check_rule_enabled();
  wait_settings();
  offset = history.settings_now().offset;

  // The delay steps by half a core cycle up to 32 cycles, so the hold reaches each writer at every cycle of its
  // wait, the slower streams included.
  for (int k = 0; k < 64; k++) begin
    real delay = real'(k) * period_ns / 2.0;
    tap_frame cut[STREAMS];
    int delivered = 0;
    for (int s = 0; s < STREAMS; s++) begin
      tap_wire_item item = make_frame(s, (s < 4) ? 631 : 64);
      if ((k + s) % 2 == 0) plant_window(item, offset, 64'h42, 64'hFF);
      send(s, item);
    end
    while (wire_item[0] == null) @(posedge rx_clk);
    while (wire_item[0] != null) @(posedge rx_clk);
    @(posedge rx_clk);
    for (int s = 0; s < STREAMS; s++) cut[s] = history.frames[s][$];
    wait_until($realtime + delay);
    reset_pin(1, RESET_NS);

    for (int s = 0; s < STREAMS; s++) send(s, make_frame(s, (s < 4) ? random.range(64, 200) : 64));
    settle($sformatf("rx reset %0.1f ns after the last byte", delay));
    for (int s = 0; s < STREAMS; s++) if (cut[s].outcome == OUT_DELIVERED) delivered++;
    note($sformatf("rx reset %0.1f ns after the last byte: %0d of 8 frames delivered", delay, delivered));
  end
endtask

// Settings copies replaced inside a frame
localparam int NEWER_LATER = 0;
localparam int NEWER_NEAR_END = 1;
localparam int NEWER_AT_ONCE = 2;

function string newer_name(int timing);
  string name = "straight after the first";
  if (timing == NEWER_LATER) name = "2.1 us after the first";
  if (timing == NEWER_NEAR_END) name = "about 1 us before the long frame ends";
  return name;
endfunction

int status_reads_busy = 0;

// STATUS busy inside the long frame
task status_busy_until(string where, real stop, real written, real frame_end, ref int checked);
  bit [31:0] status;
  while ($realtime + 300.0 < stop) begin
    reg_read(12'h00C, status);
    if (axi_read_time < written || axi_read_response_time > frame_end) continue;
    checked++;
    if (!status[0])
      fail($sformatf("%s: STATUS bit 0 read 0 at %0.3f ns, after the write answered at %0.3f ns and before the long frame ended at %0.3f ns",
                     where, axi_read_time, written, frame_end));
  end
endtask

// A long frame of stream s with two writes of one settings register inside it, the first 1.1 us into the frame,
// and the next frame idle cycles after its last byte. Both frames are resolved when the task returns.
task replaced_in_frame(string where, int s, int long_length, int idle, tap_wire_item next, bit [11:0] address,
                       bit [31:0] first_value, bit [31:0] newer_value, int timing, output tap_frame long_frame,
                       output tap_frame next_frame);
  tap_wire_item item = make_frame(s, long_length);
  int gap = mirror[12'h020 + 4 * s][7:0];
  int first_index = history.frames[s].size();
  int checked = 0;
  real t_start, t_end, newer_at, written;
  bit [31:0] status, frames_before, drops_before, frames_after, drops_after;
  long_frame = null;
  next_frame = null;
  reg_read(12'h300 + 4 * s, frames_before);
  reg_read(12'h320 + 4 * s, drops_before);
  item.gap_after = idle;
  send(s, item);
  send(s, next);
  while (!rx_model[s].in_frame) @(posedge rx_clk);
  t_start = rx_model[s].current.t_start;
  t_end = t_start + real'(long_length + gap) * RX_PERIOD_NS;

  // first and newer write
  wait_until(t_start + 1100.0);
  reg_write(address, first_value);
  written = axi_write_response_time;
  case (timing)
    NEWER_LATER: newer_at = axi_write_time + 2100.0;
    NEWER_NEAR_END: newer_at = t_end - 1110.0;
    NEWER_AT_ONCE: newer_at = $realtime;
  endcase
  status_busy_until(where, newer_at, written, t_end, checked);
  wait_until(newer_at);
  reg_write(address, newer_value);
  if (timing == NEWER_NEAR_END && (axi_write_time > t_end - 1000.0 || axi_write_time < t_end - 1250.0))
    fail($sformatf("bench: %s: the newer write was accepted %0.1f ns before the long frame ended", where,
                   t_end - axi_write_time));
  if (axi_write_response_time > t_end - 500.0)
    fail($sformatf("bench: %s: the newer write was answered only %0.1f ns before the long frame ended", where,
                   t_end - axi_write_response_time));
  status_busy_until(where, t_end, written, t_end, checked);
  if (checked < 3) fail($sformatf("bench: %s: only %0d STATUS reads fell inside the long frame", where, checked));
  status_reads_busy += checked;

  // The stream loads the newer copy where the long frame ends, so STATUS clears while the next frame runs.
  wait_until(t_end);
  do begin
    reg_read(12'h00C, status);
    if (status[0] && axi_read_time > t_end + COPY_NS) begin
      fail($sformatf("%s: STATUS bit 0 still set %0.1f ns after the long frame ended", where, axi_read_time - t_end));
      break;
    end
  end while (status[0]);

  settle(where);
  if (history.frames[s].size() < first_index + 2 || history.frames[s][first_index].bytes.size() != long_length ||
      history.frames[s][first_index + 1].bytes.size() != next.bytes.size()) begin
    fail($sformatf("bench: %s: the frames of stream %0d did not form as sent", where, s));
    return;
  end
  long_frame = history.frames[s][first_index];
  next_frame = history.frames[s][first_index + 1];
  if (long_frame.t_end < t_end - 0.5 || long_frame.t_end > t_end + 0.5)
    fail($sformatf("bench: %s: %s did not end %0d cycles after its last byte", where, long_frame.describe(), gap + 1));
  if (long_frame.outcome != OUT_DELIVERED)
    fail($sformatf("%s: the %0d-byte frame of stream %0d was not logged (%s)", where, long_length, s,
                   long_frame.outcome.name()));
  reg_read(12'h300 + 4 * s, frames_after);
  reg_read(12'h320 + 4 * s, drops_after);
  if (frames_after - frames_before != 2 || drops_after != drops_before)
    fail($sformatf("%s: FRAMES%0d rose by %0d and DROPS%0d by %0d over the two frames, expected 2 and 0", where, s,
                   frames_after - frames_before, s, drops_after - drops_before));
endtask

// CONTROL 0xFB, then 0xFF, inside a frame of stream 2
task replaced_enable(int timing);
  string where = $sformatf("settings replaced, CONTROL, newer write %s", newer_name(timing));
  tap_wire_item next = make_frame(2, 138);
  tap_frame long_frame, next_frame;
  reg_write(12'h028, 16);
  set_enables(8'hFF);
  wait_settings();
  replaced_in_frame(where, 2, 1161, 20, next, 12'h004, 32'hFB, 32'hFF, timing, long_frame, next_frame);
  if (next_frame != null && next_frame.outcome != OUT_DELIVERED)
    fail($sformatf("%s: the 138-byte frame of stream 2 after the long frame was not logged (%s)", where,
                   next_frame.outcome.name()));
endtask

// FILTER_OFFSET 20, then 30, inside a frame. The next frame matches rule 0 in its bytes 20 to 27 alone, so only
// the newest offset gives it rule 15, and offset 0 from before the writes gives 15 as well.
task replaced_offset(int k);
  int s = k % 4;
  int idle = 10 + k % 6;
  int timing = k % 3;
  bit [63:0] value = {random.word32(), random.word32()};
  string where = $sformatf("settings replaced, FILTER_OFFSET on stream %0d with %0d idle cycles, newer write %s", s,
                           idle, newer_name(timing));
  tap_wire_item next = make_frame(s, random.range(64, 200));
  tap_frame long_frame, next_frame;
  tap_rules rules;
  set_rule(0, value, '1, 1);
  reg_write(12'h020 + 4 * s, 8);
  reg_write(12'h008, 0);
  wait_settings();
  plant_window(next, 20, value, '1);
  rules = history.rules_now();
  if (rules.decide(next.bytes, 20) != 0 || rules.decide(next.bytes, 30) != 15 || rules.decide(next.bytes, 0) != 15)
    fail($sformatf("bench: %s: the next frame does not match rule 0 at offset 20 alone", where));
  replaced_in_frame(where, s, random.range(1000, 1400), idle, next, 12'h008, 20, 30, timing, long_frame, next_frame);
  if (next_frame == null) return;
  if (next_frame.outcome != OUT_DELIVERED)
    fail($sformatf("%s: %s after the long frame was not logged (%s)", where, next_frame.describe(),
                   next_frame.outcome.name()));
  else if (next_frame.rule_dut != 15)
    fail($sformatf("%s: %s after the long frame carries rule %0d, expected 15 from FILTER_OFFSET 30", where,
                   next_frame.describe(), next_frame.rule_dut));
endtask

task test_settings_replaced();
  watchdog_ns = 800000.0;
  if (period_ns < 8.3) begin
    reg_write(12'h220, 8);
    reg_write(12'h224, 0);
  end
  for (int timing = 0; timing < 3; timing++) replaced_enable(timing);
  reg_write(12'h028, 8);
  for (int k = 0; k < 6; k++) replaced_offset(k);
  set_rule(0, 64'h0, 64'h0, 0);
  reg_write(12'h008, 12);
  wait_settings();
  for (int s = 0; s < STREAMS; s++) send(s, make_frame(s, 64));
  settle("settings replaced");
  note($sformatf("settings replaced: 9 long frames with two writes each, %0d STATUS reads inside them",
                 status_reads_busy));
endtask

// Settings copies racing the end of a frame on stream 1
localparam int RACE_STREAM = 1;
localparam int RACE_LONG = 420;

// Rule n matches the window at offset 16 + 12n alone, so the rule of a frame names the offset it was judged at.
function int race_offset(int n);
  return 16 + 12 * n;
endfunction

task race_item(int length, bit [63:0] values[RULES], output tap_wire_item item);
  item = make_frame(RACE_STREAM, length);
  for (int n = 0; n < RULES; n++) plant_window(item, race_offset(n), values[n], '1);
endtask

function bit race_apart(real a, real b);
  return a - b > 0.01 || b - a > 0.01;
endfunction

function int race_index(tap_settings version);
  foreach (history.settings[i]) if (history.settings[i] == version) return i;
  return -1;
endfunction

// end of the frame of stream 1 in progress at t, or -1 between frames
function real race_busy_until(real t);
  for (int k = history.frames[RACE_STREAM].size() - 1; k >= 0; k--) begin
    tap_frame frame = history.frames[RACE_STREAM][k];
    if (frame.t_start <= t) return (frame.ended && frame.t_end <= t) ? -1.0 : frame.t_end;
  end
  return -1.0;
endfunction

// Copies that stream 1 may hold for a frame that starts at t. A copy written inside a frame can load only at its
// end, so it is out once a newer write came more than COPY_NS before that end and replaced it while it waited.
function void race_copies(real t, ref tap_settings copies[$]);
  tap_settings written[$];
  history.settings_for(RACE_STREAM, t, written);
  copies.delete();
  foreach (written[i]) begin
    real busy = race_busy_until(written[i].time_ns);
    bit replaced = 0;
    for (int j = i + 1; j < written.size(); j++)
      if (busy > written[j].time_ns + COPY_NS) replaced = 1;
    if (!replaced) copies.push_back(written[i]);
  end
endfunction

function string race_list(tap_settings copies[$]);
  string text = "";
  foreach (copies[i]) begin
    text = {text, $sformatf(" %0d", copies[i].offset)};
    if (!copies[i].enable[RACE_STREAM]) text = {text, " (disabled)"};
  end
  return text;
endfunction

// A frame of stream 1 against the copies that it may have started with. Copies load in the order of their writes,
// so a frame may not need a copy older than one that an earlier frame needed. Returns the offset of the newest
// enabling copy that fits, or -1.
function int race_judge(string where, tap_frame frame, ref int loaded);
  tap_settings copies[$];
  tap_rules rules = history.rules_now();
  int fits[$];
  int newest = -1;
  int offset = -1;
  race_copies(frame.t_start, copies);
  if (!frame.resolved || (frame.outcome != OUT_DELIVERED && frame.outcome != OUT_IGNORED)) begin
    fail($sformatf("%s: %s was neither logged nor ignored (%s)", where, frame.describe(), frame.outcome.name()));
    return -1;
  end

  foreach (copies[i]) begin
    bit enabled = copies[i].enable[RACE_STREAM];
    bit fit = (frame.outcome == OUT_IGNORED) ? !enabled
            : enabled && rules.decide(frame.bytes, copies[i].offset) == frame.rule_dut;
    if (fit) begin
      int index = race_index(copies[i]);
      fits.push_back(index);
      if (index > newest) begin
        newest = index;
        if (enabled) offset = copies[i].offset;
      end
    end
  end

  if (fits.size() == 0 && frame.outcome == OUT_IGNORED) begin
    fail($sformatf("%s: %s was ignored, but every copy that the stream could hold at its start enables it:%s",
                   where, frame.describe(), race_list(copies)));
  end else if (fits.size() == 0) begin
    string kind = "a FILTER_OFFSET that no copy it could hold carried";
    foreach (copies[i])
      if (rules.decide(frame.bytes, copies[i].offset) == frame.rule_dut)
        kind = $sformatf("FILTER_OFFSET %0d with the enable of another copy", copies[i].offset);
    fail($sformatf("%s: %s carries rule %0d, %s (copies it could hold:%s)", where, frame.describe(),
                   frame.rule_dut, kind, race_list(copies)));
  end else if (newest < loaded) begin
    fail($sformatf("%s: %s was judged with a copy older than the one that an earlier frame was judged with",
                   where, frame.describe()));
  end else begin
    int oldest = newest;
    foreach (fits[i]) if (fits[i] >= loaded && fits[i] < oldest) oldest = fits[i];
    loaded = oldest;
  end
  return offset;
endfunction

// rounds as sent, checked once every frame is resolved
int race_first[$];
int race_lengths[$];
int race_offsets[$];
bit race_disabled[$];
real race_accepted[$];
real race_ends[$];

// core_clk edges from a write's call to its accept while the slave is idle
longint race_lag;

// A long frame of stream 1 with an earlier FILTER_OFFSET write waiting in it, and CONTROL clearing stream 1 behind
// it when disable_first is set. A newer FILTER_OFFSET write is accepted as close as the clocks allow to delta ns
// from the long frame's end, the next frame starts as soon as the gap allows, and a later frame starts more than
// COPY_NS after the newer write.
task race_round(int k, bit disable_first, real delta, bit [63:0] values[RULES], ref int held);
  int gap = mirror[12'h020 + 4 * RACE_STREAM][7:0];
  int waiting = (held + 1 + k % 3) % RULES;
  int newer = (waiting + 1 + (k / 3) % 2) % RULES;
  bit [31:0] control = mirror[12'h004];
  string where = $sformatf("settings race, round %0d", k);
  tap_wire_item items[3];
  int length = RACE_LONG;
  longint accept_edge = 0;
  real t_start, t_end, error = 1.0e18;
  if (newer == held) newer = (newer + 1) % RULES;
  if (newer == waiting) newer = (newer + 1) % RULES;

  // The long frame's length moves its end against the axi_clk edges, so that some length and edge come within half
  // an rx_clk cycle of the wanted distance at either period.
  @(posedge rx_clk);
  #(RX_PERIOD_NS / 2.0);
  t_start = $realtime + 1.5 * RX_PERIOD_NS;
  for (int extra = 0; extra < 4; extra++) begin
    real wanted = t_start + real'(RACE_LONG + extra + gap) * RX_PERIOD_NS + delta;
    longint after = axi_edge_after(wanted);
    for (longint n = after - 2; n <= after; n += 2) begin
      real miss = core_edge_time(n) - wanted;
      if (miss < 0.0) miss = -miss;
      if (miss < error) begin
        error = miss;
        length = RACE_LONG + extra;
        accept_edge = n;
      end
    end
  end
  t_end = t_start + real'(length + gap) * RX_PERIOD_NS;

  race_item(length, values, items[0]);
  items[0].gap_after = gap + 1;
  race_item(random.range(96, 140), values, items[1]);
  items[1].gap_after = 180 - items[1].bytes.size();
  race_item(random.range(64, 90), values, items[2]);
  race_first.push_back(history.frames[RACE_STREAM].size());
  foreach (items[i]) race_lengths.push_back(items[i].bytes.size());
  race_offsets.push_back(race_offset(held));
  race_offsets.push_back(race_offset(waiting));
  race_offsets.push_back(race_offset(newer));
  race_disabled.push_back(disable_first);
  race_ends.push_back(t_end);
  foreach (items[i]) send(RACE_STREAM, items[i]);
  while (!rx_model[RACE_STREAM].in_frame) @(posedge rx_clk);
  if (race_apart(rx_model[RACE_STREAM].current.t_start, t_start))
    fail($sformatf("bench: %s: the long frame started at %0.3f ns, expected %0.3f ns", where,
                   rx_model[RACE_STREAM].current.t_start, t_start));

  // earlier writes
  wait_until(t_start + 1000.0);
  reg_write(12'h008, race_offset(waiting));
  if (disable_first) reg_write(12'h004, control & ~(32'h1 << RACE_STREAM));
  if (axi_write_time + COPY_NS > t_end - 200.0)
    fail($sformatf("bench: %s: the earlier writes were accepted only %0.1f ns before the long frame ended", where,
                   t_end - axi_write_time));

  // newer write
  wait_until(core_edge_time(accept_edge - race_lag) + 0.3 * period_ns);
  reg_write(12'h008, race_offset(newer));
  if (axi_write_core_edge != accept_edge)
    fail($sformatf("bench: %s: the newer write was accepted at core_clk edge %0d, expected %0d", where,
                   axi_write_core_edge, accept_edge));
  race_accepted.push_back(axi_write_time - t_end);

  while (stream_busy(RACE_STREAM)) rx_cycles(4);
  if (disable_first) reg_write(12'h004, control);
  wait_until(axi_write_time + COPY_NS + 100.0);
  held = newer;
endtask

// widest step between the distances reached so far, from low to high, and its middle
function real race_widest(int first, int last, real low, real high, output real middle);
  real reached[$];
  real widest = 0.0;
  for (int r = first; r < last; r++)
    if (race_accepted[r] >= low && race_accepted[r] <= high) reached.push_back(race_accepted[r]);
  reached.push_back(low);
  reached.push_back(high);
  reached.sort();
  for (int i = 1; i < reached.size(); i++)
    if (reached[i] - reached[i - 1] > widest) begin
      widest = reached[i] - reached[i - 1];
      middle = (reached[i] + reached[i - 1]) / 2.0;
    end
  return widest;
endfunction

// The newer write steps by 5 ns across 155 ns about the end of the long frame, and further rounds then fill every
// step wider than one rx_clk cycle. The rounds with stream 1 disabled in the waiting copy step by 10 ns.
task test_settings_race();
  real low = -130.0;
  real high = 25.0;
  bit [63:0] values[RULES];
  int held = 0;
  int rounds = 0;
  int loaded = -1;
  int on_held = 0, on_waiting = 0, on_newer = 0;
  real middle, widest;
  longint call_edge;
  watchdog_ns = 800000.0;
  for (int n = 0; n < RULES; n++) begin
    values[n] = {random.word32(), random.word32()};
    set_rule(n, values[n], '1, 1);
  end
  set_enables(8'hFF);
  call_edge = axi_edge_after($realtime + 20.0);
  wait_until(core_edge_time(call_edge) + 0.3 * period_ns);
  reg_write(12'h008, race_offset(held));
  race_lag = axi_write_core_edge - call_edge;
  wait_settings();

  for (int k = 0; k < 32; k++) race_round(rounds++, 0, low + 5.0 * real'(k), values, held);
  widest = race_widest(0, rounds, low, high, middle);
  for (int k = 0; k < 16 && widest > RX_PERIOD_NS + 0.5; k++) begin
    race_round(rounds++, 0, middle, values, held);
    widest = race_widest(0, rounds, low, high, middle);
  end
  if (widest > RX_PERIOD_NS + 0.5)
    fail($sformatf("bench: settings race: a step of %0.1f ns about %0.1f ns from the end was left between the newer writes",
                   widest, middle));
  for (int k = 0; k < 16; k++) race_round(rounds++, 1, low + 10.0 * real'(k), values, held);
  settle("settings race");

  for (int r = 0; r < rounds; r++) begin
    string where = $sformatf("settings race, round %0d, newer write %0.1f ns from the long frame's end", r,
                             race_accepted[r]);
    int first = race_first[r];
    int used[3];
    tap_frame frames[3];
    if (race_disabled[r]) where = {where, ", stream 1 disabled in the waiting copy"};
    if (history.frames[RACE_STREAM].size() < first + 3) begin
      fail($sformatf("bench: %s: the frames of stream 1 did not form as sent", where));
      break;
    end
    for (int i = 0; i < 3; i++) begin
      frames[i] = history.frames[RACE_STREAM][first + i];
      if (frames[i].bytes.size() != race_lengths[3 * r + i]) begin
        fail($sformatf("bench: %s: the frames of stream 1 did not form as sent", where));
        return;
      end
    end
    if (race_apart(frames[0].t_end, race_ends[r]) || race_apart(frames[1].t_start, race_ends[r] + RX_PERIOD_NS))
      fail($sformatf("bench: %s: the long frame ended at %0.3f ns and the next started at %0.3f ns, expected %0.3f and %0.3f ns",
                     where, frames[0].t_end, frames[1].t_start, race_ends[r], race_ends[r] + RX_PERIOD_NS));

    for (int i = 0; i < 3; i++) used[i] = race_judge(where, frames[i], loaded);
    if (used[0] != race_offsets[3 * r])
      fail($sformatf("%s: %s was judged at FILTER_OFFSET %0d, expected %0d from before the writes", where,
                     frames[0].describe(), used[0], race_offsets[3 * r]));
    if (race_disabled[r]) continue;
    if (used[1] == race_offsets[3 * r]) on_held++;
    if (used[1] == race_offsets[3 * r + 1]) on_waiting++;
    if (used[1] == race_offsets[3 * r + 2]) on_newer++;
    note($sformatf("%s: next frame at FILTER_OFFSET %0d (%0d before the writes, %0d waiting, %0d newer)", where,
                   used[1], race_offsets[3 * r], race_offsets[3 * r + 1], race_offsets[3 * r + 2]));
  end

  note($sformatf("settings race: %0d rounds, the next frame on the copy from before the writes %0d times, on the waiting copy %0d, on the newer copy %0d",
                 rounds, on_held, on_waiting, on_newer));
endtask

// Outputs at the pins under resets
localparam real WIRE_NS = 2.0;
localparam int RESPONSE_EDGES = 64;

bit watch_ports = 0;
int port_changes = 0;

// last edge of its clock
function real edge_before(bit axi);
  return core_edge_time((axi && n_core % 2 == 0) ? n_core - 1 : n_core);
endfunction

function void port_change(string name, logic [63:0] old_value, logic [63:0] new_value, bit axi);
  string clock = "core_clk";
  real since;
  if (axi) clock = "axi_clk";
  if (old_value === new_value) return;
  port_changes++;
  since = $realtime - edge_before(axi);
  if (since > 0.0005 || since < -0.0005)
    fail($sformatf("core reset at ports: %s changed from %0h to %0h at %0.3f ns, %0.3f ns after the %s edge before it",
                   name, old_value, new_value, $realtime, since, clock));
endfunction

// axi_rst_n clears the slave at once, so its outputs are left out while it is low.
task watch_axi_port();
  logic [40:0] last = {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_bresp, s_axi_rvalid,
                       s_axi_rresp, s_axi_rdata};
  forever begin
    logic [40:0] now;
    @(s_axi_awready or s_axi_wready or s_axi_arready or s_axi_bvalid or s_axi_bresp or s_axi_rvalid or s_axi_rresp or
      s_axi_rdata);
    now = {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_bresp, s_axi_rvalid, s_axi_rresp,
           s_axi_rdata};
    if (watch_ports && axi_rst_n === 1'b1) begin
      port_change("s_axi_awready", 64'(last[40]), 64'(now[40]), 1);
      port_change("s_axi_wready", 64'(last[39]), 64'(now[39]), 1);
      port_change("s_axi_arready", 64'(last[38]), 64'(now[38]), 1);
      port_change("s_axi_bvalid", 64'(last[37]), 64'(now[37]), 1);
      port_change("s_axi_bresp", 64'(last[36:35]), 64'(now[36:35]), 1);
      port_change("s_axi_rvalid", 64'(last[34]), 64'(now[34]), 1);
      port_change("s_axi_rresp", 64'(last[33:32]), 64'(now[33:32]), 1);
      port_change("s_axi_rdata", 64'(last[31:0]), 64'(now[31:0]), 1);
    end
    last = now;
  end
endtask

task watch_drain_port();
  logic [66:0] last = {drain_valid, drain_first, drain_last, drain_data};
  forever begin
    logic [66:0] now;
    @(drain_valid or drain_first or drain_last or drain_data);
    now = {drain_valid, drain_first, drain_last, drain_data};
    if (watch_ports) begin
      port_change("drain_valid", 64'(last[66]), 64'(now[66]), 0);
      port_change("drain_first", 64'(last[65]), 64'(now[65]), 0);
      port_change("drain_last", 64'(last[64]), 64'(now[64]), 0);
      port_change("drain_data", last[63:0], now[63:0], 0);
    end
    last = now;
  end
endtask

// Master behind a wire
// The master sees the slave's outputs through WIRE_NS of wire, so at each axi_clk edge it acts on their values
// WIRE_NS before the edge. Each handshake that it sees must get exactly one response.
bit wire_taken[2];
real wire_taken_time[2];
longint wire_taken_edge[2];
bit wire_answered[2];
bit [1:0] wire_response[2];
real wire_response_time[2];
bit [31:0] wire_read_data;

task wire_access(bit do_write, bit [11:0] write_address, bit [31:0] write_data, bit do_read, bit [11:0] read_address,
                 longint offer_edge, string where);
  string names[2] = '{"write", "read"};
  bit pending[2];
  real drive = 0.3 * period_ns;
  int tail = 0;
  pending[0] = do_write;
  pending[1] = do_read;
  while (axi_busy || axi_requests.size() > 0) @(posedge axi_clk);
  axi_busy = 1;
  for (int c = 0; c < 2; c++) begin
    wire_taken[c] = 0;
    wire_answered[c] = 0;
    wire_response[c] = 2'bxx;
  end
  wire_read_data = 0;
  wait_until(core_edge_time(offer_edge) + drive);
  if (do_write) begin
    s_axi_awaddr = write_address;
    s_axi_wdata = write_data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
  end
  if (do_read) begin
    s_axi_araddr = read_address;
    s_axi_arvalid = 1;
  end

  for (longint n = offer_edge + 2; tail < 8; n += 2) begin
    bit ready_seen[2];
    bit valid_seen[2];
    bit [1:0] response_seen[2];
    bit [31:0] data_seen;
    wait_until(core_edge_time(n) - WIRE_NS);
    ready_seen[0] = s_axi_awready === 1'b1 && s_axi_wready === 1'b1;
    ready_seen[1] = s_axi_arready === 1'b1;
    valid_seen[0] = s_axi_bvalid === 1'b1;
    valid_seen[1] = s_axi_rvalid === 1'b1;
    response_seen[0] = s_axi_bresp;
    response_seen[1] = s_axi_rresp;
    data_seen = s_axi_rdata;
    wait_until(core_edge_time(n) + drive);

    for (int c = 0; c < 2; c++) begin
      if (!pending[c]) continue;
      if (!wire_taken[c]) begin
        if (ready_seen[c]) begin
          wire_taken[c] = 1;
          wire_taken_time[c] = core_edge_time(n);
          wire_taken_edge[c] = n;
          if (c == 0) begin
            s_axi_awvalid = 0;
            s_axi_wvalid = 0;
          end else begin
            s_axi_arvalid = 0;
          end
        end else if (n - offer_edge > 2 * axi_hang_limit) begin
          fail($sformatf("%s: %s gets no handshake", where, names[c]));
          if (c == 0) begin
            s_axi_awvalid = 0;
            s_axi_wvalid = 0;
          end else begin
            s_axi_arvalid = 0;
          end
          pending[c] = 0;
        end
      end else if (valid_seen[c]) begin
        if (wire_answered[c]) begin
          fail($sformatf("%s: a second %s response at %0.3f ns", where, names[c], core_edge_time(n)));
        end else begin
          wire_answered[c] = 1;
          wire_response[c] = response_seen[c];
          wire_response_time[c] = core_edge_time(n);
          if (c == 1) wire_read_data = data_seen;
        end
      end else if (!wire_answered[c] && n - wire_taken_edge[c] > 2 * RESPONSE_EDGES) begin
        fail($sformatf("%s: the %s handshake that the master saw at %0.3f ns was never answered", where, names[c],
                       wire_taken_time[c]));
        pending[c] = 0;
      end
    end
    if ((!pending[0] || wire_answered[0]) && (!pending[1] || wire_answered[1])) tail++;
  end
  axi_busy = 0;
endtask

// records held back by drain_ready
task drain_backlog();
  ready_mode = READY_LOW;
  for (int s = 0; s < 4; s++) send(s, make_frame(s, random.range(200, 400)));
  while (streams_busy()) rx_cycles(4);
  wait_until($realtime + COMMIT_NS);
endtask

// One access with core_rst_n (which 0), rx_rst_n (1) or both (3, rx_rst_n skew ns later) falling before_edge ns
// before the edge at which an idle slave takes it, or after it when negative, while the drain port is busy
int resets_ready_high = 0;
int moving_at_fall = 0;
int taken_late = 0;

task reset_at_access(int which, real before_edge, int channels, real skew, int ready);
  bit has_core = which != 1;
  bit do_write = channels != 1;
  bit do_read = channels != 0;
  bit [31:0] offset_value = 32'h100 + random.below(256);
  bit [31:0] control_before = mirror[12'h004];
  string names[2] = '{"write", "read"};
  string resets[4] = '{"core_rst_n", "rx_rst_n", "", "core_rst_n and rx_rst_n"};
  string accesses[3] = '{"write", "read", "write and read"};
  string side = "before";
  string drain = "";
  string where;
  longint offer;
  real fall, release_time;
  bit [31:0] data;
  if (before_edge < 0.0) side = "after";
  if (ready == READY_RANDOM) drain = ", drain_ready at random";
  where = $sformatf("core reset at ports, %s %0.1f ns %s the accept edge, %s%s", resets[which],
                    (before_edge < 0.0) ? -before_edge : before_edge, side, accesses[channels], drain);
  drain_backlog();
  ready_mode = ready;
  ready_percent = 50;

  // accept edge and fall
  offer = axi_edge_after($realtime + 6.0 * period_ns + before_edge);
  fall = core_edge_time(offer + 4) - before_edge;
  while (clear_of_edges(fall) != fall) begin
    offer += 2;
    fall = core_edge_time(offer + 4) - before_edge;
  end
  fork
    wire_access(do_write, 12'h008, offset_value, do_read, 12'h004, offer, where);
    begin
      wait_until(fall);
      if (ready == READY_ALWAYS) begin
        resets_ready_high++;
        if (drain_valid === 1'b1 && drain_ready === 1'b1) moving_at_fall++;
      end
      case (which)
        0: reset_pin(0, RESET_NS);
        1: reset_pin(1, RESET_NS);
        default: reset_group(1, 1, 0, RESET_NS, skew);
      endcase
    end
  join
  ready_mode = READY_ALWAYS;
  release_time = has_core ? history.core_release[$] : 0.0;

  for (int c = 0; c < 2; c++) begin
    real taken;
    bit okay, landed;
    bit [31:0] expected_data;
    if (!(c ? do_read : do_write) || !wire_taken[c] || !wire_answered[c]) continue;
    taken = wire_taken_time[c];
    note($sformatf("%s: %s taken %0.3f ns after the reset fell, answered %02b", where, names[c], taken - fall,
                   wire_response[c]));
    landed = !has_core || taken > release_time;
    if (!landed && reset_response_edge(c) > 0) begin
      if (taken > fall) taken_late++;
      if (c == 1) reset_read_response(where, wire_response[c], wire_read_data, {control_before});
      else reset_write_response(where, wire_response[c]);
      continue;
    end
    if (landed) begin
      okay = 1;
      expected_data = mirror[12'h004];
    end else if (taken < fall) begin
      okay = wire_response_time[c] < fall || (c ? rvalid_at_core_reset : bvalid_at_core_reset);
      expected_data = okay ? control_before : 0;
    end else begin
      okay = 0;
      expected_data = 0;
      taken_late++;
    end
    if (wire_response[c] !== (okay ? 2'b00 : 2'b10) || (c == 1 && wire_read_data !== expected_data)) begin
      string answer = $sformatf("%02b", wire_response[c]);
      string expected = "SLVERR";
      if (okay) expected = "OKAY";
      if (c == 1) begin
        answer = $sformatf("%s with %08h", answer, wire_read_data);
        expected = $sformatf("%s with %08h", expected, expected_data);
      end
      fail($sformatf("%s: %s taken at %0.3f ns, %0.3f ns after the reset fell, answered %s, expected %s", where,
                     names[c], taken, taken - fall, answer, expected));
    end
    if (c == 0 && landed) begin
      axi_write_time = taken;
      apply_write(12'h008, offset_value, 4'hF);
    end
  end
  if (writes_open != 0 || reads_open != 0)
    fail($sformatf("%s: the slave took a transfer that got no response", where));

  // registers after the reset
  axi_cycles(4);
  reg_read(12'h008, data);
  if (data !== mirror[12'h008])
    fail($sformatf("%s: FILTER_OFFSET reads %03h, expected %03h", where, data, mirror[12'h008]));
  reg_read(12'h004, data);
  if (data !== mirror[12'h004])
    fail($sformatf("%s: CONTROL reads %02h, expected %02h", where, data, mirror[12'h004]));
  set_enables(8'hFF);
  wait_settings();
endtask

// Before the accept edge, the fall comes up to four axi_clk cycles early, so the ready for the transfer would be
// driven by the first to the fourth edge after the fall. The slave may still raise it up to the third and must not
// at the fourth. After the accept edge, the fall meets the response on its way.
task test_core_reset_at_ports();
  real axi_period = 2.0 * period_ns;
  real offsets[15] = '{1.0, 3.0, 0.6, 5.0, 7.3, axi_period + 1.0, axi_period + 3.0, 2.0 * axi_period + 1.0,
                       3.0 * axi_period + 1.0, 4.0 * axi_period + 1.0, -5.0, -axi_period - 5.0,
                       -2.0 * axi_period - 5.0, -3.0 * axi_period - 5.0, -4.0 * axi_period - 5.0};
  int resets = 0;
  watchdog_ns = 2500000.0;
  fork
    watch_axi_port();
    watch_drain_port();
  join_none
  watch_ports = 1;
  set_enables(8'hFF);
  wait_settings();

  // core_rst_n alone
  foreach (offsets[i])
    for (int channels = 0; channels < 3; channels++) begin
      reset_at_access(0, offsets[i], channels, 0.0, READY_ALWAYS);
      resets++;
    end
  for (int k = 0; k < 8; k++) begin
    reset_at_access(0, offsets[k], k % 3, 0.0, READY_RANDOM);
    resets++;
  end

  // rx_rst_n alone and with core_rst_n
  for (int k = 0; k < 6; k++) begin
    reset_at_access(1, offsets[k], k % 3, 0.0, READY_ALWAYS);
    resets++;
  end
  for (int k = 0; k < 3; k++) begin
    reset_at_access(3, offsets[k], 2, 1.3 + 2.9 * real'(k), READY_ALWAYS);
    resets++;
  end

  note($sformatf("core reset at ports: %0d resets, the drain moving at %0d of the %0d with drain_ready high, %0d transfers taken after core_rst_n fell, %0d output changes checked",
                 resets, moving_at_fall, resets_ready_high, taken_late, port_changes));
  note($sformatf("core reset at ports: %0d responses loaded at axi_clk edges 1 to %0d after the fall, %0d of them OKAY, and %0d later in the reset",
                 responses_early, CORE_RESET_EDGES - 1, responses_early_okay, responses_late));
  if (2 * moving_at_fall < resets_ready_high)
    fail($sformatf("bench: core reset at ports: the drain moved at only %0d of %0d resets with drain_ready high",
                   moving_at_fall, resets_ready_high));
  if (taken_late == 0) fail("bench: core reset at ports: no transfer was taken after core_rst_n fell");
  for (int s = 0; s < STREAMS; s++) send(s, make_frame(s, 64));
  settle("core reset at ports");
  watch_ports = 0;
endtask
