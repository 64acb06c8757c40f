diff -ruN a/rtl/control/regs.v b/rtl/control/regs.v
--- a/rtl/control/regs.v
+++ b/rtl/control/regs.v
@@ -317,7 +317,7 @@
     assign read_inject       = read_word == 10'h008;
     assign read_mbist_status = read_word == 10'h009;
     assign read_snap_cycles  = read_word == 10'h00A;
-    assign read_clip         = read_word == 10'h00B;
+    assign read_clip         = read_word == 10'h00C;
     assign read_irr          = read_word[9:4] == 6'b00_0001;
     assign read_tap          = (read_word[9:5] == 5'b0_0010) & (s_axi_araddr[4:2] < TAP_COUNT);
     assign irr_value         = core_irr[{s_axi_araddr[5:2], 4'b0000} +: 16];
