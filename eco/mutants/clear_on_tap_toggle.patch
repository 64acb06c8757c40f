diff -ruN a/rtl/control/core_cmd.v b/rtl/control/core_cmd.v
--- a/rtl/control/core_cmd.v
+++ b/rtl/control/core_cmd.v
@@ -62,7 +62,7 @@
     reg  clear_seen;
     wire clear_command;
 
-    assign clear_command = (clear_toggle ^ clear_seen) & aligned & ~cfg_in_reset;
+    assign clear_command = (cmd_toggle ^ toggle_seen) & aligned & ~cfg_in_reset;
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
