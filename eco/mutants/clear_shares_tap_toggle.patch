diff -ruN a/rtl/control/regs.v b/rtl/control/regs.v
--- a/rtl/control/regs.v
+++ b/rtl/control/regs.v
@@ -225,6 +225,9 @@
             chain_q  <= s_axi_awaddr[6:5];
             tap_q    <= s_axi_awaddr[4:2];
             data_q   <= s_axi_wdata;
+        end else if (clear_request) begin
+            toggle_q <= ~toggle_q;
+            commit_q <= 1'b0;
         end
     end
 
