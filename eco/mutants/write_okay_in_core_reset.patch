diff -ruN a/rtl/control/regs.v b/rtl/control/regs.v
--- a/rtl/control/regs.v
+++ b/rtl/control/regs.v
@@ -143,7 +143,7 @@
     assign write_tap_refused = core_in_reset | ~freeze_q | (s_axi_wstrb != 4'hF);
     assign write_tap         = write_tap_word & ~write_tap_refused;
     assign write_okay        = write_ctrl | write_step | write_avg_len | write_chain_en | write_dc_shift | write_inject | write_tap
-                             | (write_clip & ~core_in_reset);
+                             | write_clip;
     assign write_resp        = write_okay ? RESP_OKAY
                              : (write_read_only | write_tap_word | write_clip) ? RESP_SLVERR
                              : RESP_DECERR;
