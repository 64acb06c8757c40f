// BIST collar of one SRAM: drives its BIST pins and compares its read data.
module mbist_collar #(
    parameter ADDR_BITS = 8,
    parameter HALVES    = 1      // fail flags, 2 for one per 256-word half
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 clear,
    input  wire                 bist_en_in,
    input  wire                 op_valid,
    input  wire                 op_port,
    input  wire                 op_write,
    input  wire [8:0]           op_addr,
    input  wire                 op_data,
    input  wire                 inject,
    input  wire [31:0]          rdata_a,
    input  wire [31:0]          rdata_b,
    output wire                 bist_en,
    output wire                 a_men,
    output wire                 a_wen,
    output wire                 a_ren,
    output wire [ADDR_BITS-1:0] a_addr,
    output wire [31:0]          a_din,
    output wire                 b_men,
    output wire                 b_wen,
    output wire                 b_ren,
    output wire [ADDR_BITS-1:0] b_addr,
    output wire [31:0]          b_din,
    output wire [HALVES-1:0]    fail
);

    // ADDRESS RANGE
    // The sequencer always walks 512 addresses. A smaller memory sits out
    // the upper half, so its March elements see only its own words.
    wire in_range;

    generate
        if (ADDR_BITS < 9) begin : g_short
            assign in_range = ~|op_addr[8:ADDR_BITS];
        end else begin : g_full
            assign in_range = 1'b1;
        end
    endgenerate

    // BIST PINS
    wire access;

    assign access  = op_valid & in_range;
    assign bist_en = bist_en_in;
    assign a_men   = access & ~op_port;
    assign a_wen   = op_write;
    assign a_ren   = ~op_write;
    assign a_addr  = op_addr[ADDR_BITS-1:0];
    assign a_din   = {32{op_data}};
    assign b_men   = access & op_port;
    assign b_wen   = op_write;
    assign b_ren   = ~op_write;
    assign b_addr  = op_addr[ADDR_BITS-1:0];
    assign b_din   = {32{op_data}};

    // HALVES
    // A macro split into halves keeps a flag for each, chosen by address bit 8
    // of the compare, and takes the injected error in the lower half alone.
    wire              inject_here;
    wire [HALVES-1:0] fail_here;

    generate
        if (HALVES == 2) begin : g_halves
            reg half_q;
            reg check_half_q;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    half_q       <= 1'b0;
                    check_half_q <= 1'b0;
                end else begin
                    half_q       <= op_addr[8];
                    check_half_q <= half_q;
                end
            end

            assign inject_here = inject & ~op_addr[8];
            assign fail_here   = check_half_q ? 2'b10 : 2'b01;
        end else begin : g_whole
            assign inject_here = inject;
            assign fail_here   = 1'b1;
        end
    endgenerate

    // EXPECTED VALUE PIPELINE
    // Read data is registered in the wrapper one edge after the macro takes
    // the read, so the expectation is held for two edges to meet it.
    reg  read_q;
    reg  port_q;
    reg  expect_q;
    reg  check_q;
    reg  check_port_q;
    reg  check_expect_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_q         <= 1'b0;
            port_q         <= 1'b0;
            expect_q       <= 1'b0;
            check_q        <= 1'b0;
            check_port_q   <= 1'b0;
            check_expect_q <= 1'b0;
        end else begin
            read_q         <= access & ~op_write;
            port_q         <= op_port;
            expect_q       <= op_data ^ inject_here;
            check_q        <= read_q;
            check_port_q   <= port_q;
            check_expect_q <= expect_q;
        end
    end

    // COMPARE
    reg  [HALVES-1:0] fail_q;
    wire [31:0]       read_word;
    wire              mismatch;

    assign read_word = check_port_q ? rdata_b : rdata_a;
    assign mismatch  = |(read_word ^ {32{check_expect_q}});

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fail_q <= {HALVES{1'b0}};
        end else if (clear) begin
            fail_q <= {HALVES{1'b0}};
        end else if (check_q && mismatch) begin
            fail_q <= fail_q | fail_here;
        end
    end

    assign fail = fail_q;

endmodule
