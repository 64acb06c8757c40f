// In-place 256-point FFT over the two working banks, one butterfly per cycle.
module fft (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        start,
    input  wire [1:0]  chain,
    output wire        done,
    output wire [1:0]  cap_en,     // cap_buf01, cap_buf23
    output wire [8:0]  cap_addr_a,
    output wire [8:0]  cap_addr_b,
    input  wire [31:0] cap_rdata_a,
    input  wire [31:0] cap_rdata_b,
    output wire        bank0_a_en,
    output wire        bank0_a_we,
    output wire [7:0]  bank0_a_addr,
    output wire [31:0] bank0_a_din,
    input  wire [31:0] bank0_a_rdata,
    output wire        bank0_b_en,
    output wire        bank0_b_we,
    output wire [7:0]  bank0_b_addr,
    output wire [31:0] bank0_b_din,
    input  wire [31:0] bank0_b_rdata,
    output wire        bank1_a_en,
    output wire        bank1_a_we,
    output wire [7:0]  bank1_a_addr,
    output wire [31:0] bank1_a_din,
    input  wire [31:0] bank1_a_rdata,
    output wire        bank1_b_en,
    output wire        bank1_b_we,
    output wire [7:0]  bank1_b_addr,
    output wire [31:0] bank1_b_din,
    input  wire [31:0] bank1_b_rdata
);

    // STAGE AND READ SEQUENCE
    // A stage starts reading only at the edge that takes the last write of the
    // stage before, so a bank is never read and written in one cycle.
    reg        running;
    reg  [2:0] stage_q;
    reg        read_q;                 // read request on the memory pins
    reg  [6:0] read_index_q;           // butterfly of that request
    reg        write_q;                // write request on the memory pins
    reg  [6:0] write_index_q;
    reg        done_q;
    wire       first_read;
    wire       last_write;
    wire       finish;
    wire       next_stage;
    wire       read_more;
    wire       read_n;
    wire [6:0] read_index_n;
    wire [2:0] stage_n;

    assign first_read = start & ~running;
    assign last_write = write_q & (write_index_q == 7'd127);
    assign finish     = last_write & (stage_q == 3'd7);
    assign next_stage = last_write & (stage_q != 3'd7);
    assign read_more  = read_q & (read_index_q != 7'd127);

    assign read_n       = first_read | next_stage | read_more;
    assign read_index_n = read_more ? read_index_q + 7'd1 : 7'd0;
    assign stage_n      = first_read ? 3'd0 : (next_stage ? stage_q + 3'd1 : stage_q);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running      <= 1'b0;
            stage_q      <= 3'd0;
            read_q       <= 1'b0;
            read_index_q <= 7'd0;
            done_q       <= 1'b0;
        end else begin
            stage_q      <= stage_n;
            read_q       <= read_n;
            read_index_q <= read_index_n;
            done_q       <= finish;
            if (first_read) begin
                running <= 1'b1;
            end else if (finish) begin
                running <= 1'b0;
            end
        end
    end

    assign done = done_q;

    // PAIR ADDRESSES
    // Butterfly j takes j with a zero inserted at bit stage_q as its top index.
    wire [7:0] read_bit;
    wire [7:0] read_index_wide;
    wire [7:0] read_top;
    wire [7:0] write_bit;
    wire [7:0] write_index_wide;
    wire [6:0] write_index_n;
    wire [7:0] write_top;

    assign read_bit        = 8'd1 << stage_n;
    assign read_index_wide = {1'b0, read_index_n};
    assign read_top        = ({read_index_n, 1'b0} & ~((read_bit << 1) - 8'd1)) | (read_index_wide & (read_bit - 8'd1));

    assign write_bit        = 8'd1 << stage_q;
    assign write_index_n    = write_index_q + 7'd1;
    assign write_index_wide = {1'b0, write_index_n};
    assign write_top        = ({write_index_n, 1'b0} & ~((write_bit << 1) - 8'd1)) | (write_index_wide & (write_bit - 8'd1));

    // PIPELINE VALIDS
    reg fetch_q;
    reg data_q;
    reg operand_q;
    reg product_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_q   <= 1'b0;
            data_q    <= 1'b0;
            operand_q <= 1'b0;
            product_q <= 1'b0;
        end else begin
            fetch_q   <= read_q;
            data_q    <= fetch_q;
            operand_q <= data_q;
            product_q <= operand_q;
        end
    end

    // MEMORY PORT REGISTERS
    reg        cap_en_q;
    reg        bank0_en_q;
    reg        bank0_we_q;
    reg        bank1_en_q;
    reg        bank1_we_q;
    reg  [7:0] read_top_q;
    reg  [7:0] read_bottom_q;
    reg  [7:0] write_top_q;
    reg  [7:0] write_bottom_q;
    wire       read_capture_n;
    wire       read_bank0_n;
    wire       read_bank1_n;
    wire       write_bank0_n;
    wire       write_bank1_n;

    assign read_capture_n = read_n & (stage_n == 3'd0);
    assign read_bank0_n   = read_n & stage_n[0];
    assign read_bank1_n   = read_n & ~stage_n[0] & (stage_n != 3'd0);
    assign write_bank0_n  = product_q & ~stage_q[0];
    assign write_bank1_n  = product_q & stage_q[0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cap_en_q       <= 1'b0;
            bank0_en_q     <= 1'b0;
            bank0_we_q     <= 1'b0;
            bank1_en_q     <= 1'b0;
            bank1_we_q     <= 1'b0;
            write_q        <= 1'b0;
            write_index_q  <= 7'd127;
            read_top_q     <= 8'd0;
            read_bottom_q  <= 8'd0;
            write_top_q    <= 8'd0;
            write_bottom_q <= 8'd0;
        end else begin
            cap_en_q   <= read_capture_n;
            bank0_en_q <= read_bank0_n | write_bank0_n;
            bank0_we_q <= write_bank0_n;
            bank1_en_q <= read_bank1_n | write_bank1_n;
            bank1_we_q <= write_bank1_n;
            write_q    <= product_q;
            if (read_n) begin
                read_top_q    <= read_top;
                read_bottom_q <= read_top | read_bit;
            end
            if (product_q) begin
                write_index_q  <= write_index_n;
                write_top_q    <= write_top;
                write_bottom_q <= write_top | write_bit;
            end
        end
    end

    // Bit-reversed order in stage 1
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : g_bit_reverse
            assign cap_addr_a[bit_index] = read_top_q[7 - bit_index];
            assign cap_addr_b[bit_index] = read_bottom_q[7 - bit_index];
        end
    endgenerate

    // Chain c lies in half c[0] of capture macro c[1]. The chain holds still
    // from the start to the done of a transform.
    assign cap_addr_a[8] = chain[0];
    assign cap_addr_b[8] = chain[0];
    assign cap_en        = {cap_en_q & chain[1], cap_en_q & ~chain[1]};

    assign bank0_a_en   = bank0_en_q;
    assign bank0_b_en   = bank0_en_q;
    assign bank0_a_we   = bank0_we_q;
    assign bank0_b_we   = bank0_we_q;
    assign bank0_a_addr = bank0_we_q ? write_top_q : read_top_q;
    assign bank0_b_addr = bank0_we_q ? write_bottom_q : read_bottom_q;

    assign bank1_a_en   = bank1_en_q;
    assign bank1_b_en   = bank1_en_q;
    assign bank1_a_we   = bank1_we_q;
    assign bank1_b_we   = bank1_we_q;
    assign bank1_a_addr = bank1_we_q ? write_top_q : read_top_q;
    assign bank1_b_addr = bank1_we_q ? write_bottom_q : read_bottom_q;

    // OPERANDS AND TWIDDLE
    reg  [6:0]  twiddle_index_q;
    wire [6:0]  twiddle_index_n;
    wire [6:0]  twiddle_mask;
    wire [6:0]  twiddle_m;
    wire [31:0] twiddle_rom;
    wire [15:0] cap_top_re;
    wire [15:0] cap_top_im;
    wire [15:0] cap_bottom_re;
    wire [15:0] cap_bottom_im;
    reg  [31:0] top_in;
    reg  [31:0] bottom_in;
    wire        operand_clk;
    reg  [31:0] top_operand_q;
    reg  [31:0] bottom_operand_q;
    reg  [31:0] twiddle_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            twiddle_index_q <= 7'd127;
        end else if (data_q) begin
            twiddle_index_q <= twiddle_index_n;
        end
    end

    // m = (j mod h) * 128 / h with h = 2^(s-1)
    assign twiddle_index_n = twiddle_index_q + 7'd1;
    assign twiddle_mask    = write_bit[6:0] - 7'd1;
    assign twiddle_m       = (twiddle_index_n & twiddle_mask) << (3'd7 - stage_q);

    fft_twiddle u_twiddle (
        .index   (twiddle_m),
        .twiddle (twiddle_rom)
    );

    // Stage 1 input scaling
    assign cap_top_re    = cap_rdata_a[31:16] << 3;
    assign cap_top_im    = cap_rdata_a[15:0] << 3;
    assign cap_bottom_re = cap_rdata_b[31:16] << 3;
    assign cap_bottom_im = cap_rdata_b[15:0] << 3;

    always @(*) begin
        if (stage_q == 3'd0) begin
            top_in    = {cap_top_re, cap_top_im};
            bottom_in = {cap_bottom_re, cap_bottom_im};
        end else if (stage_q[0]) begin
            top_in    = bank0_a_rdata;
            bottom_in = bank0_b_rdata;
        end else begin
            top_in    = bank1_a_rdata;
            bottom_in = bank1_b_rdata;
        end
    end

    clock_gate u_cg_operand (
        .clk     (clk),
        .en      (data_q),
        .test_en (scan_en),
        .gclk    (operand_clk)
    );

    always @(posedge operand_clk) begin
        top_operand_q    <= top_in;
        bottom_operand_q <= bottom_in;
        twiddle_q        <= twiddle_rom;
    end

    // BUTTERFLY
    wire [31:0] top_result;
    wire [31:0] bottom_result;

    fft_butterfly u_butterfly (
        .clk           (clk),
        .scan_en       (scan_en),
        .operand_valid (operand_q),
        .product_valid (product_q),
        .top_in        (top_operand_q),
        .bottom_in     (bottom_operand_q),
        .twiddle       (twiddle_q),
        .top_out       (top_result),
        .bottom_out    (bottom_result)
    );

    assign bank0_a_din = top_result;
    assign bank0_b_din = bottom_result;
    assign bank1_a_din = top_result;
    assign bank1_b_din = bottom_result;

endmodule
