diff -ruN a/rtl/control/regs.v b/rtl/control/regs.v
--- a/rtl/control/regs.v
+++ b/rtl/control/regs.v
@@ -241,7 +241,7 @@
     reg [3:0] clear_mask_q;
     wire      clear_request;
 
-    assign clear_request = write_fire & write_clip & s_axi_wstrb[0] & ~core_in_reset;
+    assign clear_request = write_fire & write_clip & ~core_in_reset;
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
