// IQ-mismatch correction receive front end of a four-receiver zero-IF radio.
module eelpout_iqc #(
    parameter CONJ_TAPS = 3
) (
    // CLOCKS AND RESETS
    input  wire        clk_core,
    input  wire        rst_core_n,
    input  wire        clk_cfg,
    input  wire        rst_cfg_n,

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
    input  wire        scan_clk0,
    input  wire        scan_clk1,
    input  wire        scan_clk2,
    input  wire        scan_clk3,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out,
    input  wire        mbist_start,
    output wire        mbist_done,
    output wire        mbist_fail
);

    localparam TAP_BITS = 4 * CONJ_TAPS * 32;

    // The scan stage of the flow stitches the chains and inserts the group
    // clock muxes, so the scan ports are only declared here.
    assign scan_out = 8'd0;

    // RESETS
    wire rst_core_sync_n;
    wire rst_cfg_sync_n;
    wire core_in_reset;
    wire cfg_in_reset;

    reset_sync u_rst_core (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .test_mode (test_mode),
        .rst_out_n (rst_core_sync_n)
    );

    reset_sync u_rst_cfg (
        .clk       (clk_cfg),
        .rst_in_n  (rst_cfg_n),
        .test_mode (test_mode),
        .rst_out_n (rst_cfg_sync_n)
    );

    assign core_in_reset = ~rst_core_sync_n;
    assign cfg_in_reset  = ~rst_cfg_sync_n;

    // CONFIGURATION
    wire                cfg_enable;
    wire                cfg_freeze;
    wire                cfg_dc_bypass;
    wire [3:0]          cfg_step;
    wire [3:0]          cfg_avg_len;
    wire [3:0]          cfg_chain_en;
    wire [3:0]          cfg_dc_shift;
    wire                cfg_mbist_inject;
    wire                cmd_toggle;
    wire                cmd_commit;
    wire [1:0]          cmd_chain;
    wire [2:0]          cmd_tap;
    wire [31:0]         cmd_data;
    wire [31:0]         core_status;
    wire [31:0]         core_count;
    wire [31:0]         core_mbist_status;
    wire [31:0]         core_snap_cycles;
    wire [255:0]        irr;
    wire [TAP_BITS-1:0] active_taps;
    wire                clear_toggle;
    wire [3:0]          clear_mask;
    wire [3:0]          clip_flags;

    regs #(
        .CONJ_TAPS (CONJ_TAPS)
    ) u_regs (
        .clk               (clk_cfg),
        .rst_n             (rst_cfg_sync_n),
        .core_in_reset     (core_in_reset),
        .s_axi_awvalid     (s_axi_awvalid),
        .s_axi_awready     (s_axi_awready),
        .s_axi_awaddr      (s_axi_awaddr),
        .s_axi_awprot      (s_axi_awprot),
        .s_axi_wvalid      (s_axi_wvalid),
        .s_axi_wready      (s_axi_wready),
        .s_axi_wdata       (s_axi_wdata),
        .s_axi_wstrb       (s_axi_wstrb),
        .s_axi_bvalid      (s_axi_bvalid),
        .s_axi_bready      (s_axi_bready),
        .s_axi_bresp       (s_axi_bresp),
        .s_axi_arvalid     (s_axi_arvalid),
        .s_axi_arready     (s_axi_arready),
        .s_axi_araddr      (s_axi_araddr),
        .s_axi_arprot      (s_axi_arprot),
        .s_axi_rvalid      (s_axi_rvalid),
        .s_axi_rready      (s_axi_rready),
        .s_axi_rdata       (s_axi_rdata),
        .s_axi_rresp       (s_axi_rresp),
        .cfg_enable        (cfg_enable),
        .cfg_freeze        (cfg_freeze),
        .cfg_dc_bypass     (cfg_dc_bypass),
        .cfg_step          (cfg_step),
        .cfg_avg_len       (cfg_avg_len),
        .cfg_chain_en      (cfg_chain_en),
        .cfg_dc_shift      (cfg_dc_shift),
        .cfg_mbist_inject  (cfg_mbist_inject),
        .cmd_toggle        (cmd_toggle),
        .cmd_commit        (cmd_commit),
        .cmd_chain         (cmd_chain),
        .cmd_tap           (cmd_tap),
        .cmd_data          (cmd_data),
        .clear_toggle      (clear_toggle),
        .clear_mask        (clear_mask),
        .core_status       (core_status),
        .core_count        (core_count),
        .core_mbist_status (core_mbist_status),
        .core_snap_cycles  (core_snap_cycles),
        .core_clip         (clip_flags),
        .core_irr          (irr),
        .core_taps         (active_taps)
    );

    wire        sw_tap_we;
    wire        sw_commit;
    wire [1:0]  sw_chain;
    wire [2:0]  sw_tap;
    wire [31:0] sw_data;
    wire [3:0]  sw_clear;

    core_cmd u_core_cmd (
        .clk          (clk_core),
        .rst_n        (rst_core_sync_n),
        .cfg_in_reset (cfg_in_reset),
        .cmd_toggle   (cmd_toggle),
        .cmd_commit   (cmd_commit),
        .cmd_chain    (cmd_chain),
        .cmd_tap      (cmd_tap),
        .cmd_data     (cmd_data),
        .clear_toggle (clear_toggle),
        .clear_mask   (clear_mask),
        .sw_tap_we    (sw_tap_we),
        .sw_commit    (sw_commit),
        .sw_chain     (sw_chain),
        .sw_tap       (sw_tap),
        .sw_data      (sw_data),
        .sw_clear     (sw_clear)
    );

    // REAL-TIME PATH
    wire        dc_valid;
    wire [1:0]  dc_chain;
    wire [23:0] dc_data;
    wire        y_valid;
    wire [1:0]  y_chain;
    wire [23:0] y_data;
    wire        y_epoch;
    wire        tap_epoch;
    wire        shadow_we;
    wire [1:0]  shadow_chain;
    wire [2:0]  shadow_tap;
    wire [31:0] shadow_data;
    wire        ana_commit;
    wire        commit;

    input_stage u_input_stage (
        .clk       (clk_core),
        .rst_n     (rst_core_sync_n),
        .in_valid  (in_valid),
        .in_ready  (in_ready),
        .in_data   (in_data),
        .in_chain  (in_chain),
        .dc_bypass (cfg_dc_bypass),
        .dc_shift  (cfg_dc_shift),
        .dc_valid  (dc_valid),
        .dc_chain  (dc_chain),
        .dc_data   (dc_data)
    );

    assign commit = ana_commit | sw_commit;

    corrector #(
        .CONJ_TAPS (CONJ_TAPS)
    ) u_corrector (
        .clk          (clk_core),
        .rst_n        (rst_core_sync_n),
        .scan_en      (scan_en),
        .dc_valid     (dc_valid),
        .dc_chain     (dc_chain),
        .dc_data      (dc_data),
        .y_valid      (y_valid),
        .y_chain      (y_chain),
        .y_data       (y_data),
        .y_epoch      (y_epoch),
        .tap_epoch    (tap_epoch),
        .shadow_we    (shadow_we),
        .shadow_chain (shadow_chain),
        .shadow_tap   (shadow_tap),
        .shadow_data  (shadow_data),
        .commit       (commit),
        .active_taps  (active_taps),
        .clip_clear   (sw_clear),
        .clip_flags   (clip_flags)
    );

    output_stage u_output_stage (
        .clk       (clk_core),
        .rst_n     (rst_core_sync_n),
        .in_valid  (in_valid),
        .in_ready  (in_ready),
        .y_valid   (y_valid),
        .y_chain   (y_chain),
        .y_data    (y_data),
        .out_valid (out_valid),
        .out_ready (out_ready),
        .out_data  (out_data),
        .out_chain (out_chain)
    );

    // ANALYZER CONTROL
    wire        cap_start;
    wire        cap_abort;
    wire [3:0]  cap_chains;
    wire        cap_done;
    wire        fft_start;
    wire [1:0]  fft_chain;
    wire        fft_done;
    wire        stats_start;
    wire [1:0]  stats_chain;
    wire        stats_first;
    wire        stats_done;
    wire        upd_start;
    wire [3:0]  upd_chains;
    wire        upd_freeze;
    wire        upd_done;
    wire        bist_req;
    wire        bist_grant;
    wire        capture_active;
    wire        analyzer_busy;
    wire [3:0]  period_chains;
    wire [15:0] snapshots;
    wire [15:0] periods;
    wire [15:0] snap_cycles;

    analyzer_ctrl u_analyzer_ctrl (
        .clk            (clk_core),
        .rst_n          (rst_core_sync_n),
        .enable         (cfg_enable),
        .chain_en       (cfg_chain_en),
        .avg_len        (cfg_avg_len),
        .freeze         (cfg_freeze),
        .cap_start      (cap_start),
        .cap_abort      (cap_abort),
        .cap_chains     (cap_chains),
        .cap_done       (cap_done),
        .fft_start      (fft_start),
        .fft_chain      (fft_chain),
        .fft_done       (fft_done),
        .stats_start    (stats_start),
        .stats_chain    (stats_chain),
        .stats_first    (stats_first),
        .stats_done     (stats_done),
        .upd_start      (upd_start),
        .upd_chains     (upd_chains),
        .upd_freeze     (upd_freeze),
        .upd_done       (upd_done),
        .commit         (ana_commit),
        .sw_commit      (sw_commit),
        .bist_req       (bist_req),
        .bist_grant     (bist_grant),
        .capture_active (capture_active),
        .busy           (analyzer_busy),
        .period_chains  (period_chains),
        .snapshots      (snapshots),
        .periods        (periods),
        .snap_cycles    (snap_cycles)
    );

    // CAPTURE
    wire [1:0]  capw_we;
    wire [8:0]  capw_addr;
    wire [31:0] capw_data;

    capture u_capture (
        .clk       (clk_core),
        .rst_n     (rst_core_sync_n),
        .start     (cap_start),
        .abort     (cap_abort),
        .chains    (cap_chains),
        .y_valid   (y_valid),
        .y_chain   (y_chain),
        .y_data    (y_data),
        .y_epoch   (y_epoch),
        .tap_epoch (tap_epoch),
        .done      (cap_done),
        .buf_we    (capw_we),
        .buf_addr  (capw_addr),
        .buf_wdata (capw_data)
    );

    // FFT
    wire [1:0]  fftc_en;
    wire [8:0]  fftc_addr_a;
    wire [8:0]  fftc_addr_b;
    wire [31:0] fftc_rdata_a;
    wire [31:0] fftc_rdata_b;
    wire        fb0_a_en;
    wire        fb0_a_we;
    wire [7:0]  fb0_a_addr;
    wire [31:0] fb0_a_din;
    wire [31:0] fb0_a_rdata;
    wire        fb0_b_en;
    wire        fb0_b_we;
    wire [7:0]  fb0_b_addr;
    wire [31:0] fb0_b_din;
    wire [31:0] fb0_b_rdata;
    wire        fft_fb1_a_en;
    wire        fft_fb1_a_we;
    wire [7:0]  fft_fb1_a_addr;
    wire [31:0] fft_fb1_a_din;
    wire [31:0] fb1_a_rdata;
    wire        fft_fb1_b_en;
    wire        fft_fb1_b_we;
    wire [7:0]  fft_fb1_b_addr;
    wire [31:0] fft_fb1_b_din;
    wire [31:0] fb1_b_rdata;

    fft u_fft (
        .clk          (clk_core),
        .rst_n        (rst_core_sync_n),
        .scan_en      (scan_en),
        .start        (fft_start),
        .chain        (fft_chain),
        .done         (fft_done),
        .cap_en       (fftc_en),
        .cap_addr_a   (fftc_addr_a),
        .cap_addr_b   (fftc_addr_b),
        .cap_rdata_a  (fftc_rdata_a),
        .cap_rdata_b  (fftc_rdata_b),
        .bank0_a_en   (fb0_a_en),
        .bank0_a_we   (fb0_a_we),
        .bank0_a_addr (fb0_a_addr),
        .bank0_a_din  (fb0_a_din),
        .bank0_a_rdata(fb0_a_rdata),
        .bank0_b_en   (fb0_b_en),
        .bank0_b_we   (fb0_b_we),
        .bank0_b_addr (fb0_b_addr),
        .bank0_b_din  (fb0_b_din),
        .bank0_b_rdata(fb0_b_rdata),
        .bank1_a_en   (fft_fb1_a_en),
        .bank1_a_we   (fft_fb1_a_we),
        .bank1_a_addr (fft_fb1_a_addr),
        .bank1_a_din  (fft_fb1_a_din),
        .bank1_a_rdata(fb1_a_rdata),
        .bank1_b_en   (fft_fb1_b_en),
        .bank1_b_we   (fft_fb1_b_we),
        .bank1_b_addr (fft_fb1_b_addr),
        .bank1_b_din  (fft_fb1_b_din),
        .bank1_b_rdata(fb1_b_rdata)
    );

    // STATISTICS AND TAP UPDATE
    wire        st_fb_en;
    wire [7:0]  st_fb_addr_a;
    wire [7:0]  st_fb_addr_b;
    wire        st_acc_rd_en;
    wire [8:0]  st_acc_rd_addr;
    wire        acc_wr_en;
    wire [8:0]  acc_wr_addr;
    wire [31:0] acc_wdata_re;
    wire [31:0] acc_wdata_im;
    wire [31:0] acc_wdata_up;
    wire [31:0] acc_wdata_lo;
    wire [31:0] acc_rdata_re;
    wire [31:0] acc_rdata_im;
    wire [31:0] acc_rdata_up;
    wire [31:0] acc_rdata_lo;
    wire        up_acc_rd_en;
    wire [8:0]  up_acc_rd_addr;

    stats u_stats (
        .clk           (clk_core),
        .rst_n         (rst_core_sync_n),
        .start         (stats_start),
        .chain         (stats_chain),
        .first         (stats_first),
        .done          (stats_done),
        .bank_en       (st_fb_en),
        .bank_addr_a   (st_fb_addr_a),
        .bank_addr_b   (st_fb_addr_b),
        .bank_rdata_a  (fb1_a_rdata),
        .bank_rdata_b  (fb1_b_rdata),
        .acc_rd_en     (st_acc_rd_en),
        .acc_rd_addr   (st_acc_rd_addr),
        .acc_rdata_re  (acc_rdata_re),
        .acc_rdata_im  (acc_rdata_im),
        .acc_rdata_up  (acc_rdata_up),
        .acc_rdata_lo  (acc_rdata_lo),
        .acc_wr_en     (acc_wr_en),
        .acc_wr_addr   (acc_wr_addr),
        .acc_wdata_re  (acc_wdata_re),
        .acc_wdata_im  (acc_wdata_im),
        .acc_wdata_up  (acc_wdata_up),
        .acc_wdata_lo  (acc_wdata_lo)
    );

    tap_update #(
        .CONJ_TAPS (CONJ_TAPS)
    ) u_tap_update (
        .clk          (clk_core),
        .rst_n        (rst_core_sync_n),
        .scan_en      (scan_en),
        .start        (upd_start),
        .chains       (upd_chains),
        .freeze       (upd_freeze),
        .step         (cfg_step),
        .done         (upd_done),
        .acc_rd_en    (up_acc_rd_en),
        .acc_rd_addr  (up_acc_rd_addr),
        .acc_rdata_re (acc_rdata_re),
        .acc_rdata_im (acc_rdata_im),
        .acc_rdata_up (acc_rdata_up),
        .acc_rdata_lo (acc_rdata_lo),
        .sw_tap_we    (sw_tap_we),
        .sw_chain     (sw_chain),
        .sw_tap       (sw_tap),
        .sw_data      (sw_data),
        .shadow_we    (shadow_we),
        .shadow_chain (shadow_chain),
        .shadow_tap   (shadow_tap),
        .shadow_data  (shadow_data),
        .irr          (irr)
    );

    // MEMORY BIST
    wire        bist_en;
    wire        bist_clear;
    wire        bist_op_valid;
    wire        bist_op_port;
    wire        bist_op_write;
    wire [8:0]  bist_op_addr;
    wire        bist_op_data;
    wire [9:0]  bist_fail_map;
    wire        bist_busy;

    mbist u_mbist (
        .clk         (clk_core),
        .rst_n       (rst_core_sync_n),
        .start_in    (mbist_start),
        .bist_req    (bist_req),
        .bist_grant  (bist_grant),
        .bist_en     (bist_en),
        .clear       (bist_clear),
        .op_valid    (bist_op_valid),
        .op_port     (bist_op_port),
        .op_write    (bist_op_write),
        .op_addr     (bist_op_addr),
        .op_data     (bist_op_data),
        .collar_fail (bist_fail_map),
        .busy        (bist_busy),
        .done        (mbist_done),
        .fail        (mbist_fail)
    );

    // STATUS
    assign core_status       = {20'd0, period_chains, 3'd0, mbist_fail, mbist_done, bist_busy, analyzer_busy, capture_active};
    assign core_count        = {periods, snapshots};
    assign core_mbist_status = {22'd0, bist_fail_map};
    assign core_snap_cycles  = {16'd0, snap_cycles};

    // MEMORY PORT SHARING
    // Capture, FFT, statistics and update never use a memory in the same
    // cycle, because the analyzer runs them one after the other.
    reg  [31:0] cap_rdata_a_sel;
    reg  [31:0] cap_rdata_b_sel;
    wire [31:0] cap_rdata_a [0:1];
    wire [31:0] cap_rdata_b [0:1];
    wire [1:0]  cap_a_en;
    wire [8:0]  cap_a_addr [0:1];
    wire        acc_rd_en;
    wire [8:0]  acc_rd_addr;
    wire        fb1_a_en;
    wire [7:0]  fb1_a_addr;
    wire        fb1_b_en;
    wire [7:0]  fb1_b_addr;
    wire [31:0] acc_b_rdata [0:3];
    wire [31:0] cap_b_din;
    genvar      macro_index;

    always @(*) begin
        cap_rdata_a_sel = cap_rdata_a[fft_chain[1]];
        cap_rdata_b_sel = cap_rdata_b[fft_chain[1]];
    end

    assign fftc_rdata_a = cap_rdata_a_sel;
    assign fftc_rdata_b = cap_rdata_b_sel;
    assign cap_b_din    = 32'd0;

    generate
        for (macro_index = 0; macro_index < 2; macro_index = macro_index + 1) begin : g_cap_port
            assign cap_a_en[macro_index]   = capw_we[macro_index] | fftc_en[macro_index];
            assign cap_a_addr[macro_index] = capw_we[macro_index] ? capw_addr : fftc_addr_a;

            // Simulation only. Port A has no arbitration, so a capture write
            // and a stage-1 read on one edge would lose the read unseen.
            capture_fft_apart: assert property (@(posedge clk_core) disable iff (rst_core_sync_n !== 1'b1)
                !(capw_we[macro_index] && fftc_en[macro_index]))
                else $error("capture write and FFT stage-1 read on one edge in capture macro %0d", macro_index);
        end
    endgenerate

    assign fb1_a_en   = fft_fb1_a_en | st_fb_en;
    assign fb1_a_addr = st_fb_en ? st_fb_addr_a : fft_fb1_a_addr;
    assign fb1_b_en   = fft_fb1_b_en | st_fb_en;
    assign fb1_b_addr = st_fb_en ? st_fb_addr_b : fft_fb1_b_addr;

    assign acc_rd_en   = st_acc_rd_en | up_acc_rd_en;
    assign acc_rd_addr = up_acc_rd_en ? up_acc_rd_addr : st_acc_rd_addr;

    // CAPTURE MACROS
    // Chains 0 and 1 share cap_buf01 and chains 2 and 3 cap_buf23, each chain
    // in the half that bit 0 of its number selects. MBIST_STATUS keeps a bit
    // per half, and the injected error lands in chain 0's half alone.
    sram_2p_512x32 #(
        .HALVES (2)
    ) cap_buf01 (
        .clk           (clk_core),
        .rst_n         (rst_core_sync_n),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .a_en          (cap_a_en[0]),
        .a_we          (capw_we[0]),
        .a_addr        (cap_a_addr[0]),
        .a_din         (capw_data),
        .a_rdata       (cap_rdata_a[0]),
        .b_en          (fftc_en[0]),
        .b_we          (1'b0),
        .b_addr        (fftc_addr_b),
        .b_din         (cap_b_din),
        .b_rdata       (cap_rdata_b[0]),
        .bist_en       (bist_en),
        .bist_clear    (bist_clear),
        .bist_op_valid (bist_op_valid),
        .bist_op_port  (bist_op_port),
        .bist_op_write (bist_op_write),
        .bist_op_addr  (bist_op_addr),
        .bist_op_data  (bist_op_data),
        .bist_inject   (cfg_mbist_inject),
        .bist_fail     (bist_fail_map[1:0])
    );

    sram_2p_512x32 #(
        .HALVES (2)
    ) cap_buf23 (
        .clk           (clk_core),
        .rst_n         (rst_core_sync_n),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .a_en          (cap_a_en[1]),
        .a_we          (capw_we[1]),
        .a_addr        (cap_a_addr[1]),
        .a_din         (capw_data),
        .a_rdata       (cap_rdata_a[1]),
        .b_en          (fftc_en[1]),
        .b_we          (1'b0),
        .b_addr        (fftc_addr_b),
        .b_din         (cap_b_din),
        .b_rdata       (cap_rdata_b[1]),
        .bist_en       (bist_en),
        .bist_clear    (bist_clear),
        .bist_op_valid (bist_op_valid),
        .bist_op_port  (bist_op_port),
        .bist_op_write (bist_op_write),
        .bist_op_addr  (bist_op_addr),
        .bist_op_data  (bist_op_data),
        .bist_inject   (1'b0),
        .bist_fail     (bist_fail_map[3:2])
    );

    // FFT WORKING BANKS
    sram_2p_256x32 fft_bank0 (
        .clk           (clk_core),
        .rst_n         (rst_core_sync_n),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .a_en          (fb0_a_en),
        .a_we          (fb0_a_we),
        .a_addr        (fb0_a_addr),
        .a_din         (fb0_a_din),
        .a_rdata       (fb0_a_rdata),
        .b_en          (fb0_b_en),
        .b_we          (fb0_b_we),
        .b_addr        (fb0_b_addr),
        .b_din         (fb0_b_din),
        .b_rdata       (fb0_b_rdata),
        .bist_en       (bist_en),
        .bist_clear    (bist_clear),
        .bist_op_valid (bist_op_valid),
        .bist_op_port  (bist_op_port),
        .bist_op_write (bist_op_write),
        .bist_op_addr  (bist_op_addr),
        .bist_op_data  (bist_op_data),
        .bist_inject   (1'b0),
        .bist_fail     (bist_fail_map[4])
    );

    sram_2p_256x32 fft_bank1 (
        .clk           (clk_core),
        .rst_n         (rst_core_sync_n),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .a_en          (fb1_a_en),
        .a_we          (fft_fb1_a_we),
        .a_addr        (fb1_a_addr),
        .a_din         (fft_fb1_a_din),
        .a_rdata       (fb1_a_rdata),
        .b_en          (fb1_b_en),
        .b_we          (fft_fb1_b_we),
        .b_addr        (fb1_b_addr),
        .b_din         (fft_fb1_b_din),
        .b_rdata       (fb1_b_rdata),
        .bist_en       (bist_en),
        .bist_clear    (bist_clear),
        .bist_op_valid (bist_op_valid),
        .bist_op_port  (bist_op_port),
        .bist_op_write (bist_op_write),
        .bist_op_addr  (bist_op_addr),
        .bist_op_data  (bist_op_data),
        .bist_inject   (1'b0),
        .bist_fail     (bist_fail_map[5])
    );

    // ACCUMULATOR BANKS
    sram_2p_512x32 acc_re (
        .clk           (clk_core),
        .rst_n         (rst_core_sync_n),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .a_en          (acc_rd_en),
        .a_we          (1'b0),
        .a_addr        (acc_rd_addr),
        .a_din         (32'd0),
        .a_rdata       (acc_rdata_re),
        .b_en          (acc_wr_en),
        .b_we          (1'b1),
        .b_addr        (acc_wr_addr),
        .b_din         (acc_wdata_re),
        .b_rdata       (acc_b_rdata[0]),
        .bist_en       (bist_en),
        .bist_clear    (bist_clear),
        .bist_op_valid (bist_op_valid),
        .bist_op_port  (bist_op_port),
        .bist_op_write (bist_op_write),
        .bist_op_addr  (bist_op_addr),
        .bist_op_data  (bist_op_data),
        .bist_inject   (1'b0),
        .bist_fail     (bist_fail_map[6])
    );

    sram_2p_512x32 acc_im (
        .clk           (clk_core),
        .rst_n         (rst_core_sync_n),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .a_en          (acc_rd_en),
        .a_we          (1'b0),
        .a_addr        (acc_rd_addr),
        .a_din         (32'd0),
        .a_rdata       (acc_rdata_im),
        .b_en          (acc_wr_en),
        .b_we          (1'b1),
        .b_addr        (acc_wr_addr),
        .b_din         (acc_wdata_im),
        .b_rdata       (acc_b_rdata[1]),
        .bist_en       (bist_en),
        .bist_clear    (bist_clear),
        .bist_op_valid (bist_op_valid),
        .bist_op_port  (bist_op_port),
        .bist_op_write (bist_op_write),
        .bist_op_addr  (bist_op_addr),
        .bist_op_data  (bist_op_data),
        .bist_inject   (1'b0),
        .bist_fail     (bist_fail_map[7])
    );

    sram_2p_512x32 acc_up (
        .clk           (clk_core),
        .rst_n         (rst_core_sync_n),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .a_en          (acc_rd_en),
        .a_we          (1'b0),
        .a_addr        (acc_rd_addr),
        .a_din         (32'd0),
        .a_rdata       (acc_rdata_up),
        .b_en          (acc_wr_en),
        .b_we          (1'b1),
        .b_addr        (acc_wr_addr),
        .b_din         (acc_wdata_up),
        .b_rdata       (acc_b_rdata[2]),
        .bist_en       (bist_en),
        .bist_clear    (bist_clear),
        .bist_op_valid (bist_op_valid),
        .bist_op_port  (bist_op_port),
        .bist_op_write (bist_op_write),
        .bist_op_addr  (bist_op_addr),
        .bist_op_data  (bist_op_data),
        .bist_inject   (1'b0),
        .bist_fail     (bist_fail_map[8])
    );

    sram_2p_512x32 acc_lo (
        .clk           (clk_core),
        .rst_n         (rst_core_sync_n),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .a_en          (acc_rd_en),
        .a_we          (1'b0),
        .a_addr        (acc_rd_addr),
        .a_din         (32'd0),
        .a_rdata       (acc_rdata_lo),
        .b_en          (acc_wr_en),
        .b_we          (1'b1),
        .b_addr        (acc_wr_addr),
        .b_din         (acc_wdata_lo),
        .b_rdata       (acc_b_rdata[3]),
        .bist_en       (bist_en),
        .bist_clear    (bist_clear),
        .bist_op_valid (bist_op_valid),
        .bist_op_port  (bist_op_port),
        .bist_op_write (bist_op_write),
        .bist_op_addr  (bist_op_addr),
        .bist_op_data  (bist_op_data),
        .bist_inject   (1'b0),
        .bist_fail     (bist_fail_map[9])
    );

endmodule
