diff -ruN a/tb/reset/reset_sim_tb.sv b/tb/reset/reset_sim_tb.sv
--- a/tb/reset/reset_sim_tb.sv
+++ b/tb/reset/reset_sim_tb.sv
@@ -23,6 +23,7 @@
     localparam logic [11:0] ADDR_DC_SHIFT   = 12'h014;
     localparam logic [11:0] ADDR_STATUS     = 12'h018;
     localparam logic [11:0] ADDR_MBIST_CTRL = 12'h020;
+    localparam logic [11:0] ADDR_CLIP       = 12'h02C;
 
     localparam logic [31:0] CTRL_ENABLE    = 32'h0000_0001;
     localparam logic [31:0] CTRL_FREEZE    = 32'h0000_0002;
@@ -587,12 +588,12 @@
 
         // Every register of the map, taps as the ID gives their count
         read_register(ADDR_ID, id, answered);
-        if (!answered || id[31:8] !== 24'hE1C001) begin
+        if (!answered || id[31:8] !== 24'hE1C002) begin
             $error("ID reads %h, so the register reads do not reach the register file", id);
             traffic_errors++;
         end
         taps = answered ? int'(id[7:0]) : 0;
-        for (int address = 12'h004; address <= 12'h028; address += 4) begin
+        for (int address = 12'h004; address <= 12'h02C; address += 4) begin
             addresses.push_back(address);
         end
         for (int address = 12'h040; address < 12'h080; address += 4) begin
@@ -606,6 +607,11 @@
         foreach (addresses[i]) begin
             read_register(addresses[i], value, answered);
         end
+        read_register(ADDR_CLIP, value, answered);
+        if (!answered || value !== 32'd0) begin
+            $error("CLIP reads %h after both resets, expected 0", value);
+            traffic_errors++;
+        end
 
         // A short stream through the corrector
         beats_in = 0;
@@ -635,6 +641,10 @@
     localparam logic [31:0] TAP_B = 32'hFEDC_0BA9;
     localparam logic [31:0] TAP_C = 32'h0246_8ACF;
 
+    // A tap of one half on chain 0 makes the random stream saturate, so that
+    // clip flags are set ahead of each alone reset.
+    localparam logic [31:0] TAP_LOUD = 32'h4000_4000;
+
     task automatic run_bist();
         int waited;
 
@@ -657,6 +667,7 @@
         write_okay(ADDR_CTRL, CTRL_FREEZE);
         write_okay(tap_address(1, 2), TAP_A);
         write_okay(tap_address(3, 0), TAP_B);
+        write_okay(tap_address(0, 0), TAP_LOUD);
         write_okay(ADDR_CTRL, CTRL_FREEZE | CTRL_COMMIT);
         for (int i = 0; i < CONFIGS; i++) begin
             write_okay(CONFIG_ADDRESS[i], CONFIG_WRITTEN[i]);
@@ -692,6 +703,7 @@
     // first edge at which the block may take it.
     task automatic run_core();
         logic [31:0] value;
+        logic [31:0] clip_before;
         logic [1:0]  read_resp;
         logic [1:0]  write_resp;
         bit          read_answered;
@@ -707,6 +719,10 @@
         // First reset, mid-traffic
         streaming = 1'b1;
         repeat (FLIGHT_CYCLES) @(negedge clk_core);
+        read_okay(ADDR_CLIP, clip_before);
+        expect_that(clip_before[3:0] !== 4'd0 && !$isunknown(clip_before),
+                    $sformatf("CLIP reads %h before the core reset, expected flags set by the stream", clip_before));
+        $display("FIGURE reset_clip_before_core %h", clip_before);
         take_responses = 1'b1;
         before_cfg_edge();
         fork
@@ -726,6 +742,8 @@
         expect_that(mbist_done === 1'b0 && mbist_fail === 1'b0,
                     $sformatf("mbist_done %b and mbist_fail %b after the core reset, expected 0", mbist_done, mbist_fail));
         check_configs("core reset", 1'b1);
+        read_okay(ADDR_CLIP, value);
+        expect_that(value === 32'd0, $sformatf("CLIP reads %h after the core reset, expected 0", value));
         read_okay(tap_address(1, 2), value);
         expect_that(value === 32'd0, $sformatf("TAP(1, 2) reads %h after the core reset, expected 0", value));
         read_okay(tap_address(3, 0), value);
@@ -789,6 +807,7 @@
     // be taken on the first edge after it.
     task automatic run_cfg();
         logic [31:0] value;
+        logic [31:0] clip_before;
         logic [31:0] status;
         logic [1:0]  read_resp;
         logic [1:0]  write_resp;
@@ -807,6 +826,15 @@
         repeat (FLIGHT_CYCLES) @(negedge clk_core);
         read_okay(ADDR_STATUS, status);
         expect_that(status[0] === 1'b1, $sformatf("STATUS reads %h before the cfg reset, expected a capture in progress", status));
+        read_okay(ADDR_CLIP, clip_before);
+        expect_that(clip_before[3:0] !== 4'd0 && !$isunknown(clip_before),
+                    $sformatf("CLIP reads %h before the cfg reset, expected flags set by the stream", clip_before));
+        $display("FIGURE reset_clip_before_cfg %h", clip_before);
+        expect_that(clip_before[0] === 1'b1, $sformatf("CLIP reads %h before the cfg reset, expected the flag of chain 0", clip_before));
+
+        // Chain 0 loses its tap, so that its flag can only be kept
+        write_okay(tap_address(0, 0), 32'd0);
+        write_okay(ADDR_CTRL, CONFIG_WRITTEN[0] | CTRL_COMMIT);
 
         // Responses left waiting
         hold_responses = 1'b1;
@@ -888,6 +916,9 @@
                     $sformatf("mbist_done %b and mbist_fail %b after the cfg reset, expected the BIST result kept", mbist_done, mbist_fail));
         write_okay(ADDR_DC_SHIFT, CONFIG_RESET[4]);
         check_configs("cfg reset", 1'b0);
+        read_okay(ADDR_CLIP, value);
+        expect_that((value & clip_before) === clip_before,
+                    $sformatf("CLIP reads %h after the cfg reset, expected the flags %h kept", value, clip_before));
         read_okay(tap_address(1, 2), value);
         expect_that(value === TAP_A, $sformatf("TAP(1, 2) reads %h after the cfg reset, expected %h (kept)", value, TAP_A));
         read_okay(tap_address(3, 0), value);
