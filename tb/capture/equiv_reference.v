// The RTL in capture mode, with every register, clock gate and SRAM on the one aligned capture pulse.
module eelpout_iqc_capture #(
    parameter CONJ_TAPS = 3
) (
    // CLOCKS AND RESETS
    input  wire        clk_core,
    input  wire        rst_core_n,
    input  wire        clk_cfg,
    input  wire        rst_cfg_n,
    input  wire        scan_clk,

    // DECIMATOR STREAM
    input  wire        in_valid,
    output wire        in_ready,
    input  wire [23:0] in_data,
    input  wire [1:0]  in_chain,

    // CHANNEL FILTER STREAM
    output wire        out_valid,
    input  wire        out_ready,
    output wire [23:0] out_data,
    output wire [1:0]  out_chain,

    // AXI4-LITE
    input  wire        s_axi_awvalid,
    output wire        s_axi_awready,
    input  wire [11:0] s_axi_awaddr,
    input  wire [2:0]  s_axi_awprot,
    input  wire        s_axi_wvalid,
    output wire        s_axi_wready,
    input  wire [31:0] s_axi_wdata,
    input  wire [3:0]  s_axi_wstrb,
    output wire        s_axi_bvalid,
    input  wire        s_axi_bready,
    output wire [1:0]  s_axi_bresp,
    input  wire        s_axi_arvalid,
    output wire        s_axi_arready,
    input  wire [11:0] s_axi_araddr,
    input  wire [2:0]  s_axi_arprot,
    output wire        s_axi_rvalid,
    input  wire        s_axi_rready,
    output wire [31:0] s_axi_rdata,
    output wire [1:0]  s_axi_rresp,

    // TEST AND BIST
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    input  wire        mbist_start,
    output wire        mbist_done,
    output wire        mbist_fail
);

    // The scan stage of the flow puts a mux on every clock sink that hands
    // it the group's scan clock in test mode. The RTL has no such mux, so
    // here both functional clock inputs take the capture pulse, and the
    // functional clock ports stay unconnected.
    wire [7:0] scan_out;

    eelpout_iqc #(
        .CONJ_TAPS (CONJ_TAPS)
    ) dut (
        .clk_core      (scan_clk),
        .rst_core_n    (rst_core_n),
        .clk_cfg       (scan_clk),
        .rst_cfg_n     (rst_cfg_n),
        .in_valid      (in_valid),
        .in_ready      (in_ready),
        .in_data       (in_data),
        .in_chain      (in_chain),
        .out_valid     (out_valid),
        .out_ready     (out_ready),
        .out_data      (out_data),
        .out_chain     (out_chain),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_awprot  (s_axi_awprot),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_arprot  (s_axi_arprot),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_clk0     (scan_clk),
        .scan_clk1     (scan_clk),
        .scan_clk2     (scan_clk),
        .scan_clk3     (scan_clk),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .mbist_start   (mbist_start),
        .mbist_done    (mbist_done),
        .mbist_fail    (mbist_fail)
    );

endmodule
