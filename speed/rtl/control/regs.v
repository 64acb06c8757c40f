// AXI4-Lite slave and register file of the configuration domain.
module regs #(
    parameter CONJ_TAPS = 3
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
    output wire                        clear_toggle,
    output wire [3:0]                  clear_mask,

    // CORE-OWNED STATE
    input  wire [31:0]                 core_status,
    input  wire [31:0]                 core_count,
    input  wire [31:0]                 core_mbist_status,
    input  wire [31:0]                 core_snap_cycles,
    input  wire [3:0]                  core_clip,
    input  wire [255:0]                core_irr,
    input  wire [4*CONJ_TAPS*32-1:0]   core_taps
);

    localparam [1:0] RESP_OKAY   = 2'b00;
    localparam [1:0] RESP_SLVERR = 2'b10;
    localparam [1:0] RESP_DECERR = 2'b11;

    localparam [31:0] ID_VALUE  = {16'hE1C0, 8'h02, CONJ_TAPS[7:0]};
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
    // The decodes are sums of address compares rather than case statements,
    // because the simulator's case-table conversion left the case form stale
    // in the block testbench.
    wire [9:0] write_word;
    wire       write_ctrl;
    wire       write_step;
    wire       write_avg_len;
    wire       write_chain_en;
    wire       write_dc_shift;
    wire       write_inject;
    wire       write_clip;
    wire       write_read_only;
    wire       write_tap_word;
    wire       write_tap_refused;
    wire       write_tap;
    wire       write_okay;
    wire [1:0] write_resp;

    assign write_word        = s_axi_awaddr[11:2];
    assign write_ctrl        = write_word == 10'h001;
    assign write_step        = write_word == 10'h002;
    assign write_avg_len     = write_word == 10'h003;
    assign write_chain_en    = write_word == 10'h004;
    assign write_dc_shift    = write_word == 10'h005;
    assign write_inject      = write_word == 10'h008;
    assign write_clip        = write_word == 10'h00B;
    assign write_read_only   = write_word == 10'h000
                             | write_word == 10'h006
                             | write_word == 10'h007
                             | write_word == 10'h009
                             | write_word == 10'h00A
                             | write_word[9:4] == 6'b00_0001;
    assign write_tap_word    = (write_word[9:5] == 5'b0_0010) & (s_axi_awaddr[4:2] < TAP_COUNT);
    assign write_tap_refused = core_in_reset | ~freeze_q | (s_axi_wstrb != 4'hF);
    assign write_tap         = write_tap_word & ~write_tap_refused;
    assign write_okay        = write_ctrl | write_step | write_avg_len | write_chain_en | write_dc_shift | write_inject | write_tap
                             | (write_clip & ~core_in_reset);
    assign write_resp        = write_okay ? RESP_OKAY
                             : (write_read_only | write_tap_word | write_clip) ? RESP_SLVERR
                             : RESP_DECERR;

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

    // CLIP FLAG CLEAR
    // The clear has a toggle of its own: the core side takes every change
    // of the tap-write toggle without COMMIT as a tap write.
    reg       clear_toggle_q;
    reg [3:0] clear_mask_q;
    wire      clear_request;

    assign clear_request = write_fire & write_clip & s_axi_wstrb[0] & ~core_in_reset;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_toggle_q <= 1'b0;
            clear_mask_q   <= 4'd0;
        end else if (clear_request) begin
            clear_toggle_q <= ~clear_toggle_q;
            clear_mask_q   <= s_axi_wdata[3:0];
        end
    end

    assign clear_toggle = clear_toggle_q;
    assign clear_mask   = clear_mask_q;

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

    // READ ADDRESS
    // The address is taken on every edge while ARREADY is low and decoded
    // from this register on the handshake edge. This relies on the AXI rule
    // that ARADDR is held while ARVALID is high, until the handshake.
    reg [9:0] read_word;

    always @(posedge clk) begin
        if (!read_ready) begin
            read_word <= s_axi_araddr[11:2];
        end
    end

    // READ SELECTION
    wire        read_id;
    wire        read_ctrl;
    wire        read_step;
    wire        read_avg_len;
    wire        read_chain_en;
    wire        read_dc_shift;
    wire        read_inject;
    wire        read_status;
    wire        read_count;
    wire        read_mbist_status;
    wire        read_snap_cycles;
    wire        read_clip;
    wire        read_irr;
    wire        read_tap;
    wire [15:0] irr_value;
    reg  [31:0] tap_value;
    wire        cfg_hit;
    wire        core_hit;
    wire        core_open;
    wire [31:0] cfg_value;
    wire [31:0] core_value;
    wire [31:0] read_value;
    wire [1:0]  read_resp;
    integer     chain;
    integer     tap;

    assign read_id           = read_word == 10'h000;
    assign read_ctrl         = read_word == 10'h001;
    assign read_step         = read_word == 10'h002;
    assign read_avg_len      = read_word == 10'h003;
    assign read_chain_en     = read_word == 10'h004;
    assign read_dc_shift     = read_word == 10'h005;
    assign read_status       = read_word == 10'h006;
    assign read_count        = read_word == 10'h007;
    assign read_inject       = read_word == 10'h008;
    assign read_mbist_status = read_word == 10'h009;
    assign read_snap_cycles  = read_word == 10'h00A;
    assign read_clip         = read_word == 10'h00B;
    assign read_irr          = read_word[9:4] == 6'b00_0001;
    assign read_tap          = (read_word[9:5] == 5'b0_0010) & (read_word[2:0] < TAP_COUNT);
    assign irr_value         = core_irr[{read_word[3:0], 4'b0000} +: 16];

    always @(*) begin
        tap_value = 32'd0;
        for (chain = 0; chain < 4; chain = chain + 1) begin
            for (tap = 0; tap < CONJ_TAPS; tap = tap + 1) begin
                if (read_word[4:3] == chain[1:0] && read_word[2:0] == tap[2:0]) begin
                    tap_value = core_taps[(chain * CONJ_TAPS + tap) * 32 +: 32];
                end
            end
        end
    end

    assign cfg_hit = read_id | read_ctrl | read_step | read_avg_len | read_chain_en | read_dc_shift | read_inject;

    assign cfg_value = ({32{read_id}}       & ID_VALUE)
                     | ({32{read_ctrl}}     & {29'd0, dc_bypass_q, freeze_q, enable_q})
                     | ({32{read_step}}     & {28'd0, step_q})
                     | ({32{read_avg_len}}  & {28'd0, avg_len_q})
                     | ({32{read_chain_en}} & {28'd0, chain_en_q})
                     | ({32{read_dc_shift}} & {28'd0, dc_shift_q})
                     | ({32{read_inject}}   & {31'd0, inject_q});

    assign core_hit = read_status | read_count | read_mbist_status | read_snap_cycles | read_clip | read_irr | read_tap;

    assign core_value = ({32{read_status}}       & core_status)
                      | ({32{read_count}}        & core_count)
                      | ({32{read_mbist_status}} & core_mbist_status)
                      | ({32{read_snap_cycles}}  & core_snap_cycles)
                      | ({32{read_clip}}         & {28'd0, core_clip})
                      | ({32{read_irr}}          & {{16{irr_value[15]}}, irr_value})
                      | ({32{read_tap}}          & tap_value);

    assign core_open  = core_hit & ~core_in_reset;
    assign read_value = cfg_value | ({32{core_open}} & core_value);
    assign read_resp  = (cfg_hit | core_open) ? RESP_OKAY
                      : core_hit ? RESP_SLVERR
                      : RESP_DECERR;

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
