--- a/rtl/tap_axi_slave.sv
+++ b/rtl/tap_axi_slave.sv
@@ -4,7 +4,8 @@
 // its request line, with address and data held steady in flops until the matching done toggle
 // comes back. The core answers every request, with SLVERR while it is in reset, so an accepted
 // transaction always gets exactly one response unless an axi reset cuts it. A core reset reaches
-// the readies only through a synchronizer in axi_clk, so they change at axi_clk edges alone.
+// the readies and the responses only through a synchronizer in axi_clk, so every output, and every
+// input of an output flop, changes at axi_clk edges alone.
 module tap_axi_slave (
   input  logic        axi_clk,
   input  logic        axi_reset_n,
@@ -60,12 +61,6 @@
     .q       (core_running)
   );
 
-  // The transaction flags are cleared at once by either reset. The core reset is the synchronized
-  // one, whose release is timed against axi_clk as a path between related clocks.
-  logic intact_reset_n;
-
-  assign intact_reset_n = axi_reset_n & core_reset_n;
-
   // Done toggles from the core
   logic write_done_seen;
   logic read_done_seen;
@@ -76,12 +71,18 @@
   end
 
   // Transactions cut by a core reset
-  // The flag is set at each accept and cleared at once by a core reset, so that a response that becomes
-  // valid after the reset pin falls reads SLVERR even before core_running has followed it, and so does a
-  // transfer that the readies still take in the cycles before core_running falls. A reset that falls
-  // inside the capture window of the response edge gives either response, as the events coincide.
+  // The flag is set at each accept while core_running is high and cleared at the first axi_clk edge that
+  // sees core_running low, so it changes at axi_clk edges alone. A response takes SLVERR, with zero data,
+  // once core_running is low or the flag is clear: one loaded at the first two axi_clk edges after the
+  // reset pin falls (three, when the fall comes within the first stage's capture window) still carries
+  // what the register bank answered before the reset, whole, and one loaded later is SLVERR.
   logic write_intact;
   logic read_intact;
+  logic write_cut;
+  logic read_cut;
+
+  assign write_cut = bus_write_error | ~write_intact | ~core_running;
+  assign read_cut = bus_read_error | ~read_intact | ~core_running;
 
   // Write channel
   logic write_ready;
@@ -108,8 +109,10 @@
     end
   end
 
-  always_ff @(posedge axi_clk or negedge intact_reset_n) begin
-    if (!intact_reset_n) begin
+  always_ff @(posedge axi_clk or negedge axi_reset_n) begin
+    if (!axi_reset_n) begin
+      write_intact <= 1'b0;
+    end else if (!core_running) begin
       write_intact <= 1'b0;
     end else if (write_accept) begin
       write_intact <= 1'b1;
@@ -131,7 +134,7 @@
       end
       if (write_complete) begin
         s_axi_bvalid <= 1'b1;
-        s_axi_bresp <= (bus_write_error | ~write_intact) ? RESPONSE_SLVERR : RESPONSE_OKAY;
+        s_axi_bresp <= write_cut ? RESPONSE_SLVERR : RESPONSE_OKAY;
       end else if (s_axi_bready) begin
         s_axi_bvalid <= 1'b0;
       end
@@ -186,8 +189,10 @@
     end
   end
 
-  always_ff @(posedge axi_clk or negedge intact_reset_n) begin
-    if (!intact_reset_n) begin
+  always_ff @(posedge axi_clk or negedge axi_reset_n) begin
+    if (!axi_reset_n) begin
+      read_intact <= 1'b0;
+    end else if (!core_running) begin
       read_intact <= 1'b0;
     end else if (read_accept) begin
       read_intact <= 1'b1;
@@ -210,8 +215,8 @@
       end
       if (read_complete) begin
         s_axi_rvalid <= 1'b1;
-        s_axi_rresp <= (bus_read_error | ~read_intact) ? RESPONSE_SLVERR : RESPONSE_OKAY;
-        s_axi_rdata <= (bus_read_error | ~read_intact) ? 32'd0 : bus_read_data;
+        s_axi_rresp <= read_cut ? RESPONSE_SLVERR : RESPONSE_OKAY;
+        s_axi_rdata <= read_cut ? 32'd0 : bus_read_data;
       end else if (s_axi_rready) begin
         s_axi_rvalid <= 1'b0;
       end
