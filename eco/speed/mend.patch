--- a/rtl/tap_axi_slave.sv
+++ b/rtl/tap_axi_slave.sv
@@ -3,7 +3,8 @@
 // Each channel takes one transaction at a time and hands it to the core domain as a toggle on
 // its request line, with address and data held steady in flops until the matching done toggle
 // comes back. The core answers every request, with SLVERR while it is in reset, so an accepted
-// transaction always gets exactly one response unless an axi reset cuts it.
+// transaction always gets exactly one response unless an axi reset cuts it. A core reset reaches
+// the readies only through a synchronizer in axi_clk, so they change at axi_clk edges alone.
 module tap_axi_slave (
   input  logic        axi_clk,
   input  logic        axi_reset_n,
@@ -59,12 +60,11 @@
     .q       (core_running)
   );
 
-  // The readies are cleared at once by either reset, so that no transfer is accepted while the
-  // register bank is in reset. The core reset is the synchronized one, whose release is timed
-  // against axi_clk as a path between related clocks.
-  logic ready_reset_n;
+  // The transaction flags are cleared at once by either reset. The core reset is the synchronized
+  // one, whose release is timed against axi_clk as a path between related clocks.
+  logic intact_reset_n;
 
-  assign ready_reset_n = axi_reset_n & core_reset_n;
+  assign intact_reset_n = axi_reset_n & core_reset_n;
 
   // Done toggles from the core
   logic write_done_seen;
@@ -77,8 +77,9 @@
 
   // Transactions cut by a core reset
   // The flag is set at each accept and cleared at once by a core reset, so that a response that becomes
-  // valid after the reset pin falls reads SLVERR even before core_running has followed it. A reset that
-  // falls inside the capture window of the response edge gives either response, as the events coincide.
+  // valid after the reset pin falls reads SLVERR even before core_running has followed it, and so does a
+  // transfer that the readies still take in the cycles before core_running falls. A reset that falls
+  // inside the capture window of the response edge gives either response, as the events coincide.
   logic write_intact;
   logic read_intact;
 
@@ -99,16 +100,16 @@
   assign write_accept = write_ready & s_axi_awvalid & s_axi_wvalid;
   assign write_complete = write_wait & (bus_write_request == write_done_seen);
 
-  always_ff @(posedge axi_clk or negedge ready_reset_n) begin
-    if (!ready_reset_n) begin
+  always_ff @(posedge axi_clk or negedge axi_reset_n) begin
+    if (!axi_reset_n) begin
       write_ready <= 1'b0;
     end else begin
       write_ready <= write_free & s_axi_awvalid & s_axi_wvalid;
     end
   end
 
-  always_ff @(posedge axi_clk or negedge ready_reset_n) begin
-    if (!ready_reset_n) begin
+  always_ff @(posedge axi_clk or negedge intact_reset_n) begin
+    if (!intact_reset_n) begin
       write_intact <= 1'b0;
     end else if (write_accept) begin
       write_intact <= 1'b1;
@@ -177,16 +178,16 @@
   assign read_accept = read_ready & s_axi_arvalid;
   assign read_complete = read_wait & (bus_read_request == read_done_seen);
 
-  always_ff @(posedge axi_clk or negedge ready_reset_n) begin
-    if (!ready_reset_n) begin
+  always_ff @(posedge axi_clk or negedge axi_reset_n) begin
+    if (!axi_reset_n) begin
       read_ready <= 1'b0;
     end else begin
       read_ready <= read_free & s_axi_arvalid;
     end
   end
 
-  always_ff @(posedge axi_clk or negedge ready_reset_n) begin
-    if (!ready_reset_n) begin
+  always_ff @(posedge axi_clk or negedge intact_reset_n) begin
+    if (!intact_reset_n) begin
       read_intact <= 1'b0;
     end else if (read_accept) begin
       read_intact <= 1'b1;
--- a/rtl/tap_drain.sv
+++ b/rtl/tap_drain.sv
@@ -2,7 +2,8 @@
 // is taken as soon as the record before it has issued its last SRAM read, so that the next record follows without
 // a gap. The chosen writer sends its two header words and then the data words that the drain asks for, through a
 // two-stage OR gather. A credit count keeps every word in flight within the output buffer at the east edge, where
-// drain_ready only steers the port registers and the buffer pointers.
+// drain_ready only steers the port registers and the buffer pointers. The gather, the buffer and the port registers
+// take the core reset through a synchronizer of their own, so the port changes at core_clk edges alone.
 module tap_drain (
   input  logic         core_clk,
   input  logic         core_reset_n,
@@ -163,6 +164,18 @@
     end
   end
 
+  // Port side reset
+  // The writers' words change at once when the core reset falls, so a column stage may take a torn word at the edge
+  // after it. That word needs three edges to reach the port, and the synchronized reset clears the port by then.
+  logic port_running;
+
+  tap_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_port_reset_sync (
+    .clk     (core_clk),
+    .reset_n (1'b1),
+    .d       (core_reset_n),
+    .q       (port_running)
+  );
+
   // Gather, stage 1 within each column of four macros and stage 2 between the columns. A writer drives zeros while
   // it sends nothing, so an OR does.
   logic [1:0]  column_valid;
@@ -174,8 +187,8 @@
   logic        gather_last;
   logic [63:0] gather_data;
 
-  always_ff @(posedge core_clk or negedge core_reset_n) begin
-    if (!core_reset_n) begin
+  always_ff @(posedge core_clk) begin
+    if (!port_running) begin
       column_valid <= '0;
       column_first <= '0;
       column_last  <= '0;
@@ -246,8 +259,8 @@
   assign write_turned  = {buffer_write[DEPTH-2:0], buffer_write[DEPTH-1]};
   assign read_turned   = {buffer_read[DEPTH-2:0], buffer_read[DEPTH-1]};
 
-  always_ff @(posedge core_clk or negedge core_reset_n) begin
-    if (!core_reset_n) begin
+  always_ff @(posedge core_clk) begin
+    if (!port_running) begin
       buffer_write <= DEPTH'(1);
       buffer_read  <= DEPTH'(1);
       buffer_count <= '0;
@@ -267,8 +280,8 @@
     end
   end
 
-  always_ff @(posedge core_clk or negedge core_reset_n) begin
-    if (!core_reset_n) begin
+  always_ff @(posedge core_clk) begin
+    if (!port_running) begin
       drain_valid <= 1'b0;
       drain_first <= 1'b0;
       drain_last  <= 1'b0;
--- a/rtl/tap_ring_writer.sv
+++ b/rtl/tap_ring_writer.sv
@@ -394,18 +394,21 @@
 
   always_ff @(posedge core_clk or negedge core_reset_n) begin
     if (!core_reset_n) begin
-      kind_read    <= KIND_NONE;
-      kind_capture <= KIND_NONE;
-      last_read    <= 1'b0;
-      last_capture <= 1'b0;
+      kind_read <= KIND_NONE;
+      last_read <= 1'b0;
     end else begin
-      kind_read    <= kind_addr;
-      kind_capture <= kind_read;
-      last_read    <= last_addr;
-      last_capture <= last_read;
+      kind_read <= kind_addr;
+      last_read <= last_addr;
     end
   end
 
+  // The flops that drive the words towards the drain take no reset, so those words change only at clock edges.
+  // Under a reset they load the idle values of the stage before them at the first edge.
+  always_ff @(posedge core_clk) begin
+    kind_capture <= kind_read;
+    last_capture <= last_read;
+  end
+
   // Data reads of the record being sent. The grant comes late, behind the write decision, so it only picks
   // between counts that are formed beforehand.
   logic [9:0] data_ptr_step;
@@ -522,14 +525,9 @@
   assign entry_word1 = {entry_sec[47:32], 5'b0, entry_bytes, 5'b0, STREAM_NUMBER, 4'b0, entry_rule, 13'b0,
                         entry_flags};
 
-  always_ff @(posedge core_clk or negedge core_reset_n) begin
-    if (!core_reset_n) begin
-      emit_header0 <= 1'b0;
-      emit_header1 <= 1'b0;
-    end else begin
-      emit_header0 <= take;
-      emit_header1 <= emit_header0;
-    end
+  always_ff @(posedge core_clk) begin
+    emit_header0 <= take;
+    emit_header1 <= emit_header0;
   end
 
   // emit_data is zero while emit_valid is low, so the drain gathers with a plain OR.
--- a/rtl/tap_settings_cdc.sv
+++ b/rtl/tap_settings_cdc.sv
@@ -1,7 +1,8 @@
 // Receive settings of one stream, copied from the core registers to the rx side.
-// The core side holds a copy and toggles a request; the rx side loads the copy at a frame boundary and
-// returns the toggle as acknowledge. A write during a transfer is sent after it, and a reset of either
-// side sends the registers again, so the rx copy always ends up equal to them.
+// The core side holds a copy and toggles a request. The rx side takes each copy into a waiting stage as soon as it
+// arrives, returns the toggle as acknowledge, and loads the waiting copy into the stream at a frame boundary, so a
+// newer write replaces a copy that still waits. The core reads busy until no copy is in flight and none waits. A
+// reset of either side sends the registers again, so the rx copy always ends up equal to them.
 module tap_settings_cdc #(
   parameter int GAP_RESET = 8,
   parameter int OFFSET_RESET = 12
@@ -33,8 +34,17 @@
   logic [7:0]  held_gap_q;
   logic [10:0] held_offset_q;
 
+  logic        waiting_at_core;
+
   logic        request_at_rx;
+  logic        taken_q;
+  logic        take;
+  logic        acknowledge_delay_q;
   logic        acknowledge_q;
+  logic        waiting_q;
+  logic        staged_enable_q;
+  logic [7:0]  staged_gap_q;
+  logic [10:0] staged_offset_q;
   logic        load;
   logic        copy_enable_q;
   logic [7:0]  copy_gap_q;
@@ -51,9 +61,19 @@
     .q       (acknowledge_at_core)
   );
 
+  tap_sync #(
+    .WIDTH       (1),
+    .RESET_VALUE (1'b0)
+  ) u_waiting_sync (
+    .clk     (core_clk),
+    .reset_n (core_reset_n),
+    .d       (waiting_q),
+    .q       (waiting_at_core)
+  );
+
   assign in_flight = request_q != acknowledge_at_core;
   assign send = want_q & ~in_flight & ~core_hold;
-  assign cfg_busy = want_q | in_flight;
+  assign cfg_busy = want_q | in_flight | waiting_at_core;
 
   // Both toggles restart from zero under a hold, and the copy is sent again once it ends
   always_ff @(posedge core_clk or negedge core_reset_n) begin
@@ -93,19 +113,47 @@
   );
 
   // The held copy is stable from the request toggle until the acknowledge returns
-  assign load = (request_at_rx != acknowledge_q) & boundary;
+  assign take = request_at_rx != taken_q;
+  assign load = waiting_q & boundary;
 
   always_ff @(posedge rx_clk or negedge rx_hold_n) begin
     if (!rx_hold_n) begin
+      taken_q <= 1'b0;
+      staged_enable_q <= 1'b0;
+      staged_gap_q <= 8'(GAP_RESET);
+      staged_offset_q <= 11'(OFFSET_RESET);
+    end else if (take) begin
+      taken_q <= request_at_rx;
+      staged_enable_q <= held_enable_q;
+      staged_gap_q <= held_gap_q;
+      staged_offset_q <= held_offset_q;
+    end
+  end
+
+  // The acknowledge leaves two rx_clk cycles after the waiting flag rises, which is longer than a core_clk
+  // cycle, so the core sees the copy waiting no later than it sees the acknowledge and STATUS never reads idle
+  // in between.
+  always_ff @(posedge rx_clk or negedge rx_hold_n) begin
+    if (!rx_hold_n) begin
+      waiting_q <= 1'b0;
+      acknowledge_delay_q <= 1'b0;
       acknowledge_q <= 1'b0;
+    end else begin
+      waiting_q <= take | (waiting_q & ~boundary);
+      acknowledge_delay_q <= taken_q;
+      acknowledge_q <= acknowledge_delay_q;
+    end
+  end
+
+  always_ff @(posedge rx_clk or negedge rx_hold_n) begin
+    if (!rx_hold_n) begin
       copy_enable_q <= 1'b0;
       copy_gap_q <= 8'(GAP_RESET);
       copy_offset_q <= 11'(OFFSET_RESET);
     end else if (load) begin
-      acknowledge_q <= request_at_rx;
-      copy_enable_q <= held_enable_q;
-      copy_gap_q <= held_gap_q;
-      copy_offset_q <= held_offset_q;
+      copy_enable_q <= staged_enable_q;
+      copy_gap_q <= staged_gap_q;
+      copy_offset_q <= staged_offset_q;
     end
   end
 
