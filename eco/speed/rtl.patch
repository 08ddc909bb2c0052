--- a/rtl/tap_regs.sv
+++ b/rtl/tap_regs.sv
@@ -62,7 +62,7 @@
   input  logic [7:0]   count_fcs
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h48540002;
+  localparam logic [31:0] BLOCK_ID = 32'h48540003;
   localparam logic [39:0] INCR_RESET = {8'd8, 32'hB21642C8};
 
   // Word addresses
--- a/rtl/tap_time.sv
+++ b/rtl/tap_time.sv
@@ -6,7 +6,7 @@
 // 1PPS event either loads the time or feeds the phase error to a PI servo that sets the
 // increment in use.
 module tap_time #(
-  parameter int STAMP_OFFSET_NS = 12
+  parameter int STAMP_OFFSET_NS = 16
 ) (
   input  logic        core_clk,
   input  logic        core_reset_n,
