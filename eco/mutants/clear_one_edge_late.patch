diff -ruN a/rtl/corrector/corrector.v b/rtl/corrector/corrector.v
--- a/rtl/corrector/corrector.v
+++ b/rtl/corrector/corrector.v
@@ -260,6 +260,12 @@
     // A valid beat that saturates sets its chain's flag on the edge that
     // loads stage 7, and a set wins over a clear on the same edge.
     reg  [3:0] clip_flag_q;
+    reg  [3:0] clip_clear_q;
+
+    always @(posedge clk) begin
+        clip_clear_q <= clip_clear;
+    end
+
     wire       clipped;
     wire [3:0] clip_set;
 
@@ -275,7 +281,7 @@
         if (!rst_n) begin
             clip_flag_q <= 4'd0;
         end else begin
-            clip_flag_q <= (clip_flag_q & ~clip_clear) | clip_set;
+            clip_flag_q <= (clip_flag_q & ~clip_clear_q) | clip_set;
         end
     end
 
