diff -ruN a/rtl/corrector/corrector.v b/rtl/corrector/corrector.v
--- a/rtl/corrector/corrector.v
+++ b/rtl/corrector/corrector.v
@@ -267,7 +267,7 @@
 
     generate
         for (chain = 0; chain < 4; chain = chain + 1) begin : g_clip
-            assign clip_set[chain] = clipped & (stage6_chain == chain);
+            assign clip_set[chain] = clipped & (stage6_chain == (chain ^ 1));
         end
     endgenerate
 
