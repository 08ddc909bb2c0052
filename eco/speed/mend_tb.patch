--- a/tb/harrisite_tap_tb.sv
+++ b/tb/harrisite_tap_tb.sv
@@ -389,6 +389,17 @@
   int records_cut = 0;
   longint words_moved = 0;
 
+  // Drain port and AXI readies in a core reset
+  // Both take the reset through a synchronizer, so what the first three clock edges after core_rst_n falls drive
+  // may still be live, and what the fourth drives must show the reset. Edges count from the fall.
+  localparam int CORE_RESET_EDGES = 4;
+  longint core_fall_edge = 0;
+  longint core_fall_axi_edge = 0;
+
+  // Until then the words on the port are checked as ever, a record is cut where drain_valid falls, and the
+  // scoreboard keeps the frames whose records may still be on their way out.
+  bit port_draining = 0;
+
   always @(posedge core_clk) begin
     if (judge) drain_monitor();
     case (ready_mode)
@@ -398,17 +409,36 @@
     endcase
   end
 
+  task automatic cut_record();
+    if (record_open != null) begin
+      records_cut++;
+      board.take_cut(record_open);
+      record_open = null;
+    end
+    word_waiting = 0;
+  endtask
+
   task automatic drain_monitor();
     if ($isunknown(drain_valid) || (drain_valid && $isunknown({drain_first, drain_last, drain_data})))
       fail("drain port output is unknown");
     if (!core_rst_n) begin
-      if (drain_valid !== 1'b0) fail("drain_valid high during core reset");
-      if (record_open != null) begin
-        records_cut++;
-        record_open = null;
+      // edge after the fall that drove the values seen now, 0 for the last edge before it
+      longint driven_at = n_core - 1 - core_fall_edge;
+      if (port_draining && driven_at >= CORE_RESET_EDGES) begin
+        cut_record();
+        port_draining = 0;
+        board.core_reset();
+      end
+      if (!port_draining) begin
+        if (drain_valid !== 1'b0)
+          fail($sformatf("drain_valid high during core reset, driven by core_clk edge %0d after core_rst_n fell",
+                         driven_at));
+        return;
+      end
+      if (drain_valid !== 1'b1) begin
+        if (word_waiting) cut_record();
+        return;
       end
-      word_waiting = 0;
-      return;
     end
     if (word_waiting) begin
       if (drain_valid !== 1'b1) fail("drain_valid fell before its word was taken");
@@ -594,9 +624,10 @@
       r_waiting = 0;
       return;
     end
-    held_by_reset = !core_rst_n;
+    held_by_reset = !core_rst_n && n_axi - 1 - core_fall_axi_edge >= CORE_RESET_EDGES;
     if (held_by_reset && (s_axi_awready || s_axi_wready || s_axi_arready))
-      fail($sformatf("AXI ready high during core_rst_n, %0.3f ns after it fell", $realtime - core_reset_fall));
+      fail($sformatf("AXI ready high during core_rst_n, %0.3f ns after it fell, driven by axi_clk edge %0d after it",
+                     $realtime - core_reset_fall, n_axi - 1 - core_fall_axi_edge));
     if (s_axi_awready !== s_axi_wready) fail("awready and wready differ");
     if (s_axi_awready && !(s_axi_awvalid && s_axi_wvalid)) fail("awready high without both write valids");
     if (b_waiting) begin
@@ -1181,8 +1212,10 @@
           rvalid_at_core_reset = s_axi_rvalid;
           core_rst_n = 0;
           core_reset_fall = $realtime;
+          core_fall_edge = n_core;
+          core_fall_axi_edge = n_axi;
           history.reset_asserted(1, $realtime);
-          board.core_reset();
+          port_draining = 1;
           mirror_reset();
         end
         1: begin
--- a/tb/harrisite_tap_tests.svh
+++ b/tb/harrisite_tap_tests.svh
@@ -945,7 +945,8 @@
   release_time = history.core_release[history.core_release.size() - 1];
 
   // A transaction accepted before the reset is answered SLVERR, unless its response was already
-  // valid on the port when the reset came. One accepted after the reset lands normally.
+  // valid on the port when the reset came, and so is one that the readies still take after the
+  // fall. Neither changes a register. One accepted after the reset lands normally.
   if (do_write) begin
     note($sformatf("core reset phase %0d: write accepted %0.1f ns from the reset, answered %02b%s", k,
                    axi_write_time - core_reset_fall, write_response,
@@ -960,6 +961,10 @@
       if (!answered && write_response !== 2'b10)
         fail($sformatf("phase %0d: write accepted at %0.3f ns, before the core reset at %0.3f ns, with no response valid then, answered %02b at %0.3f ns, expected SLVERR",
                        k, axi_write_time, core_reset_fall, write_response, axi_write_response_time));
+    end else if (axi_write_time < release_time) begin
+      if (write_response !== 2'b10)
+        fail($sformatf("phase %0d: write accepted at %0.3f ns, after the core reset fell at %0.3f ns, answered %02b, expected SLVERR",
+                       k, axi_write_time, core_reset_fall, write_response));
     end else begin
       if (write_response !== 2'b00)
         fail($sformatf("phase %0d: write accepted after the reset answered %02b", k, write_response));
@@ -983,6 +988,10 @@
       if (!answered && (read_response !== 2'b10 || read_data !== 0))
         fail($sformatf("phase %0d: read accepted at %0.3f ns, before the core reset at %0.3f ns, with no response valid then, answered %02b with %08h at %0.3f ns, expected SLVERR with 0",
                        k, axi_read_time, core_reset_fall, read_response, read_data, axi_read_response_time));
+    end else if (axi_read_time < release_time) begin
+      if (read_response !== 2'b10 || read_data !== 0)
+        fail($sformatf("phase %0d: read accepted at %0.3f ns, after the core reset fell at %0.3f ns, answered %02b with %08h, expected SLVERR with 0",
+                       k, axi_read_time, core_reset_fall, read_response, read_data));
     end else begin
       if (read_response !== 2'b00 || read_data !== 32'd12)
         fail($sformatf("phase %0d: read after the reset answered %02b with %08h", k, read_response, read_data));
@@ -995,7 +1004,7 @@
   axi_cycles(4);
   reg_read(12'h004, control);
   reg_read(12'h008, offset);
-  if (do_write && axi_write_time > core_reset_fall) begin
+  if (do_write && axi_write_time > release_time) begin
     if (control !== 32'h5A) fail($sformatf("phase %0d: CONTROL %02h after a write accepted after the reset", k, control));
   end else if (control !== 0) begin
     fail($sformatf("phase %0d: CONTROL %02h, expected its reset value", k, control));
--- a/tb/harrisite_tap_sweep.svh
+++ b/tb/harrisite_tap_sweep.svh
@@ -355,6 +355,12 @@
       fail($sformatf("%s: write answered %02b during rx_rst_n", sweep_where, sweep_response[0]));
     return 1;
   end
+  if (has_core && !has_axi && sweep_accept_time[0] < release_time) begin
+    if (!sweep_answered[0] || sweep_response[0] !== 2'b10)
+      fail($sformatf("%s: write accepted at %0.3f ns, after the core reset fell at %0.3f ns, answered %02b, expected SLVERR",
+                     sweep_where, sweep_accept_time[0], fall, sweep_response[0]));
+    return 0;
+  end
   if ((has_core || has_axi) && sweep_accept_time[0] < release_time)
     fail($sformatf("%s: write accepted at %0.3f ns, while the reset from %0.3f to %0.3f ns was low", sweep_where,
                    sweep_accept_time[0], fall, release_time));
@@ -393,6 +399,12 @@
     end
     return;
   end
+  if (has_core && !has_axi && sweep_accept_time[1] < release_time) begin
+    if (sweep_response[1] !== 2'b10 || sweep_read_data !== 0)
+      fail($sformatf("%s: read accepted at %0.3f ns, after the core reset fell at %0.3f ns, answered %02b with %08h, expected SLVERR with 0",
+                     sweep_where, sweep_accept_time[1], fall, sweep_response[1], sweep_read_data));
+    return;
+  end
   if ((has_core || has_axi) && sweep_accept_time[1] < release_time)
     fail($sformatf("%s: read accepted at %0.3f ns, while the reset from %0.3f to %0.3f ns was low", sweep_where,
                    sweep_accept_time[1], fall, release_time));
@@ -560,7 +572,7 @@
           sweep_judge_read(variant, fall, release_time, has_core ? rvalid_at_core_reset : 0, new_value,
                            mirror[address]);
       end
-      if (transfer == SWEEP_FIFO || variant == 1 || (sweep_accepted[0] && sweep_accept_time[0] < fall))
+      if (transfer == SWEEP_FIFO || variant == 1 || (sweep_accepted[0] && sweep_accept_time[0] < release_time))
         sweep_probe(variant, fall, release_time, address, unsure, old_value, new_value);
     end
   join
--- a/tb/tap_scoreboard_pkg.sv
+++ b/tb/tap_scoreboard_pkg.sv
@@ -146,6 +146,63 @@
       deliver(queue[stream].pop_front(), record, 1);
     endfunction
 
+    function bit starts_with(byte unsigned whole[$], byte unsigned start[$]);
+      if (start.size() > whole.size()) return 0;
+      foreach (start[i]) if (whole[i] != start[i]) return 0;
+      return 1;
+    endfunction
+
+    // A record that a core reset cut. Every word that left the port must belong to the start of a frame of its
+    // stream, with the header that a whole record of that frame would carry.
+    function void take_cut(tap_record record);
+      bit [63:0] w0 = record.words.size() > 0 ? record.words[0] : 64'h0;
+      bit [63:0] w1;
+      int stream, length, moved;
+      byte unsigned bytes[$];
+      tap_frame frame;
+      if (w0[31:30] != 0) fail($sformatf("record cut by a core reset has nonzero reserved bits: %016h", w0));
+      if (record.words.size() < 2) return;
+      w1 = record.words[1];
+      stream = w1[26:24];
+      length = w1[47:32];
+      if (w1[31:27] != 0 || w1[23:20] != 0 || w1[15:3] != 0)
+        fail($sformatf("record cut by a core reset has nonzero reserved bits: %016h %016h", w0, w1));
+      moved = 8 * (record.words.size() - 2);
+      for (int i = 0; i < moved; i++) begin
+        bit [7:0] value = record.words[2 + i / 8][8 * (i % 8) +: 8];
+        if (i < length) bytes.push_back(value);
+        else if (value != 0)
+          fail($sformatf("record of stream %0d cut by a core reset: padding byte %0d is %02h", stream, i, value));
+      end
+      for (int k = 0; k < queue[stream].size() && frame == null; k++) begin
+        tap_frame candidate = queue[stream][k];
+        if (!candidate.ended) break;
+        if (candidate.bytes.size() == length && starts_with(candidate.bytes, bytes)) frame = candidate;
+      end
+      if (frame == null) begin
+        fail($sformatf("record of stream %0d (length %0d) cut by a core reset after %0d words matches no frame on the pins",
+                       stream, length, record.words.size()));
+        return;
+      end
+      history.classify(frame);
+      if (!frame.allow[OUT_DELIVERED]) begin
+        fail($sformatf("%s was on the port when a core reset cut it, allowed outcomes:%s", frame.describe(),
+                       reasons(frame)));
+        return;
+      end
+      if (w1[2] != frame.truncated || w1[1] != frame.rx_error || w1[0] != frame.fcs_error)
+        fail($sformatf("%s, cut by a core reset: flags truncated/rx error/FCS error %0d%0d%0d, expected %0d%0d%0d",
+                       frame.describe(), w1[2], w1[1], w1[0], frame.truncated, frame.rx_error, frame.fcs_error));
+      if (!frame.rules_allowed[w1[19:16]])
+        fail($sformatf("%s, cut by a core reset: filter rule %0d, allowed set %016b", frame.describe(), w1[19:16],
+                       frame.rules_allowed));
+      if (frame.stamp_known && !time_pending) begin
+        frame.sec_dut = {w1[63:48], w0[63:32]};
+        frame.ns_dut = w0[29:0];
+        check_stamp(frame);
+      end
+    endfunction
+
     function string head_bytes(byte unsigned bytes[$]);
       string text = "";
       for (int i = 0; i < bytes.size() && i < 8; i++) text = {text, $sformatf("%02h", bytes[i])};
