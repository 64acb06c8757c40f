diff -ruN a/rtl/control/core_cmd.v b/rtl/control/core_cmd.v
--- a/rtl/control/core_cmd.v
+++ b/rtl/control/core_cmd.v
@@ -72,6 +72,6 @@
         end
     end
 
-    assign sw_clear = {4{clear_command}} & clear_mask;
+    assign sw_clear = {4{clear_command}};
 
 endmodule
