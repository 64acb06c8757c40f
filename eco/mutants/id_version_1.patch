diff -ruN a/rtl/control/regs.v b/rtl/control/regs.v
--- a/rtl/control/regs.v
+++ b/rtl/control/regs.v
@@ -64,7 +64,7 @@
     localparam [1:0] RESP_SLVERR = 2'b10;
     localparam [1:0] RESP_DECERR = 2'b11;
 
-    localparam [31:0] ID_VALUE  = {16'hE1C0, 8'h02, CONJ_TAPS[7:0]};
+    localparam [31:0] ID_VALUE  = {16'hE1C0, 8'h01, CONJ_TAPS[7:0]};
     localparam [2:0]  TAP_COUNT = CONJ_TAPS[2:0];
 
     // CONFIGURATION REGISTERS
