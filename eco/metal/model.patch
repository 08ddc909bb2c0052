--- a/model/tap_model_pkg.sv
+++ b/model/tap_model_pkg.sv
@@ -10,7 +10,7 @@
   localparam longint unsigned NS_PER_SEC = 64'd1_000_000_000;
   localparam longint unsigned SUB_PER_SEC = 64'd1_000_000_000 << 32;
   localparam longint unsigned INCR_RESET = {8'd8, 32'hB21642C8};
-  localparam bit [31:0] ID_VALUE = 32'h48540001;
+  localparam bit [31:0] ID_VALUE = 32'h48540002;
 
   // bounds of the block
   localparam real COMMIT_NS = 1200.0;
@@ -289,6 +289,7 @@
     outcome_e outcome;
     bit allow[5];
     bit [15:0] rules_allowed;
+    bit [15:0] window_rules;
     // from the drain port
     real t_appear;
     real t_first;
@@ -306,6 +307,10 @@
       return record_words(bytes.size());
     endfunction
 
+    function bit damaged();
+      return truncated || rx_error || fcs_error;
+    endfunction
+
     // The commit bound counts from the frame's end, which is GAP + 1 cycles after the last byte or
     // the start that cut the frame. A frame still open has no bound yet.
     function real commit_deadline();
@@ -545,6 +550,7 @@
 
       foreach (frame.allow[k]) frame.allow[k] = 0;
       frame.rules_allowed = 0;
+      frame.window_rules = 0;
       if (!can_accept) begin
         frame.allow[OUT_IGNORED] = 1;
         return;
@@ -579,11 +585,14 @@
       frame.allow[OUT_IGNORED] = can_ignore;
       frame.allow[OUT_LOST] = lost;
 
+      // A damaged frame carries rule 15 whatever its window matched. The matches are kept apart, so
+      // that the bench can tell which damaged frames would have carried another rule.
       rules_between(t, frame.commit_deadline(), rule_versions);
       foreach (candidates[i])
         if (candidates[i].enable[frame.stream])
           foreach (rule_versions[j])
-            frame.rules_allowed[rule_versions[j].decide(frame.bytes, candidates[i].offset)] = 1;
+            frame.window_rules[rule_versions[j].decide(frame.bytes, candidates[i].offset)] = 1;
+      frame.rules_allowed = frame.damaged() ? 16'h8000 : frame.window_rules;
     endfunction
   endclass
 
