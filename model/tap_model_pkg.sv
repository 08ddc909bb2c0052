// Reference model of the tap logger for the testbench scoreboard
`timescale 1ns / 1ps
package tap_model_pkg;

  localparam int STREAMS = 8;
  localparam int RULES = 4;
  localparam int RING_WORDS = 512;
  localparam int MAX_FRAME = 2040;
  localparam int START_SPACING = 32;
  localparam longint unsigned NS_PER_SEC = 64'd1_000_000_000;
  localparam longint unsigned SUB_PER_SEC = 64'd1_000_000_000 << 32;
  localparam longint unsigned INCR_RESET = {8'd8, 32'hB21642C8};
  localparam bit [31:0] ID_VALUE = 32'h48540001;

  // bounds of the block
  localparam real COMMIT_NS = 1200.0;
  localparam real COPY_NS = 1000.0;
  localparam real CUT_START_NS = 48.0;
  localparam real STAMP_TOL_NS = 9.0;
  localparam real STEP_BACK_NS = 165000.0;

  // The drain may hold up to PREFETCH_WORDS words of a record that the ring still counts as
  // used, so the bench only calls a drop certain beyond that margin.
  localparam int PREFETCH_WORDS = 8;

  typedef enum int {OUT_DELIVERED = 0, OUT_DROPPED = 1, OUT_CUT = 2, OUT_IGNORED = 3, OUT_LOST = 4} outcome_e;

  typedef enum int {REG_RW, REG_RO, REG_WO, REG_NONE} access_e;

  // xorshift64*, so both simulators draw the same stimulus
  class tap_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E3779B97F4A7C15;
      if (state == 0) state = 1;
      repeat (8) void'(next());
    endfunction

    function longint unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545F4914F6CDD1D;
    endfunction

    function int unsigned below(int unsigned n);
      longint unsigned value;
      if (n == 0) return 0;
      value = next() >> 32;
      return int'(value % n);
    endfunction

    function int range(int low, int high);
      return low + int'(below(high - low + 1));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function bit [31:0] word32();
      return next() >> 32;
    endfunction
  endclass

  // CRC-32 of IEEE 802.3, reflected
  function automatic bit [31:0] crc_update(bit [31:0] crc, bit [7:0] data);
    crc = crc ^ {24'b0, data};
    for (int i = 0; i < 8; i++) crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
    return crc;
  endfunction

  function automatic bit fcs_good(byte unsigned bytes[$]);
    bit [31:0] crc = 32'hFFFFFFFF;
    foreach (bytes[i]) crc = crc_update(crc, bytes[i]);
    return crc == 32'hDEBB20E3;
  endfunction

  function automatic void append_fcs(ref byte unsigned bytes[$]);
    bit [31:0] crc = 32'hFFFFFFFF;
    foreach (bytes[i]) crc = crc_update(crc, bytes[i]);
    crc = ~crc;
    for (int i = 0; i < 4; i++) bytes.push_back(crc[8*i +: 8]);
  endfunction

  function automatic int record_words(int length);
    return 2 + (length + 7) / 8;
  endfunction

  // register map
  function automatic access_e reg_access(bit [11:0] address, output bit [31:0] reset_value,
                                         output bit [31:0] mask);
    bit [11:0] a = {address[11:2], 2'b00};
    reset_value = 0;
    mask = 0;
    if (a == 12'h000) begin reset_value = ID_VALUE; return REG_RO; end
    if (a == 12'h004) begin mask = 32'hFF; return REG_RW; end
    if (a == 12'h008) begin reset_value = 12; mask = 32'h7FF; return REG_RW; end
    if (a == 12'h00C) return REG_RO;
    if (a == 12'h010) return REG_WO;
    if (a >= 12'h020 && a <= 12'h03C) begin
      reset_value = (a < 12'h030) ? 8 : 16;
      mask = 32'hFF;
      return REG_RW;
    end
    if (a >= 12'h100 && a <= 12'h10C) begin mask = 32'hFFFFFFFF; return REG_RW; end
    if (a == 12'h110) return REG_WO;
    if (a == 12'h114) return REG_RO;
    if (a == 12'h200) begin mask = 32'h2; return REG_RW; end
    if (a >= 12'h204 && a <= 12'h20C) return REG_RO;
    if (a == 12'h210) begin mask = 32'h3FFFFFFF; return REG_RW; end
    if (a == 12'h214) begin mask = 32'hFFFFFFFF; return REG_RW; end
    if (a == 12'h218) begin mask = 32'hFFFF; return REG_RW; end
    if (a == 12'h220) begin reset_value = 8; mask = 32'hFF; return REG_RW; end
    if (a == 12'h224) begin reset_value = 32'hB21642C8; mask = 32'hFFFFFFFF; return REG_RW; end
    if (a == 12'h228) begin mask = 32'hFF1; return REG_RW; end
    if (a >= 12'h22C && a <= 12'h238) return REG_RO;
    if (a == 12'h23C) begin reset_value = 8; return REG_RO; end
    if (a == 12'h240) begin reset_value = 32'hB21642C8; return REG_RO; end
    if (a >= 12'h300 && a <= 12'h35C) return REG_RO;
    return REG_NONE;
  endfunction

  // receive settings as written
  class tap_settings;
    real time_ns;
    bit [7:0] enable;
    bit [10:0] offset;
    bit [7:0] gap[STREAMS];

    function new(real time_ns);
      this.time_ns = time_ns;
      enable = 0;
      offset = 12;
      for (int s = 0; s < STREAMS; s++) gap[s] = (s < 4) ? 8 : 16;
    endfunction

    function tap_settings copy(real time_ns);
      tap_settings other = new(time_ns);
      other.enable = enable;
      other.offset = offset;
      other.gap = gap;
      return other;
    endfunction
  endclass

  // rule table as applied
  class tap_rules;
    real time_ns;
    bit [63:0] value[RULES];
    bit [63:0] mask[RULES];
    bit enabled[RULES];

    function new(real time_ns);
      this.time_ns = time_ns;
      foreach (value[n]) begin
        value[n] = 0;
        mask[n] = 0;
        enabled[n] = 0;
      end
    endfunction

    function tap_rules copy(real time_ns);
      tap_rules other = new(time_ns);
      other.value = value;
      other.mask = mask;
      other.enabled = enabled;
      return other;
    endfunction

    function int decide(byte unsigned bytes[$], int offset);
      bit [63:0] window = 0;
      if (bytes.size() < offset + 8) return 15;
      for (int i = 0; i < 8; i++) window[8*i +: 8] = bytes[offset + i];
      for (int n = 0; n < RULES; n++)
        if (enabled[n] && ((window ^ value[n]) & mask[n]) == 0) return n;
      return 15;
    endfunction
  endclass

  // Local time as a list of segments, each giving the value after core edge n0 and the
  // increment added at every later edge. sub holds nanoseconds and fraction as ns * 2^32 + frac.
  class tap_time_segment;
    longint n0;
    longint unsigned sec0;
    longint unsigned sub0;
    longint unsigned incr;
    bit load;
  endclass

  class tap_time_model;
    tap_time_segment segments[$];

    function new();
      add(0, 0, 0, 0, 1);
    endfunction

    function void add(longint n0, longint unsigned sec, longint unsigned sub, longint unsigned incr, bit load);
      tap_time_segment segment = new();
      while (segments.size() > 1 && segments[$].n0 >= n0) void'(segments.pop_back());
      segment.n0 = n0;
      segment.sec0 = sec;
      segment.sub0 = sub;
      segment.incr = incr;
      segment.load = load;
      segments.push_back(segment);
    endfunction

    function int find(longint n);
      for (int i = segments.size() - 1; i >= 0; i--)
        if (segments[i].n0 <= n) return i;
      return 0;
    endfunction

    function void at(longint n, output longint unsigned sec, output longint unsigned sub);
      tap_time_segment segment = segments[find(n)];
      longint unsigned steps = (n > segment.n0) ? longint'(n - segment.n0) : 0;
      longint unsigned total = segment.sub0 + steps * segment.incr;
      sec = (segment.sec0 + total / SUB_PER_SEC) & 48'hFFFF_FFFF_FFFF;
      sub = total % SUB_PER_SEC;
    endfunction

    function int epoch(longint n);
      for (int i = find(n); i >= 0; i--)
        if (segments[i].load) return i;
      return 0;
    endfunction

    function longint unsigned incr_at(longint n);
      return segments[find(n)].incr;
    endfunction

    // move the start of the last segment, which must be a change of increment, to edge n
    function void move_last(longint n);
      tap_time_segment last = segments[$];
      longint unsigned sec, sub;
      void'(segments.pop_back());
      at(n, sec, sub);
      last.n0 = n;
      last.sec0 = sec;
      last.sub0 = sub;
      segments.push_back(last);
    endfunction

    function bit last_is_change();
      return segments.size() > 1 && !segments[$].load;
    endfunction

    function longint last_start();
      return segments[$].n0;
    endfunction

    // retime the increment from edge n on, keeping the value continuous
    function void change_incr(longint n, longint unsigned incr);
      longint unsigned sec, sub;
      at(n, sec, sub);
      add(n, sec, sub, incr, 0);
    endfunction
  endclass

  function automatic real sub_to_ns(longint unsigned sub);
    return real'(sub >> 32) + real'(sub & 64'hFFFF_FFFF) / 4294967296.0;
  endfunction

  // difference in ns between a header stamp and the model, seconds first
  function automatic real stamp_difference(longint unsigned sec_dut, longint unsigned ns_dut,
                                           longint unsigned sec_model, longint unsigned sub_model);
    longint seconds = longint'(sec_dut) - longint'(sec_model);
    if (seconds > 2 || seconds < -2) return 1.0e12;
    return real'(seconds) * 1.0e9 + real'(ns_dut) - sub_to_ns(sub_model);
  endfunction

  // one frame as seen on the pins, and its fate
  class tap_frame;
    int stream;
    int serial;
    byte unsigned bytes[$];
    bit truncated;
    bit rx_error;
    bit fcs_error;
    bit ended;
    longint n_sample;
    real t_start;
    real t_last_byte;
    real t_end;
    int gap;
    bit resolved;
    outcome_e outcome;
    bit allow[5];
    bit [15:0] rules_allowed;
    // from the drain port
    real t_appear;
    real t_first;
    real t_last;
    longint unsigned sec_dut;
    longint unsigned ns_dut;
    int rule_dut;
    bit stamp_known;

    function int length();
      return bytes.size();
    endfunction

    function int words();
      return record_words(bytes.size());
    endfunction

    // The commit bound counts from the frame's end, which is GAP + 1 cycles after the last byte or
    // the start that cut the frame. A frame still open has no bound yet.
    function real commit_deadline();
      return ended ? t_end + COMMIT_NS : 1.0e18;
    endfunction

    function string describe();
      return $sformatf("stream %0d frame %0d (%0d bytes, start %0.3f ns, end %0.3f ns)", stream, serial,
                       bytes.size(), t_start, t_end);
    endfunction
  endclass

  // per-stream framing from the sampled pins
  class tap_rx_model;
    int stream;
    bit in_frame;
    int idle;
    tap_frame current;
    int serial;
    longint cycle;
    longint last_start = -1;
    longint last_start_byte = -1;
    int unclear_starts;

    function new(int stream);
      this.stream = stream;
    endfunction

    // A start counts only START_SPACING cycles after the last start taken. The bench keeps its
    // stimulus clear of the case where counting from the last start byte instead would differ.
    function bit start_taken();
      bit taken = last_start < 0 || cycle - last_start >= START_SPACING;
      bit taken_by_byte = last_start_byte < 0 || cycle - last_start_byte >= START_SPACING;
      if (taken != taken_by_byte) unclear_starts++;
      last_start_byte = cycle;
      if (taken) last_start = cycle;
      return taken;
    endfunction

    // returns the frame closed in this cycle, and the one opened in opened
    function tap_frame step(bit valid, bit start, bit error, byte unsigned data, longint n_core,
                            real t, int gap, output tap_frame opened);
      tap_frame closed = null;
      bit take = 0;
      opened = null;
      cycle++;
      if (valid && start) take = start_taken();
      if (take) begin
        if (in_frame) begin
          current.truncated = 1;
          closed = current;
          close(t);
        end
        current = new();
        current.stream = stream;
        current.serial = serial++;
        current.n_sample = n_core;
        current.t_start = t;
        current.t_last_byte = t;
        current.gap = gap;
        current.bytes.push_back(data);
        current.rx_error = error;
        in_frame = 1;
        idle = 0;
        opened = current;
      end else if (valid) begin
        if (in_frame) begin
          current.bytes.push_back(data);
          current.t_last_byte = t;
          if (error) current.rx_error = 1;
          idle = 0;
        end
      end else if (in_frame) begin
        idle++;
        if (idle > current.gap) begin
          closed = current;
          close(t);
        end
      end
      return closed;
    endfunction

    function void close(real t);
      current.t_end = t;
      current.fcs_error = current.bytes.size() < 4 || !fcs_good(current.bytes);
      current.ended = 1;
      in_frame = 0;
    endfunction

    // a reset leaves no start to count from
    function void forget_starts();
      last_start = -1;
      last_start_byte = -1;
    endfunction
  endclass

  // register writes and resets as they happened, and the outcomes they allow for a frame
  class tap_history;
    tap_settings settings[$];
    tap_rules rules[$];
    tap_frame frames[STREAMS][$];
    real rx_assert[$];
    real rx_release[$];
    real core_assert[$];
    real core_release[$];

    function new();
      tap_settings first_settings = new(-1.0e9);
      tap_rules first_rules = new(-1.0e9);
      settings.push_back(first_settings);
      rules.push_back(first_rules);
    endfunction

    function tap_settings settings_now();
      return settings[$];
    endfunction

    function tap_rules rules_now();
      return rules[$];
    endfunction

    function void add_settings(tap_settings version);
      settings.push_back(version);
    endfunction

    function void add_rules(tap_rules version);
      rules.push_back(version);
    endfunction

    function void add_frame(tap_frame frame);
      frames[frame.stream].push_back(frame);
    endfunction

    function void reset_asserted(bit core, real t);
      if (core) begin
        tap_settings cleared_settings = new(t);
        tap_rules cleared_rules = new(t);
        core_assert.push_back(t);
        core_release.push_back(1.0e18);
        settings.push_back(cleared_settings);
        rules.push_back(cleared_rules);
      end else begin
        rx_assert.push_back(t);
        rx_release.push_back(1.0e18);
      end
    endfunction

    function void reset_released(bit core, real t);
      if (core) core_release[core_release.size() - 1] = t;
      else rx_release[rx_release.size() - 1] = t;
    endfunction

    function bit any_core_reset_after(real t);
      foreach (core_assert[i]) if (core_assert[i] > t) return 1;
      return 0;
    endfunction

    // A stream loads a copy only between frames, so the copy written at t waits for the frame
    // in progress at t, and for any frame that a start opened at its end. The bench allows
    // COPY_NS from the moment the stream is free.
    function real load_deadline(int stream, real t);
      real free_at = t;
      int low = 0;
      int high = frames[stream].size() - 1;
      while (low < high) begin
        int middle = (low + high + 1) / 2;
        if (frames[stream][middle].t_start <= t) low = middle;
        else high = middle - 1;
      end
      for (int k = low; k < frames[stream].size(); k++) begin
        tap_frame frame = frames[stream][k];
        if (frame.t_start > free_at) break;
        if (!frame.ended) return 1.0e18;
        if (frame.t_end > free_at) free_at = frame.t_end;
      end
      return free_at + COPY_NS;
    endfunction

    // settings that the stream may hold for a frame starting at t: every version written by
    // then, except those that a later version is sure to have replaced
    function void settings_for(int stream, real t, ref tap_settings list[$]);
      int oldest = 0;
      list.delete();
      for (int i = settings.size() - 1; i > 0; i--)
        if (settings[i].time_ns <= t && load_deadline(stream, settings[i].time_ns) <= t) begin
          oldest = i;
          break;
        end
      for (int i = oldest; i < settings.size(); i++)
        if (settings[i].time_ns <= t) list.push_back(settings[i]);
    endfunction

    function void rules_between(real t0, real t1, ref tap_rules list[$]);
      list.delete();
      for (int i = 0; i < rules.size(); i++) begin
        real ends = (i + 1 < rules.size()) ? rules[i + 1].time_ns : 1.0e18;
        if (rules[i].time_ns <= t1 && ends > t0) list.push_back(rules[i]);
      end
    endfunction

    function int gap_at(int stream, real t);
      for (int i = settings.size() - 1; i >= 0; i--)
        if (settings[i].time_ns <= t) return settings[i].gap[stream];
      return settings[0].gap[stream];
    endfunction

    // outcomes from the resets and settings; the ring is judged by the scoreboard
    function void classify(tap_frame frame);
      tap_settings candidates[$];
      tap_rules rule_versions[$];
      bit can_accept = 1;
      bit can_ignore = 0;
      bit deliver = 1;
      bit drop = 0;
      bit cut = 0;
      bit lost = 0;
      bit any_enabled = 0;
      bit any_disabled = 0;
      real t = frame.t_start;

      foreach (rx_assert[i]) begin
        if (t >= rx_assert[i] && t <= rx_release[i]) can_accept = 0;
        else if (t > rx_release[i] && t <= rx_release[i] + COPY_NS) can_ignore = 1;
      end
      foreach (core_assert[i]) begin
        if (t >= core_assert[i] && t <= core_release[i]) can_accept = 0;
        else if (t > core_release[i] && t <= core_release[i] + COPY_NS) can_ignore = 1;
      end

      settings_for(frame.stream, t, candidates);
      foreach (candidates[i]) begin
        if (candidates[i].enable[frame.stream]) any_enabled = 1;
        else any_disabled = 1;
      end
      if (!any_enabled) can_accept = 0;
      if (any_disabled) can_ignore = 1;

      foreach (frame.allow[k]) frame.allow[k] = 0;
      frame.rules_allowed = 0;
      if (!can_accept) begin
        frame.allow[OUT_IGNORED] = 1;
        return;
      end

      if (frame.bytes.size() > MAX_FRAME) begin
        deliver = 0;
        drop = 1;
      end
      // An rx reset drops a frame still in progress on the pins, and one whose start has not
      // crossed may go uncounted. After the end, until the commit bound, either outcome is free.
      foreach (rx_assert[i]) begin
        real a = rx_assert[i];
        if (a > t && a < frame.t_end) begin
          deliver = 0;
          drop = 0;
          cut = 1;
          if (a < t + CUT_START_NS) can_ignore = 1;
        end else if (a >= frame.t_end && a <= frame.commit_deadline()) begin
          cut = 1;
          if (frame.bytes.size() <= MAX_FRAME) drop = 1;
        end
      end
      foreach (core_assert[i]) begin
        if (core_assert[i] > t) lost = 1;
        if (core_assert[i] > t && core_assert[i] < frame.t_end) deliver = 0;
      end

      frame.allow[OUT_DELIVERED] = deliver;
      frame.allow[OUT_DROPPED] = drop;
      frame.allow[OUT_CUT] = cut;
      frame.allow[OUT_IGNORED] = can_ignore;
      frame.allow[OUT_LOST] = lost;

      rules_between(t, frame.commit_deadline(), rule_versions);
      foreach (candidates[i])
        if (candidates[i].enable[frame.stream])
          foreach (rule_versions[j])
            frame.rules_allowed[rule_versions[j].decide(frame.bytes, candidates[i].offset)] = 1;
    endfunction
  endclass

  // a record taken from the drain port
  class tap_record;
    bit [63:0] words[$];
    real t_appear;
    real t_first;
    real t_last;
    // the seventh word from the end left the port, or -1e18 for a record of six words or fewer
    real t_six_left = -1.0e18;
    int ready_low_before;
  endclass

endpackage
