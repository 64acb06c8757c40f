// Two-port 256x32 SRAM macro with registered read data and its BIST collar.
module sram_2p_256x32 (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire        a_en,
    input  wire        a_we,
    input  wire [7:0]  a_addr,
    input  wire [31:0] a_din,
    output wire [31:0] a_rdata,
    input  wire        b_en,
    input  wire        b_we,
    input  wire [7:0]  b_addr,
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
    output wire        bist_fail
);

    // BIST COLLAR
    wire        col_bist_en;
    wire        col_a_men;
    wire        col_a_wen;
    wire        col_a_ren;
    wire [7:0]  col_a_addr;
    wire [31:0] col_a_din;
    wire        col_b_men;
    wire        col_b_wen;
    wire        col_b_ren;
    wire [7:0]  col_b_addr;
    wire [31:0] col_b_din;

    mbist_collar #(
        .ADDR_BITS (8)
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
    // The macro charges each clock edge by the state of its enables, even
    // with the memory enable low, so a read enable is raised only with its
    // memory enable, and the BIST enables only while BIST runs. The write
    // enables stay the ports' own, which the scan observation flops fold.
    wire        a_men;
    wire        b_men;
    wire        a_ren;
    wire        b_ren;
    wire        a_bist_men;
    wire        b_bist_men;
    wire        a_bist_wen;
    wire        b_bist_wen;
    wire        a_bist_ren;
    wire        b_bist_ren;
    wire        a_read;
    wire        b_read;
    wire [31:0] a_dout;
    wire [31:0] b_dout;

    assign a_men      = a_en & ~test_mode;
    assign b_men      = b_en & ~test_mode;
    assign a_ren      = a_men & ~a_we;
    assign b_ren      = b_men & ~b_we;
    assign a_bist_men = col_a_men & ~test_mode;
    assign b_bist_men = col_b_men & ~test_mode;
    assign a_bist_wen = col_bist_en & a_bist_men & col_a_wen;
    assign b_bist_wen = col_bist_en & b_bist_men & col_b_wen;
    assign a_bist_ren = col_bist_en & a_bist_men & col_a_ren;
    assign b_bist_ren = col_bist_en & b_bist_men & col_b_ren;
    assign a_read     = col_bist_en ? a_bist_ren : a_ren;
    assign b_read     = col_bist_en ? b_bist_ren : b_ren;

    // MACRO
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (a_men),
        .A_WEN       (a_we),
        .A_REN       (a_ren),
        .A_ADDR      (a_addr),
        .A_DIN       (a_din),
        .A_DLY       (1'b1),
        .A_DOUT      (a_dout),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (col_bist_en),
        .A_BIST_MEN  (a_bist_men),
        .A_BIST_WEN  (a_bist_wen),
        .A_BIST_REN  (a_bist_ren),
        .A_BIST_ADDR (col_a_addr),
        .A_BIST_DIN  (col_a_din),
        .A_BIST_BM   ({32{1'b1}}),
        .B_CLK       (clk),
        .B_MEN       (b_men),
        .B_WEN       (b_we),
        .B_REN       (b_ren),
        .B_ADDR      (b_addr),
        .B_DIN       (b_din),
        .B_DLY       (1'b1),
        .B_DOUT      (b_dout),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (clk),
        .B_BIST_EN   (col_bist_en),
        .B_BIST_MEN  (b_bist_men),
        .B_BIST_WEN  (b_bist_wen),
        .B_BIST_REN  (b_bist_ren),
        .B_BIST_ADDR (col_b_addr),
        .B_BIST_DIN  (col_b_din),
        .B_BIST_BM   ({32{1'b1}})
    );

    // PORT REGISTERS
    sram_port_regs #(
        .ADDR_BITS (8)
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
        .ADDR_BITS (8)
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
