diff -ruN a/rtl/control/core_cmd.v b/rtl/control/core_cmd.v
--- a/rtl/control/core_cmd.v
+++ b/rtl/control/core_cmd.v
@@ -39,7 +39,7 @@
         end else begin
             toggle_seen <= cmd_toggle;
             aligned     <= 1'b1;
-            tap_we_q    <= command & ~cmd_commit;
+            tap_we_q    <= (command | clear_command) & ~cmd_commit;
             commit_q    <= command & cmd_commit;
         end
     end
