--- a/tests/internal/internal_tb.sv
+++ b/tests/internal/internal_tb.sv
@@ -628,7 +628,7 @@
     axi_rst_n = 1;
     #(500.0);
     axi_read(12'h000, data);
-    expect_value("ID", data, 32'h48540002);
+    expect_value("ID", data, 32'h48540003);
     wait_settings();
     check_gates_closed("after start-up");
 
