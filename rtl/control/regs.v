// AXI4-Lite slave and register file of the configuration domain.
module regs #(
    parameter CONJ_TAPS = 4
) (
    input  wire                        clk,
    input  wire                        rst_n,
    input  wire                        core_in_reset,

    // AXI4-LITE
    input  wire                        s_axi_awvalid,
    output wire                        s_axi_awready,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [11:0]                 s_axi_awaddr,  // bits [1:0] ignored
    input  wire [2:0]                  s_axi_awprot,  // ignored
    // verilator lint_on UNUSEDSIGNAL
    input  wire                        s_axi_wvalid,
    output wire                        s_axi_wready,
    input  wire [31:0]                 s_axi_wdata,
    input  wire [3:0]                  s_axi_wstrb,
    output wire                        s_axi_bvalid,
    input  wire                        s_axi_bready,
    output wire [1:0]                  s_axi_bresp,
    input  wire                        s_axi_arvalid,
    output wire                        s_axi_arready,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [11:0]                 s_axi_araddr,  // bits [1:0] ignored
    input  wire [2:0]                  s_axi_arprot,  // ignored
    // verilator lint_on UNUSEDSIGNAL
    output wire                        s_axi_rvalid,
    input  wire                        s_axi_rready,
    output wire [31:0]                 s_axi_rdata,
    output wire [1:0]                  s_axi_rresp,

    // CONFIGURATION
    output wire                        cfg_enable,
    output wire                        cfg_freeze,
    output wire                        cfg_dc_bypass,
    output wire [3:0]                  cfg_step,
    output wire [3:0]                  cfg_avg_len,
    output wire [3:0]                  cfg_chain_en,
    output wire [3:0]                  cfg_dc_shift,
    output wire                        cfg_mbist_inject,

    // COMMANDS TO THE CORE
    output wire                        cmd_toggle,
    output wire                        cmd_commit,
    output wire [1:0]                  cmd_chain,
    output wire [2:0]                  cmd_tap,
    output wire [31:0]                 cmd_data,

    // CORE-OWNED STATE
    input  wire [31:0]                 core_status,
    input  wire [31:0]                 core_count,
    input  wire [31:0]                 core_mbist_status,
    input  wire [31:0]                 core_snap_cycles,
    input  wire [255:0]                core_irr,
    input  wire [4*CONJ_TAPS*32-1:0]   core_taps
);

    localparam [1:0] RESP_OKAY   = 2'b00;
    localparam [1:0] RESP_SLVERR = 2'b10;
    localparam [1:0] RESP_DECERR = 2'b11;

    localparam [31:0] ID_VALUE  = {16'hE1C0, 8'h01, CONJ_TAPS[7:0]};
    localparam [2:0]  TAP_COUNT = CONJ_TAPS[2:0];

    // CONFIGURATION REGISTERS
    reg       enable_q;
    reg       freeze_q;
    reg       dc_bypass_q;
    reg [3:0] step_q;
    reg [3:0] avg_len_q;
    reg [3:0] chain_en_q;
    reg [3:0] dc_shift_q;
    reg       inject_q;

    assign cfg_enable       = enable_q;
    assign cfg_freeze       = freeze_q;
    assign cfg_dc_bypass    = dc_bypass_q;
    assign cfg_step         = step_q;
    assign cfg_avg_len      = avg_len_q;
    assign cfg_chain_en     = chain_en_q;
    assign cfg_dc_shift     = dc_shift_q;
    assign cfg_mbist_inject = inject_q;

    // WRITE HANDSHAKE
    reg        write_ready;
    reg        bvalid_q;
    reg [1:0]  bresp_q;
    wire       write_fire;

    assign write_fire    = write_ready & s_axi_awvalid & s_axi_wvalid;
    assign s_axi_awready = write_ready;
    assign s_axi_wready  = write_ready;
    assign s_axi_bvalid  = bvalid_q;
    assign s_axi_bresp   = bresp_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ready <= 1'b0;
        end else begin
            write_ready <= s_axi_awvalid & s_axi_wvalid & ~write_ready & ~bvalid_q;
        end
    end

    // WRITE DECODE
    wire [9:0] write_word;
    wire       write_tap_in_map;
    reg        write_ctrl;
    reg        write_step;
    reg        write_avg_len;
    reg        write_chain_en;
    reg        write_dc_shift;
    reg        write_inject;
    reg        write_tap;
    reg [1:0]  write_resp;

    assign write_word       = s_axi_awaddr[11:2];
    assign write_tap_in_map = s_axi_awaddr[4:2] < TAP_COUNT;

    always @(*) begin
        write_ctrl     = 1'b0;
        write_step     = 1'b0;
        write_avg_len  = 1'b0;
        write_chain_en = 1'b0;
        write_dc_shift = 1'b0;
        write_inject   = 1'b0;
        write_tap      = 1'b0;
        write_resp     = RESP_SLVERR;
        casez (write_word)
            10'h001: begin
                write_ctrl = 1'b1;
                write_resp = RESP_OKAY;
            end
            10'h002: begin
                write_step = 1'b1;
                write_resp = RESP_OKAY;
            end
            10'h003: begin
                write_avg_len = 1'b1;
                write_resp    = RESP_OKAY;
            end
            10'h004: begin
                write_chain_en = 1'b1;
                write_resp     = RESP_OKAY;
            end
            10'h005: begin
                write_dc_shift = 1'b1;
                write_resp     = RESP_OKAY;
            end
            10'h008: begin
                write_inject = 1'b1;
                write_resp   = RESP_OKAY;
            end
            10'h000, 10'h006, 10'h007, 10'h009, 10'h00A, 10'b00_0001_????: begin
                write_resp = RESP_SLVERR;
            end
            10'b00_010?_????: begin
                if (!write_tap_in_map) begin
                    write_resp = RESP_DECERR;
                end else if (core_in_reset || !freeze_q || s_axi_wstrb != 4'hF) begin
                    write_resp = RESP_SLVERR;
                end else begin
                    write_tap  = 1'b1;
                    write_resp = RESP_OKAY;
                end
            end
            default: begin
                write_resp = RESP_DECERR;
            end
        endcase
    end

    // WRITE RESPONSE
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bvalid_q <= 1'b0;
            bresp_q  <= RESP_OKAY;
        end else if (write_fire) begin
            bvalid_q <= 1'b1;
            bresp_q  <= write_resp;
        end else if (s_axi_bready) begin
            bvalid_q <= 1'b0;
        end
    end

    // CONFIGURATION WRITES
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_q    <= 1'b0;
            freeze_q    <= 1'b0;
            dc_bypass_q <= 1'b0;
            step_q      <= 4'd4;
            avg_len_q   <= 4'd2;
            chain_en_q  <= 4'hF;
            dc_shift_q  <= 4'd8;
            inject_q    <= 1'b0;
        end else if (write_fire && s_axi_wstrb[0]) begin
            if (write_ctrl) begin
                enable_q    <= s_axi_wdata[0];
                freeze_q    <= s_axi_wdata[1];
                dc_bypass_q <= s_axi_wdata[2];
            end
            if (write_step) begin
                step_q <= s_axi_wdata[3:0];
            end
            if (write_avg_len) begin
                avg_len_q <= (s_axi_wdata[3:0] > 4'd8) ? 4'd8 : s_axi_wdata[3:0];
            end
            if (write_chain_en) begin
                chain_en_q <= s_axi_wdata[3:0];
            end
            if (write_dc_shift) begin
                dc_shift_q <= s_axi_wdata[3:0];
            end
            if (write_inject) begin
                inject_q <= s_axi_wdata[0];
            end
        end
    end

    // SOFTWARE COMMANDS
    // A commit asks for the freeze bit as it was before this write, so a
    // write that sets FREEZE and COMMIT together does not commit. Nothing is
    // sent while the core is in reset, because it would be dropped there.
    reg        toggle_q;
    reg        commit_q;
    reg [1:0]  chain_q;
    reg [2:0]  tap_q;
    reg [31:0] data_q;
    wire       commit_request;

    assign commit_request = write_fire & write_ctrl & s_axi_wstrb[1] & s_axi_wdata[8] & freeze_q & ~core_in_reset;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            toggle_q <= 1'b0;
            commit_q <= 1'b0;
            chain_q  <= 2'd0;
            tap_q    <= 3'd0;
            data_q   <= 32'd0;
        end else if (commit_request) begin
            toggle_q <= ~toggle_q;
            commit_q <= 1'b1;
        end else if (write_fire && write_tap) begin
            toggle_q <= ~toggle_q;
            commit_q <= 1'b0;
            chain_q  <= s_axi_awaddr[6:5];
            tap_q    <= s_axi_awaddr[4:2];
            data_q   <= s_axi_wdata;
        end
    end

    assign cmd_toggle = toggle_q;
    assign cmd_commit = commit_q;
    assign cmd_chain  = chain_q;
    assign cmd_tap    = tap_q;
    assign cmd_data   = data_q;

    // READ HANDSHAKE
    reg        read_ready;
    reg        rvalid_q;
    reg [31:0] rdata_q;
    reg [1:0]  rresp_q;
    wire       read_fire;

    assign read_fire     = read_ready & s_axi_arvalid;
    assign s_axi_arready = read_ready;
    assign s_axi_rvalid  = rvalid_q;
    assign s_axi_rdata   = rdata_q;
    assign s_axi_rresp   = rresp_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_ready <= 1'b0;
        end else begin
            read_ready <= s_axi_arvalid & ~read_ready & ~rvalid_q;
        end
    end

    // READ SELECTION
    wire [9:0]  read_word;
    wire        read_tap_in_map;
    wire [15:0] irr_value;
    reg  [31:0] tap_value;
    reg  [31:0] cfg_value;
    reg  [31:0] core_value;
    reg         cfg_hit;
    reg         core_hit;
    reg  [31:0] read_value;
    reg  [1:0]  read_resp;
    integer     chain;
    integer     tap;

    assign read_word       = s_axi_araddr[11:2];
    assign read_tap_in_map = s_axi_araddr[4:2] < TAP_COUNT;
    assign irr_value       = core_irr[{s_axi_araddr[5:2], 4'b0000} +: 16];

    always @(*) begin
        tap_value = 32'd0;
        for (chain = 0; chain < 4; chain = chain + 1) begin
            for (tap = 0; tap < CONJ_TAPS; tap = tap + 1) begin
                if (s_axi_araddr[6:5] == chain[1:0] && s_axi_araddr[4:2] == tap[2:0]) begin
                    tap_value = core_taps[(chain * CONJ_TAPS + tap) * 32 +: 32];
                end
            end
        end
    end

    always @(*) begin
        cfg_value  = 32'd0;
        core_value = 32'd0;
        cfg_hit    = 1'b0;
        core_hit   = 1'b0;
        casez (read_word)
            10'h000: begin
                cfg_value = ID_VALUE;
                cfg_hit   = 1'b1;
            end
            10'h001: begin
                cfg_value = {29'd0, dc_bypass_q, freeze_q, enable_q};
                cfg_hit   = 1'b1;
            end
            10'h002: begin
                cfg_value = {28'd0, step_q};
                cfg_hit   = 1'b1;
            end
            10'h003: begin
                cfg_value = {28'd0, avg_len_q};
                cfg_hit   = 1'b1;
            end
            10'h004: begin
                cfg_value = {28'd0, chain_en_q};
                cfg_hit   = 1'b1;
            end
            10'h005: begin
                cfg_value = {28'd0, dc_shift_q};
                cfg_hit   = 1'b1;
            end
            10'h008: begin
                cfg_value = {31'd0, inject_q};
                cfg_hit   = 1'b1;
            end
            10'h006: begin
                core_value = core_status;
                core_hit   = 1'b1;
            end
            10'h007: begin
                core_value = core_count;
                core_hit   = 1'b1;
            end
            10'h009: begin
                core_value = core_mbist_status;
                core_hit   = 1'b1;
            end
            10'h00A: begin
                core_value = core_snap_cycles;
                core_hit   = 1'b1;
            end
            10'b00_0001_????: begin
                core_value = {{16{irr_value[15]}}, irr_value};
                core_hit   = 1'b1;
            end
            10'b00_010?_????: begin
                core_value = tap_value;
                core_hit   = read_tap_in_map;
            end
            default: begin
            end
        endcase
    end

    always @(*) begin
        if (cfg_hit) begin
            read_value = cfg_value;
            read_resp  = RESP_OKAY;
        end else if (core_hit && !core_in_reset) begin
            read_value = core_value;
            read_resp  = RESP_OKAY;
        end else if (core_hit) begin
            read_value = 32'd0;
            read_resp  = RESP_SLVERR;
        end else begin
            read_value = 32'd0;
            read_resp  = RESP_DECERR;
        end
    end

    // READ RESPONSE
    // A write accepted on the same edge updates its register after this
    // load, so a colliding read returns the value from before the write.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rvalid_q <= 1'b0;
            rdata_q  <= 32'd0;
            rresp_q  <= RESP_OKAY;
        end else if (read_fire) begin
            rvalid_q <= 1'b1;
            rdata_q  <= read_value;
            rresp_q  <= read_resp;
        end else if (s_axi_rready) begin
            rvalid_q <= 1'b0;
        end
    end

endmodule
