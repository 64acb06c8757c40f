// Radix-2 FFT butterfly with a product stage and a rounding stage.
module fft_butterfly (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        operand_valid,
    input  wire        product_valid,
    input  wire [31:0] top_in,        // {re, im}
    input  wire [31:0] bottom_in,     // {re, im}
    input  wire [31:0] twiddle,       // {re, im}, 16384 stands for 1.0
    output wire [31:0] top_out,
    output wire [31:0] bottom_out
);

    // PRODUCT STAGE
    wire signed [15:0] b_re;
    wire signed [15:0] b_im;
    wire signed [15:0] w_re;
    wire signed [15:0] w_im;
    wire               product_clk;

    // Each product fits in 31 bits because no twiddle part exceeds 2^14.
    reg  signed [30:0] prod_rr;
    reg  signed [30:0] prod_ii;
    reg  signed [30:0] prod_ri;
    reg  signed [30:0] prod_ir;
    reg         [31:0] top_delay;

    assign b_re = bottom_in[31:16];
    assign b_im = bottom_in[15:0];
    assign w_re = twiddle[31:16];
    assign w_im = twiddle[15:0];

    clock_gate u_cg_product (
        .clk     (clk),
        .en      (operand_valid),
        .test_en (scan_en),
        .gclk    (product_clk)
    );

    always @(posedge product_clk) begin
        prod_rr   <= w_re * b_re;
        prod_ii   <= w_im * b_im;
        prod_ri   <= w_re * b_im;
        prod_ir   <= w_im * b_re;
        top_delay <= top_in;
    end

    // ROUNDING STAGE
    // The sums are formed modulo 2^31, which leaves bits 30 to 15 exact, and
    // the specification bounds every result to 16 bits.
    wire signed [30:0] base_re;
    wire signed [30:0] base_im;
    wire signed [30:0] sum_top_re;
    wire signed [30:0] sum_top_im;
    wire signed [30:0] sum_bottom_re;
    wire signed [30:0] sum_bottom_im;
    wire        [15:0] top_re;
    wire        [15:0] top_im;
    wire        [15:0] bottom_re;
    wire        [15:0] bottom_im;
    wire        [14:0] top_re_fraction_unused;
    wire        [14:0] top_im_fraction_unused;
    wire        [14:0] bottom_re_fraction_unused;
    wire        [14:0] bottom_im_fraction_unused;
    wire               output_clk;
    reg         [31:0] top_q;
    reg         [31:0] bottom_q;

    assign base_re = {top_delay[31], top_delay[31:16], 14'd0} + 31'sd16384;
    assign base_im = {top_delay[15], top_delay[15:0], 14'd0} + 31'sd16384;

    assign sum_top_re    = base_re + prod_rr - prod_ii;
    assign sum_top_im    = base_im + prod_ri + prod_ir;
    assign sum_bottom_re = base_re - prod_rr + prod_ii;
    assign sum_bottom_im = base_im - prod_ri - prod_ir;

    assign {top_re, top_re_fraction_unused}       = sum_top_re;
    assign {top_im, top_im_fraction_unused}       = sum_top_im;
    assign {bottom_re, bottom_re_fraction_unused} = sum_bottom_re;
    assign {bottom_im, bottom_im_fraction_unused} = sum_bottom_im;

    clock_gate u_cg_output (
        .clk     (clk),
        .en      (product_valid),
        .test_en (scan_en),
        .gclk    (output_clk)
    );

    always @(posedge output_clk) begin
        top_q    <= {top_re, top_im};
        bottom_q <= {bottom_re, bottom_im};
    end

    assign top_out    = top_q;
    assign bottom_out = bottom_q;

endmodule
