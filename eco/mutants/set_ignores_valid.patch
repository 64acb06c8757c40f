diff -ruN a/rtl/corrector/corrector.v b/rtl/corrector/corrector.v
--- a/rtl/corrector/corrector.v
+++ b/rtl/corrector/corrector.v
@@ -263,7 +263,7 @@
     wire       clipped;
     wire [3:0] clip_set;
 
-    assign clipped = stage6_valid & (overflow_i | overflow_q);
+    assign clipped = overflow_i | overflow_q;
 
     generate
         for (chain = 0; chain < 4; chain = chain + 1) begin : g_clip
