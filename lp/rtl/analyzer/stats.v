// Mirror-bin statistics of one chain, accumulated into the four accumulator banks.
module stats (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        start,
    input  wire [1:0]  chain,
    input  wire        first,
    output wire        done,
    output wire        bank_en,
    output wire [7:0]  bank_addr_a,
    output wire [7:0]  bank_addr_b,
    input  wire [31:0] bank_rdata_a,
    input  wire [31:0] bank_rdata_b,
    output wire        acc_rd_en,
    output wire [8:0]  acc_rd_addr,
    input  wire [31:0] acc_rdata_re,
    input  wire [31:0] acc_rdata_im,
    input  wire [31:0] acc_rdata_up,
    input  wire [31:0] acc_rdata_lo,
    output wire        acc_wr_en,
    output wire [8:0]  acc_wr_addr,
    output wire [31:0] acc_wdata_re,
    output wire [31:0] acc_wdata_im,
    output wire [31:0] acc_wdata_up,
    output wire [31:0] acc_wdata_lo
);

    // PASS CONTROL
    reg        running;
    reg  [1:0] chain_q;
    reg        first_q;
    reg        read_q;           // bin pair request on the bank pins
    reg  [7:0] upper_q;          // b
    reg  [7:0] lower_q;          // (256 - b) mod 256
    reg        done_q;
    wire       begin_pass;
    wire       last_read;
    wire       last_write;

    assign begin_pass = start & ~running;
    assign last_read  = read_q & (upper_q == 8'd127);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            chain_q <= 2'd0;
            first_q <= 1'b0;
            read_q  <= 1'b0;
            upper_q <= 8'd0;
            lower_q <= 8'd0;
            done_q  <= 1'b0;
        end else begin
            done_q <= last_write;
            if (begin_pass) begin
                running <= 1'b1;
                chain_q <= chain;
                first_q <= first;
                read_q  <= 1'b1;
                upper_q <= 8'd0;
                lower_q <= 8'd0;
            end else begin
                if (last_write) begin
                    running <= 1'b0;
                end
                if (last_read) begin
                    read_q <= 1'b0;
                end
                if (read_q & ~last_read) begin
                    upper_q <= upper_q + 8'd1;
                    lower_q <= lower_q - 8'd1;
                end
            end
        end
    end

    assign done        = done_q;
    assign bank_en     = read_q;
    assign bank_addr_a = upper_q;
    assign bank_addr_b = lower_q;

    // PIPELINE VALIDS
    // The accumulator read trails the bank read by one cycle, so its data
    // arrives in the cycle that holds the rounded values.
    reg fetch_q;
    reg data_q;
    reg product_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_q   <= 1'b0;
            data_q    <= 1'b0;
            product_q <= 1'b0;
        end else begin
            fetch_q   <= read_q;
            data_q    <= fetch_q;
            product_q <= data_q;
        end
    end

    // ACCUMULATOR ADDRESSES
    reg        acc_rd_en_q;
    reg  [6:0] acc_rd_pair_q;
    reg        acc_wr_en_q;
    reg  [6:0] acc_wr_pair_q;

    assign last_write = acc_wr_en_q & (acc_wr_pair_q == 7'd127);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_rd_en_q   <= 1'b0;
            acc_rd_pair_q <= 7'd127;
            acc_wr_en_q   <= 1'b0;
            acc_wr_pair_q <= 7'd127;
        end else begin
            acc_rd_en_q <= fetch_q & ~first_q;
            acc_wr_en_q <= product_q;
            if (fetch_q) begin
                acc_rd_pair_q <= acc_rd_pair_q + 7'd1;
            end
            if (product_q) begin
                acc_wr_pair_q <= acc_wr_pair_q + 7'd1;
            end
        end
    end

    assign acc_rd_en   = acc_rd_en_q;
    assign acc_rd_addr = {chain_q, acc_rd_pair_q};
    assign acc_wr_en   = acc_wr_en_q;
    assign acc_wr_addr = {chain_q, acc_wr_pair_q};

    // PRODUCTS
    // The operands are forced to zero while no pair is in this stage,
    // because the bank read registers keep changing through the FFT passes
    // and would otherwise toggle the multipliers.
    wire        [31:0] operand_a;
    wire        [31:0] operand_b;
    wire signed [15:0] upper_re;
    wire signed [15:0] upper_im;
    wire signed [15:0] lower_re;
    wire signed [15:0] lower_im;
    reg  signed [31:0] prod_rr;
    reg  signed [31:0] prod_ii;
    reg  signed [31:0] prod_ri;
    reg  signed [31:0] prod_ir;
    wire        [30:0] square_upper_re_full;
    wire        [30:0] square_upper_im_full;
    wire        [30:0] square_lower_re_full;
    wire        [30:0] square_lower_im_full;
    reg         [29:0] square_upper_re;    // bit 1 left out
    reg         [29:0] square_upper_im;
    reg         [29:0] square_lower_re;
    reg         [29:0] square_lower_im;
    wire               product_clk;
    wire               square_clk;

    assign operand_a = bank_rdata_a & {32{data_q}};
    assign operand_b = bank_rdata_b & {32{data_q}};

    assign upper_re = operand_a[31:16];
    assign upper_im = operand_a[15:0];
    assign lower_re = operand_b[31:16];
    assign lower_im = operand_b[15:0];

    // A square of a 16-bit word is at most 2^30, which fits 31 bits unsigned.
    // Its bit 1 is always zero, so that bit is not stored: a register with a
    // constant input would be an untimed endpoint.
    assign square_upper_re_full = upper_re * upper_re;
    assign square_upper_im_full = upper_im * upper_im;
    assign square_lower_re_full = lower_re * lower_re;
    assign square_lower_im_full = lower_im * lower_im;

    // A gate each for the products and the squares keeps each gate's
    // subtree, and so its clock lead, small.
    clock_gate u_cg_product (
        .clk     (clk),
        .en      (data_q),
        .test_en (scan_en),
        .gclk    (product_clk)
    );

    clock_gate u_cg_square (
        .clk     (clk),
        .en      (data_q),
        .test_en (scan_en),
        .gclk    (square_clk)
    );

    always @(posedge product_clk) begin
        prod_rr <= upper_re * lower_re;
        prod_ii <= upper_im * lower_im;
        prod_ri <= upper_re * lower_im;
        prod_ir <= upper_im * lower_re;
    end

    always @(posedge square_clk) begin
        square_upper_re <= {square_upper_re_full[30:2], square_upper_re_full[0]};
        square_upper_im <= {square_upper_im_full[30:2], square_upper_im_full[0]};
        square_lower_re <= {square_lower_re_full[30:2], square_lower_re_full[0]};
        square_lower_im <= {square_lower_im_full[30:2], square_lower_im_full[0]};
    end

    // ROUNDED VALUES
    wire signed [32:0] corr_re;
    wire signed [32:0] corr_im;
    wire        [31:0] power_upper;
    wire        [31:0] power_lower;
    wire signed [32:0] corr_re_rounded;
    wire signed [32:0] corr_im_rounded;
    wire        [31:0] power_upper_rounded;
    wire        [31:0] power_lower_rounded;
    wire signed [26:0] value_re;
    wire signed [26:0] value_im;
    wire        [25:0] value_up;
    wire        [25:0] value_lo;
    wire        [5:0]  corr_re_fraction_unused;
    wire        [5:0]  corr_im_fraction_unused;
    wire        [5:0]  power_upper_fraction_unused;
    wire        [5:0]  power_lower_fraction_unused;
    reg  signed [26:0] value_re_q;
    reg  signed [26:0] value_im_q;
    reg         [25:0] value_up_q;
    reg         [25:0] value_lo_q;
    wire               value_clk;

    assign corr_re     = prod_rr - prod_ii;
    assign corr_im     = prod_ri + prod_ir;
    assign power_upper = {square_upper_re[29:1], 1'b0, square_upper_re[0]} + {square_upper_im[29:1], 1'b0, square_upper_im[0]};
    assign power_lower = {square_lower_re[29:1], 1'b0, square_lower_re[0]} + {square_lower_im[29:1], 1'b0, square_lower_im[0]};

    assign corr_re_rounded     = corr_re + 33'sd32;
    assign corr_im_rounded     = corr_im + 33'sd32;
    assign power_upper_rounded = power_upper + 32'd32;
    assign power_lower_rounded = power_lower + 32'd32;

    assign {value_re, corr_re_fraction_unused}     = corr_re_rounded;
    assign {value_im, corr_im_fraction_unused}     = corr_im_rounded;
    assign {value_up, power_upper_fraction_unused} = power_upper_rounded;
    assign {value_lo, power_lower_fraction_unused} = power_lower_rounded;

    clock_gate u_cg_value (
        .clk     (clk),
        .en      (product_q),
        .test_en (scan_en),
        .gclk    (value_clk)
    );

    always @(posedge value_clk) begin
        value_re_q <= value_re;
        value_im_q <= value_im;
        value_up_q <= value_up;
        value_lo_q <= value_lo;
    end

    // ACCUMULATE
    // The add runs from the read-data registers straight into the write port.
    // In the first snapshot of a period no read is issued, and the stale read
    // data is masked to zero.
    wire [31:0] keep;

    assign keep = {32{~first_q}};

    assign acc_wdata_re = (acc_rdata_re & keep) + {{5{value_re_q[26]}}, value_re_q};
    assign acc_wdata_im = (acc_rdata_im & keep) + {{5{value_im_q[26]}}, value_im_q};
    assign acc_wdata_up = (acc_rdata_up & keep) + {6'd0, value_up_q};
    assign acc_wdata_lo = (acc_rdata_lo & keep) + {6'd0, value_lo_q};

endmodule
