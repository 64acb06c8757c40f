diff -ruN a/rtl/corrector/corrector.v b/rtl/corrector/corrector.v
--- a/rtl/corrector/corrector.v
+++ b/rtl/corrector/corrector.v
@@ -275,7 +275,7 @@
         if (!rst_n) begin
             clip_flag_q <= 4'd0;
         end else begin
-            clip_flag_q <= (clip_flag_q & ~clip_clear) | clip_set;
+            clip_flag_q <= (clip_flag_q | clip_set) & ~clip_clear;
         end
     end
 
