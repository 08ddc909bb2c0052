// Tests of harrisite_tap_tb, one task per +test value

int window_cycles = 40000;

task run_test();
  void'($value$plusargs("window=%d", window_cycles));
  case (test_name)
    "workload": test_workload();
    "short": test_short();
    "framing": test_framing();
    "filter": test_filter();
    "order": test_order();
    "enable": test_enable();
    "rx_reset": test_rx_reset();
    "core_reset": test_core_reset();
    "axi": test_axi();
    "time": test_time();
    "resets": test_resets();
    default: fail($sformatf("unknown test %s", test_name));
  endcase
endtask

// line rate on every stream with the filter and servo busy
task test_workload();
  longint total_bytes = 0;
  real rate;
  real window_ns = real'(window_cycles) * RX_PERIOD_NS;
  int lost;
  watchdog_ns = window_ns * 1.6 + 100000.0;
  random_rules(RULES, 100);
  set_rule(RULES + random.below(16 - RULES), 64'h0, 64'h0, 1);
  check_rule_enabled();
  reg_write(12'h228, 32'h241);
  set_enables(8'hFF);
  wait_settings();

  @(posedge rx_clk);
  for (int s = 0; s < STREAMS; s++) fill_stream(s, window_cycles, 64, 1518, 40);
  wait_until($realtime + 0.35 * window_ns);
  pps_pulse_now();
  wait_until($realtime + 0.3 * window_ns);
  pps_pulse_now();
  settle("workload");

  for (int s = 0; s < STREAMS; s++) total_bytes += wire_bytes_offered[s];
  rate = real'(total_bytes) * 8.0 / window_ns;
  board.finish_frames();
  lost = board.offered - board.intact;
  $display("FIGURE frames_lost %0d", lost);
  $display("FIGURE line_rate_gbps %0.3f", rate);
  $display("FIGURE cycles %0d", n_core);
  if (lost != 0) fail($sformatf("%0d frames lost at line rate", lost));
endtask

// short frames back to back, with backlog built by holding drain_ready low
task fill_short(int s, int cycles);
  int slots = cycles / slot_cycles(s);
  int lengths[3] = '{64, 65, 73};
  send(s, make_idle(8 * slot_cycles(s)));
  while (slots > 100) begin
    int length = lengths[random.below(3)];
    send(s, make_frame(s, length));
    slots -= length + 20;
  end
endtask

task test_short();
  int cycles = 9000;
  watchdog_ns = 300000.0;
  random_rules(4);
  set_enables(8'hFF);
  wait_settings();
  @(posedge rx_clk);
  for (int s = 0; s < STREAMS; s++) fill_short(s, cycles);
  wait_until($realtime + 15000.0);
  ready_mode = READY_LOW;
  wait_until($realtime + 3000.0);
  ready_mode = READY_ALWAYS;
  wait_until($realtime + 15000.0);
  ready_mode = READY_LOW;
  wait_until($realtime + 5000.0);
  ready_mode = READY_ALWAYS;
  wait_until($realtime + 8000.0);
  ready_mode = READY_RANDOM;
  ready_percent = 85;
  settle("short");
  if (board.offered != board.intact)
    fail($sformatf("%0d of %0d short frames not drained intact", board.offered - board.intact, board.offered));
endtask

// framing, errors, oversize and ring overflow
task test_framing();
  tap_wire_item item;
  watchdog_ns = 1000000.0;
  set_enables(8'hFF);
  wait_settings();

  // both rates with FCS and receive errors
  for (int s = 0; s < STREAMS; s++) begin
    send(s, make_idle(8 * slot_cycles(s)));
    send(s, make_frame(s, random.range(64, 120)));
    send(s, make_frame(s, random.range(64, 120), 0));
    item = make_frame(s, random.range(64, 120));
    item.error_at[random.below(item.bytes.size())] = 1;
    send(s, item);
    item = make_frame(s, 64);
    item.error_at[0] = 1;
    item.error_at[63] = 1;
    send(s, item);
  end
  wait_wire_idle();

  // idle inside a frame at and beyond GAP
  item = make_frame(0, 100);
  item.idle_after[40] = 8;
  send(0, item);
  item = make_frame(0, 100);
  item.idle_after[40] = 9;
  send(0, item);
  item = make_frame(4, 70);
  item.idle_after[30] = 16;
  send(4, item);
  item = make_frame(4, 70);
  item.idle_after[30] = 17;
  send(4, item);
  item = make_frame(1, 90);
  item.idle_after[0] = 8;
  item.idle_after[88] = 8;
  send(1, item);

  // a start inside a frame
  item = make_frame(2, 100);
  item.gap_after = 0;
  send(2, item);
  send(2, make_frame(2, 80));
  item = make_frame(2, 70);
  item.gap_after = 3;
  send(2, item);
  send(2, make_frame(2, 66));
  item = make_frame(5, 64);
  item.gap_after = 9;
  send(5, item);
  send(5, make_frame(5, 64));
  item = make_frame(3, 1);
  item.gap_after = 0;
  send(3, item);
  send(3, make_frame(3, 64));

  // Starts on consecutive bytes, at many phases of core_clk. Each start comes too soon after the
  // first, so the first frame takes in both start bytes and the frame behind them.
  for (int k = 0; k < 12; k++) begin
    for (int s = 1; s < 4; s += 2) begin
      send(s, make_idle(20 + k + random.below(9)));
      item = make_frame(s, 1 + k % 3);
      item.gap_after = 0;
      send(s, item);
      item = make_frame(s, 1);
      item.gap_after = 0;
      send(s, item);
      send(s, make_frame(s, 64));
    end
  end

  // bytes without a start, and a lone start
  item = make_frame(3, 40);
  item.start = 0;
  send(3, item);
  send(3, make_idle(30));
  item = make_frame(3, 3);
  item.gap_after = 40;
  send(3, item);
  send(3, make_frame(3, 64));
  wait_wire_idle();

  // Frames of one to five bytes. Four zero bytes are the FCS of an empty frame and pass the check.
  for (int s = 0; s < STREAMS; s++) begin
    send(s, make_bytes(s, 1, 32'h0));
    send(s, make_bytes(s, 2, 32'hFFFF));
    send(s, make_bytes(s, 3, 32'h0));
    send(s, make_bytes(s, 3, 32'hFFFFFF));
    send(s, make_frame(s, 3));
    send(s, make_bytes(s, 4, 32'h0));
    send(s, make_frame(s, 4));
    send(s, make_frame(s, 5));
  end
  wait_wire_idle();

  runt_sweep();

  // longest frame kept, longer ones dropped
  send(1, make_frame(1, 2040));
  send(1, make_frame(1, 2041));
  send(1, make_frame(1, 2100, 0));
  send(1, make_frame(1, 64));
  wait_wire_idle();

  // ring overflow with the drain held
  ready_mode = READY_LOW;
  core_cycles(4);
  for (int i = 0; i < 6; i++) send(2, make_frame(2, 700));
  send(2, make_frame(2, 480));
  send(2, make_frame(2, 150));
  send(2, make_frame(2, 150, 0));
  wait_wire_idle();
  wait_until($realtime + COMMIT_NS);
  ready_mode = READY_ALWAYS;
  settle("framing overflow");
  expect_outcomes(2, '{OUT_DELIVERED, OUT_DELIVERED, OUT_DELIVERED, OUT_DELIVERED, OUT_DELIVERED,
                       OUT_DROPPED, OUT_DELIVERED, OUT_DROPPED, OUT_DROPPED});

  // GAP changed by register
  reg_write(12'h020, 4);
  reg_write(12'h030, 40);
  wait_settings();
  item = make_frame(0, 60);
  item.idle_after[20] = 4;
  send(0, item);
  item = make_frame(0, 60);
  item.idle_after[20] = 5;
  send(0, item);
  item = make_frame(4, 30);
  item.spacing = 40;
  item.gap_after = 300;
  send(4, item);
  item = make_frame(4, 30);
  item.spacing = 40;
  item.idle_after[10] = 41;
  item.gap_after = 300;
  send(4, item);
  wait_wire_idle();
  reg_write(12'h020, 8);
  reg_write(12'h030, 16);
  wait_settings();
  send(0, make_frame(0, 64));
  wait_wire_idle();

  gap_sweep();
  gap_change_in_frame();
  settle("framing");
endtask

task restore_gaps();
  for (int s = 0; s < STREAMS; s++) reg_write(12'h020 + 4 * s, (s < 4) ? 8 : 16);
  wait_settings();
endtask

// A frame of the stream with an idle of exactly gap cycles, which it keeps, and one with an idle
// of gap + 1, which ends it there. The lengths that the model forms are kept for the check.
task send_gap_pair(int s, int gap, ref int expected[STREAMS][$]);
  int length = (s < 4) ? 64 : 40;
  for (int extra = 0; extra < 2; extra++) begin
    tap_wire_item item = make_frame(s, length);
    int index = random.range(4, length - 8);
    item.idle_after[index] = gap + extra;
    item.gap_after = gap + 20 + random.below(8);
    send(s, item);
    expected[s].push_back(extra ? index + 1 : length);
  end
endtask

function void check_gap_frames(string where, int first[STREAMS], int expected[STREAMS][$]);
  for (int s = 0; s < STREAMS; s++) begin
    int count = history.frames[s].size() - first[s];
    if (count != expected[s].size()) begin
      fail($sformatf("bench: %s formed %0d frames on stream %0d, the stimulus means %0d", where, count, s,
                     expected[s].size()));
      continue;
    end
    foreach (expected[s][k])
      if (history.frames[s][first[s] + k].bytes.size() != expected[s][k])
        fail($sformatf("bench: %s formed %s, the stimulus means %0d bytes", where,
                       history.frames[s][first[s] + k].describe(), expected[s][k]));
  end
endfunction

// Every bit of every GAP register, set and clear, at the boundary. The 100BASE-T1 streams take
// only gaps of 9 or more, which their byte spacing needs.
task gap_sweep();
  int fast_gaps[10] = '{1, 2, 4, 8, 16, 32, 64, 128, 8'h55, 8'hAA};
  int slow_gaps[10] = '{16, 32, 64, 128, 8'h0F, 8'h55, 8'hAA, 8'hFF, 9, 8'h3C};
  int first[STREAMS];
  int expected[STREAMS][$];
  for (int s = 0; s < STREAMS; s++) first[s] = history.frames[s].size();
  for (int round = 0; round < 10; round++) begin
    int gaps[STREAMS];
    for (int s = 0; s < STREAMS; s++) begin
      gaps[s] = (s < 4) ? fast_gaps[(round + 3 * s) % 10] : slow_gaps[(round + 3 * s) % 10];
      reg_write(12'h020 + 4 * s, gaps[s]);
    end
    wait_settings();
    for (int s = 0; s < STREAMS; s++) send_gap_pair(s, gaps[s], expected);
    wait_wire_idle();
  end
  check_gap_frames("gap sweep", first, expected);
  restore_gaps();
endtask

// GAP written twice during a long frame on every stream. The frame keeps the gap that it started
// with through an idle longer than both new values, and the next frames take the newer one.
task gap_change_in_frame();
  int passing[STREAMS];
  int newest[STREAMS];
  int first[STREAMS];
  int expected[STREAMS][$];
  bit [31:0] status;
  for (int s = 0; s < STREAMS; s++) begin
    int length = (s < 4) ? 2000 : 200;
    first[s] = history.frames[s].size();
    passing[s] = (s < 4) ? 3 : 10;
    newest[s] = (s < 4) ? 5 : 12;
    send(s, make_frame(s, length));
    expected[s].push_back(length);
  end
  for (int s = 0; s < STREAMS; s++) while (!rx_model[s].in_frame) @(posedge rx_clk);
  for (int s = 0; s < STREAMS; s++) reg_write(12'h020 + 4 * s, passing[s]);
  for (int s = 0; s < STREAMS; s++) reg_write(12'h020 + 4 * s, newest[s]);
  reg_read(12'h00C, status);
  if (!status[0]) fail("STATUS bit 0 clear while every stream is inside a frame that began before the write");
  wait_until($realtime + COPY_NS);

  for (int s = 0; s < STREAMS; s++) begin
    tap_wire_item item = wire_item[s];
    if (item == null || wire_index[s] + 4 > item.bytes.size()) begin
      fail($sformatf("bench: the long frame of stream %0d ended before the GAP writes were loaded", s));
      continue;
    end
    item.idle_after[wire_index[s] + 2] = (s < 4) ? 8 : 16;
  end
  wait_wire_idle();
  wait_settings();

  for (int s = 0; s < STREAMS; s++) send_gap_pair(s, newest[s], expected);
  wait_wire_idle();
  check_gap_frames("gap change in a frame", first, expected);
  restore_gaps();
endtask

// Runts of 1 to 8 bytes with a start 31, 32 or 33 cycles after their own, on every stream at
// once. The GAP values leave some runts open and some closed when that start comes, at both
// rates. The frames that the model forms are compared with the ones the stimulus means.
task runt_sweep();
  int gaps[STREAMS] = '{8, 40, 8, 40, 16, 60, 16, 4};
  int first[STREAMS];
  int expected_length[STREAMS][$];
  bit expected_truncated[STREAMS][$];
  int variants[4] = '{0, 0, 0, 0};
  for (int s = 0; s < STREAMS; s++) reg_write(12'h020 + 4 * s, gaps[s]);
  wait_settings();

  for (int s = 0; s < STREAMS; s++) begin
    int order[24];
    first[s] = history.frames[s].size();
    foreach (order[i]) order[i] = i;
    for (int i = 23; i > 0; i--) begin
      int j = random.below(i + 1);
      int swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    send(s, make_idle(8 * slot_cycles(s)));
    foreach (order[i]) begin
      int length = 1 + order[i] / 3;
      int distance = 31 + order[i] % 3;
      int spacing = 0;
      int last;
      bit open;
      tap_wire_item runt = make_frame(s, length);
      tap_wire_item cutting = make_frame(s, (s < 4) ? 64 : 20);
      if (s >= 4) begin
        spacing = (10 * (length - 1) < distance) ? 9 : (distance - 1) / length - 1;
        if (spacing > gaps[s]) spacing = gaps[s];
        if (cutting.spacing > gaps[s]) cutting.spacing = gaps[s];
      end
      last = (length - 1) * (spacing + 1);
      runt.spacing = spacing;
      runt.gap_after = distance - last - 1;
      cutting.gap_after = gaps[s] + 20 + random.below(8);
      send(s, runt);
      send(s, cutting);

      open = runt.gap_after <= gaps[s];
      variants[2 * (distance >= START_SPACING) + !open]++;
      if (distance < START_SPACING) begin
        expected_length[s].push_back(open ? length + cutting.bytes.size() : length);
        expected_truncated[s].push_back(0);
      end else begin
        expected_length[s].push_back(length);
        expected_truncated[s].push_back(open);
        expected_length[s].push_back(cutting.bytes.size());
        expected_truncated[s].push_back(0);
      end
    end
  end
  wait_wire_idle();
  note($sformatf("runt sweep: a start at 31 cycles met %0d open and %0d closed runts, one at 32 or 33 met %0d open and %0d closed",
                 variants[0], variants[1], variants[2], variants[3]));

  for (int s = 0; s < STREAMS; s++) begin
    int count = history.frames[s].size() - first[s];
    if (count != expected_length[s].size()) begin
      fail($sformatf("bench: runt sweep formed %0d frames on stream %0d, the stimulus means %0d", count, s,
                     expected_length[s].size()));
      continue;
    end
    foreach (expected_length[s][k]) begin
      tap_frame frame = history.frames[s][first[s] + k];
      if (frame.bytes.size() != expected_length[s][k] || frame.truncated != expected_truncated[s][k])
        fail($sformatf("bench: runt sweep %s truncated %0d, the stimulus means %0d bytes truncated %0d",
                       frame.describe(), frame.truncated, expected_length[s][k], expected_truncated[s][k]));
    end
  end

  for (int s = 0; s < STREAMS; s++) reg_write(12'h020 + 4 * s, (s < 4) ? 8 : 16);
  wait_settings();
endtask

// outcomes of the last frames of a stream, oldest first
task expect_outcomes(int s, outcome_e expected[]);
  int start = board.resolved[s].size() - expected.size();
  if (start < 0) begin
    fail($sformatf("stream %0d: %0d frames to judge, expected %0d", s, board.resolved[s].size(), expected.size()));
    return;
  end
  foreach (expected[i]) begin
    tap_frame frame = board.resolved[s][start + i];
    if (frame.outcome != expected[i])
      fail($sformatf("%s: outcome %s, expected %s", frame.describe(), frame.outcome.name(), expected[i].name()));
  end
endtask

// filter rules, window offsets and rule changes under traffic
bit [63:0] ignored_value[$];
bit [63:0] ignored_mask[$];

task plant_window(tap_wire_item item, int offset, bit [63:0] value, bit [63:0] mask);
  for (int i = 0; i < 8; i++)
    if (offset + i < item.bytes.size() - 4)
      item.bytes[offset + i] = (item.bytes[offset + i] & ~mask[8*i +: 8]) | (value[8*i +: 8] & mask[8*i +: 8]);
  reseal(item);
endtask

// Windows are planted from the rules in force, sometimes two at once so that the lowest must win,
// and sometimes from a value that was applied to a rule number the block does not have.
task filter_frames(int offset, int count, bit short_only = 0);
  tap_rules rules = history.rules_now();
  for (int k = 0; k < count; k++) begin
    for (int s = 0; s < 4; s++) begin
      int length;
      tap_wire_item item;
      int n = random.below(RULES);
      case (random.below(5))
        0: length = offset + 7;
        1: length = offset + 8;
        2: length = offset + 9;
        default: length = short_only ? offset + 8 + random.below(4) : random.range(offset + 12, offset + 120);
      endcase
      if (length < 1) length = 1;
      item = make_frame(s, length);
      if (random.chance(75)) plant_window(item, offset, rules.value[n], rules.mask[n]);
      if (random.chance(30)) begin
        int m = random.below(RULES);
        plant_window(item, offset, rules.value[m], rules.mask[m]);
      end
      if (ignored_value.size() > 0 && random.chance(15)) begin
        int g = random.below(ignored_value.size());
        plant_window(item, offset, ignored_value[g], ignored_mask[g]);
      end
      send(s, item);
    end
  end
endtask

task ignored_rule(int n, bit [63:0] value, bit [63:0] mask);
  set_rule(n, value, mask, 1);
  ignored_value.push_back(value);
  ignored_mask.push_back(mask);
endtask

task test_filter();
  int offsets[6] = '{0, 12, 255, 256, 1000, 3};
  watchdog_ns = 600000.0;
  set_enables(8'hFF);
  set_rule(0, 64'h0123456789ABCDEF, 64'hFFFFFFFFFFFFFFFF, 1);
  set_rule(1, 64'h42, 64'hFF, 1);
  set_rule(2, 64'h0, 64'h0, 0);
  set_rule(3, 64'h00000000BEEF0000, 64'h00000000FFFF0000, 1);
  ignored_rule(5, 64'h00A5000000000000, 64'h00FF000000000000);
  ignored_rule(6, {random.word32(), random.word32()}, 64'hF0F0F0F0F0F0F0F0);
  ignored_rule(4, 64'h0, 64'h0);
  ignored_rule(12, 64'h0000005A00000000, 64'h000000FF00000000);
  check_rule_enabled();
  wait_settings();

  // fixed rules, default offset
  filter_frames(12, 12);
  wait_wire_idle();

  // offsets changed while frames arrive
  foreach (offsets[k]) begin
    reg_write(12'h008, offsets[k]);
    filter_frames(offsets[k], (offsets[k] > 200) ? 2 : 4, offsets[k] > 200);
    wait_until($realtime + 600.0 + 2000.0 * real'(random.below(100)) / 100.0);
  end
  wait_wire_idle();
  reg_write(12'h008, 0);
  wait_settings();
  filter_frames(0, 6);
  wait_wire_idle();
  reg_write(12'h008, 12);
  wait_settings();

  // a rule with no mask bits matches every frame long enough, below rule 3
  set_rule(2, 64'h0, 64'h0, 1);
  check_rule_enabled();
  filter_frames(12, 6);
  wait_wire_idle();

  // rules applied at random times under traffic
  for (int k = 0; k < 14; k++) begin
    int n = random.below(RULES);
    filter_frames(12, 1);
    wait_until($realtime + 300.0 + 1500.0 * real'(random.below(100)) / 100.0);
    if (random.chance(50)) begin
      tap_rules rules = history.rules_now();
      int m = random.below(RULES);
      set_rule(n, rules.value[m], rules.mask[m], random.chance(70));
    end else begin
      set_rule(n, {random.word32(), random.word32()}, 64'hFF << (8 * random.below(8)), random.chance(70));
    end
  end
  wait_wire_idle();
  check_rule_enabled();

  // RULE_APPLY acts on lane 0 and takes its enable from lane 1
  reg_write(12'h100, 32'h00005A00);
  reg_write(12'h104, 32'h0);
  reg_write(12'h108, 32'h0000FF00);
  reg_write(12'h10C, 32'h0);
  reg_write(12'h110, 32'h102, 4'b0010);
  check_rule_enabled();
  reg_write(12'h110, 32'h101, 4'b0011);
  check_rule_enabled();
  reg_write(12'h110, 32'h102, 4'b0001);
  check_rule_enabled();
  reg_write(12'h110, 32'h103, 4'b1101);
  check_rule_enabled();
  reg_write(12'h110, 32'h100, 4'b1110);
  check_rule_enabled();
  filter_frames(12, 6);
  wait_wire_idle();

  // numbers of 4 or more are ignored, with a shadow that matches every frame
  reg_write(12'h100, 32'h0);
  reg_write(12'h108, 32'h0);
  reg_write(12'h10C, 32'h0);
  for (int n = RULES; n < 16; n++) reg_write(12'h110, 32'h100 | n);
  reg_write(12'h110, 32'h00F);
  check_rule_enabled();
  filter_frames(12, 6);
  wait_wire_idle();

  filter_walk();
  settle("filter");
endtask

// Walking bits. Every rule takes a mask of alternate bits, then of the others. For each mask bit a
// frame differs from the rule's value in that bit alone and must miss the rule, and one frame
// differs in every bit outside the mask and must hit it.
task filter_walk();
  bit [63:0] masks[2] = '{64'h5555555555555555, 64'hAAAAAAAAAAAAAAAA};
  int offset = history.settings_now().offset;
  int frames = 0;
  int hits = 0;
  foreach (masks[p]) begin
    bit [63:0] values[RULES];
    tap_rules rules;
    wait_wire_idle();
    wait_until($realtime + COMMIT_NS);
    for (int n = 0; n < RULES; n++) begin
      values[n] = {random.word32(), random.word32()};
      set_rule(n, values[n], masks[p], 1);
    end
    check_rule_enabled();
    rules = history.rules_now();

    for (int n = 0; n < RULES; n++) begin
      for (int b = -1; b < 64; b++) begin
        bit [63:0] window;
        int s;
        tap_wire_item item;
        int decision;
        if (b >= 0 && !masks[p][b]) continue;
        window = (b < 0) ? values[n] ^ ~masks[p] : values[n] ^ (64'h1 << b);
        s = (frames % 10 == 9) ? 4 + (frames / 10) % 4 : frames % 4;
        item = make_frame(s, (s < 4) ? 64 : offset + 12);
        plant_window(item, offset, window, '1);
        decision = rules.decide(item.bytes, offset);
        if ((b < 0) != (decision == n))
          fail($sformatf("bench: walking bit %0d of rule %0d plants a window that the rules decide as %0d", b, n,
                         decision));
        if (decision == n) hits++;
        send(s, item);
        frames++;
      end
    end
  end
  wait_wire_idle();
  note($sformatf("walking bits: %0d frames, %0d of them match their rule", frames, hits));
endtask

// a long 100BASE-T1 frame with short frames around it, ties and held drains
task test_order();
  tap_frame long_frame;
  int count_before = 0;
  watchdog_ns = 600000.0;
  set_enables(8'hFF);
  wait_settings();
  @(posedge rx_clk);
  send(4, make_frame(4, 1518));
  for (int k = 0; k < 150; k++) begin
    int length = random.range(64, 300);
    send(0, make_frame(0, length));
    send(1, make_frame(1, length));
    send(2, make_frame(2, random.range(64, 300)));
    if (k % 3 == 0) send(3, make_frame(3, length));
    else send(3, make_frame(3, random.range(64, 200)));
  end
  for (int k = 0; k < 14; k++) begin
    send(5, make_frame(5, 64));
    send(6, make_frame(6, 64));
    send(7, make_frame(7, random.range(64, 100)));
  end
  for (int phase = 0; phase < 7; phase++) begin
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    wait_until($realtime + 9000.0);
    ready_mode = READY_LOW;
    wait_until($realtime + 4000.0 + 2000.0 * real'(random.below(100)) / 100.0);
    ready_mode = READY_ALWAYS;
    wait_until($realtime + 3000.0);
  end
  settle("order");
  foreach (board.port[i]) begin
    if (board.port[i].stream == 4 && board.port[i].bytes.size() == 1518) begin
      long_frame = board.port[i];
      break;
    end
    if (board.port[i].t_start > 0.0 && board.port[i].stream < 4) count_before++;
  end
  if (long_frame == null) fail("the long 100BASE-T1 frame was not delivered");
  else if (count_before < 50) fail($sformatf("only %0d short records left before the long frame", count_before));
endtask

// stream enables toggled under traffic
function real busy_until(int s);
  tap_wire_item item = wire_item[s];
  if (!rx_model[s].in_frame) return 0.0;
  if (item == null) return $realtime + 20.0 * RX_PERIOD_NS * slot_cycles(s);
  return $realtime + real'((item.bytes.size() - wire_index[s]) * slot_cycles(s) + 20) * RX_PERIOD_NS;
endfunction

task test_enable();
  bit [31:0] status;
  bit [7:0] enables = 8'hFF;
  watchdog_ns = 600000.0;
  set_enables(enables);
  wait_settings();
  ready_mode = READY_RANDOM;
  ready_percent = 70;
  @(posedge rx_clk);
  for (int s = 0; s < STREAMS; s++) fill_stream(s, 12000, 64, (s < 4) ? 600 : 200);
  while (streams_busy()) begin
    real deadline;
    bit must_be_busy = 0;
    wait_until($realtime + 800.0 + 3000.0 * real'(random.below(100)) / 100.0);
    enables = enables ^ (8'h1 << random.below(8));
    if (random.chance(25)) enables = enables ^ (8'h1 << random.below(8));
    set_enables(enables);
    deadline = axi_write_time;
    for (int s = 0; s < STREAMS; s++) begin
      real finish = busy_until(s);
      if (finish > deadline) deadline = finish;
      if (rx_model[s].in_frame && finish > $realtime + 1500.0) begin
        tap_frame frame = rx_model[s].current;
        history.classify(frame);
        if (!frame.allow[OUT_IGNORED] && frame.allow[OUT_DELIVERED] + frame.allow[OUT_DROPPED] > 0)
          must_be_busy = 1;
      end
    end
    if (random.chance(60)) begin
      reg_read(12'h00C, status);
      if (must_be_busy && !status[0])
        fail("STATUS bit 0 clear while a stream is inside a frame after a settings write");
      while (status[0] && $realtime < deadline + COPY_NS + 2000.0) reg_read(12'h00C, status);
      if (status[0]) fail("STATUS bit 0 still set after every stream finished its frame");
    end
  end
  set_enables(8'hFF);
  settle("enable");
endtask

// rx_rst_n alone at phases relative to the frames of stream 0
task wait_frame_start(int s, real timeout_ns = 20000.0);
  real limit = $realtime + timeout_ns;
  while (!rx_model[s].in_frame && $realtime < limit) @(posedge rx_clk);
  while (rx_model[s].in_frame && $realtime < limit) @(posedge rx_clk);
  while (!rx_model[s].in_frame && $realtime < limit) @(posedge rx_clk);
endtask

task test_rx_reset();
  int phases[16] = '{0, 1, 2, 3, 6, 7, 8, 9, 15, 16, 17, 40, -1, -4, -12, -40};
  bit [31:0] data;
  watchdog_ns = 1500000.0;
  set_enables(8'hFF);
  reg_write(12'h020, 12);
  reg_write(12'h008, 20);
  set_rule(4, 64'h42, 64'hFF, 1);
  wait_settings();
  ready_mode = READY_RANDOM;
  ready_percent = 80;

  foreach (phases[k]) begin
    for (int s = 0; s < STREAMS; s++) begin
      send(s, make_idle(random.range(1, 30)));
      for (int i = 0; i < ((s < 4) ? 4 : 1); i++) send(s, make_frame(s, (s < 4) ? random.range(64, 200) : 64));
    end
    wait_frame_start(0);
    if (phases[k] >= 0) begin
      rx_cycles(phases[k]);
    end else begin
      while (rx_model[0].in_frame) @(posedge rx_clk);
      rx_cycles(-phases[k]);
    end
    #(RX_PERIOD_NS * real'(random.below(100)) / 100.0);
    note($sformatf("rx reset %0.3f ns after the first byte of %s", $realtime - rx_model[0].current.t_start,
                   rx_model[0].current.describe()));
    reset_pin(1, RESET_NS);
    wire_item[1] = null;
    wire_idle[1] = 0;
    wire_queue[1].push_front(make_frame(1, 64));
    reg_expect(12'h020, 12, " (GAP0 after rx reset)");
    settle($sformatf("rx reset at phase %0d", phases[k]));
  end

  rx_reset_after_end();

  reg_expect(12'h004, 8'hFF, " (CONTROL)");
  reg_expect(12'h008, 20, " (FILTER_OFFSET)");
  check_rule_enabled();
  wait_until($realtime + COPY_NS);
  begin
    tap_wire_item item = make_frame(0, 80);
    item.idle_after[30] = 12;
    send(0, item);
    item = make_frame(0, 80);
    item.idle_after[30] = 13;
    send(0, item);
  end
  settle("rx reset");
endtask

// rx_rst_n from 0 to 400 ns after the last byte of frames that end in the same cycle on every
// stream, so that several wait for their filter decisions when the reset comes. Each of these
// frames is delivered whole or dropped and counted once, and the frames after the reset are whole.
task rx_reset_after_end();
  int offset = history.settings_now().offset;
  set_rule(1, 64'h0000_0000_0000_0042, 64'h0000_0000_0000_00FF, 1);
  set_rule(2, 64'h0000_0000_0000_0000, 64'h0000_0000_0000_0000, random.chance(50));
  check_rule_enabled();
  for (int k = 0; k < 40; k++) begin
    int reference = k % 4;
    real delay = 10.0 * real'(k) + 10.0 * real'(random.below(100)) / 100.0;
    tap_frame cut[STREAMS];
    int delivered = 0;
    for (int s = 0; s < STREAMS; s++) begin
      tap_wire_item item = make_frame(s, (s < 4) ? 631 : 64);
      if (random.chance(50)) plant_window(item, offset, 64'h42, 64'hFF);
      send(s, item);
    end
    while (wire_item[reference] == null) @(posedge rx_clk);
    while (wire_item[reference] != null) @(posedge rx_clk);
    @(posedge rx_clk);
    for (int s = 0; s < STREAMS; s++) cut[s] = history.frames[s][$];
    wait_until($realtime + delay);
    reset_pin(1, RESET_NS);
    for (int s = 0; s < STREAMS; s++) send(s, make_frame(s, (s < 4) ? random.range(64, 200) : 64));
    settle($sformatf("rx reset %0.1f ns after the last byte", delay));
    for (int s = 0; s < STREAMS; s++) if (cut[s].outcome == OUT_DELIVERED) delivered++;
    note($sformatf("rx reset %0.1f ns after the last byte of stream %0d: %0d of 8 frames delivered", delay,
                   reference, delivered));
  end
  set_rule(2, 64'h0, 64'h0, 0);
  check_rule_enabled();
endtask

// core_rst_n alone: traffic, held drain, and every cycle of an AXI access
task check_reset_values(string where);
  for (int a = 0; a < 12'h360; a += 4) begin
    bit [31:0] reset_value, mask;
    access_e access = reg_access(a, reset_value, mask);
    if (access == REG_RW || access == REG_RO) reg_expect(a, reset_value, {" (reset value ", where, ")"});
    else if (access == REG_WO) reg_expect(a, 0, {" (write-only, ", where, ")"});
  end
endtask

task test_core_reset();
  watchdog_ns = 600000.0;
  set_enables(8'hFF);
  random_rules(3);
  wait_settings();

  // mid-traffic, with the drain held and mid-record
  for (int round = 0; round < 3; round++) begin
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    for (int s = 0; s < STREAMS; s++) fill_stream(s, 3000, 64, (s < 4) ? 400 : 100);
    wait_until($realtime + 6000.0 + 3000.0 * real'(random.below(100)) / 100.0);
    if (round == 0) begin
      ready_mode = READY_LOW;
      wait_until($realtime + 2000.0);
    end else begin
      while (record_open == null) @(posedge core_clk);
    end
    reset_pin(0, RESET_NS);
    ready_mode = READY_ALWAYS;
    wait_wire_idle();
    wait_until($realtime + COPY_NS);
    if (round == 0) check_reset_values("after core reset");
    reg_write(12'h020, 5);
    set_enables(8'hFF);
    wait_settings();
    begin
      tap_wire_item item = make_frame(0, 70);
      item.idle_after[20] = 5;
      send(0, item);
      item = make_frame(0, 70);
      item.idle_after[20] = 6;
      send(0, item);
      send(4, make_frame(4, 64));
    end
    wait_wire_idle();
    reg_write(12'h020, 8);
  end
  settle("core reset traffic");

  // every core cycle of a write, then of a read
  for (int k = 0; k < 26; k++) core_reset_across_access(k, 1, 0);
  for (int k = 0; k < 26; k++) core_reset_across_access(k, 0, 1);
  for (int k = 6; k < 40; k += 3) core_reset_across_access(k, 1, 1);
  set_enables(8'hFF);
  wait_settings();
  for (int s = 0; s < STREAMS; s++) send(s, make_frame(s, 64));
  settle("core reset");
endtask

task core_reset_across_access(int k, bit do_write, bit do_read);
  bit [1:0] write_response, read_response;
  bit [31:0] read_data, control, offset;
  real release_time;
  real accept_limit = 16.0 * 2.0 * period_ns + 1.0;
  longint read_edge_before = axi_read_edge;
  longint write_edge_before = axi_write_edge;
  reg_write(12'h008, 32'h155);
  reg_write(12'h004, 32'h00);
  axi_cycles(1);
  fork
    axi_raw(do_write, 12'h004, 32'h5A, 4'hF, do_read, 12'h008, write_response, read_response, read_data);
    begin
      core_cycles(k);
      #(period_ns * 0.3);
      reset_pin(0, RESET_NS);
    end
  join
  release_time = history.core_release[history.core_release.size() - 1];

  // A transaction accepted before the reset is answered SLVERR, unless its response was already
  // valid on the port when the reset came. One accepted after the reset lands normally.
  if (do_write) begin
    note($sformatf("core reset phase %0d: write accepted %0.1f ns from the reset, answered %02b%s", k,
                   axi_write_time - core_reset_fall, write_response,
                   bvalid_at_core_reset ? ", bvalid high at the reset" : ""));
    if (axi_write_edge == write_edge_before) begin
      fail($sformatf("phase %0d: write never accepted", k));
    end else if (axi_write_time < core_reset_fall) begin
      bit answered = axi_write_response_time < core_reset_fall || bvalid_at_core_reset;
      if (answered && write_response !== 2'b00)
        fail($sformatf("phase %0d: write whose response was valid before the reset answered %02b, expected OKAY", k,
                       write_response));
      if (!answered && write_response !== 2'b10)
        fail($sformatf("phase %0d: write accepted at %0.3f ns, before the core reset at %0.3f ns, with no response valid then, answered %02b at %0.3f ns, expected SLVERR",
                       k, axi_write_time, core_reset_fall, write_response, axi_write_response_time));
    end else begin
      if (write_response !== 2'b00)
        fail($sformatf("phase %0d: write accepted after the reset answered %02b", k, write_response));
      if (axi_write_time > release_time + accept_limit)
        fail($sformatf("phase %0d: write accepted %0.1f ns after the reset ended", k, axi_write_time - release_time));
      apply_write(12'h004, 32'h5A, 4'hF);
    end
  end

  if (do_read) begin
    note($sformatf("core reset phase %0d: read accepted %0.1f ns from the reset, answered %02b with %08h%s", k,
                   axi_read_time - core_reset_fall, read_response, read_data,
                   rvalid_at_core_reset ? ", rvalid high at the reset" : ""));
    if (axi_read_edge == read_edge_before) begin
      fail($sformatf("phase %0d: read never accepted", k));
    end else if (axi_read_time < core_reset_fall) begin
      bit answered = axi_read_response_time < core_reset_fall || rvalid_at_core_reset;
      if (answered && (read_response !== 2'b00 || read_data !== 32'h155))
        fail($sformatf("phase %0d: read whose response was valid before the reset answered %02b with %08h, expected OKAY with 155",
                       k, read_response, read_data));
      if (!answered && (read_response !== 2'b10 || read_data !== 0))
        fail($sformatf("phase %0d: read accepted at %0.3f ns, before the core reset at %0.3f ns, with no response valid then, answered %02b with %08h at %0.3f ns, expected SLVERR with 0",
                       k, axi_read_time, core_reset_fall, read_response, read_data, axi_read_response_time));
    end else begin
      if (read_response !== 2'b00 || read_data !== 32'd12)
        fail($sformatf("phase %0d: read after the reset answered %02b with %08h", k, read_response, read_data));
      if (axi_read_time > release_time + accept_limit)
        fail($sformatf("phase %0d: read accepted %0.1f ns after the reset ended", k, axi_read_time - release_time));
    end
  end

  // nothing else written, nothing left over from before the reset
  axi_cycles(4);
  reg_read(12'h004, control);
  reg_read(12'h008, offset);
  if (do_write && axi_write_time > core_reset_fall) begin
    if (control !== 32'h5A) fail($sformatf("phase %0d: CONTROL %02h after a write accepted after the reset", k, control));
  end else if (control !== 0) begin
    fail($sformatf("phase %0d: CONTROL %02h, expected its reset value", k, control));
  end
  if (offset !== 12) fail($sformatf("phase %0d: FILTER_OFFSET %03h, expected its reset value", k, offset));
endtask

// register map, strobes, collisions and the AXI reset
task test_axi();
  bit [31:0] data;
  bit [1:0] write_response, read_response;
  bit [11:0] unmapped[] = '{12'h014, 12'h018, 12'h01C, 12'h040, 12'h0FC, 12'h118, 12'h1FC, 12'h21C, 12'h244,
                            12'h2FC, 12'h360, 12'h3FC, 12'h400, 12'h800, 12'hFFC};
  watchdog_ns = 600000.0;
  wait_settings();
  check_reset_values("after start");
  reg_expect(12'h001, ID_VALUE, " (byte address bits ignored)");
  reg_expect(12'h003, ID_VALUE, " (byte address bits ignored)");

  // unmapped addresses
  foreach (unmapped[i]) begin
    reg_write(unmapped[i], 32'hFFFFFFFF);
    reg_expect(unmapped[i], 0);
  end

  // read-write registers, all lanes and single lanes
  for (int a = 0; a < 12'h360; a += 4) begin
    bit [31:0] reset_value, mask;
    access_e access = reg_access(a, reset_value, mask);
    if (access != REG_RW || a == 12'h200) continue;
    reg_write(a, 32'hFFFFFFFF);
    reg_expect(a, mask);
    reg_write(a, 32'h0);
    reg_expect(a, 0);
    for (int lane = 0; lane < 4; lane++) begin
      bit [31:0] value = random.word32();
      bit [3:0] strobe = random.below(16);
      reg_write(a, value, strobe);
      reg_expect(a, mirror[a]);
    end
  end
  reg_write(12'h200, 32'hFFFFFFFD);
  reg_expect(12'h200, 0, " (TIME_CTRL)");

  // read-only and write-only registers
  for (int a = 0; a < 12'h360; a += 4) begin
    bit [31:0] reset_value, mask, old_value;
    access_e access = reg_access(a, reset_value, mask);
    if (access == REG_RO && a != 12'h00C && a != 12'h204 && a != 12'h208 && a != 12'h20C) begin
      reg_read(a, old_value);
      reg_write(a, ~old_value);
      reg_expect(a, old_value, " (read-only)");
    end
    if (access == REG_WO && a == 12'h010) begin
      reg_write(a, 32'hFFFFFF);
      reg_expect(a, 0, " (write-only)");
    end
  end
  reg_write(12'h100, 32'h11);
  reg_write(12'h108, 32'hFF);
  reg_write(12'h110, 32'h103);
  reg_expect(12'h110, 0, " (RULE_APPLY)");
  check_rule_enabled();

  // restore the receive and time settings
  mirror_reset();
  for (int a = 0; a < 12'h300; a += 4) begin
    bit [31:0] reset_value, mask;
    access_e access = reg_access(a, reset_value, mask);
    if (access == REG_RW && a != 12'h200) reg_write(a, reset_value);
  end
  time_known = 0;

  // responses held until ready
  bready_delay_max = 6;
  for (int i = 0; i < 10; i++) begin
    reg_write(12'h028, i);
    reg_expect(12'h028, i);
  end
  bready_delay_max = 0;

  // a read and a write of one register in the same cycle
  for (int i = 0; i < 12; i++) begin
    bit [11:0] a = (i % 3 == 0) ? 12'h214 : (i % 3 == 1) ? 12'h02C : 12'h104;
    bit [31:0] value = random.word32();
    bit [31:0] reset_value, mask;
    void'(reg_access(a, reset_value, mask));
    axi_raw(1, a, value, 4'hF, 1, a, write_response, read_response, data);
    if (write_response !== 2'b00 || read_response !== 2'b00) fail("same-cycle access not answered OKAY");
    apply_write(a, value, 4'hF);
    if (axi_read_edge == axi_write_edge && data !== (value & mask))
      fail($sformatf("read in the cycle of a write to %03h returned %08h, expected the new %08h", a, data,
                     value & mask));
    if (axi_read_edge != axi_write_edge)
      note($sformatf("read accepted %0d axi_clk cycles after the write", axi_read_edge - axi_write_edge));
    if (axi_read_time > axi_write_response_time && data !== (value & mask))
      fail($sformatf("read after the write response of %03h returned %08h, expected %08h", a, data, value & mask));
    reg_expect(a, value & mask);
  end

  counter_clear_sweep();
  counter_clear_lanes();
  axi_reset_sweep();
  settle("axi");
endtask

// COUNTER_CLEAR acts only on its strobed lanes
task counter_clear_lanes();
  bit [3:0] strobes[5] = '{4'b1000, 4'b0001, 4'b0100, 4'b1000, 4'b0010};
  set_enables(8'h03);
  wait_settings();
  reg_write(12'h010, 32'hFFFFFF);
  for (int s = 0; s < 2; s++) begin
    send(s, make_frame(s, 64, 0));
    send(s, make_frame(s, 80));
    send(s, make_frame(s, 2041, 0));
    send(s, make_frame(s, 70, 0));
  end
  settle("counters before the lane clears");
  foreach (strobes[i]) begin
    reg_write(12'h010, 32'hFFFFFFFF, strobes[i]);
    check_counters($sformatf("COUNTER_CLEAR with strobe %04b", strobes[i]));
  end
endtask

// clear FRAMES0 at moments around the commit of one frame
task counter_clear_sweep();
  int results[$];
  set_enables(8'h01);
  wait_settings();
  reg_write(12'h010, 32'h010101);
  for (int k = 0; k < 20; k++) begin
    bit [31:0] frames;
    bit [1:0] write_response, read_response;
    send(0, make_frame(0, 16));
    while (!rx_model[0].in_frame) @(posedge rx_clk);
    while (rx_model[0].in_frame) @(posedge rx_clk);
    axi_cycles(2 + k * 2);
    axi_raw(1, 12'h010, 32'h01, 4'hF, 0, 0, write_response, read_response, frames);
    wait_until($realtime + COMMIT_NS);
    reg_read(12'h300, frames);
    if (frames > 1) fail($sformatf("FRAMES0 reads %0d after a clear around one commit", frames));
    results.push_back(frames);
    reg_write(12'h010, 32'h01);
  end
  for (int k = 1; k < results.size(); k++)
    if (results[k] > results[k - 1]) fail("clearing later left the counter higher");
  if (results[0] != 1 || results[results.size() - 1] != 0)
    note($sformatf("clear sweep did not span the commit: %0d to %0d", results[0], results[results.size() - 1]));
endtask

// axi_rst_n alone during a transaction
task axi_reset_sweep();
  bit [31:0] snapshot[bit [11:0]];
  bit [11:0] watched[] = '{12'h004, 12'h008, 12'h020, 12'h024, 12'h034, 12'h100, 12'h10C, 12'h210, 12'h214,
                           12'h228, 12'h300, 12'h320, 12'h114};
  for (int k = 0; k < 8; k++) begin
    bit [1:0] write_response, read_response;
    bit [31:0] data;
    int responses = write_responses + read_responses;
    foreach (watched[i]) begin
      reg_read(watched[i], data);
      snapshot[watched[i]] = data;
    end
    fork
      axi_raw(1, 12'h034, 32'h40 + k, 4'hF, 1, 12'h000, write_response, read_response, data);
      begin
        axi_cycles(k / 2);
        #(period_ns * (0.5 + real'(k % 2)));
        reset_pin(2, RESET_NS);
      end
    join
    if (!axi_aborted) note($sformatf("axi reset phase %0d came after the access completed", k));
    axi_cycles(20);
    if (s_axi_bvalid || s_axi_rvalid) fail("response after axi_rst_n for a cut transaction");
    foreach (watched[i]) begin
      reg_read(watched[i], data);
      if (watched[i] == 12'h034) begin
        if (data !== snapshot[watched[i]] && data !== 32'h40 + k)
          fail($sformatf("GAP5 reads %08h after a write cut by axi_rst_n", data));
        mirror[12'h034] = data;
      end else if (data !== snapshot[watched[i]]) begin
        fail($sformatf("register %03h changed from %08h to %08h across axi_rst_n", watched[i],
                       snapshot[watched[i]], data));
      end
    end
    reg_write(12'h034, 16);
  end
endtask

// local time, loads, capture and the servo
task check_servo_registers(string where);
  reg_expect(12'h22C, servo_error, {" (SERVO_ERROR ", where, ")"});
  reg_expect(12'h230, servo_integral, {" (SERVO_INTEGRAL ", where, ")"});
  reg_expect(12'h234, pps_ns_model, {" (PPS_NS ", where, ")"});
  reg_expect(12'h238, pps_sec_model, {" (PPS_SEC_LO ", where, ")"});
  reg_expect(12'h23C, incr_in_use[39:32], {" (INCR_EFF_NS ", where, ")"});
  reg_expect(12'h240, incr_in_use[31:0], {" (INCR_EFF_FRAC ", where, ")"});
endtask

task stamp_frames();
  send(0, make_frame(0, 64));
  send(1, make_frame(1, 100));
  send(4, make_frame(4, 64));
  send(2, make_frame(2, 64));
endtask

// event on the edge where local nanoseconds first reach ns
task pps_event_at_ns(longint unsigned ns);
  longint n = n_core + 12;
  longint unsigned sec, sub;
  for (int i = 0; i < 2000000; i++) begin
    time_model.at(n, sec, sub);
    if ((sub >> 32) >= ns && (sub >> 32) < ns + 1000) break;
    n++;
  end
  pps_pulse_at_edge(n);
  if (pps_event_edge != n) fail($sformatf("1PPS event on edge %0d, placed for %0d", pps_event_edge, n));
  axi_cycles(4);
endtask

task test_time();
  longint found, first_edge, second_edge;
  longint unsigned sec1, ns1, sec2, ns2;
  bit [31:0] data;
  watchdog_ns = 600000.0;
  set_enables(8'hFF);
  wait_settings();

  // The first event stores the time counted from the third core edge after core_rst_n rose,
  // with no write latency in the way.
  pps_pulse_at_edge(n_core + 24);
  axi_cycles(4);
  check_servo_registers("first event after reset");

  // counting from reset
  stamp_frames();
  capture_check("after reset", found);
  wait_wire_idle();
  capture_check("later", found);

  // load now near the end of a second whose count carries into bit 32
  load_now(48'h0000_FFFF_FFFF, 30'd999_990_000);
  stamp_frames();
  capture_check("after load now", found);
  wait_until($realtime + 10000.0);
  stamp_frames();
  capture_check("after the carry", found);
  reg_expect(12'h20C, 1, " (TIME_SEC_HI after the carry)");
  wait_wire_idle();

  // small change of the increment with the servo off
  reg_write(12'h224, 32'hB21642C8 + 32'h00800000);
  reg_expect(12'h240, 32'hB21642C8 + 32'h00800000, " (INCR_EFF_FRAC)");
  stamp_frames();
  capture_check("new fraction", found);
  wait_wire_idle();

  // whole increment of 10 ns from two captures
  reg_write(12'h220, 10);
  reg_write(12'h224, 0);
  time_known = 0;
  reg_expect(12'h23C, 10, " (INCR_EFF_NS)");
  reg_write(12'h200, 1);
  first_edge = axi_write_edge;
  read_capture(sec1, ns1);
  axi_cycles(37);
  reg_write(12'h200, 1);
  second_edge = axi_write_edge;
  read_capture(sec2, ns2);
  if (sec2 != sec1 || ns2 - ns1 != 20 * (second_edge - first_edge))
    fail($sformatf("two captures %0d cycles apart differ by %0d ns, expected %0d", 2 * (second_edge - first_edge),
                   ns2 - ns1, 20 * (second_edge - first_edge)));
  reg_write(12'h220, 8);
  reg_write(12'h224, 32'hB21642C8);

  // load at 1PPS, SET_NS changed while armed
  reg_write(12'h214, 32'h12345678);
  reg_write(12'h218, 32'h9ABC);
  reg_write(12'h210, 30'd400_000_000);
  reg_write(12'h200, 2);
  reg_expect(12'h200, 2, " (TIME_CTRL armed)");
  reg_write(12'h210, 30'd500_000_000);
  reg_read(12'h234, data);
  pps_pulse_now();
  axi_cycles(4);
  reg_expect(12'h200, 0, " (TIME_CTRL after the load)");
  reg_expect(12'h234, data, " (PPS_NS after a loading event)");
  stamp_frames();
  capture_check("after load at 1PPS", found);
  wait_wire_idle();

  // events without the servo
  for (int i = 0; i < 2; i++) begin
    pps_pulse_now();
    check_servo_registers("servo off");
  end

  // writing 0 to bit 1 leaves the load armed
  set_load(48'h5555, 30'd123_000_000);
  reg_write(12'h200, 2);
  reg_write(12'h200, 0);
  reg_expect(12'h200, 2, " (TIME_CTRL armed after writing 0)");
  reg_write(12'h200, 1);
  reg_expect(12'h200, 2, " (TIME_CTRL armed after a capture)");
  pps_pulse_now();
  axi_cycles(4);
  reg_expect(12'h200, 0, " (TIME_CTRL after the load)");
  capture_check("after a load that stayed armed", found);

  // TIME_CTRL without lane 0 strobed does nothing
  read_capture(sec1, ns1);
  set_load(48'h7777, 30'd0);
  reg_write(12'h200, 32'h7, 4'b1110);
  reg_expect(12'h200, 0, " (TIME_CTRL written without lane 0)");
  read_capture(sec2, ns2);
  if (sec2 != sec1 || ns2 != ns1)
    fail($sformatf("TIME_CTRL written without lane 0 changed the capture from %0d.%09d to %0d.%09d", sec1, ns1,
                   sec2, ns2));
  capture_check("after TIME_CTRL without lane 0", found);
  pps_pulse_now();
  check_servo_registers("no load armed without lane 0");

  load_now_against_pps();

  // servo on with known phase errors
  reg_write(12'h228, 32'h121);
  load_now(48'h10, 30'd999_999_000);
  pps_event_at_ns(126);
  check_servo_registers("small positive error");
  stamp_frames();
  load_now(48'h11, 30'd999_990_000);
  pps_event_at_ns(999_999_800);
  check_servo_registers("small negative error");
  wait_wire_idle();
  stamp_frames();
  capture_check("servo running", found);
  for (int i = 0; i < 5; i++) begin
    load_now(48'h12 + i, 30'd489_999_000);
    pps_event_at_ns(490_000_000);
    check_servo_registers("large error");
  end
  load_now(48'h20, 30'd499_999_000);
  pps_event_at_ns(500_000_026);
  check_servo_registers("error of half a second");
  stamp_frames();
  wait_wire_idle();

  // increment written while the servo runs takes effect at the next event
  reg_write(12'h228, 32'h030);
  reg_write(12'h228, 32'h031);
  load_now(48'h30, 30'd999_999_000);
  pps_event_at_ns(60);
  check_servo_registers("after integral reset");
  reg_write(12'h224, 32'hB0000000);
  check_servo_registers("increment written");
  load_now(48'h31, 30'd999_999_000);
  pps_event_at_ns(40);
  check_servo_registers("increment taken at the event");
  reg_write(12'h228, 32'h030);
  axi_cycles(4);
  reg_expect(12'h230, 0, " (SERVO_INTEGRAL with the servo off)");
  reg_expect(12'h240, 32'hB0000000, " (INCR_EFF_FRAC with the servo off)");
  reg_write(12'h224, 32'hB21642C8);
  stamp_frames();
  capture_check("servo off", found);
  settle("time");
endtask

// Load now with a 1PPS event placed on the edge where the load lands, and one edge to either
// side. The first load gives the delay from the request to the load.
task load_now_against_pps();
  int shifts[8] = '{0, 0, -1, 1, 0, -2, 2, 0};
  longint delay;
  longint found;
  int hits = 0;
  set_load(48'h40, 30'd700_000_000);
  axi_cycles(2);
  delay = n_core;
  load_commit(48'h40, 30'd700_000_000);
  delay = last_load_edge - delay;
  foreach (shifts[i]) begin
    longint unsigned sec = 48'h41 + i;
    bit [29:0] ns = 30'd700_000_000;
    longint start_edge;
    set_load(sec, ns);
    axi_cycles(2);
    start_edge = n_core;
    fork
      pps_pulse_at_edge(start_edge + delay + shifts[i]);
      load_commit(sec, ns);
    join
    note($sformatf("1PPS event %0d core cycles after a load now", pps_event_edge - last_load_edge));
    if (pps_event_edge == last_load_edge) hits++;
    else if (shifts[i] == 0) delay = last_load_edge - start_edge;
    axi_cycles(4);
    reg_expect(12'h200, 0, " (TIME_CTRL after a load now against 1PPS)");
    check_servo_registers($sformatf("load now %0d cycles from an event", pps_event_edge - last_load_edge));
    capture_check("after a load now against 1PPS", found);
  end
  if (hits == 0) fail("bench: no load now landed on the edge of a 1PPS event");
endtask

// All three resets, alone and together, at phases around frame starts and settings copies, then
// the directed sweep through the cycles of three crossings
task test_resets();
  watchdog_ns = 3000000.0;
  set_enables(8'hFF);
  random_rules(4);
  wait_settings();
  ready_mode = READY_RANDOM;
  ready_percent = 75;
  for (int k = 0; k < 18; k++) begin
    int which = k % 6;
    int s = random.below(STREAMS);
    for (int t = 0; t < STREAMS; t++) begin
      send(t, make_idle(random.range(1, 20)));
      for (int i = 0; i < 3; i++) send(t, make_frame(t, (t < 4) ? random.range(64, 300) : 64));
    end
    wait_frame_start(s);
    rx_cycles(k % 11);
    #(RX_PERIOD_NS * real'(random.below(100)) / 100.0);
    if (k % 4 == 3) reg_write(12'h024, 8);
    case (which)
      0: reset_pin(0, RESET_NS);
      1: reset_pin(1, RESET_NS);
      2: reset_pin(2, RESET_NS);
      3: reset_group(1, 1, 1, RESET_NS);
      4: reset_group(1, 1, 0, RESET_NS, 3.0 + real'(random.below(40)));
      default: reset_group(0, 1, 1, RESET_NS, real'(random.below(40)));
    endcase
    if (which == 0 || which == 3 || which == 4) begin
      axi_cycles(2);
      set_enables(8'hFF);
      random_rules(2);
    end
    wait_wire_idle();
  end
  reset_sweep();
  set_enables(8'hFF);
  wait_settings();
  ready_mode = READY_ALWAYS;
  for (int s = 0; s < STREAMS; s++) fill_stream(s, 4000, 64, (s < 4) ? 500 : 100);
  settle("resets");
endtask
