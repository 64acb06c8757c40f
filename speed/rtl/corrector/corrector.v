// Widely-linear corrector with a delayed direct path and conjugate taps per chain.
module corrector #(
    parameter CONJ_TAPS = 3
) (
    input  wire                      clk,
    input  wire                      rst_n,
    input  wire                      scan_en,
    input  wire                      dc_valid,
    input  wire [1:0]                dc_chain,
    input  wire [23:0]               dc_data,
    output wire                      y_valid,
    output wire [1:0]                y_chain,
    output wire [23:0]               y_data,
    output wire                      y_epoch,
    output wire                      tap_epoch,
    input  wire                      shadow_we,
    input  wire [1:0]                shadow_chain,
    input  wire [2:0]                shadow_tap,
    input  wire [31:0]               shadow_data,
    input  wire                      commit,
    output wire [4*CONJ_TAPS*32-1:0] active_taps,
    input  wire [3:0]                clip_clear,
    output wire [3:0]                clip_flags
);

    localparam DELAY        = (CONJ_TAPS - 1) / 2;
    localparam SET_BITS     = CONJ_TAPS * 32;
    localparam WINDOW_BITS  = CONJ_TAPS * 24;
    localparam HISTORY_BITS = (CONJ_TAPS - 1) * 24;

    genvar chain;
    genvar tap;

    // TAP BANKS
    corrector_taps #(
        .CONJ_TAPS (CONJ_TAPS)
    ) u_taps (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .shadow_we    (shadow_we),
        .shadow_chain (shadow_chain),
        .shadow_tap   (shadow_tap),
        .shadow_data  (shadow_data),
        .commit       (commit),
        .tap_epoch    (tap_epoch),
        .active_taps  (active_taps)
    );

    // HISTORIES
    // The window holds d[n-k] at k*24, with the incoming sample at k = 0.
    wire [4*HISTORY_BITS-1:0] histories;
    wire [WINDOW_BITS-1:0]    window;

    assign window = {histories[dc_chain*HISTORY_BITS +: HISTORY_BITS], dc_data};

    generate
        for (chain = 0; chain < 4; chain = chain + 1) begin : g_history
            wire                   shift;
            wire                   gclk;
            reg [HISTORY_BITS-1:0] value;

            // The gate also opens in reset, so the asynchronous clear acts
            // even when the reset starts low and never shows an edge.
            assign shift = (dc_valid & (dc_chain == chain)) | ~rst_n;

            clock_gate u_cg (
                .clk     (clk),
                .en      (shift),
                .test_en (scan_en),
                .gclk    (gclk)
            );

            always @(posedge gclk or negedge rst_n) begin
                if (!rst_n) begin
                    value <= {HISTORY_BITS{1'b0}};
                end else begin
                    value <= window[HISTORY_BITS-1:0];
                end
            end

            assign histories[chain*HISTORY_BITS +: HISTORY_BITS] = value;
        end
    endgenerate

    // CONTROL PIPELINE
    // Stage 3 samples the epoch before a commit on the same edge, which is
    // also the edge whose active taps it selects.
    reg       stage3_valid;
    reg       stage4_valid;
    reg       stage5_valid;
    reg       stage6_valid;
    reg       stage7_valid;
    reg [1:0] stage3_chain;
    reg [1:0] stage4_chain;
    reg [1:0] stage5_chain;
    reg [1:0] stage6_chain;
    reg [1:0] stage7_chain;
    reg       stage3_epoch;
    reg       stage4_epoch;
    reg       stage5_epoch;
    reg       stage6_epoch;
    reg       stage7_epoch;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage3_valid <= 1'b0;
            stage4_valid <= 1'b0;
            stage5_valid <= 1'b0;
            stage6_valid <= 1'b0;
            stage7_valid <= 1'b0;
            stage3_chain <= 2'd0;
            stage4_chain <= 2'd0;
            stage5_chain <= 2'd0;
            stage6_chain <= 2'd0;
            stage7_chain <= 2'd0;
            stage3_epoch <= 1'b0;
            stage4_epoch <= 1'b0;
            stage5_epoch <= 1'b0;
            stage6_epoch <= 1'b0;
            stage7_epoch <= 1'b0;
        end else begin
            stage3_valid <= dc_valid;
            stage4_valid <= stage3_valid;
            stage5_valid <= stage4_valid;
            stage6_valid <= stage5_valid;
            stage7_valid <= stage6_valid;
            stage3_chain <= dc_chain;
            stage4_chain <= stage3_chain;
            stage5_chain <= stage4_chain;
            stage6_chain <= stage5_chain;
            stage7_chain <= stage6_chain;
            stage3_epoch <= tap_epoch;
            stage4_epoch <= stage3_epoch;
            stage5_epoch <= stage4_epoch;
            stage6_epoch <= stage5_epoch;
            stage7_epoch <= stage6_epoch;
        end
    end

    // STAGE 3: MULTIPLIER OPERANDS
    // The pre-adds of the three-product form are done here, so that stage 4
    // holds the products alone.
    wire [SET_BITS-1:0]      taps;
    reg  [CONJ_TAPS*12-1:0]  stage3_di;
    reg  [CONJ_TAPS*16-1:0]  stage3_wi;
    reg  [CONJ_TAPS*16-1:0]  stage3_wq;
    reg  [CONJ_TAPS*17-1:0]  stage3_w_sum;
    reg  [CONJ_TAPS*13-1:0]  stage3_d_sum;
    reg  [CONJ_TAPS*13-1:0]  stage3_d_difference;
    reg  [23:0]              stage3_direct;

    assign taps = active_taps[dc_chain*SET_BITS +: SET_BITS];

    generate
        for (tap = 0; tap < CONJ_TAPS; tap = tap + 1) begin : g_operand
            wire signed [15:0] wi;
            wire signed [15:0] wq;
            wire signed [11:0] di;
            wire signed [11:0] dq;
            wire signed [16:0] w_sum;
            wire signed [12:0] d_sum;
            wire signed [12:0] d_difference;

            assign wi = taps[tap*32+16 +: 16];
            assign wq = taps[tap*32 +: 16];
            assign di = window[tap*24+12 +: 12];
            assign dq = window[tap*24 +: 12];
            assign w_sum        = wi + wq;
            assign d_sum        = di + dq;
            assign d_difference = di - dq;

            always @(posedge clk) begin
                stage3_di[tap*12 +: 12]           <= di;
                stage3_wi[tap*16 +: 16]           <= wi;
                stage3_wq[tap*16 +: 16]           <= wq;
                stage3_w_sum[tap*17 +: 17]        <= w_sum;
                stage3_d_sum[tap*13 +: 13]        <= d_sum;
                stage3_d_difference[tap*13 +: 13] <= d_difference;
            end
        end
    endgenerate

    always @(posedge clk) begin
        stage3_direct <= window[DELAY*24 +: 24];
    end

    // STAGE 4: CONJUGATE PRODUCTS
    // Three products per tap in place of four, exact in integers:
    // re = di(wi + wq) - wq(di - dq) and im = di(wi + wq) - wi(di + dq).
    wire signed [30:0] product_sum [0:CONJ_TAPS-1];  // sign-extended for the sum
    wire signed [30:0] product_i   [0:CONJ_TAPS-1];
    wire signed [30:0] product_q   [0:CONJ_TAPS-1];
    reg         [23:0] stage4_direct;

    generate
        for (tap = 0; tap < CONJ_TAPS; tap = tap + 1) begin : g_product
            wire signed [15:0] wi;
            wire signed [15:0] wq;
            wire signed [11:0] di;
            wire signed [16:0] w_sum;
            wire signed [12:0] d_sum;
            wire signed [12:0] d_difference;
            reg  signed [28:0] shared;
            reg  signed [28:0] cross_i;
            reg  signed [28:0] cross_q;

            assign wi           = stage3_wi[tap*16 +: 16];
            assign wq           = stage3_wq[tap*16 +: 16];
            assign di           = stage3_di[tap*12 +: 12];
            assign w_sum        = stage3_w_sum[tap*17 +: 17];
            assign d_sum        = stage3_d_sum[tap*13 +: 13];
            assign d_difference = stage3_d_difference[tap*13 +: 13];

            always @(posedge clk) begin
                shared  <= di * w_sum;
                cross_i <= wq * d_difference;
                cross_q <= wi * d_sum;
            end

            assign product_sum[tap] = {{2{shared[28]}}, shared};
            assign product_i[tap]   = {{2{cross_i[28]}}, cross_i};
            assign product_q[tap]   = {{2{cross_q[28]}}, cross_q};
        end
    endgenerate

    always @(posedge clk) begin
        stage4_direct <= stage3_direct;
    end

    // STAGE 5: PRODUCT SUM
    // The exact sum stays below 5 * 2^27, so 31 bits hold it even where a
    // partial sum wraps. Bits below 14 cannot reach the rounded result, and
    // bit 14 is the carry of the rounding constant 2^14.
    reg signed [30:0] sum_i;
    reg signed [30:0] sum_q;
    reg        [16:0] stage5_sum_i;
    reg        [16:0] stage5_sum_q;
    reg        [23:0] stage5_direct;
    integer           k;

    always @(*) begin
        sum_i = 31'sd0;
        sum_q = 31'sd0;
        for (k = 0; k < CONJ_TAPS; k = k + 1) begin
            sum_i = sum_i + product_sum[k] - product_i[k];
            sum_q = sum_q + product_sum[k] - product_q[k];
        end
    end

    always @(posedge clk) begin
        stage5_sum_i  <= sum_i[30:14];
        stage5_sum_q  <= sum_q[30:14];
        stage5_direct <= stage4_direct;
    end

    // STAGE 6: DIRECT PATH
    wire [16:0] whole_i;
    wire [16:0] whole_q;
    wire [16:0] round_i;
    wire [16:0] round_q;
    wire [16:0] direct_i;
    wire [16:0] direct_q;
    reg  [16:0] stage6_acc_i;
    reg  [16:0] stage6_acc_q;

    assign whole_i  = {stage5_sum_i[16], stage5_sum_i[16:1]};
    assign whole_q  = {stage5_sum_q[16], stage5_sum_q[16:1]};
    assign round_i  = {16'd0, stage5_sum_i[0]};
    assign round_q  = {16'd0, stage5_sum_q[0]};
    assign direct_i = {{5{stage5_direct[23]}}, stage5_direct[23:12]};
    assign direct_q = {{5{stage5_direct[11]}}, stage5_direct[11:0]};

    always @(posedge clk) begin
        stage6_acc_i <= whole_i + direct_i + round_i;
        stage6_acc_q <= whole_q + direct_q + round_q;
    end

    // STAGE 7: SATURATE
    wire        overflow_i;
    wire        overflow_q;
    wire [11:0] clamped_i;
    wire [11:0] clamped_q;
    reg  [23:0] stage7_data;

    assign overflow_i = (stage6_acc_i[16:11] != {6{stage6_acc_i[16]}});
    assign overflow_q = (stage6_acc_q[16:11] != {6{stage6_acc_q[16]}});
    assign clamped_i  = overflow_i ? {stage6_acc_i[16], {11{~stage6_acc_i[16]}}} : stage6_acc_i[11:0];
    assign clamped_q  = overflow_q ? {stage6_acc_q[16], {11{~stage6_acc_q[16]}}} : stage6_acc_q[11:0];

    always @(posedge clk) begin
        stage7_data <= {clamped_i, clamped_q};
    end

    // CLIP FLAGS
    // A valid beat that saturates sets its chain's flag on the edge that
    // loads stage 7, and a set wins over a clear on the same edge.
    reg  [3:0] clip_flag_q;
    wire       clipped;
    wire [3:0] clip_set;

    assign clipped = stage6_valid & (overflow_i | overflow_q);

    generate
        for (chain = 0; chain < 4; chain = chain + 1) begin : g_clip
            assign clip_set[chain] = clipped & (stage6_chain == chain);
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clip_flag_q <= 4'd0;
        end else begin
            clip_flag_q <= (clip_flag_q & ~clip_clear) | clip_set;
        end
    end

    assign clip_flags = clip_flag_q;

    assign y_valid = stage7_valid;
    assign y_chain = stage7_chain;
    assign y_data  = stage7_data;
    assign y_epoch = stage7_epoch;

endmodule
