diff -ruN a/rtl/control/regs.v b/rtl/control/regs.v
--- a/rtl/control/regs.v
+++ b/rtl/control/regs.v
@@ -355,7 +355,7 @@
 
     assign core_open  = core_hit & ~core_in_reset;
     assign read_value = cfg_value | ({32{core_open}} & core_value);
-    assign read_resp  = (cfg_hit | core_open) ? RESP_OKAY
+    assign read_resp  = (cfg_hit | core_open | read_clip) ? RESP_OKAY
                       : core_hit ? RESP_SLVERR
                       : RESP_DECERR;
 
