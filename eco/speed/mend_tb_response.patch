--- a/tb/harrisite_tap_sweep.svh
+++ b/tb/harrisite_tap_sweep.svh
@@ -334,6 +334,10 @@
     fail($sformatf("%s: write never accepted", sweep_where));
     return 0;
   end
+  if (has_core && !has_axi && sweep_answered[0] && reset_response_edge(0) > 0) begin
+    reset_write_response(sweep_where, sweep_response[0]);
+    return 0;
+  end
   if (sweep_accept_time[0] < fall) begin
     if (has_axi) begin
       if (answered_before && sweep_response[0] !== 2'b00)
@@ -385,6 +389,11 @@
   if (sweep_accept_edge[1] != sweep_accept_edge[0])
     note($sformatf("%s: read accepted %0d core cycles after the write", sweep_where,
                    sweep_accept_edge[1] - sweep_accept_edge[0]));
+  // The register bank takes the write of the transfer first, so an OKAY read returns the new value.
+  if (has_core && !has_axi && sweep_answered[1] && reset_response_edge(1) > 0) begin
+    reset_read_response(sweep_where, sweep_response[1], sweep_read_data, {written});
+    return;
+  end
   if (sweep_accept_time[1] < fall) begin
     if (answered_before || (!has_axi && has_core && answer_valid_at_reset) || (!has_axi && !has_core)) begin
       if (sweep_response[1] !== 2'b00 || sweep_read_data !== written)
--- a/tb/harrisite_tap_tb.sv
+++ b/tb/harrisite_tap_tb.sv
@@ -606,6 +606,73 @@
   bit bvalid_at_core_reset = 0;
   bit rvalid_at_core_reset = 0;
 
+  // Responses in a core reset
+  // A response counts from the axi_clk edge that loaded it, where s_axi_bvalid or s_axi_rvalid rose. One loaded at
+  // edges 1 to 3 after core_rst_n fell may still carry what the register bank answered before the reset, so it is
+  // OKAY with the register's whole value or SLVERR with zero. One loaded from the fourth edge on while the reset
+  // lasts must be SLVERR with zero. As for the readies, edge 3 is let pass because the bench can't tell whether the
+  // first synchronizer stage caught the fall at edge 1.
+  longint write_load_edge = 0;
+  longint read_load_edge = 0;
+  bit write_load_in_reset = 0;
+  bit read_load_in_reset = 0;
+  int responses_early = 0;
+  int responses_early_okay = 0;
+  int responses_late = 0;
+
+  always @(posedge s_axi_bvalid) begin
+    write_load_edge = n_axi;
+    write_load_in_reset = !core_rst_n;
+  end
+
+  always @(posedge s_axi_rvalid) begin
+    read_load_edge = n_axi;
+    read_load_in_reset = !core_rst_n;
+  end
+
+  // edge after the last fall of core_rst_n that loaded the last response of a channel (0 write, 1 read), or 0 when
+  // core_rst_n was high at that edge
+  function automatic longint reset_response_edge(int channel);
+    if (!(channel ? read_load_in_reset : write_load_in_reset)) return 0;
+    return (channel ? read_load_edge : write_load_edge) - core_fall_axi_edge;
+  endfunction
+
+  function automatic void reset_response(string where, int channel, bit slverr, bit whole, string answer,
+                                         string okay_data);
+    string names[2] = '{"write", "read"};
+    string zero = channel ? " with 0" : "";
+    longint after = reset_response_edge(channel);
+    if (after >= CORE_RESET_EDGES) begin
+      responses_late++;
+      if (!slverr)
+        fail($sformatf("%s: %s loaded at axi_clk edge %0d after core_rst_n fell answered %s, expected SLVERR%s from edge %0d on",
+                       where, names[channel], after, answer, zero, CORE_RESET_EDGES));
+      return;
+    end
+    responses_early++;
+    if (whole) responses_early_okay++;
+    if (!slverr && !whole)
+      fail($sformatf("%s: %s loaded at axi_clk edge %0d after core_rst_n fell answered %s, expected SLVERR%s or OKAY%s",
+                     where, names[channel], after, answer, zero, okay_data));
+  endfunction
+
+  // Callers check first that the response was loaded in the reset. whole lists what an OKAY read may return, the
+  // register's value before the reset.
+  function automatic void reset_write_response(string where, bit [1:0] response);
+    reset_response(where, 0, response === 2'b10, response === 2'b00, $sformatf("%02b", response), "");
+  endfunction
+
+  function automatic void reset_read_response(string where, bit [1:0] response, bit [31:0] data, bit [31:0] whole[$]);
+    bit okay = 0;
+    string values = "";
+    foreach (whole[i]) begin
+      if (response === 2'b00 && data === whole[i]) okay = 1;
+      values = {values, (i == 0) ? " with " : " or ", $sformatf("%08h", whole[i])};
+    end
+    reset_response(where, 1, response === 2'b10 && data === 0, okay, $sformatf("%02b with %08h", response, data),
+                   values);
+  endfunction
+
   always @(posedge axi_clk) begin
     if (judge) axi_monitor();
   end
@@ -801,7 +868,10 @@
   function automatic void finish_write(tap_axi_request request);
     bit [31:0] reset_value, mask;
     access_e access = reg_access(request.address, reset_value, mask);
-    if (request.aborted || !core_rst_n) return;
+    if (request.aborted) return;
+    if (access != REG_NONE && reset_response_edge(0) > 0)
+      reset_write_response($sformatf("write to %03h", request.address), request.write_response);
+    if (!core_rst_n || reset_response_edge(0) > 0) return;
     if (access == REG_NONE) begin
       if (request.write_response !== 2'b10)
         fail($sformatf("write to unmapped %03h answered %02b", request.address, request.write_response));
@@ -820,6 +890,11 @@
       if (request.read_response !== 2'b10)
         fail($sformatf("read of unmapped %03h answered %02b", request.address, request.read_response));
       if (request.result !== 0) fail($sformatf("read of unmapped %03h returned %08h", request.address, request.result));
+    end else if (reset_response_edge(1) > 0) begin
+      // An unchecked read is left to its caller.
+      reset_read_response($sformatf("read of %03h", request.address), request.read_response, request.result,
+                          {request.check ? request.expected : request.result});
+      return;
     end else if (request.read_response !== 2'b00) begin
       fail($sformatf("read of %03h answered %02b", request.address, request.read_response));
     end
--- a/tb/harrisite_tap_tests.svh
+++ b/tb/harrisite_tap_tests.svh
@@ -918,6 +918,10 @@
   for (int k = 0; k < 26; k++) core_reset_across_access(k, 1, 0);
   for (int k = 0; k < 26; k++) core_reset_across_access(k, 0, 1);
   for (int k = 6; k < 40; k += 3) core_reset_across_access(k, 1, 1);
+  note($sformatf("core reset: %0d responses loaded at axi_clk edges 1 to %0d after the fall, %0d of them OKAY, and %0d later in the reset",
+                 responses_early, CORE_RESET_EDGES - 1, responses_early_okay, responses_late));
+  if (responses_late == 0) fail($sformatf("bench: core reset: no response was loaded from axi_clk edge %0d after the fall on",
+                                          CORE_RESET_EDGES));
   set_enables(8'hFF);
   wait_settings();
   for (int s = 0; s < STREAMS; s++) send(s, make_frame(s, 64));
@@ -944,15 +948,17 @@
   join
   release_time = history.core_release[history.core_release.size() - 1];
 
-  // A transaction accepted before the reset is answered SLVERR, unless its response was already
-  // valid on the port when the reset came, and so is one that the readies still take after the
-  // fall. Neither changes a register. One accepted after the reset lands normally.
+  // A response loaded in the reset follows the response rule, and one already valid on the port
+  // when the reset came stays OKAY. Neither leaves a register changed after the release. A
+  // transaction accepted after the reset lands normally.
   if (do_write) begin
-    note($sformatf("core reset phase %0d: write accepted %0.1f ns from the reset, answered %02b%s", k,
-                   axi_write_time - core_reset_fall, write_response,
+    note($sformatf("core reset phase %0d: write accepted %0.1f ns from the reset, answered %02b at axi_clk edge %0d from it%s",
+                   k, axi_write_time - core_reset_fall, write_response, write_load_edge - core_fall_axi_edge,
                    bvalid_at_core_reset ? ", bvalid high at the reset" : ""));
     if (axi_write_edge == write_edge_before) begin
       fail($sformatf("phase %0d: write never accepted", k));
+    end else if (reset_response_edge(0) > 0) begin
+      reset_write_response($sformatf("phase %0d", k), write_response);
     end else if (axi_write_time < core_reset_fall) begin
       bit answered = axi_write_response_time < core_reset_fall || bvalid_at_core_reset;
       if (answered && write_response !== 2'b00)
@@ -975,11 +981,13 @@
   end
 
   if (do_read) begin
-    note($sformatf("core reset phase %0d: read accepted %0.1f ns from the reset, answered %02b with %08h%s", k,
-                   axi_read_time - core_reset_fall, read_response, read_data,
+    note($sformatf("core reset phase %0d: read accepted %0.1f ns from the reset, answered %02b with %08h at axi_clk edge %0d from it%s",
+                   k, axi_read_time - core_reset_fall, read_response, read_data, read_load_edge - core_fall_axi_edge,
                    rvalid_at_core_reset ? ", rvalid high at the reset" : ""));
     if (axi_read_edge == read_edge_before) begin
       fail($sformatf("phase %0d: read never accepted", k));
+    end else if (reset_response_edge(1) > 0) begin
+      reset_read_response($sformatf("phase %0d", k), read_response, read_data, {32'h155});
     end else if (axi_read_time < core_reset_fall) begin
       bit answered = axi_read_response_time < core_reset_fall || rvalid_at_core_reset;
       if (answered && (read_response !== 2'b00 || read_data !== 32'h155))
