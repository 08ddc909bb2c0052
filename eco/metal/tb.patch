--- a/tb/harrisite_tap_tests.svh
+++ b/tb/harrisite_tap_tests.svh
@@ -236,6 +236,7 @@
 
   gap_sweep();
   gap_change_in_frame();
+  damaged_rule_frames("framing");
   settle("framing");
 endtask
 
@@ -560,6 +561,7 @@
   wait_wire_idle();
 
   filter_walk();
+  damaged_rule_frames("filter");
   settle("filter");
 endtask
 
@@ -608,6 +610,75 @@
   note($sformatf("walking bits: %0d frames, %0d of them match their rule", frames, hits));
 endtask
 
+// One flag per frame: 0 FCS error, 1 receive error, 2 truncated by the start of the next frame
+// sent. The window holds the value of a random enabled rule.
+task damaged_frame(int s, int flag, int offset, output tap_wire_item item);
+  tap_rules rules = history.rules_now();
+  int n = random.below(RULES);
+  int length = (s < 4) ? random.range(offset + 24, offset + 120) : random.range(offset + 24, offset + 40);
+  item = make_frame(s, length);
+  plant_window(item, offset, rules.value[n], rules.mask[n]);
+  case (flag)
+    0: item.bytes[length - 1] = item.bytes[length - 1] ^ 8'h5A;
+    1: item.error_at[random.below(length)] = 1;
+    default: item.gap_after = 0;
+  endcase
+  if (rules.decide(item.bytes, offset) == 15)
+    fail($sformatf("bench: a damaged frame of stream %0d matches no rule", s));
+endtask
+
+// Damaged frames of each flag against matching rules, on both header paths. With the drain free
+// and each stream quiet for 4 us between frames, every record goes straight into its head
+// register. With the drain held, a long and a short record of the stream go first, so the
+// damaged records wait in the ring and their headers are read back.
+task damaged_rule_frames(string where);
+  int offset = history.settings_now().offset;
+  tap_wire_item item;
+  wait_wire_idle();
+  wait_until($realtime + COMMIT_NS);
+  wait_drained();
+  random_rules(RULES, 100);
+  check_rule_enabled();
+
+  // straight into the head register
+  for (int s = 0; s < STREAMS; s++) begin
+    for (int k = 0; k < 3; k++) begin
+      int flag = (k + s) % 3;
+      damaged_frame(s, flag, offset, item);
+      if (flag != 2) item.gap_after = 500;
+      send(s, item);
+      if (flag == 2) begin
+        item = make_frame(s, 64);
+        item.gap_after = 500;
+        send(s, item);
+      end
+    end
+  end
+  wait_wire_idle();
+
+  // read back from the ring
+  ready_mode = READY_LOW;
+  core_cycles(4);
+  for (int s = 0; s < STREAMS; s += 3) begin
+    send(s, make_frame(s, (s < 4) ? 400 : 100));
+    send(s, make_frame(s, 64));
+    for (int k = 0; k < 3; k++) begin
+      int flag = (k + s) % 3;
+      damaged_frame(s, flag, offset, item);
+      send(s, item);
+      if (flag == 2) send(s, make_frame(s, 64));
+    end
+  end
+  wait_wire_idle();
+  wait_until($realtime + COMMIT_NS);
+  ready_mode = READY_ALWAYS;
+  settle({where, " damaged frames"});
+  note($sformatf("damaged frames with a matching rule, FCS error, receive error, truncated: %0d %0d %0d straight into the head register, %0d %0d %0d read back from the ring",
+                 board.bypass_seen[0], board.bypass_seen[1], board.bypass_seen[2], board.read_back_seen[0],
+                 board.read_back_seen[1], board.read_back_seen[2]));
+  board.check_header_paths(where);
+endtask
+
 // a long 100BASE-T1 frame with short frames around it, ties and held drains
 task test_order();
   tap_frame long_frame;
@@ -941,6 +1012,7 @@
   watchdog_ns = 600000.0;
   wait_settings();
   check_reset_values("after start");
+  reg_expect(12'h000, ID_VALUE, " (ID)");
   reg_expect(12'h001, ID_VALUE, " (byte address bits ignored)");
   reg_expect(12'h003, ID_VALUE, " (byte address bits ignored)");
 
--- a/tb/tap_scoreboard_pkg.sv
+++ b/tb/tap_scoreboard_pkg.sv
@@ -55,6 +55,16 @@
     int checked_commits;
     real worst_commit_ns;
 
+    // Damaged frames with a matching rule, by flag (FCS error, receive error, truncated) and header
+    // path. A frame counts only where the port shows which path it took.
+    int bypass_seen[3];
+    int read_back_seen[3];
+
+    // last record of each stream
+    bit last_sent[STREAMS];
+    real last_appear[STREAMS];
+    real last_choice[STREAMS];
+
     function new(tap_history history, tap_time_model time_model, real core_period_ns);
       this.history = history;
       this.time_model = time_model;
@@ -256,7 +266,9 @@
       bit [63:0] w0 = record.words[0];
       bit [63:0] w1 = record.words[1];
       bit ok = content_ok;
+      real choice_from = (port_records.size() > 0) ? port_records[$].t_six_left : -1.0e18;
       full_classify(frame);
+      count_header_path(frame, record, choice_from);
       if (frame.allow[OUT_DELIVERED]) offered++;
       frame.resolved = 1;
       frame.outcome = OUT_DELIVERED;
@@ -286,8 +298,12 @@
         ok = 0;
       end
       if (!frame.rules_allowed[frame.rule_dut]) begin
-        fail($sformatf("%s: filter rule %0d, allowed set %016b", frame.describe(), frame.rule_dut,
-                       frame.rules_allowed));
+        if (frame.damaged())
+          fail($sformatf("%s: filter rule %0d on a damaged frame (truncated/rx error/FCS error %0d%0d%0d), expected 15",
+                         frame.describe(), frame.rule_dut, frame.truncated, frame.rx_error, frame.fcs_error));
+        else
+          fail($sformatf("%s: filter rule %0d, allowed set %016b", frame.describe(), frame.rule_dut,
+                         frame.rules_allowed));
         ok = 0;
       end
       if (ok) intact++;
@@ -296,6 +312,43 @@
       else check_stamp(frame);
     endfunction
 
+    // The path follows from the port. When the stream's last record was on the port before this
+    // frame's last byte, the head register was free at the commit. When that record could not yet
+    // be chosen at this frame's commit bound, since the drain waits until at most six words of the
+    // record before it are left, it still held the head register or the ring, so the header went
+    // to the ring and was read back.
+    function void count_header_path(tap_frame frame, tap_record record, real choice_from);
+      int s = frame.stream;
+      int flag;
+      case ({frame.truncated, frame.rx_error, frame.fcs_error})
+        3'b001: flag = 0;
+        3'b010: flag = 1;
+        3'b100: flag = 2;
+        default: flag = -1;
+      endcase
+      if (flag >= 0 && frame.window_rules != 0 && !frame.window_rules[15]) begin
+        if (!last_sent[s] || last_appear[s] < frame.t_last_byte)
+          bypass_seen[flag]++;
+        else if (last_choice[s] > frame.commit_deadline() + 2.0 * core_period_ns)
+          read_back_seen[flag]++;
+      end
+      last_sent[s] = 1;
+      last_appear[s] = record.t_appear;
+      last_choice[s] = choice_from;
+    endfunction
+
+    function void check_header_paths(string where);
+      string names[3] = '{"FCS error", "receive error", "truncated"};
+      for (int k = 0; k < 3; k++) begin
+        if (bypass_seen[k] == 0)
+          fail($sformatf("bench: %s: no %s frame with a matching rule went straight into its head register", where,
+                         names[k]));
+        if (read_back_seen[k] == 0)
+          fail($sformatf("bench: %s: no %s frame with a matching rule had its header read back from the ring",
+                         where, names[k]));
+      end
+    endfunction
+
     function void check_stamp(tap_frame frame);
       longint unsigned sec, sub;
       real difference;
@@ -323,6 +376,7 @@
       for (int s = 0; s < STREAMS; s++) begin
         while (queue[s].size() > 0 && queue[s][0].ended) absent(queue[s].pop_front());
         kept[s].delete();
+        last_sent[s] = 0;
       end
       check_port();
       port.delete();
