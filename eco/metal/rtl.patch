--- a/rtl/tap_regs.sv
+++ b/rtl/tap_regs.sv
@@ -62,7 +62,7 @@
   input  logic [7:0]   count_fcs
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h48540001;
+  localparam logic [31:0] BLOCK_ID = 32'h48540002;
   localparam logic [39:0] INCR_RESET = {8'd8, 32'hB21642C8};
 
   // Word addresses
--- a/rtl/tap_ring_writer.sv
+++ b/rtl/tap_ring_writer.sv
@@ -148,11 +148,16 @@
   logic [29:0] frame_ns;
   logic [63:0] header0;
   logic [63:0] header1;
+  logic [3:0]  header_rule;
+
+  // A damaged frame's window bytes can't be trusted, so its record carries rule 15 (no match) whatever the rules
+  // matched. This one point covers the SRAM write and the bypass into the head register.
+  assign header_rule = filt_dec_rule | {4{|trailer_flags}};
 
   assign frame_sec = stamp_sec_q[frame_number[0]];
   assign frame_ns  = stamp_ns_q[frame_number[0]];
   assign header0   = {frame_sec[31:0], 2'b00, frame_ns};
-  assign header1   = {frame_sec[47:32], 5'b0, frame_bytes, 5'b0, STREAM_NUMBER, 4'b0, filt_dec_rule, 13'b0,
+  assign header1   = {frame_sec[47:32], 5'b0, frame_bytes, 5'b0, STREAM_NUMBER, 4'b0, header_rule, 13'b0,
                       trailer_flags};
 
   // SRAM write request
@@ -470,7 +475,7 @@
       entry_sec   <= frame_sec;
       entry_ns    <= frame_ns;
       entry_bytes <= frame_bytes;
-      entry_rule  <= filt_dec_rule;
+      entry_rule  <= header_rule;
       entry_flags <= trailer_flags;
       entry_words <= frame_words;
       entry_start <= frame_base;
