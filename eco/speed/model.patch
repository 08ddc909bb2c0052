--- a/model/tap_model_pkg.sv
+++ b/model/tap_model_pkg.sv
@@ -10,7 +10,7 @@
   localparam longint unsigned NS_PER_SEC = 64'd1_000_000_000;
   localparam longint unsigned SUB_PER_SEC = 64'd1_000_000_000 << 32;
   localparam longint unsigned INCR_RESET = {8'd8, 32'hB21642C8};
-  localparam bit [31:0] ID_VALUE = 32'h48540002;
+  localparam bit [31:0] ID_VALUE = 32'h48540003;
 
   // bounds of the block
   localparam real COMMIT_NS = 1200.0;
