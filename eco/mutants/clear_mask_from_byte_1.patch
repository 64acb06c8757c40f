diff -ruN a/rtl/control/regs.v b/rtl/control/regs.v
--- a/rtl/control/regs.v
+++ b/rtl/control/regs.v
@@ -249,7 +249,7 @@
             clear_mask_q   <= 4'd0;
         end else if (clear_request) begin
             clear_toggle_q <= ~clear_toggle_q;
-            clear_mask_q   <= s_axi_wdata[3:0];
+            clear_mask_q   <= s_axi_wdata[11:8];
         end
     end
 
