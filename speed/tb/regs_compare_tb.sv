// Release 1.1's register file and the speed grade's register file side by side under one random AXI4-Lite master.
`timescale 1ns/1ps

module regs_compare_tb #(
    parameter int CONJ_TAPS = 3
);

    localparam real CORE_PERIOD  = 7.407;
    localparam int  TAP_BITS     = 4 * CONJ_TAPS * 32;
    localparam int  RESET_CYCLES = 4;       // minimum length of a domain reset, cycles of its own clock
    localparam int  FIRST_RESET  = 8;       // cfg cycles
    localparam int  WAIT_LIMIT   = 200;     // cfg cycles that a request may wait for its handshake
    localparam int  SEGMENT_MIN  = 100;
    localparam int  SEGMENT_MAX  = 2000;

    int cycles = 100000;  // cfg cycles
    int seed   = 1;

    // INPUTS
    logic                clk_core          = 1'b0;
    logic                clk_cfg           = 1'b0;
    logic                rst_n             = 1'b0;
    logic                core_in_reset     = 1'b1;
    logic                s_axi_awvalid     = 1'b0;
    logic [11:0]         s_axi_awaddr      = '0;
    logic [2:0]          s_axi_awprot      = '0;
    logic                s_axi_wvalid      = 1'b0;
    logic [31:0]         s_axi_wdata       = '0;
    logic [3:0]          s_axi_wstrb       = '0;
    logic                s_axi_bready      = 1'b0;
    logic                s_axi_arvalid     = 1'b0;
    logic [11:0]         s_axi_araddr      = '0;
    logic [2:0]          s_axi_arprot      = '0;
    logic                s_axi_rready      = 1'b0;
    logic [31:0]         core_status       = '0;
    logic [31:0]         core_count        = '0;
    logic [31:0]         core_mbist_status = '0;
    logic [31:0]         core_snap_cycles  = '0;
    logic [3:0]          core_clip         = '0;
    logic [255:0]        core_irr          = '0;
    logic [TAP_BITS-1:0] core_taps         = '0;

    // OUTPUTS OF BOTH COPIES
    localparam int OUTPUTS = 23;

    typedef struct packed {
        logic        awready;
        logic        wready;
        logic        bvalid;
        logic [1:0]  bresp;
        logic        arready;
        logic        rvalid;
        logic [31:0] rdata;
        logic [1:0]  rresp;
        logic        enable;
        logic        freeze;
        logic        dc_bypass;
        logic [3:0]  step;
        logic [3:0]  avg_len;
        logic [3:0]  chain_en;
        logic [3:0]  dc_shift;
        logic        mbist_inject;
        logic        cmd_toggle;
        logic        cmd_commit;
        logic [1:0]  cmd_chain;
        logic [2:0]  cmd_tap;
        logic [31:0] cmd_data;
        logic        clear_toggle;
        logic [3:0]  clear_mask;
    } outputs_t;

    outputs_t reference;
    outputs_t grade;

    // The make renames release 1.1's module to regs_reference in a copy
    // under the build folder, because both copies are named regs.
    regs_reference #(
        .CONJ_TAPS (CONJ_TAPS)
    ) u_reference (
        .clk               (clk_cfg),
        .rst_n             (rst_n),
        .core_in_reset     (core_in_reset),
        .s_axi_awvalid     (s_axi_awvalid),
        .s_axi_awready     (reference.awready),
        .s_axi_awaddr      (s_axi_awaddr),
        .s_axi_awprot      (s_axi_awprot),
        .s_axi_wvalid      (s_axi_wvalid),
        .s_axi_wready      (reference.wready),
        .s_axi_wdata       (s_axi_wdata),
        .s_axi_wstrb       (s_axi_wstrb),
        .s_axi_bvalid      (reference.bvalid),
        .s_axi_bready      (s_axi_bready),
        .s_axi_bresp       (reference.bresp),
        .s_axi_arvalid     (s_axi_arvalid),
        .s_axi_arready     (reference.arready),
        .s_axi_araddr      (s_axi_araddr),
        .s_axi_arprot      (s_axi_arprot),
        .s_axi_rvalid      (reference.rvalid),
        .s_axi_rready      (s_axi_rready),
        .s_axi_rdata       (reference.rdata),
        .s_axi_rresp       (reference.rresp),
        .cfg_enable        (reference.enable),
        .cfg_freeze        (reference.freeze),
        .cfg_dc_bypass     (reference.dc_bypass),
        .cfg_step          (reference.step),
        .cfg_avg_len       (reference.avg_len),
        .cfg_chain_en      (reference.chain_en),
        .cfg_dc_shift      (reference.dc_shift),
        .cfg_mbist_inject  (reference.mbist_inject),
        .cmd_toggle        (reference.cmd_toggle),
        .cmd_commit        (reference.cmd_commit),
        .cmd_chain         (reference.cmd_chain),
        .cmd_tap           (reference.cmd_tap),
        .cmd_data          (reference.cmd_data),
        .clear_toggle      (reference.clear_toggle),
        .clear_mask        (reference.clear_mask),
        .core_status       (core_status),
        .core_count        (core_count),
        .core_mbist_status (core_mbist_status),
        .core_snap_cycles  (core_snap_cycles),
        .core_clip         (core_clip),
        .core_irr          (core_irr),
        .core_taps         (core_taps)
    );

    regs #(
        .CONJ_TAPS (CONJ_TAPS)
    ) u_grade (
        .clk               (clk_cfg),
        .rst_n             (rst_n),
        .core_in_reset     (core_in_reset),
        .s_axi_awvalid     (s_axi_awvalid),
        .s_axi_awready     (grade.awready),
        .s_axi_awaddr      (s_axi_awaddr),
        .s_axi_awprot      (s_axi_awprot),
        .s_axi_wvalid      (s_axi_wvalid),
        .s_axi_wready      (grade.wready),
        .s_axi_wdata       (s_axi_wdata),
        .s_axi_wstrb       (s_axi_wstrb),
        .s_axi_bvalid      (grade.bvalid),
        .s_axi_bready      (s_axi_bready),
        .s_axi_bresp       (grade.bresp),
        .s_axi_arvalid     (s_axi_arvalid),
        .s_axi_arready     (grade.arready),
        .s_axi_araddr      (s_axi_araddr),
        .s_axi_arprot      (s_axi_arprot),
        .s_axi_rvalid      (grade.rvalid),
        .s_axi_rready      (s_axi_rready),
        .s_axi_rdata       (grade.rdata),
        .s_axi_rresp       (grade.rresp),
        .cfg_enable        (grade.enable),
        .cfg_freeze        (grade.freeze),
        .cfg_dc_bypass     (grade.dc_bypass),
        .cfg_step          (grade.step),
        .cfg_avg_len       (grade.avg_len),
        .cfg_chain_en      (grade.chain_en),
        .cfg_dc_shift      (grade.dc_shift),
        .cfg_mbist_inject  (grade.mbist_inject),
        .cmd_toggle        (grade.cmd_toggle),
        .cmd_commit        (grade.cmd_commit),
        .cmd_chain         (grade.cmd_chain),
        .cmd_tap           (grade.cmd_tap),
        .cmd_data          (grade.cmd_data),
        .clear_toggle      (grade.clear_toggle),
        .clear_mask        (grade.clear_mask),
        .core_status       (core_status),
        .core_count        (core_count),
        .core_mbist_status (core_mbist_status),
        .core_snap_cycles  (core_snap_cycles),
        .core_clip         (core_clip),
        .core_irr          (core_irr),
        .core_taps         (core_taps)
    );

    // RANDOM NUMBERS
    logic [63:0] random_state;

    function automatic logic [31:0] random32();
        random_state = random_state ^ (random_state >> 12);
        random_state = random_state ^ (random_state << 25);
        random_state = random_state ^ (random_state >> 27);
        return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function automatic int random_range(int low, int high);
        return low + int'(random32() % 32'(high - low + 1));
    endfunction

    function automatic bit one_in(int count);
        return random32() % 32'(count) == 0;
    endfunction

    // REGISTER MAP
    localparam logic [11:0] ADDR_CTRL = 12'h004;
    localparam logic [11:0] ADDR_CLIP = 12'h02C;

    // Every register of the map, the holes between them, tap slots at and
    // above CONJ_TAPS, and addresses past the map, with random bits [1:0].
    function automatic logic [11:0] pick_address();
        logic [11:0] address;

        case (random_range(0, 9))
            0, 1, 2: address = 12'(4 * random_range(0, 11));
            3:       address = ADDR_CTRL;
            4:       address = 12'h040 + 12'(4 * random_range(0, 15));
            5, 6:    address = 12'h100 + 12'(32 * random_range(0, 3)) + 12'(4 * random_range(0, 7));
            7:       address = one_in(2) ? 12'h030 + 12'(4 * random_range(0, 3)) : 12'h080 + 12'(4 * random_range(0, 31));
            8:       address = 12'h180 + 12'(4 * random_range(0, 927));
            default: address = 12'(random32());
        endcase
        return {address[11:2], 2'(random32())};
    endfunction

    // FREEZE is set in most CTRL writes, so that tap writes and COMMIT act.
    function automatic logic [31:0] pick_data(logic [11:0] address);
        logic [31:0] data;

        data = random32();
        if (address[11:2] == ADDR_CTRL[11:2]) begin
            data[1] = !one_in(3);
            data[8] = one_in(2);
        end
        if (address[11:2] == ADDR_CLIP[11:2] && one_in(2)) begin
            data[31:4] = '0;
        end
        return data;
    endfunction

    function automatic logic [3:0] pick_strobe();
        return one_in(4) ? 4'(random32()) : 4'hF;
    endfunction

    // CLOCKS
    // Both clocks change in one step, so every rising cfg edge lands on a
    // rising core edge.
    initial begin
        forever begin
            #(CORE_PERIOD / 2);
            clk_core = 1'b1;
            clk_cfg  = ~clk_cfg;
            #(CORE_PERIOD / 2);
            clk_core = 1'b0;
        end
    end

    // MASTER STATE
    // Valid, address and data hold from the rise of valid to the
    // handshake, or until the master's reset, which is the slave's: no
    // valid is high while it is asserted, nor on the first edge after it.
    int ready_mode;
    int gap_limit;
    int segment_left = 0;

    bit write_active = 1'b0;
    bit aw_done      = 1'b0;
    bit w_done       = 1'b0;
    int aw_delay     = 0;
    int w_delay      = 0;
    int write_gap    = 0;
    int write_wait   = 0;
    bit read_active  = 1'b0;
    int ar_delay     = 0;
    int read_gap     = 0;
    int read_wait    = 0;

    int cfg_reset_left  = FIRST_RESET;
    int core_reset_left = 2 * FIRST_RESET;
    bit cfg_released    = 1'b0;

    // Handshakes sampled just before the coming edge
    bit aw_fire;
    bit w_fire;
    bit ar_fire;
    bit b_fire;
    bit r_fire;
    logic [1:0] b_response;
    logic [1:0] r_response;

    // EVENT COUNTS
    int write_responses [4] = '{0, 0, 0, 0};
    int read_responses  [4] = '{0, 0, 0, 0};
    int cfg_resets          = 0;
    int cfg_resets_in_use   = 0;
    int core_resets         = 0;
    int tap_commands        = 0;
    int commit_commands     = 0;
    int clear_commands      = 0;
    int same_edge_accesses  = 0;

    task automatic new_segment();
        segment_left = random_range(SEGMENT_MIN, SEGMENT_MAX);
        ready_mode   = random_range(0, 2);
        gap_limit    = one_in(2) ? 0 : random_range(1, 12);
    endtask

    function automatic bit pick_ready();
        case (ready_mode)
            0: return 1'b1;
            1: return one_in(2);
            default: return one_in(6);
        endcase
    endfunction

    task automatic start_write();
        s_axi_awaddr = pick_address();
        s_axi_awprot = 3'(random32());
        s_axi_wdata  = pick_data(s_axi_awaddr);
        s_axi_wstrb  = pick_strobe();
        write_active = 1'b1;
        aw_done      = 1'b0;
        w_done       = 1'b0;
        aw_delay     = random_range(0, 3);
        w_delay      = random_range(0, 3);
        write_wait   = 0;
    endtask

    task automatic start_read();
        s_axi_araddr = write_active && one_in(3) ? s_axi_awaddr : pick_address();
        s_axi_arprot = 3'(random32());
        read_active  = 1'b1;
        ar_delay     = random_range(0, 3);
        read_wait    = 0;
    endtask

    task automatic fail(string message);
        $display("regs compare: FAIL, %s, seed %0d", message, seed);
        $fatal(1, "regs compare: %s", message);
    endtask

    // One step of the master after each cfg edge.
    task automatic drive_cfg();
        bit was_in_reset;

        if (segment_left == 0) begin
            new_segment();
        end
        segment_left--;

        if (aw_fire) aw_done = 1'b1;
        if (w_fire) w_done = 1'b1;
        if (aw_fire && ar_fire && s_axi_awaddr[11:2] == s_axi_araddr[11:2]) same_edge_accesses++;
        if (ar_fire) read_active = 1'b0;
        if (write_active && aw_done && w_done) write_active = 1'b0;

        if (cfg_reset_left == 0 && one_in(700)) begin
            cfg_reset_left = random_range(RESET_CYCLES, 16);
            cfg_resets++;
            if (write_active || read_active || reference.bvalid || reference.rvalid) begin
                cfg_resets_in_use++;
            end
        end
        was_in_reset = !rst_n;
        rst_n = cfg_reset_left == 0;
        if (cfg_reset_left > 0) begin
            cfg_reset_left--;
        end
        if (rst_n && !cfg_released) begin
            cfg_released = 1'b1;
        end

        s_axi_bready = pick_ready();
        s_axi_rready = pick_ready();

        if (!rst_n || was_in_reset) begin
            write_active  = 1'b0;
            read_active   = 1'b0;
            s_axi_awvalid = 1'b0;
            s_axi_wvalid  = 1'b0;
            s_axi_arvalid = 1'b0;
        end else begin
            if (!write_active) begin
                if (write_gap > 0) begin
                    write_gap--;
                end else begin
                    start_write();
                    write_gap = random_range(0, gap_limit);
                end
            end
            if (!read_active) begin
                if (read_gap > 0) begin
                    read_gap--;
                end else begin
                    start_read();
                    read_gap = random_range(0, gap_limit);
                end
            end

            s_axi_awvalid = write_active && !aw_done && aw_delay == 0;
            s_axi_wvalid  = write_active && !w_done && w_delay == 0;
            s_axi_arvalid = read_active && ar_delay == 0;
            if (aw_delay > 0) aw_delay--;
            if (w_delay > 0) w_delay--;
            if (ar_delay > 0) ar_delay--;

            if (write_active && ++write_wait > WAIT_LIMIT) begin
                fail($sformatf("watchdog, a write to %03h waited %0d cfg cycles", s_axi_awaddr, WAIT_LIMIT));
            end
            if (read_active && ++read_wait > WAIT_LIMIT) begin
                fail($sformatf("watchdog, a read of %03h waited %0d cfg cycles", s_axi_araddr, WAIT_LIMIT));
            end
        end

        // Address and data lines carry noise while their valid is low.
        if (!s_axi_awvalid) begin
            s_axi_awaddr = write_active ? s_axi_awaddr : 12'(random32());
            s_axi_awprot = 3'(random32());
        end
        if (!s_axi_wvalid && !write_active) begin
            s_axi_wdata = random32();
            s_axi_wstrb = 4'(random32());
        end
        if (!s_axi_arvalid && !read_active) begin
            s_axi_araddr = 12'(random32());
            s_axi_arprot = 3'(random32());
        end
    endtask

    // The core domain's reset and state change on any core edge, half of
    // which fall between cfg edges.
    task automatic drive_core();
        if (core_reset_left == 0 && one_in(3000)) begin
            core_reset_left = random_range(RESET_CYCLES, 60);
            core_resets++;
        end
        core_in_reset = core_reset_left > 0;
        if (core_reset_left > 0) begin
            core_reset_left--;
        end

        if (one_in(3)) begin
            case (random_range(0, 6))
                0: core_status = random32();
                1: core_count = random32();
                2: core_mbist_status = random32();
                3: core_snap_cycles = random32();
                4: core_clip = 4'(random32());
                5: core_irr[32 * random_range(0, 7) +: 32] = random32();
                default: core_taps[32 * random_range(0, 4 * CONJ_TAPS - 1) +: 32] = random32();
            endcase
        end
    endtask

    // COMPARISON
    string names [OUTPUTS] = '{
        "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_bresp", "s_axi_arready", "s_axi_rvalid",
        "s_axi_rdata", "s_axi_rresp", "cfg_enable", "cfg_freeze", "cfg_dc_bypass", "cfg_step",
        "cfg_avg_len", "cfg_chain_en", "cfg_dc_shift", "cfg_mbist_inject", "cmd_toggle", "cmd_commit",
        "cmd_chain", "cmd_tap", "cmd_data", "clear_toggle", "clear_mask"
    };

    function automatic void split(outputs_t value, output logic [31:0] fields [OUTPUTS]);
        fields = '{
            32'(value.awready), 32'(value.wready), 32'(value.bvalid), 32'(value.bresp), 32'(value.arready),
            32'(value.rvalid), value.rdata, 32'(value.rresp), 32'(value.enable), 32'(value.freeze),
            32'(value.dc_bypass), 32'(value.step), 32'(value.avg_len), 32'(value.chain_en), 32'(value.dc_shift),
            32'(value.mbist_inject), 32'(value.cmd_toggle), 32'(value.cmd_commit), 32'(value.cmd_chain),
            32'(value.cmd_tap), value.cmd_data, 32'(value.clear_toggle), 32'(value.clear_mask)
        };
    endfunction

    longint    core_cycle   = 0;
    longint    cfg_cycle    = 0;
    int        differences  = 0;
    string     report       = "";
    outputs_t  last_reference;

    // Outputs are compared from the end of the first cfg reset, and must
    // then be known as well as equal.
    task automatic check_outputs();
        logic [31:0] reference_fields [OUTPUTS];
        logic [31:0] grade_fields [OUTPUTS];

        if (!cfg_released) begin
            return;
        end

        split(reference, reference_fields);
        split(grade, grade_fields);
        for (int index = 0; index < OUTPUTS; index++) begin
            if (reference_fields[index] !== grade_fields[index] || $isunknown(reference_fields[index])) begin
                differences++;
                $display("regs compare: core cycle %0d, cfg cycle %0d (%0.3f ns), %s: reference %0h, grade %0h", core_cycle,
                         cfg_cycle, $realtime, names[index], reference_fields[index], grade_fields[index]);
                if (report == "") begin
                    report = $sformatf("%s at core cycle %0d, cfg cycle %0d", names[index], core_cycle, cfg_cycle);
                end
            end
        end

        if (rst_n && !core_in_reset) begin
            if (reference.cmd_toggle !== last_reference.cmd_toggle) begin
                if (reference.cmd_commit) commit_commands++;
                else tap_commands++;
            end
            if (reference.clear_toggle !== last_reference.clear_toggle) begin
                clear_commands++;
            end
        end
        last_reference = reference;

        aw_fire = s_axi_awvalid && reference.awready;
        w_fire  = s_axi_wvalid && reference.wready;
        ar_fire = s_axi_arvalid && reference.arready;
        b_fire  = reference.bvalid && s_axi_bready;
        r_fire  = reference.rvalid && s_axi_rready;
        b_response = reference.bresp;
        r_response = reference.rresp;
    endtask

    // Every kind of event that the stimulus is meant to reach must have
    // happened, or the comparison proves little.
    function automatic string missing_events();
        string missing;
        string kinds [4] = '{"OKAY", "EXOKAY", "SLVERR", "DECERR"};

        missing = "";
        for (int kind = 0; kind < 4; kind++) begin
            if (kind == 1) continue;
            if (write_responses[kind] == 0) missing = {missing, " write ", kinds[kind]};
            if (read_responses[kind] == 0) missing = {missing, " read ", kinds[kind]};
        end
        if (tap_commands == 0) missing = {missing, " tap writes"};
        if (commit_commands == 0) missing = {missing, " commits"};
        if (clear_commands == 0) missing = {missing, " clip clears"};
        if (cfg_resets_in_use == 0) missing = {missing, " cfg resets mid-request"};
        if (core_resets == 0) missing = {missing, " core resets"};
        if (same_edge_accesses == 0) missing = {missing, " read and write of one register on one edge"};
        return missing;
    endfunction

    initial begin
        string missing;
        bit    cfg_edge;

        void'($value$plusargs("cycles=%d", cycles));
        void'($value$plusargs("seed=%d", seed));
        random_state = 64'hD1B5_4A32_D192_ED03 ^ 64'(seed);
        void'(random32());

        aw_fire = 1'b0;
        w_fire  = 1'b0;
        ar_fire = 1'b0;
        b_fire  = 1'b0;
        r_fire  = 1'b0;

        while (cfg_cycle < cycles && differences == 0) begin
            @(posedge clk_core);
            core_cycle++;
            cfg_edge = clk_cfg;
            if (cfg_edge) begin
                cfg_cycle++;
                if (b_fire) write_responses[b_response]++;
                if (r_fire) read_responses[r_response]++;
            end
            #(CORE_PERIOD / 4);
            if (cfg_edge) begin
                drive_cfg();
            end
            drive_core();
            #(CORE_PERIOD / 2);
            check_outputs();
        end

        if (differences != 0) begin
            $display("regs compare: FAIL, first difference on %s, seed %0d", report, seed);
            $fatal(1, "regs compare: the copies differ");
        end
        missing = missing_events();
        if (missing != "") begin
            fail($sformatf("the stimulus never reached:%s", missing));
        end
        $display("regs compare: PASS, %0d cfg cycles, %0d conjugate taps, writes %0d/%0d/%0d and reads %0d/%0d/%0d OKAY/SLVERR/DECERR, %0d tap writes, %0d commits, %0d clip clears, %0d cfg resets (%0d mid-request), %0d core resets, %0d same-edge accesses, seed %0d",
                 cfg_cycle, CONJ_TAPS, write_responses[0], write_responses[2], write_responses[3],
                 read_responses[0], read_responses[2], read_responses[3], tap_commands, commit_commands, clear_commands,
                 cfg_resets, cfg_resets_in_use, core_resets, same_edge_accesses, seed);
        $finish;
    end

    // WATCHDOG
    initial begin
        #1;
        #((2 * cycles + 1000) * CORE_PERIOD);
        fail($sformatf("watchdog after %0d cfg cycles", cfg_cycle));
    end

endmodule
