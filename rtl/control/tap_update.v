// Normalized LMS step of the conjugate taps and image-rejection estimate per chain.
module tap_update #(
    parameter CONJ_TAPS = 4
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         start,
    input  wire [3:0]   chains,
    input  wire         freeze,
    input  wire [3:0]   step,
    output reg          done,
    output reg          acc_rd_en,
    output reg  [8:0]   acc_rd_addr,
    input  wire [31:0]  acc_rdata_re,
    input  wire [31:0]  acc_rdata_im,
    input  wire [31:0]  acc_rdata_up,
    input  wire [31:0]  acc_rdata_lo,
    input  wire         sw_tap_we,
    input  wire [1:0]   sw_chain,
    input  wire [2:0]   sw_tap,
    input  wire [31:0]  sw_data,
    output wire         shadow_we,
    output wire [1:0]   shadow_chain,
    output wire [2:0]   shadow_tap,
    output wire [31:0]  shadow_data,
    output wire [255:0] irr
);

    localparam DELAY     = (CONJ_TAPS - 1) / 2;
    localparam LAGS      = CONJ_TAPS - 1 - DELAY;   // largest k - D
    localparam TAP_COUNT = 4 * CONJ_TAPS;

    localparam [1:0] LAST_CYCLE = (LAGS == 2) ? 2'd3 : 2'd2;   // gradient cycles per pair, less one
    localparam [2:0] LAST_TAP   = CONJ_TAPS - 1;
    localparam [4:0] CHAIN_TAPS = CONJ_TAPS;

    // STATES
    localparam [3:0] IDLE      = 4'd0;
    localparam [3:0] SELECT    = 4'd1;
    localparam [3:0] PASS      = 4'd2;
    localparam [3:0] DRAIN     = 4'd3;
    localparam [3:0] SCALE     = 4'd4;
    localparam [3:0] QSCALE    = 4'd5;
    localparam [3:0] NORMALIZE = 4'd6;
    localparam [3:0] DIVIDE    = 4'd7;
    localparam [3:0] TAP_RE    = 4'd8;
    localparam [3:0] TAP_IM    = 4'd9;
    localparam [3:0] TAP_WAIT  = 4'd10;
    localparam [3:0] TAP_WRITE = 4'd11;

    reg  [3:0] state;
    reg  [1:0] chain;
    reg  [3:0] remaining;
    reg        gradient;      // second pass
    reg  [6:0] pair;
    reg  [1:0] cycle;
    reg  [2:0] tap;
    reg  [4:0] div_count;
    reg  [4:0] shift_h;       // h = e - 15
    reg  [3:0] shift_q;       // q - 22

    function [1:0] lowest;
        input [3:0] mask;
        begin
            casez (mask)
                4'b???1: lowest = 2'd0;
                4'b??10: lowest = 2'd1;
                4'b?100: lowest = 2'd2;
                default: lowest = 2'd3;
            endcase
        end
    endfunction

    function band_first;
        input [6:0] index;
        begin
            band_first = (index == 7'd1) || (index[4:0] == 5'd0);
        end
    endfunction

    // PASS ISSUE
    // The first pass reads a pair every cycle, the gradient pass every
    // LAST_CYCLE + 1 cycles. Read data is usable three cycles after the
    // issue cycle, so pair and cycle travel down a tag pipeline.
    wire [3:0] candidates;
    wire       pass_clear;
    wire       pass_last;
    wire [1:0] pass_last_cycle;

    assign candidates      = remaining & chains;
    assign pass_clear      = (state == SELECT) && (candidates != 4'd0);
    assign pass_last_cycle = gradient ? LAST_CYCLE : 2'd0;
    assign pass_last       = (pair == 7'd127) && (cycle == pass_last_cycle);

    reg       tag1_valid;
    reg       tag2_valid;
    reg       tag3_valid;
    reg       tag4_valid;
    reg [6:0] tag1_pair;
    reg [6:0] tag2_pair;
    reg [6:0] tag3_pair;
    reg [1:0] tag1_cycle;
    reg [1:0] tag2_cycle;
    reg [1:0] tag3_cycle;
    reg [1:0] tag4_cycle;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_rd_en   <= 1'b0;
            acc_rd_addr <= 9'd0;
            tag1_valid  <= 1'b0;
            tag2_valid  <= 1'b0;
            tag3_valid  <= 1'b0;
            tag4_valid  <= 1'b0;
            tag1_pair   <= 7'd0;
            tag2_pair   <= 7'd0;
            tag3_pair   <= 7'd0;
            tag1_cycle  <= 2'd0;
            tag2_cycle  <= 2'd0;
            tag3_cycle  <= 2'd0;
            tag4_cycle  <= 2'd0;
        end else begin
            acc_rd_en  <= (state == PASS) && (cycle == 2'd0);
            tag1_valid <= (state == PASS);
            tag2_valid <= tag1_valid;
            tag3_valid <= tag2_valid;
            tag4_valid <= tag3_valid && gradient;
            tag1_pair  <= pair;
            tag2_pair  <= tag1_pair;
            tag3_pair  <= tag2_pair;
            tag1_cycle <= cycle;
            tag2_cycle <= tag1_cycle;
            tag3_cycle <= tag2_cycle;
            tag4_cycle <= tag3_cycle;

            if (state == PASS) begin
                acc_rd_addr <= {chain, pair};
            end
        end
    end

    // PAIR STAGE 1: MAGNITUDES AND POWER
    wire        first_load;
    wire        first_clk;
    wire [31:0] abs_re_next;
    wire [31:0] abs_im_next;

    assign first_load  = tag3_valid && !gradient;
    assign abs_re_next = acc_rdata_re[31] ? (32'd0 - acc_rdata_re) : acc_rdata_re;
    assign abs_im_next = acc_rdata_im[31] ? (32'd0 - acc_rdata_im) : acc_rdata_im;

    clock_gate u_cg_first (
        .clk     (clk),
        .en      (first_load),
        .test_en (scan_en),
        .gclk    (first_clk)
    );

    reg [31:0] abs_re;
    reg [31:0] abs_im;
    reg [32:0] power;
    reg        p1_valid;
    reg [6:0]  p1_pair;

    always @(posedge first_clk) begin
        abs_re <= abs_re_next;
        abs_im <= abs_im_next;
        power  <= {1'b0, acc_rdata_up} + {1'b0, acc_rdata_lo};
    end

    // PAIR STAGE 2: APPROXIMATE MAGNITUDE, TOTAL AND BAND POWER
    wire        second_clk;
    wire [31:0] mag_large;
    wire [31:0] mag_small;

    assign mag_large = (abs_re > abs_im) ? abs_re : abs_im;
    assign mag_small = (abs_re > abs_im) ? abs_im : abs_re;

    clock_gate u_cg_second (
        .clk     (clk),
        .en      (pass_clear | p1_valid),
        .test_en (scan_en),
        .gclk    (second_clk)
    );

    reg [31:0] magnitude;
    reg [39:0] ptot;
    reg [37:0] band_power;
    reg        p2_valid;
    reg [6:0]  p2_pair;

    always @(posedge second_clk) begin
        magnitude <= mag_large + (mag_small >> 1);

        if (pass_clear) begin
            ptot <= 40'd0;
        end else begin
            ptot <= ptot + {7'd0, power};
        end

        if (band_first(p1_pair)) begin
            band_power <= {5'd0, power};
        end else begin
            band_power <= band_power + {5'd0, power};
        end
    end

    // PAIR STAGE 3: BAND CORRELATION
    wire       third_clk;
    reg [36:0] band_corr;

    clock_gate u_cg_third (
        .clk     (clk),
        .en      (p2_valid),
        .test_en (scan_en),
        .gclk    (third_clk)
    );

    always @(posedge third_clk) begin
        if (band_first(p2_pair)) begin
            band_corr <= {5'd0, magnitude};
        end else begin
            band_corr <= band_corr + {5'd0, magnitude};
        end
    end

    // BAND END: LOG CODES AND ESTIMATE
    // One log unit takes the band power, then the band correlation, then Ptot
    // and Q after their passes. Pairs come every cycle, so each band sum is
    // read in the cycle after its last add, before the next band's first
    // pair overwrites it.
    reg         power_cycle;
    reg         corr_cycle;
    reg  [1:0]  power_band;
    reg  [8:0]  power_code;
    reg         power_zero;
    reg         irr_we;
    reg  [1:0]  irr_band;
    reg  [39:0] log_input;
    reg  [31:0] q_sum;
    wire [8:0]  log_value;
    wire        log_zero;

    always @(*) begin
        if (power_cycle) begin
            log_input = {2'd0, band_power};
        end else if (corr_cycle) begin
            log_input = {3'd0, band_corr};
        end else if (state == QSCALE) begin
            log_input = {8'd0, q_sum};
        end else begin
            log_input = ptot;
        end
    end

    tap_log_code u_log (
        .value (log_input),
        .code  (log_value),
        .zero  (log_zero)
    );

    // The difference of two codes below 320 cannot reach the 16-bit limits,
    // so the estimate needs no clamp.
    wire [9:0]  code_difference;
    wire [15:0] irr_next;
    reg  [15:0] irr_value;

    assign code_difference = {1'b0, power_code} - {1'b0, log_value};
    assign irr_next        = power_zero ? 16'd0 :
                             log_zero   ? 16'h7FFF :
                             {{5{code_difference[9]}}, code_difference, 1'b0};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p1_valid    <= 1'b0;
            p2_valid    <= 1'b0;
            p1_pair     <= 7'd0;
            p2_pair     <= 7'd0;
            power_cycle <= 1'b0;
            corr_cycle  <= 1'b0;
            power_band  <= 2'd0;
            irr_we      <= 1'b0;
            irr_band    <= 2'd0;
        end else begin
            p1_valid    <= first_load;
            p2_valid    <= p1_valid;
            p1_pair     <= tag3_pair;
            p2_pair     <= p1_pair;
            power_cycle <= p1_valid && (p1_pair[4:0] == 5'd31);
            corr_cycle  <= power_cycle;
            irr_we      <= corr_cycle;
            irr_band    <= power_band;

            if (p1_valid && (p1_pair[4:0] == 5'd31)) begin
                power_band <= p1_pair[6:5];
            end
        end
    end

    // These registers load on both band-end cycles. Each value is read
    // before the next load overwrites it.
    wire estimate_clk;

    clock_gate u_cg_estimate (
        .clk     (clk),
        .en      (power_cycle | corr_cycle),
        .test_en (scan_en),
        .gclk    (estimate_clk)
    );

    always @(posedge estimate_clk) begin
        power_code <= log_value;
        power_zero <= log_zero;
        irr_value  <= irr_next;
    end

    // IMAGE-REJECTION REGISTERS
    genvar irr_index;

    generate
        for (irr_index = 0; irr_index < 16; irr_index = irr_index + 1) begin : g_irr
            localparam [3:0] SELECT_CODE = irr_index;

            wire       irr_clk;
            reg [15:0] estimate;

            // Open in reset too, so the clear acts without a reset edge.
            clock_gate u_cg_irr (
                .clk     (clk),
                .en      ((irr_we && ({chain, irr_band} == SELECT_CODE)) || !rst_n),
                .test_en (scan_en),
                .gclk    (irr_clk)
            );

            always @(posedge irr_clk or negedge rst_n) begin
                if (!rst_n) begin
                    estimate <= 16'd0;
                end else begin
                    estimate <= irr_value;
                end
            end

            assign irr[irr_index*16 +: 16] = estimate;
        end
    endgenerate

    // PAIR SCALING: pu, pl, rr, ri, a, d
    // Every (acc_up >> h) and (acc_lo >> h) is below 2^16, because their sum
    // over the pairs is at most Ptot >> h.
    wire        pair_load;
    wire        pair_clk;
    wire [47:0] up_wide;
    wire [47:0] lo_wide;
    wire [47:0] re_wide;
    wire [47:0] im_wide;
    wire [5:0]  pair_base;
    wire [15:0] pu;
    wire [15:0] pl;

    assign pair_load = tag3_valid && gradient && (tag3_cycle == 2'd0);
    assign up_wide   = {16'd0, acc_rdata_up};
    assign lo_wide   = {16'd0, acc_rdata_lo};
    assign re_wide   = {{16{acc_rdata_re[31]}}, acc_rdata_re};
    assign im_wide   = {{16{acc_rdata_im[31]}}, acc_rdata_im};
    assign pair_base = {1'b0, shift_h};
    assign pu        = up_wide[pair_base +: 16];
    assign pl        = lo_wide[pair_base +: 16];

    clock_gate u_cg_pair (
        .clk     (clk),
        .en      (pair_load),
        .test_en (scan_en),
        .gclk    (pair_clk)
    );

    reg [16:0] pair_a;
    reg [16:0] pair_d;
    reg [16:0] pair_rr;
    reg [16:0] pair_ri;

    always @(posedge pair_clk) begin
        pair_a  <= {1'b0, pl} + {1'b0, pu};
        pair_d  <= {1'b0, pl} - {1'b0, pu};
        pair_rr <= re_wide[pair_base +: 17];
        pair_ri <= im_wide[pair_base +: 17];
    end

    // WEIGHT TABLE
    // C(b) and Sn(b) on the first cycle of a pair, C(2b) and Sn(2b) on the
    // second, each used by the operand stage one cycle later. Sn(m) is
    // C(64 - m) on the same grid.
    wire        table_clk;
    wire [7:0]  phase;
    wire [15:0] cosine;
    wire [15:0] sine;
    reg  [15:0] weight_c;
    reg  [15:0] weight_s;

    assign phase = tag3_cycle[0] ? {tag3_pair, 1'b0} : {1'b0, tag3_pair};

    tap_cosine_table u_cosine (
        .phase (phase),
        .value (cosine)
    );

    tap_cosine_table u_sine (
        .phase (8'd64 - phase),
        .value (sine)
    );

    clock_gate u_cg_table (
        .clk     (clk),
        .en      (tag3_valid && gradient && !tag3_cycle[1]),
        .test_en (scan_en),
        .gclk    (table_clk)
    );

    always @(posedge table_clk) begin
        weight_c <= cosine;
        weight_s <= sine;
    end

    // NORMALIZING SHIFTER
    // q is at least 22 whenever Ptot reaches 2^16, and Q is below 2^32, so
    // the shift q - 15 is a fixed 7 and a variable 0 to 9.
    wire [41*CONJ_TAPS-1:0] gradient_re;
    wire [41*CONJ_TAPS-1:0] gradient_im;
    reg  [40:0]             norm_source;
    integer                 norm_entry;
    wire [5:0]              norm_base;
    wire [17:0]             n_value;
    wire [15:0]             m_value;

    always @(*) begin
        norm_source = {9'd0, q_sum};
        if (state != NORMALIZE) begin
            for (norm_entry = 0; norm_entry < CONJ_TAPS; norm_entry = norm_entry + 1) begin
                if (tap == norm_entry[2:0]) begin
                    norm_source = (state == TAP_IM) ? gradient_im[norm_entry*41 +: 41] : gradient_re[norm_entry*41 +: 41];
                end
            end
        end
    end

    assign norm_base = {2'b00, shift_q} + 6'd7;
    assign n_value   = norm_source[norm_base +: 18];
    assign m_value   = norm_source[norm_base +: 16];

    // DIVIDER, R = floor(2^31 / M)
    wire        norm_clk;
    wire        divide_clk;
    reg  [15:0] scale;
    reg  [15:0] remainder;
    reg  [16:0] quotient;
    wire [16:0] trial;

    assign trial = {remainder, 1'b0} - {1'b0, scale};

    clock_gate u_cg_norm (
        .clk     (clk),
        .en      (state == NORMALIZE),
        .test_en (scan_en),
        .gclk    (norm_clk)
    );

    clock_gate u_cg_divide (
        .clk     (clk),
        .en      ((state == NORMALIZE) || (state == DIVIDE)),
        .test_en (scan_en),
        .gclk    (divide_clk)
    );

    always @(posedge norm_clk) begin
        scale <= m_value;
    end

    // The first quotient bit is 2^16, so the remainder starts at 2^31 / 2^17.
    always @(posedge divide_clk) begin
        if (state == NORMALIZE) begin
            remainder <= 16'h4000;
            quotient  <= 17'd0;
        end else begin
            remainder <= trial[16] ? {remainder[14:0], 1'b0} : trial[15:0];
            quotient  <= {quotient[15:0], ~trial[16]};
        end
    end

    // SHARED MULTIPLIERS
    // Per pair the weights and lag 0 come first, then one cycle per lag,
    // whose products also serve the mirror tap 2D - k.
    //   cycle 0   a C(b) + 2^13   d Sn(b) + 2^13   a a        rr a
    //   cycle 1   a C(2b) + 2^13  d Sn(2b) + 2^13  ri a       -
    //   cycle 2   rr vc1          ri vs1           rr vs1     ri vc1
    //   cycle 3   rr vc2          ri vs2           rr vs2     ri vc2
    // Cycles 2 and 3 take vc and vs from the product registers, which hold
    // the products of cycles 0 and 1 at that time.
    wire               operand_tap;
    wire               operand_part;
    wire               operand_load;
    wire               operand_clk;
    wire               weight_cycle;
    reg  signed [35:0] product0;
    reg  signed [35:0] product1;
    reg  signed [35:0] product2;
    reg  signed [35:0] product3;
    reg  signed [17:0] op_a0;
    reg  signed [17:0] op_b0;
    reg  signed [17:0] op_a1;
    reg  signed [17:0] op_b1;
    reg  signed [17:0] op_a2;
    reg  signed [17:0] op_b2;
    reg  signed [17:0] op_a3;
    reg  signed [17:0] op_b3;
    reg                op_round;
    reg                op_valid;
    reg                op_tap;
    reg                op_part;
    reg  [1:0]         op_cycle;

    assign operand_tap  = (state == TAP_RE) || (state == TAP_IM);
    assign operand_part = (state == TAP_IM);
    assign operand_load = tag4_valid || operand_tap;
    assign weight_cycle = !tag4_cycle[1];

    clock_gate u_cg_operand (
        .clk     (clk),
        .en      (operand_load),
        .test_en (scan_en),
        .gclk    (operand_clk)
    );

    always @(posedge operand_clk) begin
        if (operand_tap) begin
            op_a0    <= n_value;
            op_b0    <= {1'b0, quotient};
            op_round <= 1'b0;
        end else if (weight_cycle) begin
            op_a0    <= {1'b0, pair_a};
            op_b0    <= {{2{weight_c[15]}}, weight_c};
            op_round <= 1'b1;
        end else begin
            op_a0    <= {pair_rr[16], pair_rr};
            op_b0    <= product0[31:14];
            op_round <= 1'b0;
        end

        if (weight_cycle) begin
            op_a1 <= {pair_d[16], pair_d};
            op_b1 <= {{2{weight_s[15]}}, weight_s};
            op_b2 <= {1'b0, pair_a};
            op_a3 <= {pair_rr[16], pair_rr};
            op_b3 <= {1'b0, pair_a};
        end else begin
            op_a1 <= {pair_ri[16], pair_ri};
            op_b1 <= product1[31:14];
            op_b2 <= product1[31:14];
            op_a3 <= {pair_ri[16], pair_ri};
            op_b3 <= product0[31:14];
        end

        case (tag4_cycle)
            2'd0:    op_a2 <= {1'b0, pair_a};
            2'd1:    op_a2 <= {pair_ri[16], pair_ri};
            default: op_a2 <= {pair_rr[16], pair_rr};
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            op_valid <= 1'b0;
            op_tap   <= 1'b0;
            op_part  <= 1'b0;
            op_cycle <= 2'd0;
        end else begin
            op_valid <= operand_load;
            op_tap   <= operand_tap;
            op_part  <= operand_part;
            op_cycle <= tag4_cycle;
        end
    end

    wire               product_clk;
    wire signed [35:0] round_term;
    reg                prod_valid;
    reg                prod_tap;
    reg                prod_part;
    reg  [1:0]         prod_cycle;

    assign round_term = {22'd0, op_round, 13'd0};

    clock_gate u_cg_product (
        .clk     (clk),
        .en      (op_valid),
        .test_en (scan_en),
        .gclk    (product_clk)
    );

    always @(posedge product_clk) begin
        product0 <= op_a0 * op_b0 + round_term;
        product1 <= op_a1 * op_b1 + round_term;
        product2 <= op_a2 * op_b2;
        product3 <= op_a3 * op_b3;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prod_valid <= 1'b0;
            prod_tap   <= 1'b0;
            prod_part  <= 1'b0;
            prod_cycle <= 2'd0;
        end else begin
            prod_valid <= op_valid;
            prod_tap   <= op_tap;
            prod_part  <= op_part;
            prod_cycle <= op_cycle;
        end
    end

    // GRADIENT ACCUMULATORS
    // The mirror lag has the weight vs' = t - vs, where t marks a rounding
    // tie (low 14 bits of d Sn + 2^13 all zero). Its t terms are added on
    // the weight cycle, while rr and ri of the pair are still held.
    wire               gradient_add;
    wire               gradient_clear;
    wire               tie;
    wire signed [36:0] sum_minus;    // rr vc - ri vs
    wire signed [36:0] sum_plus;     // rr vs + ri vc
    wire signed [36:0] sum_mirror;   // rr vc + ri vs
    wire signed [36:0] sum_swap;     // ri vc - rr vs
    wire signed [17:0] tie_ri;
    wire signed [17:0] tie_rr;
    wire               q_clk;

    assign gradient_add = prod_valid && !prod_tap;
    assign tie          = (product1[13:0] == 14'd0);
    assign sum_minus    = {product0[35], product0} - {product1[35], product1};
    assign sum_plus     = {product2[35], product2} + {product3[35], product3};
    assign sum_mirror   = {product0[35], product0} + {product1[35], product1};
    assign sum_swap     = {product3[35], product3} - {product2[35], product2};
    assign tie_ri       = tie ? {pair_ri[16], pair_ri} : 18'sd0;
    assign tie_rr       = tie ? {pair_rr[16], pair_rr} : 18'sd0;

    clock_gate u_cg_q (
        .clk     (clk),
        .en      (gradient_clear || (gradient_add && (prod_cycle == 2'd0))),
        .test_en (scan_en),
        .gclk    (q_clk)
    );

    // Q is below 2^32, because the a of a chain sum to less than 2^16.
    always @(posedge q_clk) begin
        if (gradient_clear) begin
            q_sum <= 32'd0;
        end else begin
            q_sum <= q_sum + product2[31:0];
        end
    end

    genvar gradient_tap;

    generate
        for (gradient_tap = 0; gradient_tap < CONJ_TAPS; gradient_tap = gradient_tap + 1) begin : g_gradient
            localparam integer LAG       = gradient_tap - DELAY;
            localparam integer ADD_INDEX = (LAG < 0) ? (1 - LAG) : (LAG + 1);
            localparam integer TIE_INDEX = (LAG < 0) ? (-1 - LAG) : 0;
            localparam [1:0]   ADD_CYCLE = ADD_INDEX[1:0];
            localparam [1:0]   TIE_CYCLE = TIE_INDEX[1:0];

            wire               grad_clk;
            reg                add_re;
            reg                add_im;
            reg  signed [40:0] term_re;
            reg  signed [40:0] term_im;
            reg  signed [40:0] value_re;
            reg  signed [40:0] value_im;

            always @(*) begin
                if (LAG == 0) begin
                    add_re  = (prod_cycle == 2'd0);
                    add_im  = (prod_cycle == 2'd1);
                    term_re = {{5{product3[35]}}, product3};
                    term_im = {{5{product2[35]}}, product2};
                end else if (LAG > 0) begin
                    add_re  = (prod_cycle == ADD_CYCLE);
                    add_im  = add_re;
                    term_re = {{4{sum_minus[36]}}, sum_minus};
                    term_im = {{4{sum_plus[36]}}, sum_plus};
                end else begin
                    add_re  = (prod_cycle == ADD_CYCLE) || (prod_cycle == TIE_CYCLE);
                    add_im  = add_re;
                    term_re = (prod_cycle == ADD_CYCLE) ? {{4{sum_mirror[36]}}, sum_mirror} : (41'sd0 - {{23{tie_ri[17]}}, tie_ri});
                    term_im = (prod_cycle == ADD_CYCLE) ? {{4{sum_swap[36]}}, sum_swap} : {{23{tie_rr[17]}}, tie_rr};
                end
            end

            clock_gate u_cg_gradient (
                .clk     (clk),
                .en      (gradient_clear || (gradient_add && add_re) || (gradient_add && add_im)),
                .test_en (scan_en),
                .gclk    (grad_clk)
            );

            always @(posedge grad_clk) begin
                if (gradient_clear) begin
                    value_re <= 41'sd0;
                    value_im <= 41'sd0;
                end else begin
                    if (add_re) begin
                        value_re <= value_re + term_re;
                    end
                    if (add_im) begin
                        value_im <= value_im + term_im;
                    end
                end
            end

            assign gradient_re[gradient_tap*41 +: 41] = value_re;
            assign gradient_im[gradient_tap*41 +: 41] = value_im;
        end
    endgenerate

    // STEP ROUNDING, (n R + 2^(S+9)) >>> (S+10)
    // The sum starts at bit 9, because nothing below it carries upward.
    wire               round_clk;
    wire signed [26:0] round_sum;
    wire signed [26:0] round_next;
    reg  signed [26:0] rounded;
    reg                round_valid;
    reg                round_part;

    assign round_sum  = product0[35:9] + (27'd1 << step);
    assign round_next = round_sum >>> ({1'b0, step} + 5'd1);

    clock_gate u_cg_round (
        .clk     (clk),
        .en      (prod_valid & prod_tap),
        .test_en (scan_en),
        .gclk    (round_clk)
    );

    always @(posedge round_clk) begin
        rounded <= round_next;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            round_valid <= 1'b0;
            round_part  <= 1'b0;
        end else begin
            round_valid <= prod_valid & prod_tap;
            round_part  <= prod_part;
        end
    end

    // WORKING TAP STEP, sat24(w - rounded)
    wire [48*TAP_COUNT-1:0] work;
    wire [4:0]              work_index;
    reg  [47:0]             work_selected;
    integer                 work_entry;
    wire signed [23:0]      work_current;
    wire signed [27:0]      work_difference;
    wire                    work_fits;
    wire [23:0]             work_next;
    wire                    new_i_clk;
    wire                    new_q_clk;
    reg  [23:0]             new_i;
    reg  [23:0]             new_q;

    assign work_index = {3'd0, chain} * CHAIN_TAPS + {2'd0, tap};

    always @(*) begin
        work_selected = 48'd0;
        for (work_entry = 0; work_entry < TAP_COUNT; work_entry = work_entry + 1) begin
            if (work_index == work_entry[4:0]) begin
                work_selected = work[work_entry*48 +: 48];
            end
        end
    end

    assign work_current    = round_part ? work_selected[23:0] : work_selected[47:24];
    assign work_difference = {{4{work_current[23]}}, work_current} - {rounded[26], rounded};
    assign work_fits       = (work_difference[27:23] == {5{work_difference[23]}});
    assign work_next       = work_fits ? work_difference[23:0] : {work_difference[27], {23{~work_difference[27]}}};

    clock_gate u_cg_new_i (
        .clk     (clk),
        .en      (round_valid & ~round_part),
        .test_en (scan_en),
        .gclk    (new_i_clk)
    );

    clock_gate u_cg_new_q (
        .clk     (clk),
        .en      (round_valid & round_part),
        .test_en (scan_en),
        .gclk    (new_q_clk)
    );

    always @(posedge new_i_clk) begin
        new_i <= work_next;
    end

    always @(posedge new_q_clk) begin
        new_q <= work_next;
    end

    // SHADOW VALUE, sat16((w + 128) >>> 8)
    wire [16:0] round_i;
    wire [16:0] round_q;
    wire [15:0] shadow_i;
    wire [15:0] shadow_q;

    assign round_i  = {new_i[23], new_i[23:8]} + {16'd0, new_i[7]};
    assign round_q  = {new_q[23], new_q[23:8]} + {16'd0, new_q[7]};
    assign shadow_i = (round_i[16] == round_i[15]) ? round_i[15:0] : {round_i[16], {15{~round_i[16]}}};
    assign shadow_q = (round_q[16] == round_q[15]) ? round_q[15:0] : {round_q[16], {15{~round_q[16]}}};

    // TAP WRITES
    // A software write takes the shared write port. It comes only while
    // frozen, when the update writes nothing, so neither write is lost.
    wire        update_write;
    wire [47:0] write_value;

    assign update_write = (state == TAP_WRITE) && !freeze && !sw_tap_we;
    assign write_value  = sw_tap_we ? {sw_data[31:16], 8'd0, sw_data[15:0], 8'd0} : {new_i, new_q};

    assign shadow_we    = sw_tap_we | update_write;
    assign shadow_chain = sw_tap_we ? sw_chain : chain;
    assign shadow_tap   = sw_tap_we ? sw_tap : tap;
    assign shadow_data  = sw_tap_we ? sw_data : {shadow_i, shadow_q};

    // WORKING TAPS
    genvar work_chain;
    genvar work_tap;

    generate
        for (work_chain = 0; work_chain < 4; work_chain = work_chain + 1) begin : g_chain
            for (work_tap = 0; work_tap < CONJ_TAPS; work_tap = work_tap + 1) begin : g_work
                localparam [1:0] WORK_CHAIN = work_chain;
                localparam [2:0] WORK_TAP   = work_tap;

                wire       work_clk;
                wire       work_load;
                reg [47:0] value;

                assign work_load = (sw_tap_we && (sw_chain == WORK_CHAIN) && (sw_tap == WORK_TAP)) ||
                                   (update_write && (chain == WORK_CHAIN) && (tap == WORK_TAP));

                // Open in reset too, so the clear acts without a reset edge.
                clock_gate u_cg_work (
                    .clk     (clk),
                    .en      (work_load || !rst_n),
                    .test_en (scan_en),
                    .gclk    (work_clk)
                );

                always @(posedge work_clk or negedge rst_n) begin
                    if (!rst_n) begin
                        value <= 48'd0;
                    end else begin
                        value <= write_value;
                    end
                end

                assign work[(work_chain*CONJ_TAPS+work_tap)*48 +: 48] = value;
            end
        end
    endgenerate

    // SEQUENCE
    wire pipeline_busy;
    wire skip_taps;

    assign pipeline_busy  = tag1_valid | tag2_valid | tag3_valid | tag4_valid | op_valid | prod_valid |
                            p1_valid | p2_valid | power_cycle | corr_cycle | irr_we;
    assign skip_taps      = log_zero || (log_value[8:7] == 2'd0) || freeze;
    assign gradient_clear = (state == SCALE) && !skip_taps;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state     <= IDLE;
            chain     <= 2'd0;
            remaining <= 4'd0;
            gradient  <= 1'b0;
            pair      <= 7'd0;
            cycle     <= 2'd0;
            tap       <= 3'd0;
            div_count <= 5'd0;
            shift_h   <= 5'd0;
            shift_q   <= 4'd0;
            done      <= 1'b0;
        end else begin
            done <= 1'b0;

            case (state)
                IDLE: begin
                    if (start) begin
                        remaining <= 4'hF;
                        state     <= SELECT;
                    end
                end

                SELECT: begin
                    if (candidates != 4'd0) begin
                        chain     <= lowest(candidates);
                        remaining <= 4'b1110 << lowest(candidates);
                        gradient  <= 1'b0;
                        pair      <= 7'd1;
                        cycle     <= 2'd0;
                        state     <= PASS;
                    end else begin
                        done  <= 1'b1;
                        state <= IDLE;
                    end
                end

                PASS: begin
                    if (cycle == pass_last_cycle) begin
                        cycle <= 2'd0;
                        pair  <= pair + 7'd1;
                    end else begin
                        cycle <= cycle + 2'd1;
                    end

                    if (pass_last) begin
                        state <= DRAIN;
                    end
                end

                DRAIN: begin
                    if (!pipeline_busy) begin
                        state <= gradient ? QSCALE : SCALE;
                    end
                end

                // e - 15 and q - 22 are taken modulo 32 and 16, which is exact
                // for e from 16 to 39 and q from 22 to 31.
                SCALE: begin
                    shift_h <= log_value[7:3] + 5'd17;

                    if (skip_taps) begin
                        state <= SELECT;
                    end else begin
                        gradient <= 1'b1;
                        pair     <= 7'd1;
                        cycle    <= 2'd0;
                        state    <= PASS;
                    end
                end

                QSCALE: begin
                    shift_q <= log_value[6:3] - 4'd6;
                    state   <= NORMALIZE;
                end

                NORMALIZE: begin
                    div_count <= 5'd0;
                    state     <= DIVIDE;
                end

                DIVIDE: begin
                    div_count <= div_count + 5'd1;

                    if (div_count == 5'd16) begin
                        tap   <= 3'd0;
                        state <= TAP_RE;
                    end
                end

                TAP_RE: begin
                    state <= TAP_IM;
                end

                TAP_IM: begin
                    state <= TAP_WAIT;
                end

                TAP_WAIT: begin
                    if (round_valid && round_part) begin
                        state <= TAP_WRITE;
                    end
                end

                TAP_WRITE: begin
                    if (tap == LAST_TAP) begin
                        state <= SELECT;
                    end else begin
                        tap   <= tap + 3'd1;
                        state <= TAP_RE;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

endmodule
