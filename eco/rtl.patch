diff -ruN a/rtl/control/core_cmd.v b/rtl/control/core_cmd.v
--- a/rtl/control/core_cmd.v
+++ b/rtl/control/core_cmd.v
@@ -8,11 +8,14 @@
     input  wire [1:0]  cmd_chain,
     input  wire [2:0]  cmd_tap,
     input  wire [31:0] cmd_data,
+    input  wire        clear_toggle,
+    input  wire [3:0]  clear_mask,
     output wire        sw_tap_we,
     output wire        sw_commit,
     output wire [1:0]  sw_chain,
     output wire [2:0]  sw_tap,
-    output wire [31:0] sw_data
+    output wire [31:0] sw_data,
+    output wire [3:0]  sw_clear
 );
 
     // TOGGLE TRACKING
@@ -52,4 +55,23 @@
     assign sw_tap    = cmd_tap;
     assign sw_data   = cmd_data;
 
+    // CLIP FLAG CLEAR
+    // The clear acts on the edge that sees the toggle change, half a
+    // configuration cycle after the write. The mask holds until the next
+    // clear, at least three configuration cycles later.
+    reg  clear_seen;
+    wire clear_command;
+
+    assign clear_command = (clear_toggle ^ clear_seen) & aligned & ~cfg_in_reset;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            clear_seen <= 1'b0;
+        end else begin
+            clear_seen <= clear_toggle;
+        end
+    end
+
+    assign sw_clear = {4{clear_command}} & clear_mask;
+
 endmodule
diff -ruN a/rtl/control/regs.v b/rtl/control/regs.v
--- a/rtl/control/regs.v
+++ b/rtl/control/regs.v
@@ -47,12 +47,15 @@
     output wire [1:0]                  cmd_chain,
     output wire [2:0]                  cmd_tap,
     output wire [31:0]                 cmd_data,
+    output wire                        clear_toggle,
+    output wire [3:0]                  clear_mask,
 
     // CORE-OWNED STATE
     input  wire [31:0]                 core_status,
     input  wire [31:0]                 core_count,
     input  wire [31:0]                 core_mbist_status,
     input  wire [31:0]                 core_snap_cycles,
+    input  wire [3:0]                  core_clip,
     input  wire [255:0]                core_irr,
     input  wire [4*CONJ_TAPS*32-1:0]   core_taps
 );
@@ -61,7 +64,7 @@
     localparam [1:0] RESP_SLVERR = 2'b10;
     localparam [1:0] RESP_DECERR = 2'b11;
 
-    localparam [31:0] ID_VALUE  = {16'hE1C0, 8'h01, CONJ_TAPS[7:0]};
+    localparam [31:0] ID_VALUE  = {16'hE1C0, 8'h02, CONJ_TAPS[7:0]};
     localparam [2:0]  TAP_COUNT = CONJ_TAPS[2:0];
 
     // CONFIGURATION REGISTERS
@@ -114,6 +117,7 @@
     wire       write_chain_en;
     wire       write_dc_shift;
     wire       write_inject;
+    wire       write_clip;
     wire       write_read_only;
     wire       write_tap_word;
     wire       write_tap_refused;
@@ -128,6 +132,7 @@
     assign write_chain_en    = write_word == 10'h004;
     assign write_dc_shift    = write_word == 10'h005;
     assign write_inject      = write_word == 10'h008;
+    assign write_clip        = write_word == 10'h00B;
     assign write_read_only   = write_word == 10'h000
                              | write_word == 10'h006
                              | write_word == 10'h007
@@ -137,9 +142,10 @@
     assign write_tap_word    = (write_word[9:5] == 5'b0_0010) & (s_axi_awaddr[4:2] < TAP_COUNT);
     assign write_tap_refused = core_in_reset | ~freeze_q | (s_axi_wstrb != 4'hF);
     assign write_tap         = write_tap_word & ~write_tap_refused;
-    assign write_okay        = write_ctrl | write_step | write_avg_len | write_chain_en | write_dc_shift | write_inject | write_tap;
+    assign write_okay        = write_ctrl | write_step | write_avg_len | write_chain_en | write_dc_shift | write_inject | write_tap
+                             | (write_clip & ~core_in_reset);
     assign write_resp        = write_okay ? RESP_OKAY
-                             : (write_read_only | write_tap_word) ? RESP_SLVERR
+                             : (write_read_only | write_tap_word | write_clip) ? RESP_SLVERR
                              : RESP_DECERR;
 
     // WRITE RESPONSE
@@ -228,6 +234,28 @@
     assign cmd_tap    = tap_q;
     assign cmd_data   = data_q;
 
+    // CLIP FLAG CLEAR
+    // The clear has a toggle of its own: the core side takes every change
+    // of the tap-write toggle without COMMIT as a tap write.
+    reg       clear_toggle_q;
+    reg [3:0] clear_mask_q;
+    wire      clear_request;
+
+    assign clear_request = write_fire & write_clip & s_axi_wstrb[0] & ~core_in_reset;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            clear_toggle_q <= 1'b0;
+            clear_mask_q   <= 4'd0;
+        end else if (clear_request) begin
+            clear_toggle_q <= ~clear_toggle_q;
+            clear_mask_q   <= s_axi_wdata[3:0];
+        end
+    end
+
+    assign clear_toggle = clear_toggle_q;
+    assign clear_mask   = clear_mask_q;
+
     // READ HANDSHAKE
     reg        read_ready;
     reg        rvalid_q;
@@ -262,6 +290,7 @@
     wire        read_count;
     wire        read_mbist_status;
     wire        read_snap_cycles;
+    wire        read_clip;
     wire        read_irr;
     wire        read_tap;
     wire [15:0] irr_value;
@@ -288,6 +317,7 @@
     assign read_inject       = read_word == 10'h008;
     assign read_mbist_status = read_word == 10'h009;
     assign read_snap_cycles  = read_word == 10'h00A;
+    assign read_clip         = read_word == 10'h00B;
     assign read_irr          = read_word[9:4] == 6'b00_0001;
     assign read_tap          = (read_word[9:5] == 5'b0_0010) & (s_axi_araddr[4:2] < TAP_COUNT);
     assign irr_value         = core_irr[{s_axi_araddr[5:2], 4'b0000} +: 16];
@@ -313,12 +343,13 @@
                      | ({32{read_dc_shift}} & {28'd0, dc_shift_q})
                      | ({32{read_inject}}   & {31'd0, inject_q});
 
-    assign core_hit = read_status | read_count | read_mbist_status | read_snap_cycles | read_irr | read_tap;
+    assign core_hit = read_status | read_count | read_mbist_status | read_snap_cycles | read_clip | read_irr | read_tap;
 
     assign core_value = ({32{read_status}}       & core_status)
                       | ({32{read_count}}        & core_count)
                       | ({32{read_mbist_status}} & core_mbist_status)
                       | ({32{read_snap_cycles}}  & core_snap_cycles)
+                      | ({32{read_clip}}         & {28'd0, core_clip})
                       | ({32{read_irr}}          & {{16{irr_value[15]}}, irr_value})
                       | ({32{read_tap}}          & tap_value);
 
diff -ruN a/rtl/corrector/corrector.v b/rtl/corrector/corrector.v
--- a/rtl/corrector/corrector.v
+++ b/rtl/corrector/corrector.v
@@ -18,7 +18,9 @@
     input  wire [2:0]                shadow_tap,
     input  wire [31:0]               shadow_data,
     input  wire                      commit,
-    output wire [4*CONJ_TAPS*32-1:0] active_taps
+    output wire [4*CONJ_TAPS*32-1:0] active_taps,
+    input  wire [3:0]                clip_clear,
+    output wire [3:0]                clip_flags
 );
 
     localparam DELAY        = (CONJ_TAPS - 1) / 2;
@@ -254,6 +256,31 @@
         stage7_data <= {clamped_i, clamped_q};
     end
 
+    // CLIP FLAGS
+    // A valid beat that saturates sets its chain's flag on the edge that
+    // loads stage 7, and a set wins over a clear on the same edge.
+    reg  [3:0] clip_flag_q;
+    wire       clipped;
+    wire [3:0] clip_set;
+
+    assign clipped = stage6_valid & (overflow_i | overflow_q);
+
+    generate
+        for (chain = 0; chain < 4; chain = chain + 1) begin : g_clip
+            assign clip_set[chain] = clipped & (stage6_chain == chain);
+        end
+    endgenerate
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            clip_flag_q <= 4'd0;
+        end else begin
+            clip_flag_q <= (clip_flag_q & ~clip_clear) | clip_set;
+        end
+    end
+
+    assign clip_flags = clip_flag_q;
+
     assign y_valid = stage7_valid;
     assign y_chain = stage7_chain;
     assign y_data  = stage7_data;
diff -ruN a/rtl/eelpout_iqc.v b/rtl/eelpout_iqc.v
--- a/rtl/eelpout_iqc.v
+++ b/rtl/eelpout_iqc.v
@@ -104,6 +104,9 @@
     wire [31:0]         core_snap_cycles;
     wire [255:0]        irr;
     wire [TAP_BITS-1:0] active_taps;
+    wire                clear_toggle;
+    wire [3:0]          clear_mask;
+    wire [3:0]          clip_flags;
 
     regs #(
         .CONJ_TAPS (CONJ_TAPS)
@@ -143,10 +146,13 @@
         .cmd_chain         (cmd_chain),
         .cmd_tap           (cmd_tap),
         .cmd_data          (cmd_data),
+        .clear_toggle      (clear_toggle),
+        .clear_mask        (clear_mask),
         .core_status       (core_status),
         .core_count        (core_count),
         .core_mbist_status (core_mbist_status),
         .core_snap_cycles  (core_snap_cycles),
+        .core_clip         (clip_flags),
         .core_irr          (irr),
         .core_taps         (active_taps)
     );
@@ -156,6 +162,7 @@
     wire [1:0]  sw_chain;
     wire [2:0]  sw_tap;
     wire [31:0] sw_data;
+    wire [3:0]  sw_clear;
 
     core_cmd u_core_cmd (
         .clk          (clk_core),
@@ -166,11 +173,14 @@
         .cmd_chain    (cmd_chain),
         .cmd_tap      (cmd_tap),
         .cmd_data     (cmd_data),
+        .clear_toggle (clear_toggle),
+        .clear_mask   (clear_mask),
         .sw_tap_we    (sw_tap_we),
         .sw_commit    (sw_commit),
         .sw_chain     (sw_chain),
         .sw_tap       (sw_tap),
-        .sw_data      (sw_data)
+        .sw_data      (sw_data),
+        .sw_clear     (sw_clear)
     );
 
     // REAL-TIME PATH
@@ -224,7 +234,9 @@
         .shadow_tap   (shadow_tap),
         .shadow_data  (shadow_data),
         .commit       (commit),
-        .active_taps  (active_taps)
+        .active_taps  (active_taps),
+        .clip_clear   (sw_clear),
+        .clip_flags   (clip_flags)
     );
 
     output_stage u_output_stage (
