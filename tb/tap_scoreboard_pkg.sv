// Record scoreboard and port checks for the tap logger bench
`timescale 1ns / 1ps
package tap_scoreboard_pkg;
  import tap_model_pkg::*;

  // A committed record reaches the port at most READ_BACK_CYCLES after its commit, or after the
  // record before it, when its header has to be read back from the ring. The time a ring takes
  // to load a header into its head registers is not stated, so the bench takes that bound too.
  localparam int READ_BACK_CYCLES = 12;
  localparam int HEAD_LOAD_CYCLES = 12;

  int failures = 0;
  int notes_shown = 0;
  int fail_limit = 40;

  function automatic void fail(string message);
    failures++;
    if (failures <= fail_limit) $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    if (notes_shown < 200) $display("note %0.3f ns: %s", $realtime, message);
    notes_shown++;
  endfunction

  class tap_scoreboard;
    tap_history history;
    tap_time_model time_model;
    real core_period_ns;

    tap_frame queue[STREAMS][$];
    tap_frame kept[STREAMS][$];
    tap_frame port[$];
    tap_record port_records[$];
    tap_frame deferred[$];
    tap_frame resolved[STREAMS][$];
    bit time_pending;

    int frames_min[STREAMS];
    int frames_max[STREAMS];
    int drops_min[STREAMS];
    int drops_max[STREAMS];
    int fcs_min[STREAMS];
    int fcs_max[STREAMS];

    int offered;
    int intact;
    int delivered_total;
    int checked_stamps;
    int checked_order;
    real worst_stamp_ns;
    real stamp_low_ns = 1.0e9;
    real stamp_high_ns = -1.0e9;
    real worst_step_back_ns;
    int checked_commits;
    real worst_commit_ns;

    function new(tap_history history, tap_time_model time_model, real core_period_ns);
      this.history = history;
      this.time_model = time_model;
      this.core_period_ns = core_period_ns;
      clear_counts(24'hFFFFFF);
    endfunction

    function void clear_counts(bit [23:0] mask);
      for (int s = 0; s < STREAMS; s++) begin
        if (mask[s]) begin
          frames_min[s] = 0;
          frames_max[s] = 0;
        end
        if (mask[8 + s]) begin
          drops_min[s] = 0;
          drops_max[s] = 0;
        end
        if (mask[16 + s]) begin
          fcs_min[s] = 0;
          fcs_max[s] = 0;
        end
      end
    endfunction

    function void frame_opened(tap_frame frame);
      queue[frame.stream].push_back(frame);
      history.add_frame(frame);
    endfunction

    // unmatched frames of the stream before a record of it, then the record
    function void take_record(tap_record record);
      bit [63:0] w0 = record.words[0];
      bit [63:0] w1 = record.words[1];
      int stream = w1[26:24];
      int length = w1[47:32];
      byte unsigned bytes[$];
      int match = -1;

      if (w0[31:30] != 0 || w1[31:27] != 0 || w1[23:20] != 0 || w1[15:3] != 0)
        fail($sformatf("record header has nonzero reserved bits: %016h %016h", w0, w1));
      if (length == 0 || length > MAX_FRAME)
        fail($sformatf("record header length %0d out of range", length));
      if (record.words.size() != record_words(length))
        fail($sformatf("record of stream %0d has %0d words, header length %0d needs %0d", stream,
                       record.words.size(), length, record_words(length)));
      for (int i = 0; i < 8 * (record.words.size() - 2); i++) begin
        bit [7:0] value = record.words[2 + i / 8][8 * (i % 8) +: 8];
        if (i < length) bytes.push_back(value);
        else if (value != 0) fail($sformatf("record of stream %0d: padding byte %0d is %02h", stream, i, value));
      end

      for (int k = 0; k < queue[stream].size(); k++) begin
        tap_frame frame = queue[stream][k];
        if (!frame.ended) break;
        if (frame.bytes.size() == bytes.size() && frame.bytes == bytes) begin
          match = k;
          break;
        end
      end

      if (match < 0) begin
        if (queue[stream].size() > 0 && queue[stream][0].ended) begin
          tap_frame frame = queue[stream][0];
          history.classify(frame);
          if (frame.allow[OUT_DELIVERED]) begin
            fail($sformatf("record of stream %0d (length %0d) differs from %s%s%s", stream, length,
                           frame.describe(), first_difference(frame.bytes, bytes), find_elsewhere(bytes)));
            void'(queue[stream].pop_front());
            deliver(frame, record, 0);
            return;
          end
        end
        fail($sformatf("record of stream %0d (length %0d, first bytes %s) matches no frame on the pins", stream,
                       length, head_bytes(bytes)));
        return;
      end

      for (int k = 0; k < match; k++) absent(queue[stream].pop_front());
      deliver(queue[stream].pop_front(), record, 1);
    endfunction

    function string head_bytes(byte unsigned bytes[$]);
      string text = "";
      for (int i = 0; i < bytes.size() && i < 8; i++) text = {text, $sformatf("%02h", bytes[i])};
      return text;
    endfunction

    // the data of a record that belongs to no frame of its stream, looked for among the others
    function string find_elsewhere(byte unsigned bytes[$]);
      for (int s = 0; s < STREAMS; s++) begin
        for (int k = 0; k < queue[s].size(); k++)
          if (queue[s][k].bytes.size() >= 8 && bytes.size() >= 8 && queue[s][k].bytes[0:7] == bytes[0:7])
            return $sformatf(" (its first bytes are those of %s)", queue[s][k].describe());
        for (int k = 0; k < resolved[s].size(); k++)
          if (resolved[s][k].bytes.size() >= 8 && bytes.size() >= 8 && resolved[s][k].bytes[0:7] == bytes[0:7])
            return $sformatf(" (its first bytes are those of %s)", resolved[s][k].describe());
      end
      return "";
    endfunction

    function string first_difference(byte unsigned expected[$], byte unsigned actual[$]);
      int count = 0;
      string text = "";
      if (expected.size() != actual.size())
        return $sformatf(": length %0d, expected %0d", actual.size(), expected.size());
      for (int shift = 8; shift < expected.size(); shift += 8) begin
        bit same = 1;
        for (int i = 0; i + shift < expected.size() && i < 32; i++) if (actual[i] != expected[i + shift]) same = 0;
        if (same) return $sformatf(": its data starts at frame byte %0d", shift);
      end
      foreach (expected[i])
        if (expected[i] != actual[i]) begin
          if (count < 4) text = {text, $sformatf(" byte %0d is %02h, expected %02h;", i, actual[i], expected[i])};
          count++;
        end
      return $sformatf(": %0d bytes differ:%s", count, text);
    endfunction

    // free space of the ring: sure to fit, or sure not to
    function void judge_ring(tap_frame frame, output bit sure_fit, output bit sure_drop);
      int occupied_at_start = 0;
      int waiting_at_end = 0;
      for (int i = 0; i < kept[frame.stream].size(); i++) begin
        tap_frame earlier = kept[frame.stream][i];
        if (earlier.t_last >= frame.t_start) occupied_at_start += earlier.words();
        if (earlier.t_first > frame.t_end) waiting_at_end += earlier.words();
      end
      sure_fit = occupied_at_start + frame.words() <= RING_WORDS;
      sure_drop = waiting_at_end - PREFETCH_WORDS + frame.words() > RING_WORDS;
    endfunction

    function void full_classify(tap_frame frame);
      bit sure_fit, sure_drop;
      history.classify(frame);
      if (frame.allow[OUT_DELIVERED]) begin
        judge_ring(frame, sure_fit, sure_drop);
        if (sure_drop) begin
          frame.allow[OUT_DELIVERED] = 0;
          frame.allow[OUT_DROPPED] = 1;
        end else if (!sure_fit) begin
          frame.allow[OUT_DROPPED] = 1;
        end
      end
    endfunction

    function string reasons(tap_frame frame);
      string text = "";
      string names[5] = '{"delivered", "dropped", "cut", "ignored", "lost"};
      foreach (frame.allow[k]) if (frame.allow[k]) text = {text, " ", names[k]};
      return text;
    endfunction

    function void absent(tap_frame frame);
      int drops_low = 1000, drops_high = 0, fcs_low = 1000, fcs_high = 0;
      full_classify(frame);
      if (frame.allow[OUT_DELIVERED]) offered++;
      frame.resolved = 1;
      resolved[frame.stream].push_back(frame);
      if (frame.allow[OUT_DELIVERED] && !frame.allow[OUT_DROPPED] && !frame.allow[OUT_CUT] &&
          !frame.allow[OUT_IGNORED] && !frame.allow[OUT_LOST]) begin
        fail($sformatf("%s never left the drain port", frame.describe()));
        frame.outcome = OUT_LOST;
        drops_low = 0;
        drops_high = 1;
        fcs_low = 0;
        fcs_high = frame.fcs_error;
      end else begin
        if (frame.allow[OUT_DROPPED]) begin
          drops_low = 1;
          drops_high = 1;
          fcs_low = frame.fcs_error;
          fcs_high = frame.fcs_error;
          frame.outcome = OUT_DROPPED;
        end
        if (frame.allow[OUT_CUT]) begin
          drops_low = (drops_low < 1) ? drops_low : 1;
          drops_high = 1;
          fcs_low = 0;
          fcs_high = (fcs_high > 0) ? fcs_high : 0;
          frame.outcome = OUT_CUT;
        end
        if (frame.allow[OUT_IGNORED] || frame.allow[OUT_LOST]) begin
          drops_low = 0;
          fcs_low = 0;
          if (!frame.allow[OUT_DROPPED] && !frame.allow[OUT_CUT]) begin
            drops_high = 0;
            fcs_high = 0;
          end
          frame.outcome = frame.allow[OUT_LOST] ? OUT_LOST : OUT_IGNORED;
        end
      end
      drops_min[frame.stream] += drops_low;
      drops_max[frame.stream] += drops_high;
      fcs_min[frame.stream] += fcs_low;
      fcs_max[frame.stream] += fcs_high;
    endfunction

    function void deliver(tap_frame frame, tap_record record, bit content_ok);
      bit [63:0] w0 = record.words[0];
      bit [63:0] w1 = record.words[1];
      bit ok = content_ok;
      full_classify(frame);
      if (frame.allow[OUT_DELIVERED]) offered++;
      frame.resolved = 1;
      frame.outcome = OUT_DELIVERED;
      resolved[frame.stream].push_back(frame);
      frame.t_appear = record.t_appear;
      frame.t_first = record.t_first;
      frame.t_last = record.t_last;
      frame.sec_dut = {w1[63:48], w0[63:32]};
      frame.ns_dut = w0[29:0];
      frame.rule_dut = w1[19:16];
      delivered_total++;
      port.push_back(frame);
      port_records.push_back(record);
      kept[frame.stream].push_back(frame);
      frames_min[frame.stream]++;
      frames_max[frame.stream]++;
      fcs_min[frame.stream] += frame.fcs_error;
      fcs_max[frame.stream] += frame.fcs_error;

      if (!frame.allow[OUT_DELIVERED]) begin
        fail($sformatf("%s was delivered, allowed outcomes:%s", frame.describe(), reasons(frame)));
        ok = 0;
      end
      if (w1[2] != frame.truncated || w1[1] != frame.rx_error || w1[0] != frame.fcs_error) begin
        fail($sformatf("%s: flags truncated/rx error/FCS error %0d%0d%0d, expected %0d%0d%0d", frame.describe(),
                       w1[2], w1[1], w1[0], frame.truncated, frame.rx_error, frame.fcs_error));
        ok = 0;
      end
      if (!frame.rules_allowed[frame.rule_dut]) begin
        fail($sformatf("%s: filter rule %0d, allowed set %016b", frame.describe(), frame.rule_dut,
                       frame.rules_allowed));
        ok = 0;
      end
      if (ok) intact++;
      if (!frame.stamp_known) return;
      if (time_pending) deferred.push_back(frame);
      else check_stamp(frame);
    endfunction

    function void check_stamp(tap_frame frame);
      longint unsigned sec, sub;
      real difference;
      time_model.at(frame.n_sample, sec, sub);
      difference = stamp_difference(frame.sec_dut, frame.ns_dut, sec, sub);
      checked_stamps++;
      if (difference < stamp_low_ns) stamp_low_ns = difference;
      if (difference > stamp_high_ns) stamp_high_ns = difference;
      if (difference > worst_stamp_ns || -difference > worst_stamp_ns)
        worst_stamp_ns = (difference < 0) ? -difference : difference;
      if (difference > STAMP_TOL_NS || difference < -STAMP_TOL_NS)
        fail($sformatf("%s: timestamp %0d.%09d differs from local time %0d.%09d (+%0.3f) by %0.3f ns",
                       frame.describe(), frame.sec_dut, frame.ns_dut, sec, sub >> 32,
                       real'(sub & 64'hFFFFFFFF) / 4294967296.0, difference));
    endfunction

    function void time_resolved();
      time_pending = 0;
      foreach (deferred[i]) check_stamp(deferred[i]);
      deferred.delete();
    endfunction

    // every frame not yet on the port is gone with the rings
    function void core_reset();
      for (int s = 0; s < STREAMS; s++) begin
        while (queue[s].size() > 0 && queue[s][0].ended) absent(queue[s].pop_front());
        kept[s].delete();
      end
      check_port();
      port.delete();
      port_records.delete();
      clear_counts(24'hFFFFFF);
    endfunction

    function void finish_frames();
      for (int s = 0; s < STREAMS; s++)
        while (queue[s].size() > 0) begin
          tap_frame frame = queue[s].pop_front();
          if (!frame.ended) fail($sformatf("%s still open at the end of the test", frame.describe()));
          else absent(frame);
        end
    endfunction

    function bit key_less(tap_frame a, tap_frame b);
      if (a.sec_dut != b.sec_dut) return a.sec_dut < b.sec_dut;
      if (a.ns_dut != b.ns_dut) return a.ns_dut < b.ns_dut;
      return a.stream < b.stream;
    endfunction

    // Drain order, step back and idle cycles over the records since the last core reset. Commit
    // times are known only by their bound, so a record counts as committed at its deadline.
    function void check_port();
      real earliest_choice = 0.0;
      real suffix_commit[$];
      real stream_commit[$][STREAMS];
      int earliest_index[$];
      real earliest = 1.0e18;
      real by_stream[STREAMS];
      int index = -1;
      foreach (by_stream[s]) by_stream[s] = 1.0e18;
      for (int i = port.size() - 1; i >= 0; i--) begin
        if (port[i].commit_deadline() < earliest) begin
          earliest = port[i].commit_deadline();
          index = i;
        end
        if (port[i].commit_deadline() < by_stream[port[i].stream]) by_stream[port[i].stream] = port[i].commit_deadline();
        suffix_commit.push_front(earliest);
        earliest_index.push_front(index);
        stream_commit.push_front(by_stream);
      end

      for (int i = 0; i < port.size(); i++) begin
        tap_frame x = port[i];
        tap_record rx = port_records[i];
        real latest_choice = rx.t_appear - 7.0 * core_period_ns;
        real idle_from = -1.0e18;
        real due;

        // at most one idle cycle when another ring had its header loaded in time
        if (i > 0) begin
          tap_record rw = port_records[i - 1];
          int idle = int'((rx.t_appear - rw.t_last) / core_period_ns) - 1;
          real loaded_by = rw.t_last - real'(5 + HEAD_LOAD_CYCLES) * core_period_ns;
          bit other_ready = 0;
          idle_from = rw.t_last;
          for (int s = 0; s < STREAMS; s++)
            if (s != port[i - 1].stream && stream_commit[i][s] <= loaded_by) other_ready = 1;
          if (idle > 1 && rx.ready_low_before == 0 && other_ready)
            fail($sformatf("drain idle for %0d cycles after the record ending at %0.3f ns while another ring's record waited",
                           idle, rw.t_last));
        end

        // a record waiting on a free port leaves within the read-back bound
        if (rx.ready_low_before == 0 && x.t_last_byte >= idle_from) begin
          checked_commits++;
          if (rx.t_appear - x.t_last_byte > worst_commit_ns) worst_commit_ns = rx.t_appear - x.t_last_byte;
        end
        due = ((suffix_commit[i] > idle_from) ? suffix_commit[i] : idle_from) + real'(READ_BACK_CYCLES + 1) * core_period_ns;
        if (rx.ready_low_before == 0 && rx.t_appear > due)
          fail($sformatf("drain port free from %0.3f ns to %0.3f ns, though %s was due complete by %0.3f ns",
                         (idle_from > 0.0) ? idle_from : 0.0, rx.t_appear, port[earliest_index[i]].describe(),
                         suffix_commit[i]));

        // Earliest choice. The first record after a reset was chosen by an idle drain, exactly 7
        // cycles before its first word. A later one waits for the seventh word from the end of the
        // record before it to leave, and for 3 cycles after the previous choice.
        if (i == 0) begin
          earliest_choice = latest_choice;
        end else begin
          earliest_choice += 3.0 * core_period_ns;
          if (port_records[i - 1].t_six_left > earliest_choice) earliest_choice = port_records[i - 1].t_six_left;
        end
        if (earliest_choice > latest_choice + 0.5 * core_period_ns)
          fail($sformatf("drain: %s reached the port %0.1f cycles after its choice could first be made, fewer than 7",
                         x.describe(), (rx.t_appear - earliest_choice) / core_period_ns));

        // The choice of this record can come no earlier than earliest_choice, so an older record due
        // complete 2 cycles before that took part in it, and a correct drain sends it first.
        for (int j = i + 1; j < port.size(); j++) begin
          tap_frame y = port[j];
          if (y.commit_deadline() + 2.0 * core_period_ns <= earliest_choice && key_less(y, x)) begin
            fail($sformatf("drain order: %s left before %s, which was due complete by %0.3f ns, before the choice at %0.3f ns at the earliest, and has the older stamp %0d.%09d < %0d.%09d",
                           x.describe(), y.describe(), y.commit_deadline(), earliest_choice, y.sec_dut, y.ns_dut,
                           x.sec_dut, x.ns_dut));
            break;
          end
          checked_order++;
        end
      end

      // step back within one epoch of local time
      begin
        longint unsigned top_sec[int];
        longint unsigned top_ns[int];
        for (int i = 0; i < port.size(); i++) begin
          int epoch = time_model.epoch(port[i].n_sample);
          if (top_sec.exists(epoch)) begin
            longint seconds = longint'(top_sec[epoch]) - longint'(port[i].sec_dut);
            real back = real'(seconds) * 1.0e9 + real'(top_ns[epoch]) - real'(port[i].ns_dut);
            if (back > worst_step_back_ns) worst_step_back_ns = back;
            if (back > STEP_BACK_NS)
              fail($sformatf("timestamps step back by %0.1f ns at %s", back, port[i].describe()));
            if (back < 0) begin
              top_sec[epoch] = port[i].sec_dut;
              top_ns[epoch] = port[i].ns_dut;
            end
          end else begin
            top_sec[epoch] = port[i].sec_dut;
            top_ns[epoch] = port[i].ns_dut;
          end
        end
      end
    endfunction
  endclass

endpackage
