// Two-port 512x32 SRAM macro with registered read data and its BIST collar.
module sram_2p_512x32 #(
    parameter HALVES = 1           // BIST fail flags, 2 for one per 256-word half
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire        a_en,
    input  wire        a_we,
    input  wire [8:0]  a_addr,
    input  wire [31:0] a_din,
    output wire [31:0] a_rdata,
    input  wire        b_en,
    input  wire        b_we,
    input  wire [8:0]  b_addr,
    input  wire [31:0] b_din,
    output wire [31:0] b_rdata,
    input  wire        bist_en,
    input  wire        bist_clear,
    input  wire        bist_op_valid,
    input  wire        bist_op_port,
    input  wire        bist_op_write,
    input  wire [8:0]  bist_op_addr,
    input  wire        bist_op_data,
    input  wire        bist_inject,
    output wire [HALVES-1:0] bist_fail
);

    // BIST COLLAR
    wire        col_bist_en;
    wire        col_a_men;
    wire        col_a_wen;
    wire        col_a_ren;
    wire [8:0]  col_a_addr;
    wire [31:0] col_a_din;
    wire        col_b_men;
    wire        col_b_wen;
    wire        col_b_ren;
    wire [8:0]  col_b_addr;
    wire [31:0] col_b_din;

    mbist_collar #(
        .ADDR_BITS (9),
        .HALVES    (HALVES)
    ) u_collar (
        .clk        (clk),
        .rst_n      (rst_n),
        .clear      (bist_clear),
        .bist_en_in (bist_en),
        .op_valid   (bist_op_valid),
        .op_port    (bist_op_port),
        .op_write   (bist_op_write),
        .op_addr    (bist_op_addr),
        .op_data    (bist_op_data),
        .inject     (bist_inject),
        .rdata_a    (a_rdata),
        .rdata_b    (b_rdata),
        .bist_en    (col_bist_en),
        .a_men      (col_a_men),
        .a_wen      (col_a_wen),
        .a_ren      (col_a_ren),
        .a_addr     (col_a_addr),
        .a_din      (col_a_din),
        .b_men      (col_b_men),
        .b_wen      (col_b_wen),
        .b_ren      (col_b_ren),
        .b_addr     (col_b_addr),
        .b_din      (col_b_din),
        .fail       (bist_fail)
    );

    // ENABLES, HELD LOW IN TEST MODES
    wire        a_men;
    wire        b_men;
    wire        a_bist_men;
    wire        b_bist_men;
    wire        a_read;
    wire        b_read;
    wire [31:0] a_dout;
    wire [31:0] b_dout;

    assign a_men      = a_en & ~test_mode;
    assign b_men      = b_en & ~test_mode;
    assign a_bist_men = col_a_men & ~test_mode;
    assign b_bist_men = col_b_men & ~test_mode;
    assign a_read     = col_bist_en ? (a_bist_men & col_a_ren) : (a_men & ~a_we);
    assign b_read     = col_bist_en ? (b_bist_men & col_b_ren) : (b_men & ~b_we);

    // MACRO
    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (a_men),
        .A_WEN       (a_we),
        .A_REN       (~a_we),
        .A_ADDR      (a_addr),
        .A_DIN       (a_din),
        .A_DLY       (1'b1),
        .A_DOUT      (a_dout),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (col_bist_en),
        .A_BIST_MEN  (a_bist_men),
        .A_BIST_WEN  (col_a_wen),
        .A_BIST_REN  (col_a_ren),
        .A_BIST_ADDR (col_a_addr),
        .A_BIST_DIN  (col_a_din),
        .A_BIST_BM   ({32{1'b1}}),
        .B_CLK       (clk),
        .B_MEN       (b_men),
        .B_WEN       (b_we),
        .B_REN       (~b_we),
        .B_ADDR      (b_addr),
        .B_DIN       (b_din),
        .B_DLY       (1'b1),
        .B_DOUT      (b_dout),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (clk),
        .B_BIST_EN   (col_bist_en),
        .B_BIST_MEN  (b_bist_men),
        .B_BIST_WEN  (col_b_wen),
        .B_BIST_REN  (col_b_ren),
        .B_BIST_ADDR (col_b_addr),
        .B_BIST_DIN  (col_b_din),
        .B_BIST_BM   ({32{1'b1}})
    );

    // PORT REGISTERS
    sram_port_regs #(
        .ADDR_BITS (9)
    ) u_port_a (
        .clk       (clk),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .read      (a_read),
        .dout      (a_dout),
        .rdata     (a_rdata),
        .obs_en    (a_en),
        .obs_we    (a_we),
        .obs_addr  (a_addr),
        .obs_din   (a_din)
    );

    sram_port_regs #(
        .ADDR_BITS (9)
    ) u_port_b (
        .clk       (clk),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .read      (b_read),
        .dout      (b_dout),
        .rdata     (b_rdata),
        .obs_en    (b_en),
        .obs_we    (b_we),
        .obs_addr  (b_addr),
        .obs_din   (b_din)
    );

endmodule
