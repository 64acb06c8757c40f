diff -ruN a/rtl/corrector/corrector.v b/rtl/corrector/corrector.v
--- a/rtl/corrector/corrector.v
+++ b/rtl/corrector/corrector.v
@@ -273,7 +273,7 @@
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            clip_flag_q <= 4'd0;
+            clip_flag_q <= clip_flag_q;
         end else begin
             clip_flag_q <= (clip_flag_q & ~clip_clear) | clip_set;
         end
