`timescale 1ns/1ps

module eelpout_iqc_tb;

    import eelpout_iqc_tb_pkg::*;

    // DUT PORTS
    logic        clk_core      = 1'b0;
    logic        clk_cfg       = 1'b0;
    logic        rst_core_n    = 1'b0;
    logic        rst_cfg_n     = 1'b0;
    logic        in_valid      = 1'b0;
    wire         in_ready;
    logic [23:0] in_data       = '0;
    logic [1:0]  in_chain      = '0;
    wire         out_valid;
    logic        out_ready     = 1'b1;
    wire  [23:0] out_data;
    wire  [1:0]  out_chain;
    logic        s_axi_awvalid = 1'b0;
    wire         s_axi_awready;
    logic [11:0] s_axi_awaddr  = '0;
    logic [2:0]  s_axi_awprot  = '0;
    logic        s_axi_wvalid  = 1'b0;
    wire         s_axi_wready;
    logic [31:0] s_axi_wdata   = '0;
    logic [3:0]  s_axi_wstrb   = '0;
    wire         s_axi_bvalid;
    logic        s_axi_bready  = 1'b1;
    wire  [1:0]  s_axi_bresp;
    logic        s_axi_arvalid = 1'b0;
    wire         s_axi_arready;
    logic [11:0] s_axi_araddr  = '0;
    logic [2:0]  s_axi_arprot  = '0;
    wire         s_axi_rvalid;
    logic        s_axi_rready  = 1'b1;
    wire  [31:0] s_axi_rdata;
    wire  [1:0]  s_axi_rresp;
    logic        test_mode     = 1'b0;
    logic        scan_en       = 1'b0;
    logic [3:0]  scan_clk      = '0;
    logic [7:0]  scan_in       = '0;
    wire  [7:0]  scan_out;
    logic        mbist_start   = 1'b0;
    wire         mbist_done;
    wire         mbist_fail;

    eelpout_iqc dut (
        .clk_core      (clk_core),
        .rst_core_n    (rst_core_n),
        .clk_cfg       (clk_cfg),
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
        .scan_clk0     (scan_clk[0]),
        .scan_clk1     (scan_clk[1]),
        .scan_clk2     (scan_clk[2]),
        .scan_clk3     (scan_clk[3]),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .mbist_start   (mbist_start),
        .mbist_done    (mbist_done),
        .mbist_fail    (mbist_fail)
    );

    // PORT REQUESTS
    bit port_request      = 1'b0;
    bit drive_rst_core_n  = 1'b0;
    bit drive_rst_cfg_n   = 1'b0;
    bit drive_mbist_start = 1'b0;
    bit drive_test_mode   = 1'b0;
    bit drive_scan_en     = 1'b0;
    bit scan_clocks_on    = 1'b0;

    // RUN SETTINGS
    string           test_name       = "";
    string           cases_dir       = "tests/cases";
    real             period_ns       = 8.333;
    int              period_ps       = 8333;
    longint unsigned rng_state       = 64'h9E37_79B9_7F4A_7C15;
    int              max_errors      = 1;
    int              errors          = 0;
    string           first_error     = "";
    bit              finished        = 1'b0;
    longint          watchdog_cycles = 200000;
    longint          watchdog_limit  = 0;
    int              taps            = 4;

    // CLOCKS
    realtime core_rise_time = 0.0;
    realtime cfg_rise_time  = 0.0;

    // STREAM SOURCE SETTINGS
    localparam int SOURCE_IDLE   = 0;
    localparam int SOURCE_RANDOM = 1;
    localparam int SOURCE_CASE   = 2;
    localparam int SOURCE_SCRIPT = 3;

    int          source_mode      = SOURCE_IDLE;
    bit          source_paused    = 1'b0;
    logic [3:0]  source_chains    = 4'hF;
    int          source_max_run   = 1;
    int          source_gap_pct   = 0;
    int          source_gap_max   = 1;
    int          source_amplitude = 2047;
    int          source_offset_i [4] = '{0, 0, 0, 0};
    int          source_offset_q [4] = '{0, 0, 0, 0};
    logic [23:0] case_samples [1024];
    int          case_index [4] = '{0, 0, 0, 0};
    int          case_turn        = 0;
    logic [25:0] script_beats [$];
    int          sink_mode        = 0;
    bit          sink_level       = 1'b1;
    int          sink_low_pct     = 0;
    int          stall_request    = 0;
    int          stall_left       = 0;
    longint      stall_base       = 0;

    // EDGE MONITOR STATE
    longint      core_edges          = 0;
    longint      cfg_edges           = 0;
    bit          core_meta           = 1'b1;
    bit          core_sync           = 1'b1;
    bit          cfg_meta            = 1'b1;
    bit          cfg_sync            = 1'b1;
    bit          core_up             = 1'b0;
    bit          cfg_up              = 1'b0;
    bit          core_checking       = 1'b0;
    bit          cfg_checking        = 1'b0;
    int          core_resets         = 0;
    int          cfg_resets          = 0;
    longint      core_reset_edge     = 0;
    longint      cfg_reset_edge      = 0;
    bit          expected_in_ready   = 1'b0;
    int          flight              = 0;
    longint      last_ready_low      = 0;
    bit          hold_pending        = 1'b0;
    logic [23:0] held_data           = '0;
    logic [1:0]  held_chain          = '0;
    bit          beat_taken          = 1'b0;
    longint      refused             = 0;
    longint      accepted_beats      = 0;
    longint      delivered_beats     = 0;
    longint      checked_beats       = 0;
    longint      latency_beats       = 0;
    int          latency_max         = 0;

    // BIST MONITOR
    logic        start_sampled       = 1'b0;
    logic        done_sampled        = 1'b0;
    longint      bist_start_edge     = -1;    // last edge that sampled a rising mbist_start
    longint      bist_done_edge      = -1;    // last edge on which mbist_done rose
    logic        done_after_start    = 1'b0;  // mbist_done on the edge after bist_start_edge

    // REFERENCE STATE
    typedef struct packed {
        logic [1:0]  chain;
        logic [63:0] accept_edge;
        logic [63:0] exit_edge;
        logic [23:0] input_data;
        logic [23:0] output_data;
        logic [59:0] hist_i;
        logic [59:0] hist_q;
    } beat_t;

    localparam int  MAX_GENERATIONS = 64;
    localparam real PI              = 3.14159265358979323846;

    beat_t  expected_beats [$];
    beat_t  unchecked_beats [$];
    longint dc_i [4]          = '{0, 0, 0, 0};
    longint dc_q [4]          = '{0, 0, 0, 0};
    longint hist_i [4][MAX_TAPS];
    longint hist_q [4][MAX_TAPS];
    int     dc_shift_model    = 8;
    bit     dc_bypass_model   = 1'b0;
    longint gen_tap_i [MAX_GENERATIONS][4][MAX_TAPS];
    longint gen_tap_q [MAX_GENERATIONS][4][MAX_TAPS];
    int     generations       = 1;
    int     generation        = 0;
    bit     taps_may_change   = 1'b0;
    longint accepted_at_learn = 0;

    // AXI MONITOR STATE
    logic        prev_awvalid = 1'b0;
    logic        prev_wvalid  = 1'b0;
    logic        prev_arvalid = 1'b0;
    logic        prev_awready = 1'b0;
    logic        prev_arready = 1'b0;
    logic        prev_bvalid  = 1'b0;
    logic        prev_bready  = 1'b0;
    logic [1:0]  prev_bresp   = '0;
    logic        prev_rvalid  = 1'b0;
    logic        prev_rready  = 1'b0;
    logic [31:0] prev_rdata   = '0;
    logic [1:0]  prev_rresp   = '0;
    int          writes_open  = 0;
    int          reads_open   = 0;
    int          write_wait   = 0;
    int          read_wait    = 0;

    // STREAM DRIVER
    bit          presented   = 1'b0;
    logic [23:0] next_data   = '0;
    logic [1:0]  next_chain  = '0;
    int          gap_left    = 0;
    int          run_left    = 0;
    logic [1:0]  run_chain   = '0;

    // AXI MASTER
    localparam int AXI_NONE  = 0;
    localparam int AXI_READ  = 1;
    localparam int AXI_WRITE = 2;
    localparam int AXI_BOTH  = 3;

    bit          axi_busy        = 1'b0;
    bit          axi_unaligned   = 1'b0;
    int          axi_kind        = AXI_NONE;
    logic [11:0] axi_address     = '0;
    logic [31:0] axi_wdata       = '0;
    logic [3:0]  axi_strobe      = '0;
    int          axi_delay       = 0;
    logic [31:0] axi_rdata       = '0;
    logic [1:0]  axi_wresponse   = '0;
    logic [1:0]  axi_rresponse   = '0;
    bit          axi_accepted    = 1'b0;
    bit          axi_aborted     = 1'b0;
    longint      axi_answer_edge = 0;

    // CONFIGURATION MIRROR
    logic [31:0] ctrl_value = '0;

    // TAPS
    longint seen_tap_i [4][MAX_TAPS];
    longint seen_tap_q [4][MAX_TAPS];
    longint new_tap_i [4][MAX_TAPS];
    longint new_tap_q [4][MAX_TAPS];

    // ANALYZER POLLING
    localparam int MAX_PERIODS = 64;

    bit     poll_on          = 1'b0;
    bit     poll_busy        = 1'b0;
    int     poll_snapshots   = 0;
    int     poll_periods     = 0;
    int     poll_resets      = 0;
    longint poll_snapshot_edge = 0;
    longint poll_period_edge   = 0;
    int     snap_cycles_max  = 0;
    int     snapshots_at_period [MAX_PERIODS];
    longint irr_log [MAX_PERIODS][4][4];
    longint tap_log_i [MAX_PERIODS][4][MAX_TAPS];
    longint tap_log_q [MAX_PERIODS][4][MAX_TAPS];

    // LOOP CASE
    bit          loop_active     = 1'b0;
    bit          loop_monotonic  = 1'b0;
    real         spectrum_re [4][256];       // DFT of each chain's case period, mean removed
    real         spectrum_im [4][256];
    bit          tone_bin [4][256];
    real         image_before [4];           // image of the active taps before the period, dB
    int          loop_periods    = 0;
    logic [31:0] irr_min [$];
    logic [31:0] taps_min [$];
    logic [31:0] taps_max [$];

    // REGISTER TABLES
    logic [11:0] table_address [$];
    logic [31:0] table_value [$];

    // BACKGROUND READS
    bit background_on   = 1'b0;
    bit background_busy = 1'b0;

    // BENCH PROCEDURES
    class bench;

        // RANDOM NUMBERS
        static function int unsigned random32();
            rng_state = rng_state ^ (rng_state >> 12);
            rng_state = rng_state ^ (rng_state << 25);
            rng_state = rng_state ^ (rng_state >> 27);
            return 32'((rng_state * 64'h2545_F491_4F6C_DD1D) >> 32);
        endfunction

        // Inclusive range
        static function int random_range(int low, int high);
            return low + int'(random32() % 32'(high - low + 1));
        endfunction

        // REPORTS
        static function void fail(string reason);
            if (finished)
                return;
            finished = 1'b1;
            $display("BENCH FAIL %s", reason);
            $finish;
        endfunction

        static function void error(string message);
            if (finished)
                return;
            errors++;
            if (errors == 1)
                first_error = message;
            $display("ERROR at %0.3f ns in run %s: %s", $realtime, test_name, message);
            if (errors >= max_errors)
                fail(first_error);
        endfunction

        // PORTS AND RESETS
        static task set_ports();
            port_request = 1'b1;
            wait (!port_request);
        endtask

        static task set_resets(bit core_level, bit cfg_level);
            drive_rst_core_n = core_level;
            drive_rst_cfg_n  = cfg_level;
            set_ports();
        endtask

        // Ports change at falling clk_core edges. Each task returns at a falling edge.
        static task hold_resets(int core_cycles, int cfg_cycles);
            int length;
            set_resets(!(core_cycles > 0), !(cfg_cycles > 0));
            length = (core_cycles > 2 * cfg_cycles) ? core_cycles : 2 * cfg_cycles;
            for (int i = 1; i <= length; i++) begin
                @(negedge clk_core);
                if (i == core_cycles || i == 2 * cfg_cycles)
                    set_resets(i >= core_cycles, i >= 2 * cfg_cycles);
            end
        endtask

        static task apply_resets(int core_cycles, int cfg_cycles);
            @(posedge clk_cfg);
            @(negedge clk_core);
            hold_resets(core_cycles, cfg_cycles);
        endtask

        // Waits at falling edges, where the edge monitor has settled.
        static task wait_domains_up();
            int cycles;
            cycles = 0;
            @(negedge clk_core);
            while (!(core_up && cfg_up && rst_core_n && rst_cfg_n)) begin
                @(negedge clk_core);
                cycles++;
                if (cycles > 20000)
                    fail("a reset did not end");
            end
        endtask

        static task wait_cycles(int cycles);
            repeat (cycles) @(negedge clk_core);
        endtask

        // REFERENCE
        static function void reset_stream_model();
            expected_beats.delete();
            flight = 0;
            for (int c = 0; c < 4; c++) begin
                dc_i[c] = 0;
                dc_q[c] = 0;
                for (int k = 0; k < MAX_TAPS; k++) begin
                    hist_i[c][k]       = 0;
                    hist_q[c][k]       = 0;
                    gen_tap_i[0][c][k] = 0;
                    gen_tap_q[0][c][k] = 0;
                end
            end
            generations = 1;
            generation  = 0;
        endfunction

        static function void accept_beat(logic [23:0] data, logic [1:0] chain);
            beat_t  beat;
            longint next_i;
            longint next_q;
            longint d_i;
            longint d_q;
            int     c;
            c   = int'(chain);
            d_i = remove_dc(sext12(data[23:12]), dc_i[c], dc_shift_model, dc_bypass_model, next_i);
            d_q = remove_dc(sext12(data[11:0]), dc_q[c], dc_shift_model, dc_bypass_model, next_q);
            dc_i[c] = next_i;
            dc_q[c] = next_q;
            for (int k = MAX_TAPS - 1; k > 0; k--) begin
                hist_i[c][k] = hist_i[c][k - 1];
                hist_q[c][k] = hist_q[c][k - 1];
            end
            hist_i[c][0] = d_i;
            hist_q[c][0] = d_q;
            beat = '0;
            beat.chain       = chain;
            beat.accept_edge = core_edges;
            beat.input_data  = data;
            for (int k = 0; k < MAX_TAPS; k++) begin
                beat.hist_i[12 * k +: 12] = hist_i[c][k][11:0];
                beat.hist_q[12 * k +: 12] = hist_q[c][k][11:0];
            end
            expected_beats.push_back(beat);
            accepted_beats++;
        endfunction

        static function logic [23:0] beat_output(beat_t beat, int gen);
            longint h_i [MAX_TAPS];
            longint h_q [MAX_TAPS];
            longint t_i [MAX_TAPS];
            longint t_q [MAX_TAPS];
            for (int k = 0; k < MAX_TAPS; k++) begin
                h_i[k] = sext12(beat.hist_i[12 * k +: 12]);
                h_q[k] = sext12(beat.hist_q[12 * k +: 12]);
                t_i[k] = gen_tap_i[gen][beat.chain][k];
                t_q[k] = gen_tap_q[gen][beat.chain][k];
            end
            return correct(h_i, h_q, t_i, t_q, taps);
        endfunction

        static function string describe_beat(beat_t beat);
            return $sformatf("chain %0d beat accepted at core edge %0d (in %06h) left at edge %0d with %06h",
                             beat.chain, beat.accept_edge, beat.input_data, beat.exit_edge, beat.output_data);
        endfunction

        // Each output beat must match the active taps of the current commit, or
        // those of the next one. The first beat that matches only the next set
        // moves every chain to it, because a commit changes all chains on one edge.
        // A beat that matches neither waits while a tap readback may still come.
        static function void drain_checks(bit final_pass);
            beat_t       beat;
            logic [23:0] old_y;
            logic [23:0] new_y;
            bit          old_ok;
            bit          new_ok;
            while (unchecked_beats.size() > 0 && !finished) begin
                beat   = unchecked_beats[0];
                old_y  = beat_output(beat, generation);
                old_ok = (old_y === beat.output_data);
                if (generation + 1 < generations) begin
                    new_y  = beat_output(beat, generation + 1);
                    new_ok = (new_y === beat.output_data);
                    if (new_ok && !old_ok) begin
                        generation++;
                        continue;
                    end
                    if (!old_ok)
                        error($sformatf("%s, expected %06h (taps of commit %0d) or %06h (commit %0d)",
                                        describe_beat(beat), old_y, generation, new_y, generation + 1));
                end else if (!old_ok) begin
                    if (taps_may_change && !final_pass && unchecked_beats.size() < 20000)
                        return;
                    error($sformatf("%s, expected %06h (taps of commit %0d)", describe_beat(beat), old_y, generation));
                end
                void'(unchecked_beats.pop_front());
                checked_beats++;
            end
        endfunction

        // CORE EDGE MONITOR
        static function void core_edge();
            bit    up_before;
            bit    up_after;
            bit    take;
            bit    give;
            beat_t beat;
            int    latency;

            core_edges++;
            if (core_edges > (watchdog_limit > 0 ? watchdog_limit : watchdog_cycles))
                fail($sformatf("watchdog: run %s passed %0d core cycles", test_name, core_edges - 1));

            // BIST MONITOR
            // Values seen here were set on an earlier edge, so a rise of
            // mbist_done seen now happened on the edge before.
            if (core_edges == bist_start_edge + 1)
                done_after_start = mbist_done;
            if (mbist_start === 1'b1 && start_sampled !== 1'b1)
                bist_start_edge = core_edges;
            if (mbist_done === 1'b1 && done_sampled !== 1'b1)
                bist_done_edge = core_edges - 1;
            start_sampled = mbist_start;
            done_sampled  = mbist_done;

            up_before = core_sync;
            core_sync = core_meta;
            core_meta = rst_core_n;
            up_after  = core_sync;
            core_up   = up_after;
            take      = (in_valid === 1'b1) && (in_ready === 1'b1);
            give      = (out_valid === 1'b1) && (out_ready === 1'b1);
            beat_taken = take;

            if (!core_checking || test_mode || finished) begin
                if (!up_after && !test_mode && !core_checking) begin
                    core_checking = 1'b1;
                    reset_stream_model();
                    expected_in_ready = 1'b0;
                    hold_pending      = 1'b0;
                end
                return;
            end

            // PORT RULES
            if (in_ready !== expected_in_ready)
                error($sformatf("in_ready is %b, expected %b (%0d beats in flight, core %0s)", in_ready, expected_in_ready,
                                flight, up_before ? "out of reset" : "in reset"));
            if (!up_before && out_valid !== 1'b0)
                error($sformatf("out_valid is %b while the core is in reset", out_valid));
            if (up_before && $isunknown(out_valid))
                error("out_valid is unknown");
            if (hold_pending && up_before && (out_valid !== 1'b1 || out_data !== held_data || out_chain !== held_chain))
                error($sformatf("output beat %0d/%06h changed to valid %b, %0d/%06h before it was taken", held_chain, held_data,
                                out_valid, out_chain, out_data));
            hold_pending = (out_valid === 1'b1) && (out_ready !== 1'b1) && up_after;
            held_data    = out_data;
            held_chain   = out_chain;
            if (in_valid === 1'b1 && in_ready !== 1'b1)
                refused++;

            // DELIVERY
            if (give) begin
                if (expected_beats.size() == 0) begin
                    error($sformatf("output beat %0d/%06h with no beat in flight", out_chain, out_data));
                end else begin
                    beat = expected_beats.pop_front();
                    beat.exit_edge   = core_edges;
                    beat.output_data = out_data;
                    if (out_chain !== beat.chain)
                        error($sformatf("%s: tag %0d on out_chain, expected %0d", describe_beat(beat), out_chain, beat.chain));
                    if (beat.accept_edge > last_ready_low) begin
                        latency = int'(core_edges - beat.accept_edge);
                        latency_beats++;
                        if (latency > latency_max)
                            latency_max = latency;
                        if (latency != LATENCY)
                            error($sformatf("%s: latency %0d cycles with out_ready high, expected %0d", describe_beat(beat),
                                            latency, LATENCY));
                    end
                    unchecked_beats.push_back(beat);
                    flight--;
                    delivered_beats++;
                end
            end

            // ACCEPTANCE
            if (take) begin
                accept_beat(in_data, in_chain);
                flight++;
            end
            if (out_ready !== 1'b1)
                last_ready_low = core_edges;

            // CORE RESET
            if (up_before && !up_after) begin
                drain_checks(1'b1);
                if (unchecked_beats.size() != 0)
                    error("output beats were left unchecked at a core reset");
                unchecked_beats.delete();
                reset_stream_model();
                hold_pending = 1'b0;
                core_resets++;
                core_reset_edge = core_edges;
            end

            if (flight > MAX_FLIGHT)
                error($sformatf("%0d beats in flight, the specification allows %0d", flight, MAX_FLIGHT));
            expected_in_ready = up_before && up_after && (flight <= MAX_FLIGHT - 1);
            drain_checks(1'b0);
        endfunction

        // CONFIGURATION EDGE MONITOR
        static function void clear_axi_monitor();
            prev_awvalid = 1'b0;
            prev_wvalid  = 1'b0;
            prev_arvalid = 1'b0;
            prev_awready = 1'b0;
            prev_arready = 1'b0;
            prev_bvalid  = 1'b0;
            prev_bready  = 1'b0;
            prev_rvalid  = 1'b0;
            prev_rready  = 1'b0;
            writes_open  = 0;
            reads_open   = 0;
            write_wait   = 0;
            read_wait    = 0;
        endfunction

        static function void cfg_edge();
            bit up_before;

            cfg_edges++;
            up_before = cfg_sync;
            cfg_sync  = cfg_meta;
            cfg_meta  = rst_cfg_n;
            cfg_up    = cfg_sync;

            if (!cfg_checking || test_mode || finished) begin
                if (!cfg_sync && !test_mode && !cfg_checking) begin
                    cfg_checking = 1'b1;
                    clear_axi_monitor();
                end
                return;
            end

            if (!up_before) begin
                if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
                    error($sformatf("AXI ready signals %b%b%b while the configuration domain is in reset", s_axi_awready,
                                    s_axi_wready, s_axi_arready));
                clear_axi_monitor();
            end else begin
                // HANDSHAKE RULES
                if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
                    error("an AXI ready or valid output is unknown");
                if (s_axi_awready !== s_axi_wready)
                    error($sformatf("awready %b and wready %b differ", s_axi_awready, s_axi_wready));
                if (s_axi_awready === 1'b1 && !(prev_awvalid && prev_wvalid))
                    error("awready high without a write request in the cycle before");
                if (s_axi_awready === 1'b1 && prev_awready)
                    error("awready high for two cycles");
                if (s_axi_arready === 1'b1 && !prev_arvalid)
                    error("arready high without a read request in the cycle before");
                if (s_axi_arready === 1'b1 && prev_arready)
                    error("arready high for two cycles");
                if (prev_bvalid && !prev_bready && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== prev_bresp))
                    error("write response changed before bready");
                if (prev_rvalid && !prev_rready && (s_axi_rvalid !== 1'b1 || s_axi_rdata !== prev_rdata || s_axi_rresp !== prev_rresp))
                    error("read response changed before rready");
                if (s_axi_bvalid === 1'b1 && writes_open == 0)
                    error("bvalid with no write accepted");
                if (s_axi_rvalid === 1'b1 && reads_open == 0)
                    error("rvalid with no read accepted");

                // RESPONSE BOOKKEEPING
                if (writes_open > 0 && s_axi_bvalid !== 1'b1) begin
                    write_wait++;
                    if (write_wait > 2)
                        error("write response later than two cycles after the handshake");
                end
                if (reads_open > 0 && s_axi_rvalid !== 1'b1) begin
                    read_wait++;
                    if (read_wait > 2)
                        error("read response later than two cycles after the handshake");
                end
                if (s_axi_bvalid === 1'b1 && s_axi_bready)
                    writes_open--;
                if (s_axi_rvalid === 1'b1 && s_axi_rready)
                    reads_open--;
                if (s_axi_awvalid && s_axi_awready === 1'b1) begin
                    writes_open++;
                    write_wait = 0;
                end
                if (s_axi_arvalid && s_axi_arready === 1'b1) begin
                    reads_open++;
                    read_wait = 0;
                end
                prev_awvalid = s_axi_awvalid;
                prev_wvalid  = s_axi_wvalid;
                prev_arvalid = s_axi_arvalid;
                prev_awready = s_axi_awready;
                prev_arready = s_axi_arready;
                prev_bvalid  = s_axi_bvalid;
                prev_bready  = s_axi_bready;
                prev_bresp   = s_axi_bresp;
                prev_rvalid  = s_axi_rvalid;
                prev_rready  = s_axi_rready;
                prev_rdata   = s_axi_rdata;
                prev_rresp   = s_axi_rresp;
            end
            if (!cfg_sync) begin
                if (up_before) begin
                    cfg_resets++;
                    cfg_reset_edge = core_edges;
                end
                clear_axi_monitor();
                if (dc_shift_model != 8 || dc_bypass_model)
                    error("bench: DC settings must be at their reset values across a configuration reset");
            end
        endfunction

        // STREAM SOURCE
        static function int clamp12(int value);
            return int'(saturate(longint'(value), 12));
        endfunction

        static function logic [1:0] next_enabled_chain(int from);
            for (int i = 0; i < 4; i++)
                if (source_chains[(from + i) % 4])
                    return 2'((from + i) % 4);
            return 2'(from % 4);
        endfunction

        // Picks the next beat. Returns 0 for an idle cycle.
        static function bit make_beat(output logic [23:0] data, output logic [1:0] chain);
            int value_i;
            int value_q;
            int c;
            data  = '0;
            chain = '0;
            case (source_mode)
                SOURCE_RANDOM: begin
                    if (gap_left > 0) begin
                        gap_left--;
                        return 1'b0;
                    end
                    if (source_gap_pct > 0 && random_range(0, 99) < source_gap_pct) begin
                        gap_left = random_range(0, source_gap_max - 1);
                        return 1'b0;
                    end
                    if (run_left == 0 || !source_chains[run_chain]) begin
                        run_chain = next_enabled_chain(random_range(0, 3));
                        run_left  = random_range(1, source_max_run);
                    end
                    run_left--;
                    c = int'(run_chain);
                    value_i = clamp12(source_offset_i[c] + random_range(-source_amplitude, source_amplitude));
                    value_q = clamp12(source_offset_q[c] + random_range(-source_amplitude, source_amplitude));
                    chain = run_chain;
                    data  = {value_i[11:0], value_q[11:0]};
                    return 1'b1;
                end
                SOURCE_CASE: begin
                    chain = next_enabled_chain(case_turn);
                    c     = int'(chain);
                    data  = case_samples[256 * c + case_index[c]];
                    return 1'b1;
                end
                SOURCE_SCRIPT: begin
                    if (script_beats.size() == 0)
                        return 1'b0;
                    {chain, data} = script_beats.pop_front();
                    return 1'b1;
                end
                default:
                    return 1'b0;
            endcase
        endfunction

        static function void beat_done(logic [1:0] chain);
            int c;
            if (source_mode == SOURCE_CASE) begin
                c = int'(chain);
                case_index[c] = (case_index[c] + 1) % 256;
                case_turn     = (c + 1) % 4;
            end
        endfunction

        // Stops the source and waits until every beat has left.
        static task drain_stream();
            int cycles;
            source_mode = SOURCE_IDLE;
            presented   = 1'b0;
            sink_mode   = 0;
            sink_level  = 1'b1;
            cycles      = 0;
            @(negedge clk_core);
            while (flight != 0 || in_valid) begin
                @(negedge clk_core);
                cycles++;
                if (cycles > 200)
                    fail("the output stream did not drain");
            end
        endtask


        // REGISTER ACCESS
        static task axi_request(int kind, logic [11:0] address, logic [31:0] data, logic [3:0] strobe, int delay);
            while (axi_busy)
                @(posedge clk_cfg);
            axi_busy    = 1'b1;
            axi_address = address;
            axi_wdata   = data;
            axi_strobe  = strobe;
            axi_delay   = delay;
            axi_kind    = kind;
            wait (axi_kind == AXI_NONE);
            axi_busy = 1'b0;
        endtask

        static task axi_write_ex(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                    input int bready_delay, output logic [1:0] response, output bit accepted,
                                    output bit aborted);
            axi_request(AXI_WRITE, address, data, strobe, bready_delay);
            response = axi_wresponse;
            accepted = axi_accepted;
            aborted  = axi_aborted;
        endtask

        static task axi_read_ex(input logic [11:0] address, input int rready_delay, output logic [31:0] data,
                                   output logic [1:0] response, output bit aborted);
            axi_request(AXI_READ, address, '0, '0, rready_delay);
            data     = axi_rdata;
            response = axi_rresponse;
            aborted  = axi_aborted;
        endtask

        static task axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                 output logic [1:0] response);
            bit accepted;
            bit aborted;
            axi_write_ex(address, data, strobe, 0, response, accepted, aborted);
            if (aborted)
                error($sformatf("write to %03h abandoned", address));
        endtask

        static task axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
            bit aborted;
            axi_read_ex(address, 0, data, response, aborted);
            if (aborted)
                error($sformatf("read of %03h abandoned", address));
        endtask

        static function string response_name(logic [1:0] response);
            case (response)
                RESP_OKAY:   return "OKAY";
                2'b01:       return "EXOKAY";
                RESP_SLVERR: return "SLVERR";
                RESP_DECERR: return "DECERR";
                default:     return $sformatf("%b", response);
            endcase
        endfunction

        static task write_expect(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, logic [1:0] expected);
            logic [1:0] response;
            axi_write(address, data, strobe, response);
            if (response !== expected)
                error($sformatf("write of %08h (strobe %b) to %03h answered %s, expected %s", data, strobe, address,
                                response_name(response), response_name(expected)));
        endtask

        static task write_register(logic [11:0] address, logic [31:0] data);
            write_expect(address, data, 4'hF, RESP_OKAY);
        endtask

        static task read_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, logic [1:0] expected_response,
                                   string what);
            logic [31:0] data;
            logic [1:0]  response;
            axi_read(address, data, response);
            if (response !== expected_response || (data & mask) !== (expected & mask))
                error($sformatf("%s: read of %03h gave %08h %s, expected %08h (mask %08h) %s", what, address, data,
                                response_name(response), expected, mask, response_name(expected_response)));
        endtask

        static task read_register(logic [11:0] address, output logic [31:0] data);
            logic [1:0] response;
            axi_read(address, data, response);
            if (response !== RESP_OKAY)
                error($sformatf("read of %03h answered %s", address, response_name(response)));
        endtask

        // CONFIGURATION
        static task write_ctrl(logic [31:0] value);
            write_register(ADDR_CTRL, value);
            ctrl_value = value & ~CTRL_COMMIT;
        endtask

        static task set_dc(int shift, bit bypass);
            bit was_paused;
            was_paused    = source_paused;
            source_paused = 1'b1;
            wait_cycles(4);
            write_register(ADDR_DC_SHIFT, 32'(shift));
            write_ctrl(bypass ? (ctrl_value | CTRL_DC_BYPASS) : (ctrl_value & ~CTRL_DC_BYPASS));
            wait_cycles(4);
            dc_shift_model  = shift;
            dc_bypass_model = bypass;
            source_paused   = was_paused;
        endtask

        // TAPS
        static task read_active_taps();
            logic [31:0] value;
            for (int c = 0; c < 4; c++)
                for (int k = 0; k < MAX_TAPS; k++) begin
                    seen_tap_i[c][k] = 0;
                    seen_tap_q[c][k] = 0;
                    if (k < taps) begin
                        read_register(tap_address(c, k), value);
                        seen_tap_i[c][k] = sext16(value[31:16]);
                        seen_tap_q[c][k] = sext16(value[15:0]);
                    end
                end
        endtask

        static function bit seen_taps_equal_new();
            for (int c = 0; c < 4; c++)
                for (int k = 0; k < taps; k++)
                    if (seen_tap_i[c][k] != new_tap_i[c][k] || seen_tap_q[c][k] != new_tap_q[c][k])
                        return 1'b0;
            return 1'b1;
        endfunction

        static function bit seen_taps_equal_active();
            for (int c = 0; c < 4; c++)
                for (int k = 0; k < taps; k++)
                    if (seen_tap_i[c][k] != gen_tap_i[generations - 1][c][k] || seen_tap_q[c][k] != gen_tap_q[generations - 1][c][k])
                        return 1'b0;
            return 1'b1;
        endfunction

        // Records the taps just read as the next commit, unless they are unchanged.
        static function void learn_taps();
            bit idle_since_learn;
            idle_since_learn = (accepted_beats == accepted_at_learn) && flight == 0 && unchecked_beats.size() == 0;
            accepted_at_learn = accepted_beats;
            if (seen_taps_equal_active())
                return;
            if (generations == MAX_GENERATIONS) begin
                error("too many tap commits for the bench");
                return;
            end
            for (int c = 0; c < 4; c++)
                for (int k = 0; k < MAX_TAPS; k++) begin
                    gen_tap_i[generations][c][k] = seen_tap_i[c][k];
                    gen_tap_q[generations][c][k] = seen_tap_q[c][k];
                end
            generations++;

            // With no beat since the last readback, no beat can have used the sets in between.
            if (idle_since_learn)
                generation = generations - 1;
        endfunction

        static function logic [31:0] new_tap_word(int c, int k);
            return {new_tap_i[c][k][15:0], new_tap_q[c][k][15:0]};
        endfunction

        // Random taps of a given magnitude, with extremes mixed in
        static function void draw_taps(int magnitude, bit extremes);
            for (int c = 0; c < 4; c++)
                for (int k = 0; k < MAX_TAPS; k++) begin
                    new_tap_i[c][k] = (k < taps) ? random_range(-magnitude, magnitude) : 0;
                    new_tap_q[c][k] = (k < taps) ? random_range(-magnitude, magnitude) : 0;
                    if (extremes && k < taps && random_range(0, 3) == 0)
                        new_tap_i[c][k] = random_range(0, 1) ? -32768 : 32767;
                    if (extremes && k < taps && random_range(0, 3) == 0)
                        new_tap_q[c][k] = random_range(0, 1) ? -32768 : 32767;
                end
        endfunction

        // Writes the drawn taps while frozen, checks that the active taps stay,
        // commits with CTRL.COMMIT and waits until every active tap shows them.
        static task load_taps_frozen();
            int tries;
            write_ctrl(ctrl_value | CTRL_FREEZE);
            for (int c = 0; c < 4; c++)
                for (int k = 0; k < taps; k++)
                    write_register(tap_address(c, k), new_tap_word(c, k));
            read_active_taps();
            if (!seen_taps_equal_active())
                error("a tap write changed the active taps before CTRL.COMMIT");
            taps_may_change = 1'b1;
            write_register(ADDR_CTRL, ctrl_value | CTRL_COMMIT);
            tries = 0;
            read_active_taps();
            while (!seen_taps_equal_new() && tries < 4) begin
                read_active_taps();
                tries++;
            end
            if (!seen_taps_equal_new())
                error("CTRL.COMMIT did not copy the written taps to the active taps");
            learn_taps();
            taps_may_change = 1'b0;
        endtask

        // ANALYZER POLLING
        static task read_irr(output longint values[4][4]);
            logic [31:0] value;
            for (int c = 0; c < 4; c++)
                for (int s = 0; s < 4; s++) begin
                    read_register(irr_address(c, s), value);
                    if (value[31:16] !== {16{value[15]}})
                        error($sformatf("IRR(%0d,%0d) reads %08h, which is not a sign-extended 16-bit value", c, s, value));
                    values[c][s] = sext16(value[15:0]);
                end
        endtask

        static task period_end(int period);
            longint first_i [4][MAX_TAPS];
            longint first_q [4][MAX_TAPS];
            longint irr [4][4];
            bit     moved;
            read_active_taps();
            for (int c = 0; c < 4; c++)
                for (int k = 0; k < MAX_TAPS; k++) begin
                    first_i[c][k] = seen_tap_i[c][k];
                    first_q[c][k] = seen_tap_q[c][k];
                end
            repeat (16) @(posedge clk_cfg);
            read_active_taps();
            moved = 1'b0;
            for (int c = 0; c < 4; c++)
                for (int k = 0; k < MAX_TAPS; k++)
                    if (first_i[c][k] != seen_tap_i[c][k] || first_q[c][k] != seen_tap_q[c][k])
                        moved = 1'b1;
            if (moved)
                error($sformatf("active taps changed after COUNT showed period %0d complete", period + 1));
            learn_taps();
            read_irr(irr);
            if (period < MAX_PERIODS) begin
                for (int c = 0; c < 4; c++) begin
                    for (int s = 0; s < 4; s++)
                        irr_log[period][c][s] = irr[c][s];
                    for (int k = 0; k < MAX_TAPS; k++) begin
                        tap_log_i[period][c][k] = seen_tap_i[c][k];
                        tap_log_q[period][c][k] = seen_tap_q[c][k];
                    end
                end
            end
            if (loop_active)
                check_loop_period(period);
        endtask

        static task poller();
            logic [31:0] value;
            logic [1:0]  response;
            bit          aborted;
            int          snapshots;
            int          periods;
            forever begin
                @(posedge clk_cfg);
                if (!poll_on || finished)
                    continue;
                if (poll_resets != core_resets) begin
                    poll_resets    = core_resets;
                    poll_snapshots = 0;
                    poll_periods   = 0;
                end
                if (!core_up)
                    continue;
                poll_busy = 1'b1;
                axi_read_ex(ADDR_COUNT, 0, value, response, aborted);
                if (!aborted && response === RESP_OKAY && poll_resets == core_resets) begin
                    snapshots = int'(value[15:0]);
                    periods   = int'(value[31:16]);
                    if (snapshots != poll_snapshots) begin
                        read_register(ADDR_SNAP_CYCLES, value);
                        if (value[15:0] > 16'd9600)
                            error($sformatf("SNAP_CYCLES is %0d, over the specification's 9,600", value[15:0]));
                        if (value[15:0] == 16'd0)
                            error("SNAP_CYCLES is 0 after a snapshot");
                        if (int'(value[15:0]) > snap_cycles_max)
                            snap_cycles_max = int'(value[15:0]);
                        poll_snapshots     = snapshots;
                        poll_snapshot_edge = core_edges;
                    end
                    if (periods != poll_periods) begin
                        if (periods != poll_periods + 1)
                            error($sformatf("COUNT went from %0d to %0d periods between two polls", poll_periods, periods));
                        if (periods - 1 < MAX_PERIODS)
                            snapshots_at_period[periods - 1] = snapshots;
                        poll_periods     = periods;
                        poll_period_edge = core_edges;
                        period_end(periods - 1);
                    end
                end else if (!aborted && core_up && poll_resets == core_resets) begin
                    error($sformatf("COUNT read answered %s", response_name(response)));
                end
                poll_busy = 1'b0;
                repeat (8) @(posedge clk_cfg);
            end
        endtask

        static task stop_polling();
            poll_on = 1'b0;
            while (poll_busy)
                @(posedge clk_cfg);
        endtask

        static task wait_periods(int count, int limit);
            int cycles;
            cycles = 0;
            while (poll_periods < count || poll_busy) begin
                @(negedge clk_core);
                cycles++;
                if (cycles > limit)
                    fail($sformatf("%0d analyzer periods not complete after %0d cycles (COUNT shows %0d)", count, limit,
                                   poll_periods));
            end
        endtask

        static task wait_snapshots(int count, int limit);
            int cycles;
            cycles = 0;
            while (poll_snapshots < count || poll_busy) begin
                @(negedge clk_core);
                cycles++;
                if (cycles > limit)
                    fail($sformatf("%0d snapshots not complete after %0d cycles (COUNT shows %0d)", count, limit,
                                   poll_snapshots));
            end
        endtask

        // Polls STATUS until the masked bits read as wanted. Returns the core edge of the answer.
        static task wait_status(logic [31:0] mask, logic [31:0] wanted, int limit, string what, output longint at_edge);
            logic [31:0] value;
            longint      start;
            start = core_edges;
            forever begin
                read_register(ADDR_STATUS, value);
                at_edge = core_edges;
                if ((value & mask) === (wanted & mask))
                    break;
                if (core_edges - start > limit)
                    fail($sformatf("STATUS reads %08h, waiting for %s", value, what));
            end
        endtask

        // LOOP CASES
        // Fails unless the file holds exactly the expected number of hex words
        static function void check_read(string path, int count, int expected);
            if (count == -1)
                fail($sformatf("%s cannot be opened", path));
            else if (count < -1)
                fail($sformatf("%s: line %0d is not a hex word", path, -count - 1));
            else if (count != expected)
                fail($sformatf("%s: %0d words read, %0d expected", path, count, expected));
        endfunction

        static task load_case(string name, int chains_expected);
            logic [31:0] words [$];
            int          count;
            string       path;

            path  = {cases_dir, "/", name, ".stim.hex"};
            count = read_hex(path, words);
            check_read(path, count, 1024);
            for (int i = 0; i < 1024 && count == 1024; i++)
                case_samples[i] = words[i][23:0];

            path  = {cases_dir, "/", name, ".irr_min.hex"};
            count = read_hex(path, irr_min);
            check_read(path, count, (count > 0 && count % 16 == 0) ? count : 16 * (count / 16 + 1));
            loop_periods = count / 16;

            path  = {cases_dir, "/", name, ".taps_min.hex"};
            count = read_hex(path, taps_min);
            check_read(path, count, 16 * loop_periods);

            path  = {cases_dir, "/", name, ".taps_max.hex"};
            count = read_hex(path, taps_max);
            check_read(path, count, 16 * loop_periods);

            $display("case %s: bounds for %0d periods, %0d chains streaming", name, loop_periods, chains_expected);
        endtask

        static function void check_loop_period(int period);
            int     errors_before;
            longint bound;
            longint low;
            longint high;
            int     line;
            real    image;
            if (period >= loop_periods)
                return;
            // Each chain has four tap lines. A line of a tap that the design lacks
            // bounds it to 0, which is what the readback holds for it.
            if (taps > 4) begin
                error($sformatf("the bounds hold 4 taps a chain, the design has %0d", taps));
                return;
            end
            errors_before = errors;
            for (int c = 0; c < 4; c++)
                for (int s = 0; s < 4; s++) begin
                    line  = 16 * period + 4 * c + s;
                    bound = sext16(irr_min[line][15:0]);
                    if (irr_log[period][c][s] < bound)
                        error($sformatf("IRR(%0d,%0d) after period %0d is %0d, the bound is %0d", c, s, period,
                                        irr_log[period][c][s], bound));
                end
            for (int c = 0; c < 4; c++)
                for (int k = 0; k < 4; k++) begin
                    line = 16 * period + 4 * c + k;
                    low  = sext16(taps_min[line][31:16]);
                    high = sext16(taps_max[line][31:16]);
                    if (tap_log_i[period][c][k] < low || tap_log_i[period][c][k] > high)
                        error($sformatf("TAP(%0d,%0d) I after period %0d is %0d, outside %0d to %0d", c, k, period,
                                        tap_log_i[period][c][k], low, high));
                    low  = sext16(taps_min[line][15:0]);
                    high = sext16(taps_max[line][15:0]);
                    if (tap_log_q[period][c][k] < low || tap_log_q[period][c][k] > high)
                        error($sformatf("TAP(%0d,%0d) Q after period %0d is %0d, outside %0d to %0d", c, k, period,
                                        tap_log_q[period][c][k], low, high));
                end
            if (errors == errors_before)
                $display("period %0d: IRR and taps within the bounds", period);

            // The image of the active taps must rise every period, as the model's does.
            if (loop_monotonic) begin
                for (int c = 0; c < 4; c++)
                    if (source_chains[c]) begin
                        image = tap_image_db(c, period);
                        $display("period %0d: chain %0d image of the taps %0.3f dB, before %0.3f dB", period, c, image,
                                 image_before[c]);
                        if (!(image > image_before[c]))
                            error($sformatf("the image of chain %0d's taps fell from %0.3f to %0.3f dB after period %0d", c,
                                            image_before[c], image, period));
                        image_before[c] = image;
                    end
            end
        endfunction

        // Spectrum of each chain's case period with its mean removed, and its
        // tones: the bins within 18 dB of the strongest. A tone's mirror holds
        // only image, 27 dB or more below it in every case.
        static function void prepare_tap_image();
            real mean_i;
            real mean_q;
            real d_i [256];
            real d_q [256];
            real angle;
            real strongest;
            real power;
            for (int c = 0; c < 4; c++) begin
                mean_i = 0.0;
                mean_q = 0.0;
                for (int n = 0; n < 256; n++) begin
                    mean_i += real'(sext12(case_samples[256 * c + n][23:12])) / 256.0;
                    mean_q += real'(sext12(case_samples[256 * c + n][11:0])) / 256.0;
                end
                for (int n = 0; n < 256; n++) begin
                    d_i[n] = real'(sext12(case_samples[256 * c + n][23:12])) - mean_i;
                    d_q[n] = real'(sext12(case_samples[256 * c + n][11:0])) - mean_q;
                end
                strongest = 0.0;
                for (int b = 0; b < 256; b++) begin
                    spectrum_re[c][b] = 0.0;
                    spectrum_im[c][b] = 0.0;
                    for (int n = 0; n < 256; n++) begin
                        angle = -2.0 * PI * real'((b * n) % 256) / 256.0;
                        spectrum_re[c][b] += d_i[n] * $cos(angle) - d_q[n] * $sin(angle);
                        spectrum_im[c][b] += d_i[n] * $sin(angle) + d_q[n] * $cos(angle);
                    end
                    power = spectrum_re[c][b] ** 2 + spectrum_im[c][b] ** 2;
                    if (b != 0 && power > strongest)
                        strongest = power;
                end
                for (int b = 0; b < 256; b++)
                    tone_bin[c][b] = (b != 0) && (spectrum_re[c][b] ** 2 + spectrum_im[c][b] ** 2 >= strongest / 64.0);
                image_before[c] = tap_image_db(c, -1);
            end
        endfunction

        // Tone over mirror power of one period corrected by the active taps
        // logged after the period, in floating point (-1: zero taps). The
        // spectrum of conj(d) at bin b is the conjugate of d's at 256 - b.
        static function real tap_image_db(int chain, int period);
            real tone_power;
            real mirror_power;
            real angle;
            real y_re;
            real y_im;
            real e_re;
            real e_im;
            real w_re;
            real w_im;
            int  m;
            int  delay;
            delay        = (taps - 1) / 2;
            tone_power   = 0.0;
            mirror_power = 0.0;
            for (int b = 0; b < 256; b++) begin
                if (!tone_bin[chain][b] && !tone_bin[chain][(256 - b) % 256])
                    continue;
                angle = -2.0 * PI * real'((b * delay) % 256) / 256.0;
                y_re  = spectrum_re[chain][b] * $cos(angle) - spectrum_im[chain][b] * $sin(angle);
                y_im  = spectrum_re[chain][b] * $sin(angle) + spectrum_im[chain][b] * $cos(angle);
                m     = (256 - b) % 256;
                for (int k = 0; k < taps && period >= 0; k++) begin
                    angle = -2.0 * PI * real'((b * k) % 256) / 256.0;
                    e_re  = spectrum_re[chain][m] * $cos(angle) + spectrum_im[chain][m] * $sin(angle);
                    e_im  = spectrum_re[chain][m] * $sin(angle) - spectrum_im[chain][m] * $cos(angle);
                    w_re  = real'(tap_log_i[period][chain][k]) / 32768.0;
                    w_im  = real'(tap_log_q[period][chain][k]) / 32768.0;
                    y_re += w_re * e_re - w_im * e_im;
                    y_im += w_re * e_im + w_im * e_re;
                end
                if (tone_bin[chain][b])
                    tone_power += y_re * y_re + y_im * y_im;
                else
                    mirror_power += y_re * y_re + y_im * y_im;
            end
            return 10.0 * $log10(tone_power / mirror_power);
        endfunction

        // RUN FRAME
        static task start_run();
            logic [31:0] value;
            wait_cycles(12);
            set_resets(1'b1, 1'b1);
            wait_domains_up();
            wait_cycles(4);
            read_register(ADDR_ID, value);
            if (value[31:8] !== 24'hE1C001 || value[7:0] < 3 || value[7:0] > 5)
                fail($sformatf("ID reads %08h, expected E1C0010T with T from 3 to 5", value));
            taps = int'(value[7:0]);
        endtask

        static task finish_run(bit print_stream_figures);
            drain_stream();
            if (taps_may_change) begin
                stop_polling();
                write_ctrl(ctrl_value & ~CTRL_ENABLE);
                wait_cycles(64);
                read_active_taps();
                learn_taps();
                taps_may_change = 1'b0;
            end
            stop_polling();
            drain_checks(1'b1);
            if (unchecked_beats.size() != 0)
                error($sformatf("%0d output beats matched no known tap set", unchecked_beats.size()));
            $display("beats: %0d accepted, %0d delivered, %0d checked, %0d timed; %0d tap commits seen", accepted_beats,
                     delivered_beats, checked_beats, latency_beats, generations - 1);
            if (print_stream_figures) begin
                if (latency_beats == 0)
                    error("no beat was timed with out_ready high");
                $display("FIGURE latency_cycles %0d", latency_max);
            end
            if (errors != 0) begin
                fail(first_error);
            end else begin
                finished = 1'b1;
                $display("BENCH PASS");
                $finish;
            end
        endtask

        // STIMULUS HELPERS
        static task stream_random(logic [3:0] chains, int max_run, int gap_pct, int gap_max, int amplitude);
            source_chains    = chains;
            source_max_run   = max_run;
            source_gap_pct   = gap_pct;
            source_gap_max   = gap_max;
            source_amplitude = amplitude;
            run_left         = 0;
            gap_left         = 0;
            source_mode      = SOURCE_RANDOM;
        endtask

        static task stream_case(logic [3:0] chains);
            source_chains = chains;
            for (int c = 0; c < 4; c++)
                case_index[c] = 0;
            case_turn   = 0;
            source_mode = SOURCE_CASE;
        endtask

        static task wait_beats(int count);
            longint target;
            int     cycles;
            target = accepted_beats + count;
            cycles = 0;
            while (accepted_beats < target) begin
                @(negedge clk_core);
                cycles++;
                if (cycles > 40 * count + 1000)
                    fail($sformatf("%0d beats not accepted after %0d cycles", count, cycles));
            end
        endtask

        static task wait_edge(longint edge_number);
            while (core_edges < edge_number)
                @(negedge clk_core);
        endtask

        // One stall of out_ready, timed by the stream driver. It must refuse
        // exactly as many input beats as it lasts.
        static task stall(int cycles);
            stall_request = cycles;
            @(negedge clk_core);
            while (stall_request != 0 || stall_left != 0)
                @(negedge clk_core);
            wait_cycles(12);
            if (refused - stall_base != cycles)
                error($sformatf("an out_ready stall of %0d cycles refused %0d input beats", cycles, refused - stall_base));
        endtask

        // Returns the edge that sampled the rise. mbist_done must be low
        // from that edge on.
        static task pulse_mbist_start(output longint start_edge);
            @(negedge clk_core);
            drive_mbist_start = 1'b1;
            set_ports();
            wait_cycles(2);
            drive_mbist_start = 1'b0;
            set_ports();
            start_edge = bist_start_edge;
            if (done_after_start !== 1'b0)
                error($sformatf("mbist_done is %b after the start edge %0d, expected low", done_after_start, start_edge));
        endtask

        // Waits for the end of the run started on start_edge. done and fail
        // stay low until then. Returns the cycles from the start edge to the
        // edge on which mbist_done rose.
        static task wait_bist(longint start_edge, int limit, output int duration, output bit failed);
            int cycles;
            cycles = 0;
            while (mbist_done !== 1'b1) begin
                if (mbist_fail !== 1'b0)
                    error($sformatf("mbist_fail is %b while BIST runs", mbist_fail));
                @(negedge clk_core);
                cycles++;
                if (cycles > limit)
                    fail($sformatf("BIST did not end within %0d cycles", limit));
            end
            // the monitor sees the rise on the next edge
            @(negedge clk_core);
            if (bist_done_edge <= start_edge)
                fail($sformatf("mbist_done high with no rise after the start edge %0d", start_edge));
            duration = int'(bist_done_edge - start_edge);
            failed   = mbist_fail;
        endtask

        // Each MBIST_STATUS bit is the result of one memory, so the whole
        // register is compared, and the pins and STATUS with it.
        static task check_bist_status(string what, bit done, bit failed, logic [MEMORIES-1:0] map);
            logic [31:0] memories;
            logic [31:0] status;
            read_register(ADDR_MBIST_STATUS, memories);
            read_register(ADDR_STATUS, status);
            if (memories[31:MEMORIES] !== '0)
                error($sformatf("%s: MBIST_STATUS reads %08h, bits 31:10 must be 0", what, memories));
            if (memories[MEMORIES-1:0] !== map || status[4:2] !== {failed, done, 1'b0} || mbist_done !== done
                || mbist_fail !== failed)
                error($sformatf("%s: mbist_done %b, mbist_fail %b, STATUS[4:2] %b, MBIST_STATUS %03h (%s); expected %b, %b, %b, %03h (%s)",
                                what, mbist_done, mbist_fail, status[4:2], memories[MEMORIES-1:0],
                                memory_list(memories[MEMORIES-1:0]), done, failed, {failed, done, 1'b0}, map,
                                memory_list(map)));
        endtask

        static function void check_bist_length(string what, int duration, int expected);
            if (duration != expected)
                error($sformatf("%s: mbist_done rose %0d cycles after the start edge, expected %0d", what, duration, expected));
        endfunction

        // LOOP RUNS
        static task run_loop(string name, logic [3:0] chains, int step, int avg_len, bit monotonic, int limit);
            load_case(name, $countones(chains));
            source_chains = chains;
            if (monotonic)
                prepare_tap_image();
            start_run();
            stream_case(chains);
            write_register(ADDR_STEP, 32'(step));
            write_register(ADDR_AVG_LEN, 32'(avg_len));
            write_register(ADDR_CHAIN_EN, {28'd0, chains});
            loop_active     = 1'b1;
            loop_monotonic  = monotonic;
            taps_may_change = 1'b1;
            poll_on         = 1'b1;
            write_ctrl(CTRL_ENABLE);
            wait_periods(loop_periods, limit);
            if (snap_cycles_max == 0)
                error("no SNAP_CYCLES value was read");
        endtask

        static task run_workload();
            watchdog_cycles = 400000;
            run_loop("mismatch", 4'hF, 1, 0, 1'b1, 380000);
            $display("FIGURE input_stall_cycles %0d", refused);
            $display("FIGURE snapshot_cycles %0d", snap_cycles_max);
            finish_run(1'b1);
        endtask

        static task run_stepmax();
            watchdog_cycles = 300000;
            run_loop("stepmax", 4'hF, 0, 0, 1'b1, 280000);
            finish_run(1'b1);
        endtask

        static task run_fullscale();
            watchdog_cycles = 700000;
            run_loop("fullscale", 4'h1, 2, 8, 1'b0, 680000);
            finish_run(1'b1);
        endtask

        // STALLS
        static task run_stalls();
            int lengths [5] = '{1, 2, 3, 7, 20};
            longint start;
            watchdog_cycles = 20000;
            start_run();
            draw_taps(16000, 1'b1);
            load_taps_frozen();
            stream_random(4'hF, 3, 0, 1, 2047);
            wait_cycles(40);
            foreach (lengths[i]) begin
                stall(lengths[i]);
                wait_cycles(30);
            end
            for (int i = 0; i < 40; i++) begin
                start = core_edges;
                stall(1);
                wait_edge(start + 16);
            end
            wait_cycles(30);
            finish_run(1'b1);
        endtask

        // BURSTS
        static task run_bursts();
            watchdog_cycles = 80000;
            start_run();
            source_offset_i = '{300, -700, 1200, -50};
            source_offset_q = '{-400, 900, 0, 1500};
            sink_mode    = 1;
            sink_low_pct = 10;

            // tag runs and idle gaps
            stream_random(4'hF, 40, 20, 12, 700);
            wait_beats(1500);

            // DC estimator settings
            set_dc(0, 1'b0);
            wait_beats(400);
            set_dc(1, 1'b0);
            wait_beats(400);
            set_dc(4, 1'b0);
            wait_beats(400);
            set_dc(15, 1'b0);
            wait_beats(400);
            set_dc(4, 1'b1);
            wait_beats(400);
            set_dc(4, 1'b0);
            wait_beats(300);

            // taps written while frozen, committed mid-stream
            draw_taps(8192, 1'b0);
            load_taps_frozen();
            wait_beats(600);
            draw_taps(32767, 1'b1);
            load_taps_frozen();
            wait_beats(600);

            // long runs of one tag
            stream_random(4'b1000, 1, 0, 1, 2047);
            wait_beats(200);
            stream_random(4'b0001, 1, 0, 1, 2047);
            wait_beats(100);

            // DC removal saturation: estimate near one rail end, then the other end
            set_dc(1, 1'b0);
            for (int i = 0; i < 60; i++)
                script_beats.push_back({2'd1, 12'h7FF, 12'h800});
            for (int i = 0; i < 20; i++)
                script_beats.push_back({2'd1, 12'h800, 12'h7FF});
            for (int i = 0; i < 20; i++)
                script_beats.push_back({2'(i % 4), (i % 2) ? 24'h800800 : 24'h7FF7FF});
            source_mode = SOURCE_SCRIPT;
            while (script_beats.size() != 0)
                @(negedge clk_core);

            // corrector saturation: extreme taps on full-scale samples
            for (int c = 0; c < 4; c++)
                for (int k = 0; k < MAX_TAPS; k++) begin
                    new_tap_i[c][k] = (c == 0) ? -32768 : (c == 1) ? 32767 : random_range(-32768, 32767);
                    new_tap_q[c][k] = (c == 0) ? -32768 : (c == 1) ? 32767 : random_range(-32768, 32767);
                end
            load_taps_frozen();
            source_offset_i = '{0, 0, 0, 0};
            source_offset_q = '{0, 0, 0, 0};
            stream_random(4'hF, 5, 5, 3, 2047);
            wait_beats(800);
            finish_run(1'b1);
        endtask

        // BIST DURING A STATISTICS PASS
        static task run_bist_mid();
            logic [31:0] value;
            longint      search_start;
            longint      capture_busy;
            longint      capture_end;
            longint      requested;
            longint      earliest;
            longint      latest;
            int          snap_cycles;
            int          duration;
            bit          failed;
            watchdog_cycles = 90000;
            start_run();
            stream_random(4'hF, 4, 0, 1, 1500);
            draw_taps(6000, 1'b0);
            load_taps_frozen();
            poll_on         = 1'b1;
            taps_may_change = 1'b1;
            write_ctrl(CTRL_ENABLE);

            // time the first snapshot, then find the end of the second capture
            // between the last read that saw it running and the first that did not
            wait_snapshots(1, 20000);
            read_register(ADDR_SNAP_CYCLES, value);
            snap_cycles  = int'(value[15:0]);
            capture_busy = -1;
            search_start = core_edges;
            forever begin
                requested = core_edges;
                read_register(ADDR_STATUS, value);
                if (value[0] === 1'b1)
                    capture_busy = requested;
                else if (capture_busy >= 0)
                    break;
                if (core_edges - search_start > 8000)
                    fail($sformatf("STATUS reads %08h, waiting for the end of the second capture", value));
            end
            capture_end = core_edges;

            // The last statistics pass ends snap_cycles after the capture; the
            // request goes in 40 cycles before that, inside the pass.
            wait_edge(capture_end + snap_cycles - 40);
            pulse_mbist_start(requested);
            $display("snapshot of %0d cycles, capture end between core edges %0d and %0d, mbist_start on %0d", snap_cycles,
                     capture_busy + 1, capture_end, requested);
            read_register(ADDR_STATUS, value);
            if (value[2] !== 1'b0 || value[1] !== 1'b1)
                error($sformatf("STATUS reads %08h during the statistics pass, expected busy and no BIST", value));
            wait_bist(requested, 60000, duration, failed);
            check_bist_status("BIST after a request during a statistics pass", 1'b1, 1'b0, '0);
            read_register(ADDR_COUNT, value);
            if (value[15:0] !== 16'd2 || value[31:16] !== 16'd0)
                error($sformatf("COUNT reads %08h after BIST, expected the interrupted snapshot complete (2) and no period", value));

            // BIST takes the memories two edges after the pass ends, which is
            // SNAP_CYCLES after the capture end found above.
            read_register(ADDR_SNAP_CYCLES, value);
            earliest = capture_busy + 1 + longint'(value[15:0]) + BIST_GRANT_PASS + BIST_RUN_CYCLES;
            latest   = capture_end + longint'(value[15:0]) + BIST_GRANT_PASS + BIST_RUN_CYCLES;
            if (bist_done_edge < earliest || bist_done_edge > latest)
                error($sformatf("mbist_done rose on edge %0d, expected %0d cycles after the statistics pass, between %0d and %0d",
                                bist_done_edge, BIST_GRANT_PASS + BIST_RUN_CYCLES, earliest, latest));
            $display("BIST during a statistics pass: %0d cycles from the start edge, done on edge %0d (%0d to %0d)", duration,
                     bist_done_edge, earliest, latest);
            read_active_taps();
            if (!seen_taps_equal_new())
                error("the taps changed across BIST");

            // the analyzer starts again
            wait_snapshots(3, 20000);
            finish_run(1'b1);
        endtask

        // MEMORY BIST
        static task run_bist();
            logic [31:0] value;
            longint      requested;
            longint      ignored;
            longint      capture_seen;
            longint      resumed_beats;
            int          clean;
            int          duration;
            bit          failed;
            watchdog_cycles = 150000;
            start_run();
            read_expect(ADDR_STATUS, 32'h0, 32'h1F, RESP_OKAY, "STATUS after reset");

            // a pass with in_valid low from reset
            pulse_mbist_start(requested);
            read_register(ADDR_STATUS, value);
            if (value[2] !== 1'b1)
                error($sformatf("STATUS reads %08h just after mbist_start, expected BIST running", value));
            wait_bist(requested, 60000, clean, failed);
            check_bist_status("BIST on fault-free memories", 1'b1, 1'b0, '0);
            check_bist_length("BIST with the analyzer idle", clean, BIST_GRANT_IDLE + BIST_RUN_CYCLES);
            $display("BIST run: %0d cycles", clean);

            // a second request during a run is ignored
            pulse_mbist_start(requested);
            wait_cycles(3000);
            pulse_mbist_start(ignored);
            wait_bist(requested, 60000, duration, failed);
            if (failed)
                error("a run with a second request failed");
            check_bist_length("BIST with a second request", duration, BIST_GRANT_IDLE + BIST_RUN_CYCLES);
            wait_cycles(3000);
            check_bist_status("BIST with a second request", 1'b1, 1'b0, '0);

            // an injected failure on cap_buf0, set before other writes
            write_register(ADDR_MBIST_CTRL, 32'h1);
            write_register(ADDR_STEP, 32'h4);
            write_register(ADDR_CHAIN_EN, 32'hF);
            pulse_mbist_start(requested);
            wait_bist(requested, 60000, duration, failed);
            check_bist_status("BIST with MBIST_CTRL.INJECT", 1'b1, 1'b1, 10'h001);
            check_bist_length("BIST with MBIST_CTRL.INJECT", duration, BIST_GRANT_IDLE + BIST_RUN_CYCLES);
            wait_cycles(300);
            check_bist_status("300 cycles after BIST with MBIST_CTRL.INJECT", 1'b1, 1'b1, 10'h001);

            // a core reset clears the result
            apply_resets(4, 0);
            wait_domains_up();
            wait_cycles(4);
            check_bist_status("after a core reset", 1'b0, 1'b0, '0);
            read_expect(ADDR_MBIST_CTRL, 32'h1, 32'hFFFF_FFFF, RESP_OKAY, "MBIST_CTRL kept over a core reset");
            write_register(ADDR_MBIST_CTRL, 32'h0);

            // a request with the stream stopped during a capture
            stream_random(4'hF, 4, 0, 1, 1500);
            poll_on         = 1'b1;
            taps_may_change = 1'b1;
            write_ctrl(CTRL_ENABLE);
            wait_status(32'h1, 32'h1, 4000, "a capture in progress", capture_seen);
            wait_cycles(300);
            drain_stream();
            wait_cycles(20);
            read_expect(ADDR_STATUS, 32'h1, 32'h1, RESP_OKAY, "capture waiting for beats");
            pulse_mbist_start(requested);
            wait_bist(requested, 60000, duration, failed);
            check_bist_status("BIST after a request during a capture", 1'b1, 1'b0, '0);
            check_bist_length("BIST after a request during a capture", duration, BIST_GRANT_CAPTURE + BIST_RUN_CYCLES);

            // the abandoned capture is discarded, so a full capture follows
            resumed_beats = accepted_beats;
            stream_random(4'hF, 4, 0, 1, 1500);
            wait_status(32'h1, 32'h1, 4000, "a new capture", capture_seen);
            wait_status(32'h1, 32'h0, 8000, "the end of the new capture", capture_seen);
            if (accepted_beats - resumed_beats < 1024)
                error($sformatf("the capture after BIST ended after %0d beats, a full capture needs 1024",
                                accepted_beats - resumed_beats));
            wait_snapshots(1, 20000);
            finish_run(1'b1);
        endtask

        // REGISTER PORT
        static task write_read_same_edge(logic [11:0] address, logic [31:0] data, output logic [31:0] read_data);
            axi_request(AXI_BOTH, address, data, 4'hF, 0);
            read_data = axi_rdata;
            if (axi_aborted || axi_wresponse !== RESP_OKAY || axi_rresponse !== RESP_OKAY)
                error($sformatf("write and read of %03h on one edge answered %s and %s", address,
                                response_name(axi_wresponse), response_name(axi_rresponse)));
        endtask

        static task check_table(string what);
            for (int i = 0; i < table_address.size(); i++)
                read_expect(table_address[i], table_value[i], 32'hFFFF_FFFF, RESP_OKAY, what);
        endtask

        static function void add_row(logic [11:0] address, logic [31:0] value);
            table_address.push_back(address);
            table_value.push_back(value);
        endfunction

        static task check_reset_values(string what);
            table_address.delete();
            table_value.delete();
            add_row(ADDR_ID, {24'hE1C001, 8'(taps)});
            add_row(ADDR_CTRL, 32'h0);
            add_row(ADDR_STEP, 32'h4);
            add_row(ADDR_AVG_LEN, 32'h2);
            add_row(ADDR_CHAIN_EN, 32'hF);
            add_row(ADDR_DC_SHIFT, 32'h8);
            add_row(ADDR_MBIST_CTRL, 32'h0);
            check_table(what);
        endtask

        static task check_core_reset_values(string what);
            table_address.delete();
            table_value.delete();
            add_row(ADDR_STATUS, 32'h0);
            add_row(ADDR_COUNT, 32'h0);
            add_row(ADDR_MBIST_STATUS, 32'h0);
            add_row(ADDR_SNAP_CYCLES, 32'h0);
            for (int c = 0; c < 4; c++)
                for (int s = 0; s < 4; s++)
                    add_row(irr_address(c, s), 32'h0);
            for (int c = 0; c < 4; c++)
                for (int k = 0; k < taps; k++)
                    add_row(tap_address(c, k), 32'h0);
            check_table(what);
        endtask

        static task check_field(logic [11:0] address, logic [31:0] data, logic [31:0] expected, logic [31:0] mask);
            write_register(address, data);
            read_expect(address, expected, mask, RESP_OKAY, $sformatf("field after writing %08h", data));
        endtask

        static task run_axi();
            logic [11:0] unmapped [$];
            logic [11:0] read_only [$];
            logic [31:0] value;
            logic [1:0]  response;
            bit          accepted;
            bit          aborted;
            longint      irr3 [4];
            longint      irr_before [4][4];
            longint      irr_after [4][4];
            longint      seen_at;
            int          commits;
            int          periods;
            int          snapshots;
            int          update_cycles;
            logic [11:0] isolation_address [6];
            int          tone_i;
            int          tone_q;
            logic [31:0] isolation_values [6];
            longint      stopped;
            watchdog_cycles = 90000;
            start_run();

            isolation_address = '{ADDR_CTRL, ADDR_STEP, ADDR_AVG_LEN, ADDR_CHAIN_EN, ADDR_DC_SHIFT, ADDR_MBIST_CTRL};

            // RESET VALUES
            check_reset_values("reset value");
            check_core_reset_values("reset value");

            // UNMAPPED ADDRESSES
            unmapped = '{12'h02C, 12'h030, 12'h03C, 12'h080, 12'h0FC, 12'h17C, 12'h180, 12'h200, 12'h800, 12'hFFC};
            for (int c = 0; c < 4; c++)
                for (int k = taps; k < 8; k++)
                    unmapped.push_back(tap_address(c, k));
            foreach (unmapped[i]) begin
                read_expect(unmapped[i], 32'h0, 32'hFFFF_FFFF, RESP_DECERR, "unmapped address");
                write_expect(unmapped[i], 32'hFFFF_FFFF, 4'hF, RESP_DECERR);
            end
            check_reset_values("after writes to unmapped addresses");
            check_core_reset_values("after writes to unmapped addresses");

            // ADDRESS BITS [1:0]
            read_expect(12'h00B, 32'h4, 32'hFFFF_FFFF, RESP_OKAY, "STEP through address bits 1:0 set");
            write_register(12'h009, 32'h6);
            read_expect(ADDR_STEP, 32'h6, 32'hF, RESP_OKAY, "STEP written through address bits 1:0 set");

            // READ-WRITE FIELDS
            check_field(ADDR_CTRL, 32'h0000_0007, 32'h0000_0007, 32'h0000_0107);
            check_field(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0000_0007, 32'h0000_0107);
            check_field(ADDR_CTRL, 32'h0000_0000, 32'h0000_0000, 32'h0000_0107);
            check_field(ADDR_STEP, 32'hFFFF_FFFF, 32'hF, 32'hF);
            check_field(ADDR_STEP, 32'h0, 32'h0, 32'hF);
            check_field(ADDR_AVG_LEN, 32'hF, 32'h8, 32'hF);
            check_field(ADDR_AVG_LEN, 32'h9, 32'h8, 32'hF);
            check_field(ADDR_AVG_LEN, 32'h8, 32'h8, 32'hF);
            check_field(ADDR_AVG_LEN, 32'h7, 32'h7, 32'hF);
            check_field(ADDR_AVG_LEN, 32'h0, 32'h0, 32'hF);
            check_field(ADDR_CHAIN_EN, 32'hA, 32'hA, 32'hF);
            check_field(ADDR_CHAIN_EN, 32'h5, 32'h5, 32'hF);
            check_field(ADDR_DC_SHIFT, 32'hF, 32'hF, 32'hF);
            check_field(ADDR_DC_SHIFT, 32'h0, 32'h0, 32'hF);
            check_field(ADDR_MBIST_CTRL, 32'h1, 32'h1, 32'h1);
            check_field(ADDR_MBIST_CTRL, 32'h0, 32'h0, 32'h1);
            write_register(ADDR_STEP, 32'h4);
            write_register(ADDR_AVG_LEN, 32'h2);
            write_register(ADDR_CHAIN_EN, 32'hF);
            write_register(ADDR_DC_SHIFT, 32'h8);

            // A write to one register leaves every other as it was
            isolation_values = '{32'h6, 32'h9, 32'h5, 32'hA, 32'h3, 32'h1};
            for (int i = 0; i < 6; i++)
                write_register(isolation_address[i], isolation_values[i]);
            for (int round = 0; round < 2; round++)
                for (int i = 0; i < 6; i++) begin
                    isolation_values[i] = (round == 0) ? (isolation_values[i] ^ 32'h1) : isolation_values[i];
                    if (i == 0)
                        isolation_values[0] = isolation_values[0] & 32'h6;
                    write_register(isolation_address[i], isolation_values[i]);
                    table_address.delete();
                    table_value.delete();
                    for (int j = 0; j < 6; j++)
                        add_row(isolation_address[j], isolation_values[j]);
                    check_table($sformatf("after a write of %08h to %03h", isolation_values[i], isolation_address[i]));
                end
            write_register(ADDR_CTRL, 32'h0);
            write_register(ADDR_STEP, 32'h4);
            write_register(ADDR_AVG_LEN, 32'h2);
            write_register(ADDR_CHAIN_EN, 32'hF);
            write_register(ADDR_DC_SHIFT, 32'h8);
            write_register(ADDR_MBIST_CTRL, 32'h0);

            // READ-ONLY REGISTERS
            read_only = '{ADDR_ID, ADDR_STATUS, ADDR_COUNT, ADDR_MBIST_STATUS, ADDR_SNAP_CYCLES, irr_address(0, 0),
                          irr_address(2, 3), irr_address(3, 3)};
            table_address.delete();
            table_value.delete();
            foreach (read_only[i]) begin
                read_register(read_only[i], value);
                add_row(read_only[i], value);
            end
            foreach (read_only[i])
                write_expect(read_only[i], 32'h5A5A_A5A5, 4'hF, RESP_SLVERR);
            check_table("read-only register after a write");

            // BYTE STROBES
            write_expect(ADDR_STEP, 32'h0000_000A, 4'b1110, RESP_OKAY);
            read_expect(ADDR_STEP, 32'h4, 32'hF, RESP_OKAY, "STEP after a write with byte 0 masked");
            write_expect(ADDR_STEP, 32'h0000_000A, 4'b0001, RESP_OKAY);
            read_expect(ADDR_STEP, 32'hA, 32'hF, RESP_OKAY, "STEP after a write of byte 0");
            write_expect(ADDR_CTRL, 32'h0000_0106, 4'b0010, RESP_OKAY);
            read_expect(ADDR_CTRL, 32'h0, 32'h107, RESP_OKAY, "CTRL after a write of byte 1 only");
            write_expect(ADDR_CTRL, 32'h0000_0002, 4'b0001, RESP_OKAY);
            read_expect(ADDR_CTRL, 32'h2, 32'h107, RESP_OKAY, "CTRL after a write of byte 0");
            write_expect(ADDR_CTRL, 32'h0000_0000, 4'b0001, RESP_OKAY);
            write_expect(ADDR_CHAIN_EN, 32'h0, 4'b0000, RESP_OKAY);
            read_expect(ADDR_CHAIN_EN, 32'hF, 32'hF, RESP_OKAY, "CHAIN_EN after a write with no strobe");

            // READ AND WRITE ON ONE EDGE
            write_read_same_edge(ADDR_STEP, 32'h3, value);
            if (value[3:0] !== 4'hA)
                error($sformatf("a read on the edge of a write to STEP returned %08h, expected the old value A", value));
            read_expect(ADDR_STEP, 32'h3, 32'hF, RESP_OKAY, "STEP after the write on one edge with a read");
            write_register(ADDR_STEP, 32'h4);

            // DELAYED RESPONSES
            axi_write_ex(ADDR_STEP, 32'h5, 4'hF, 4, response, accepted, aborted);
            if (response !== RESP_OKAY || aborted)
                error("write with bready held low answered wrongly");
            axi_read_ex(ADDR_STEP, 5, value, response, aborted);
            if (response !== RESP_OKAY || aborted || value[3:0] !== 4'h5)
                error($sformatf("read with rready held low gave %08h %s", value, response_name(response)));
            write_register(ADDR_STEP, 32'h4);

            // TAP ACCESS RULES
            write_ctrl(32'h0);
            write_expect(tap_address(1, 1), 32'h1111_2222, 4'hF, RESP_SLVERR);
            write_ctrl(CTRL_FREEZE);
            write_expect(tap_address(1, 1), 32'h3333_4444, 4'b0111, RESP_SLVERR);
            write_expect(tap_address(1, 1), 32'h3333_4444, 4'b1000, RESP_SLVERR);
            write_expect(tap_address(1, 2), 32'h7654_8765, 4'hF, RESP_OKAY);
            read_expect(tap_address(1, 2), 32'h0, 32'hFFFF_FFFF, RESP_OKAY, "active tap before CTRL.COMMIT");
            write_expect(tap_address(2, 0), 32'h8001_7FFF, 4'hF, RESP_OKAY);
            write_ctrl(32'h0);
            write_expect(ADDR_CTRL, CTRL_COMMIT, 4'hF, RESP_OKAY);
            wait_cycles(40);
            read_expect(tap_address(1, 2), 32'h0, 32'hFFFF_FFFF, RESP_OKAY, "active tap after CTRL.COMMIT while not frozen");
            read_expect(tap_address(2, 0), 32'h0, 32'hFFFF_FFFF, RESP_OKAY, "active tap after CTRL.COMMIT while not frozen");
            for (int c = 0; c < 4; c++)
                for (int k = 0; k < MAX_TAPS; k++) begin
                    new_tap_i[c][k] = 0;
                    new_tap_q[c][k] = 0;
                end
            new_tap_i[1][2] = sext16(16'h7654);
            new_tap_q[1][2] = sext16(16'h8765);
            new_tap_i[2][0] = sext16(16'h8001);
            new_tap_q[2][0] = sext16(16'h7FFF);
            write_ctrl(CTRL_FREEZE);
            taps_may_change = 1'b1;
            write_register(ADDR_CTRL, CTRL_FREEZE | CTRL_COMMIT);
            wait_cycles(40);
            read_active_taps();
            if (!seen_taps_equal_new())
                error("CTRL.COMMIT while frozen did not give exactly the whole-word tap writes");
            learn_taps();
            taps_may_change = 1'b0;

            // ANALYZER CONFIGURATION DURING SNAPSHOTS
            write_ctrl(32'h0);
            write_register(ADDR_AVG_LEN, 32'h0);
            stream_random(4'hF, 4, 0, 1, 1500);
            poll_on = 1'b1;
            commits = generations;
            write_ctrl(CTRL_ENABLE);
            wait_status(32'h1, 32'h1, 4000, "the first capture", seen_at);
            write_register(ADDR_AVG_LEN, 32'h1);
            write_register(ADDR_STEP, 32'h3);
            write_ctrl(CTRL_ENABLE | CTRL_FREEZE);
            read_expect(ADDR_STATUS, 32'hF00, 32'hF00, RESP_OKAY, "chains of the first period");
            wait_status(32'h1, 32'h0, 4000, "the end of the first capture", seen_at);
            source_chains = 4'b0111;
            wait_periods(1, 20000);
            if (snapshots_at_period[0] != 1)
                error($sformatf("the first period ended after %0d snapshots; AVG_LEN written during it must wait",
                                snapshots_at_period[0]));
            if (generations != commits)
                error("taps were committed although CTRL.FREEZE was set during the period");
            for (int c = 0; c < 4; c++) begin
                if (irr_log[0][c][0] == 0 && irr_log[0][c][1] == 0 && irr_log[0][c][2] == 0 && irr_log[0][c][3] == 0)
                    error($sformatf("IRR(%0d,*) still zero after a frozen period", c));
                irr3[c] = irr_log[0][3][c];
            end

            // chain 3 silent: the capture waits until the chain is masked
            wait_cycles(3000);
            read_register(ADDR_COUNT, value);
            if (value[15:0] !== 16'd1)
                error($sformatf("COUNT reads %08h while chain 3 is silent, expected one snapshot", value));
            read_expect(ADDR_STATUS, 32'h1, 32'h1, RESP_OKAY, "capture waiting for chain 3");
            write_register(ADDR_CHAIN_EN, 32'h7);
            read_expect(ADDR_STATUS, 32'h700, 32'hF00, RESP_OKAY, "chain 3 leaves the period at once");
            wait_snapshots(2, 10000);

            // chain 3 back mid-period: it joins at the next period
            write_register(ADDR_CHAIN_EN, 32'hF);
            source_chains = 4'hF;
            read_expect(ADDR_STATUS, 32'h700, 32'hF00, RESP_OKAY, "chain 3 must wait for the next period");
            wait_periods(2, 20000);
            if (snapshots_at_period[1] != 3)
                error($sformatf("the second period ended at snapshot %0d, expected 3", snapshots_at_period[1]));
            for (int s = 0; s < 4; s++)
                if (irr_log[1][3][s] != irr3[s])
                    error($sformatf("IRR(3,%0d) changed from %0d to %0d in a period that chain 3 left", s, irr3[s],
                                    irr_log[1][3][s]));
            read_expect(ADDR_STATUS, 32'hF00, 32'hF00, RESP_OKAY, "chain 3 back in the third period");

            // DC settings during a snapshot, with the stream paused around the write
            wait_status(32'h1, 32'h1, 4000, "a capture", seen_at);
            set_dc(5, 1'b0);
            wait_beats(300);
            set_dc(8, 1'b0);

            // clearing ENABLE abandons the period
            write_ctrl(CTRL_FREEZE);
            wait_status(32'h3, 32'h0, 200, "the analyzer stopped", seen_at);
            read_register(ADDR_COUNT, value);
            wait_cycles(4000);
            read_expect(ADDR_COUNT, value, 32'hFFFF_FFFF, RESP_OKAY, "COUNT after ENABLE was cleared");
            write_ctrl(CTRL_ENABLE | CTRL_FREEZE);
            wait_status(32'hF03, 32'hF03, 400, "a new period with all chains", seen_at);

            // clearing ENABLE during the tap update abandons it: no commit
            write_register(ADDR_AVG_LEN, 32'h0);
            taps_may_change = 1'b1;
            write_ctrl(CTRL_ENABLE);
            periods = poll_periods;
            wait_periods(periods + 2, 30000);
            update_cycles = int'(poll_period_edge - poll_snapshot_edge);
            if (update_cycles < 200)
                error($sformatf("the tap update took %0d cycles, too short to stop inside", update_cycles));
            snapshots = poll_snapshots;
            wait_snapshots(snapshots + 1, 20000);
            wait_edge(poll_snapshot_edge + update_cycles / 2);
            $display("tap update of about %0d cycles, ENABLE cleared at core edge %0d", update_cycles, core_edges);
            write_ctrl(32'h0);
            stopped = core_edges;
            wait_status(32'h3, 32'h0, 4000, "the analyzer stopped", seen_at);
            // The running update ends its pass with its writes suppressed, so
            // busy may last for the rest of that update and no longer.
            if (seen_at - stopped > update_cycles)
                error($sformatf("the analyzer stayed busy for %0d cycles after ENABLE was cleared during the update",
                                seen_at - stopped));
            read_active_taps();
            if (!seen_taps_equal_active())
                error("taps were committed after ENABLE was cleared during the update");
            wait_cycles(update_cycles);
            read_register(ADDR_COUNT, value);
            if (int'(value[31:16]) != poll_periods)
                error($sformatf("COUNT reads %08h, a period ended after ENABLE was cleared", value));

            // Chains that the abandoned update had finished keep their new
            // shadow taps, so a commit now may change them; only learn them.
            write_ctrl(CTRL_FREEZE);
            write_register(ADDR_CTRL, CTRL_FREEZE | CTRL_COMMIT);
            wait_cycles(40);
            read_active_taps();
            learn_taps();

            // Every chain switched off during a capture leaves at once, so
            // the capture waits for none, and no chain's taps or IRR change.
            // The update runs unfrozen, so a commit would show in the stream.
            read_irr(irr_before);
            taps_may_change = 1'b0;
            write_ctrl(CTRL_ENABLE);
            wait_status(32'hF01, 32'hF01, 400, "a capture with all chains", seen_at);
            write_register(ADDR_CHAIN_EN, 32'h0);
            read_expect(ADDR_STATUS, 32'h0, 32'hF01, RESP_OKAY, "every chain switched off during a capture");
            wait_cycles(6000);
            read_irr(irr_after);
            for (int c = 0; c < 4; c++)
                for (int s = 0; s < 4; s++)
                    if (irr_after[c][s] != irr_before[c][s])
                        error($sformatf("IRR(%0d,%0d) changed from %0d to %0d after every chain was switched off", c, s,
                                        irr_before[c][s], irr_after[c][s]));
            read_active_taps();
            if (!seen_taps_equal_active())
                error("the active taps changed after every chain was switched off");
            write_ctrl(CTRL_FREEZE);
            write_register(ADDR_CHAIN_EN, 32'hF);
            write_ctrl(CTRL_ENABLE | CTRL_FREEZE);
            wait_status(32'hF03, 32'hF03, 400, "a new period with all chains after ENABLE", seen_at);
            write_ctrl(CTRL_FREEZE);

            // A bypassed DC input puts all power in pair 0, which the update
            // leaves out, so Ptot is 0: taps stay and every IRR reads 0. The
            // input runs first until each chain's history holds only DC.
            drain_stream();
            set_dc(8, 1'b1);
            for (int c = 0; c < 4; c++) begin
                source_offset_i[c] = 300 + 200 * c;
                source_offset_q[c] = -500 + 150 * c;
            end
            stream_random(4'hF, 1, 0, 1, 0);
            wait_beats(100);
            commits = generations;
            periods = poll_periods;
            taps_may_change = 1'b1;
            write_ctrl(CTRL_ENABLE | CTRL_DC_BYPASS);
            wait_periods(periods + 1, 20000);
            if (generations != commits)
                error("taps changed after a period with power only in pair 0");
            for (int c = 0; c < 4; c++)
                for (int s = 0; s < 4; s++)
                    if (irr_log[periods][c][s] != 0)
                        error($sformatf("IRR(%0d,%0d) is %0d after a period with no power in its subband", c, s,
                                        irr_log[periods][c][s]));

            // Chains 0 and 1 get one mismatched tone near the update's level
            // threshold from equal taps, chain 0 with a large DC offset on top.
            // DC lies in pair 0 alone, so both chains must reach the same taps
            // after one period at the largest step, within 4 LSB.
            write_ctrl(CTRL_FREEZE | CTRL_DC_BYPASS);
            drain_stream();
            for (int c = 0; c < 4; c++)
                for (int k = 0; k < MAX_TAPS; k++) begin
                    new_tap_i[c][k] = (k < taps) ? 600 * (k + 1) - 1500 : 0;
                    new_tap_q[c][k] = (k < taps) ? 400 - 350 * k : 0;
                end
            load_taps_frozen();
            for (int n = 0; n < 256; n++) begin
                tone_i = $rtoi(300.0 * $cos(2.0 * PI * 5.0 * real'(n) / 256.0) + 1000.5) - 1000;
                tone_q = $rtoi(270.0 * $sin(2.0 * PI * 5.0 * real'(n) / 256.0 + 0.09) + 1000.5) - 1000;
                case_samples[n]       = {12'(tone_i + 1300), 12'(tone_q - 1300)};
                case_samples[256 + n] = {12'(tone_i), 12'(tone_q)};
            end
            write_register(ADDR_CHAIN_EN, 32'h3);
            write_register(ADDR_STEP, 32'h0);
            stream_case(4'h3);
            wait_beats(100);
            commits = generations;
            periods = poll_periods;
            taps_may_change = 1'b1;
            write_ctrl(CTRL_ENABLE | CTRL_DC_BYPASS);
            wait_periods(periods + 1, 20000);
            if (generations == commits)
                error("the taps did not move on a mismatched tone");
            // DC shifts the rounding of the FFT words that it shares a butterfly
            // with, so the taps may differ by a few LSB.
            for (int k = 0; k < taps; k++)
                if (tap_log_i[periods][0][k] - tap_log_i[periods][1][k] > 4 || tap_log_i[periods][1][k] - tap_log_i[periods][0][k] > 4
                    || tap_log_q[periods][0][k] - tap_log_q[periods][1][k] > 4 || tap_log_q[periods][1][k] - tap_log_q[periods][0][k] > 4)
                    error($sformatf("TAP(0,%0d) is %0d,%0d with DC added, TAP(1,%0d) %0d,%0d without", k,
                                    tap_log_i[periods][0][k], tap_log_q[periods][0][k], k, tap_log_i[periods][1][k],
                                    tap_log_q[periods][1][k]));
            write_ctrl(CTRL_DC_BYPASS);
            finish_run(1'b1);
        endtask

        // RESETS
        // Reads one register over and over. A read that a configuration reset cuts off is allowed.
        static task background_reads(logic [11:0] address, logic [31:0] expected, bit check_value);
            logic [31:0] value;
            logic [1:0]  response;
            bit          aborted;
            background_busy = 1'b1;
            while (background_on) begin
                axi_read_ex(address, 0, value, response, aborted);
                if (!aborted && (response !== RESP_OKAY || (check_value && value !== expected)))
                    error($sformatf("background read of %03h gave %08h %s", address, value, response_name(response)));
            end
            background_busy = 1'b0;
        endtask

        static task stop_background();
            background_on = 1'b0;
            while (background_busy)
                @(negedge clk_core);
        endtask

        static task check_taps_zero(string what);
            read_active_taps();
            for (int c = 0; c < 4; c++)
                for (int k = 0; k < taps; k++)
                    if (seen_tap_i[c][k] != 0 || seen_tap_q[c][k] != 0)
                        error($sformatf("%s: TAP(%0d,%0d) is %0d,%0d", what, c, k, seen_tap_i[c][k], seen_tap_q[c][k]));
        endtask

        // A tap write crossing from the configuration to the core domain, with
        // one domain reset from the given core cycle after the request. The
        // command must act once or not at all. A write answered more than 16
        // core cycles before the reset has crossed, so it must have acted.
        static task crossing_case(bit core_domain, int offset);
            logic [31:0] tap_a;
            logic [31:0] tap_b;
            logic [31:0] tap_z;
            logic [31:0] value;
            logic [1:0]  response;
            bit          accepted;
            bit          aborted;
            bit          settled;
            longint      answered_edge;
            longint      reset_edge;
            int          resets_before;
            tap_a = 32'h1234_F00D;
            tap_b = 32'h6A5C_9E01;
            tap_z = 32'h0F0F_8001;

            write_ctrl(CTRL_FREEZE);
            write_register(tap_address(0, 0), tap_z);
            write_register(tap_address(1, 2), tap_a);
            write_register(ADDR_CTRL, CTRL_FREEZE | CTRL_COMMIT);
            wait_cycles(24);
            read_expect(tap_address(1, 2), tap_a, 32'hFFFF_FFFF, RESP_OKAY, "crossing set-up");
            read_active_taps();
            learn_taps();

            resets_before = core_domain ? core_resets : cfg_resets;
            answered_edge = -1;
            fork
                begin
                    axi_write_ex(tap_address(1, 2), tap_b, 4'hF, 0, response, accepted, aborted);
                    if (accepted && !aborted)
                        answered_edge = axi_answer_edge;
                end
                begin
                    @(posedge clk_cfg);
                    @(negedge clk_core);
                    repeat (offset) @(negedge clk_core);
                    hold_resets(core_domain ? 4 : 0, core_domain ? 0 : 4);
                end
            join
            wait_domains_up();
            wait_cycles(4);
            if ((core_domain ? core_resets : cfg_resets) != resets_before + 1)
                fail("bench: the crossing reset did not take effect");
            reset_edge = core_domain ? core_reset_edge : cfg_reset_edge;
            settled    = answered_edge >= 0 && response === RESP_OKAY && reset_edge > answered_edge + 16;

            // no commit may have happened
            if (!core_domain)
                write_ctrl(CTRL_FREEZE);
            read_expect(tap_address(1, 2), core_domain ? 32'h0 : tap_a, 32'hFFFF_FFFF, RESP_OKAY,
                        $sformatf("active tap after a reset %0d cycles into a tap write", offset));
            read_expect(tap_address(0, 0), core_domain ? 32'h0 : tap_z, 32'hFFFF_FFFF, RESP_OKAY,
                        $sformatf("untouched tap after a reset %0d cycles into a tap write", offset));

            // the shadow tap holds the command's outcome
            write_register(ADDR_CTRL, CTRL_FREEZE | CTRL_COMMIT);
            wait_cycles(24);
            read_register(tap_address(1, 2), value);
            if (core_domain) begin
                if (value !== 32'h0 && value !== tap_b)
                    error($sformatf("core reset %0d cycles into a tap write: tap reads %08h", offset, value));
                if (value === tap_b && (settled || response !== RESP_OKAY))
                    error($sformatf("core reset %0d cycles into a tap write: the write (%s) acted again after the reset",
                                    offset, response_name(response)));
            end else begin
                if (value !== tap_a && value !== tap_b)
                    error($sformatf("configuration reset %0d cycles into a tap write: tap reads %08h", offset, value));
                if (!accepted && value !== tap_a)
                    error($sformatf("configuration reset %0d cycles into a tap write: a write never accepted acted", offset));
                if (settled && value !== tap_b)
                    error($sformatf("configuration reset %0d cycles into a tap write: an answered write was lost", offset));
            end
            read_expect(tap_address(0, 0), core_domain ? 32'h0 : tap_z, 32'hFFFF_FFFF, RESP_OKAY,
                        $sformatf("untouched tap after a reset %0d cycles into a tap write", offset));
            for (int k = 0; k < taps; k++)
                if (k != 2)
                    read_expect(tap_address(1, k), 32'h0, 32'hFFFF_FFFF, RESP_OKAY,
                                $sformatf("untouched tap after a reset %0d cycles into a tap write", offset));
            read_active_taps();
            learn_taps();
        endtask

        // A core reset clears every pass in progress, so the snapshots after one
        // that lands inside an FFT pass take as long as an undisturbed one. The
        // stream runs at full rate in turn over the four chains, so that the next
        // capture ends as soon as it can after the release.
        static task core_reset_in_fft();
            logic [31:0] value;
            longint      seen_at;
            longint      capture_end;
            longint      released;
            int          clean;
            int          value_i;
            int          value_q;
            for (int i = 0; i < 1024; i++) begin
                value_i         = random_range(-1500, 1500);
                value_q         = random_range(-1500, 1500);
                case_samples[i] = {value_i[11:0], value_q[11:0]};
            end
            sink_mode  = 0;
            sink_level = 1'b1;
            stream_case(4'hF);
            write_register(ADDR_CHAIN_EN, 32'hF);
            poll_on = 1'b1;
            write_ctrl(CTRL_ENABLE | CTRL_FREEZE);

            // undisturbed snapshot
            wait_snapshots(1, 1100 + 9600);
            read_register(ADDR_SNAP_CYCLES, value);
            clean = int'(value[15:0]);
            $display("undisturbed snapshot of %0d cycles", clean);
            wait_status(32'h1, 32'h1, 4000, "a capture in progress", seen_at);
            wait_status(32'h1, 32'h0, 4000, "the end of the capture", capture_end);

            // The reset lands 300 cycles after the capture, in the read phase of
            // the first chain's FFT.
            wait_edge(capture_end + 290);
            read_register(ADDR_STATUS, value);
            if (value[1:0] !== 2'b10)
                error($sformatf("STATUS reads %08h before the reset, expected an FFT pass", value));
            apply_resets(4, 0);
            released = core_edges;
            $display("capture end seen at core edge %0d, core reset released at %0d", capture_end, released);
            wait_domains_up();

            // ENABLE stays set over a core reset, so the analyzer starts a new
            // period at the release.
            for (int snapshot = 1; snapshot <= 2; snapshot++) begin
                wait_snapshots(snapshot, snapshot * (1100 + 9600) - int'(core_edges - released));
                read_register(ADDR_SNAP_CYCLES, value);
                if (int'(value[15:0]) != clean)
                    error($sformatf("snapshot %0d after a core reset in an FFT pass took %0d cycles, an undisturbed one %0d",
                                    snapshot, value[15:0], clean));
                read_expect(ADDR_COUNT, 32'(snapshot), 32'hFFFF_FFFF, RESP_OKAY,
                            $sformatf("COUNT after snapshot %0d after a core reset in an FFT pass", snapshot));
            end
            stop_polling();
            write_ctrl(CTRL_FREEZE);
            wait_status(32'h3, 32'h0, 4000, "the analyzer idle", seen_at);
            write_register(ADDR_CHAIN_EN, 32'h5);
            check_taps_zero("after a core reset in an FFT pass");
        endtask

        static task run_resets();
            longint      seen_at;
            watchdog_cycles = 120000;
            start_run();
            stream_random(4'hF, 4, 0, 1, 1500);
            sink_mode    = 1;
            sink_low_pct = 15;
            draw_taps(12000, 1'b0);
            load_taps_frozen();
            write_register(ADDR_STEP, 32'h7);
            write_register(ADDR_AVG_LEN, 32'h3);
            write_register(ADDR_CHAIN_EN, 32'h5);
            wait_cycles(100);

            // CORE RESET ALONE, MID-TRAFFIC
            background_on = 1'b1;
            fork
                background_reads(ADDR_STEP, 32'h7, 1'b1);
            join_none
            apply_resets(4, 0);
            stop_background();
            while (!core_up)
                @(negedge clk_core);
            axi_unaligned = 1'b1;
            read_expect(tap_address(0, 0), 32'h0, 32'hFFFF_FFFF, RESP_OKAY, "first access after a core reset");
            wait_beats(50);
            check_taps_zero("after a core reset");
            write_register(ADDR_CTRL, CTRL_FREEZE | CTRL_COMMIT);
            wait_cycles(24);
            check_taps_zero("shadow taps after a core reset");
            read_expect(ADDR_STEP, 32'h7, 32'hFFFF_FFFF, RESP_OKAY, "STEP kept over a core reset");
            read_expect(ADDR_AVG_LEN, 32'h3, 32'hFFFF_FFFF, RESP_OKAY, "AVG_LEN kept over a core reset");
            read_expect(ADDR_CHAIN_EN, 32'h5, 32'hFFFF_FFFF, RESP_OKAY, "CHAIN_EN kept over a core reset");
            read_expect(ADDR_CTRL, CTRL_FREEZE, 32'hFFFF_FFFF, RESP_OKAY, "CTRL kept over a core reset");
            check_core_reset_values("after a core reset");
            wait_beats(200);

            // CONFIGURATION RESET ALONE, MID-TRAFFIC
            draw_taps(12000, 1'b0);
            load_taps_frozen();
            background_on = 1'b1;
            fork
                background_reads(ADDR_STEP, 32'h7, 1'b0);
            join_none
            apply_resets(0, 4);
            stop_background();
            while (!cfg_up)
                @(negedge clk_core);
            ctrl_value    = 32'h0;
            axi_unaligned = 1'b1;
            read_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, RESP_OKAY, "first access after a configuration reset");
            check_reset_values("after a configuration reset");
            read_active_taps();
            if (!seen_taps_equal_new())
                error("a configuration reset changed the active taps");
            wait_beats(200);

            // CONFIGURATION RESET WITH THE ANALYZER RUNNING
            write_ctrl(CTRL_ENABLE | CTRL_FREEZE);
            wait_status(32'h3, 32'h3, 400, "a capture", seen_at);
            apply_resets(0, 4);
            wait_domains_up();
            ctrl_value = 32'h0;
            wait_status(32'h3, 32'h0, 200, "the analyzer abandoning its period", seen_at);
            read_active_taps();
            if (!seen_taps_equal_new())
                error("a configuration reset with the analyzer running changed the active taps");
            wait_beats(100);

            // BOTH RESETS TOGETHER AT THE MINIMUM LENGTH
            apply_resets(4, 4);
            while (!(core_up && cfg_up))
                @(negedge clk_core);
            axi_unaligned = 1'b1;
            read_expect(tap_address(3, 0), 32'h0, 32'hFFFF_FFFF, RESP_OKAY, "first access after both resets");
            check_reset_values("after both resets");
            check_core_reset_values("after both resets");
            wait_beats(200);

            // CORE-OWNED REGISTERS WHILE THE CORE IS IN RESET
            write_ctrl(CTRL_FREEZE);
            fork
                apply_resets(150, 0);
                begin
                    while (core_up)
                        @(negedge clk_core);
                    read_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, RESP_SLVERR, "STATUS during a core reset");
                    read_expect(ADDR_COUNT, 32'h0, 32'hFFFF_FFFF, RESP_SLVERR, "COUNT during a core reset");
                    read_expect(ADDR_MBIST_STATUS, 32'h0, 32'hFFFF_FFFF, RESP_SLVERR, "MBIST_STATUS during a core reset");
                    read_expect(ADDR_SNAP_CYCLES, 32'h0, 32'hFFFF_FFFF, RESP_SLVERR, "SNAP_CYCLES during a core reset");
                    read_expect(irr_address(1, 2), 32'h0, 32'hFFFF_FFFF, RESP_SLVERR, "IRR during a core reset");
                    read_expect(tap_address(0, 1), 32'h0, 32'hFFFF_FFFF, RESP_SLVERR, "TAP during a core reset");
                    write_expect(tap_address(0, 1), 32'h1357_2468, 4'hF, RESP_SLVERR);
                    write_expect(ADDR_STATUS, 32'h1, 4'hF, RESP_SLVERR);
                    read_expect(ADDR_CTRL, CTRL_FREEZE, 32'hFFFF_FFFF, RESP_OKAY, "CTRL during a core reset");
                    write_register(ADDR_STEP, 32'h9);
                    read_expect(ADDR_STEP, 32'h9, 32'hFFFF_FFFF, RESP_OKAY, "STEP during a core reset");
                    if (!(rst_core_n === 1'b0))
                        error("bench: the accesses outlasted the core reset");
                end
            join
            wait_domains_up();
            write_register(ADDR_CTRL, CTRL_FREEZE | CTRL_COMMIT);
            wait_cycles(24);
            check_taps_zero("after a tap write during a core reset");
            wait_beats(100);

            // CORE RESET DURING AN FFT PASS
            core_reset_in_fft();

            // RESETS DURING A TAP-WRITE COMMAND CROSSING
            drain_stream();
            for (int offset = 0; offset < 32; offset++)
                crossing_case(1'b1, offset);
            for (int offset = 0; offset < 32; offset++)
                crossing_case(1'b0, offset);
            stream_random(4'hF, 4, 0, 1, 1500);
            wait_beats(200);
            finish_run(1'b1);
        endtask

        // TEST MODES
        static task run_test();
            watchdog_cycles = 40000;
            start_run();
            stream_random(4'hF, 4, 0, 1, 2047);
            wait_beats(300);
            drain_stream();
            scan_clocks_on = 1'b1;

            // shift, capture and shift again with the scan clocks running
            @(negedge clk_core);
            core_checking   = 1'b0;
            cfg_checking    = 1'b0;
            drive_test_mode = 1'b1;
            drive_scan_en   = 1'b1;
            set_ports();
            repeat (60) @(negedge scan_clk[0]);
            @(negedge scan_clk[3]);
            drive_scan_en = 1'b0;
            set_ports();
            repeat (2) @(negedge scan_clk[3]);
            set_resets(1'b0, 1'b0);
            @(negedge scan_clk[3]);
            set_resets(1'b1, 1'b1);
            @(negedge scan_clk[3]);
            drive_scan_en = 1'b1;
            set_ports();
            repeat (30) @(negedge scan_clk[0]);
            @(negedge scan_clk[3]);
            drive_scan_en = 1'b0;
            set_ports();

            // back to functional mode through a reset
            @(negedge clk_core);
            drive_test_mode = 1'b0;
            set_ports();
            core_meta = 1'b1;
            core_sync = 1'b1;
            cfg_meta  = 1'b1;
            cfg_sync  = 1'b1;
            apply_resets(4, 4);
            wait_domains_up();
            wait_cycles(4);
            check_reset_values("after test mode and a reset");
            check_core_reset_values("after test mode and a reset");
            draw_taps(9000, 1'b0);
            load_taps_frozen();
            stream_random(4'hF, 4, 10, 4, 1500);
            sink_mode    = 1;
            sink_low_pct = 10;
            wait_beats(800);
            finish_run(1'b1);
        endtask

    endclass

    // clk_cfg toggles in the same step as each clk_core rise, so both domains
    // sample the same values on their common edges.
    initial begin : clock_generator
        int low_ps;
        int high_ps;
        if ($value$plusargs("period_ns=%f", period_ns))
            period_ps = $rtoi(period_ns * 1000.0 + 0.5);
        low_ps  = period_ps / 2;
        high_ps = period_ps - low_ps;
        forever begin
            #(real'(low_ps) / 1000.0);
            core_rise_time = $realtime;
            if (!clk_cfg)
                cfg_rise_time = $realtime;
            clk_core = 1'b1;
            clk_cfg  = ~clk_cfg;
            #(real'(high_ps) / 1000.0);
            clk_core = 1'b0;
        end
    end

    always @(posedge clk_core) begin
        bench::core_edge();
        if (clk_cfg)
            bench::cfg_edge();
    end

    // Register outputs may change only on their clock's rising edge.
    always @(in_ready, out_valid, out_data, out_chain)
        if (core_checking && !test_mode && !finished && $realtime != core_rise_time)
            bench::error("a stream output changed between clk_core edges");

    always @(s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid)
        if (cfg_checking && !test_mode && !finished && $realtime != cfg_rise_time)
            bench::error("an AXI handshake output changed between clk_cfg edges");

    always @(negedge clk_core) begin
        if (beat_taken && presented) begin
            bench::beat_done(next_chain);
            presented = 1'b0;
        end
        beat_taken = 1'b0;
        if (!presented && !source_paused)
            presented = bench::make_beat(next_data, next_chain);
        in_valid = presented && !source_paused;
        in_data  = next_data;
        in_chain = next_chain;
        if (stall_request > 0 && stall_left == 0) begin
            stall_left    = stall_request;
            stall_request = 0;
            stall_base    = refused;
        end
        if (stall_left > 0) begin
            out_ready = 1'b0;
            stall_left--;
        end else if (sink_mode == 1) begin
            out_ready = (bench::random_range(0, 99) >= sink_low_pct);
        end else begin
            out_ready = sink_level;
        end
    end

    // Raises the request at a falling clk_core edge inside a cfg cycle; the
    // interface gives the handshake on the second clk_cfg edge after that.
    task automatic axi_transfer();
        int     edges;
        bit     steady;
        bit     write;
        bit     read;
        bit     got_write;
        bit     got_read;
        longint write_edge;
        longint read_edge;
        write = (axi_kind == AXI_WRITE || axi_kind == AXI_BOTH);
        read  = (axi_kind == AXI_READ || axi_kind == AXI_BOTH);
        if (axi_unaligned) begin
            axi_unaligned = 1'b0;
            @(negedge clk_core);
        end else begin
            @(posedge clk_cfg);
            @(negedge clk_core);
        end
        steady        = cfg_up && rst_cfg_n;
        s_axi_awaddr  = axi_address;
        s_axi_araddr  = axi_address;
        s_axi_awprot  = 3'(bench::random32());
        s_axi_arprot  = 3'(bench::random32());
        s_axi_wdata   = axi_wdata;
        s_axi_wstrb   = axi_strobe;
        s_axi_awvalid = write;
        s_axi_wvalid  = write;
        s_axi_arvalid = read;
        s_axi_bready  = (axi_delay == 0);
        s_axi_rready  = (axi_delay == 0);
        axi_rdata     = '0;
        axi_wresponse = RESP_OKAY;
        axi_rresponse = RESP_OKAY;
        got_write     = !write;
        got_read      = !read;
        axi_accepted  = 1'b0;
        axi_aborted   = 1'b0;
        write_edge    = write ? -1 : 0;
        read_edge     = read ? -1 : 0;
        edges         = 0;

        // request
        while (write_edge < 0 || read_edge < 0) begin
            @(posedge clk_cfg);
            edges++;
            if (write && write_edge < 0 && s_axi_awready === 1'b1 && s_axi_wready === 1'b1)
                write_edge = cfg_edges + 1;
            if (read && read_edge < 0 && s_axi_arready === 1'b1)
                read_edge = cfg_edges + 1;
            if (rst_cfg_n !== 1'b1 && (write_edge < 0 || read_edge < 0)) begin
                axi_aborted = 1'b1;
                break;
            end
            if (edges > 16) begin
                bench::error($sformatf("request to %03h not accepted after 16 cycles", axi_address));
                axi_aborted = 1'b1;
                break;
            end
            if (write_edge >= 0 && read_edge >= 0)
                break;
            if (write_edge >= 0 || read_edge >= 0) begin
                @(negedge clk_core);
                if (write_edge >= 0) begin
                    s_axi_awvalid = 1'b0;
                    s_axi_wvalid  = 1'b0;
                end
                if (read_edge >= 0)
                    s_axi_arvalid = 1'b0;
            end
        end
        steady = steady && rst_cfg_n;
        @(negedge clk_core);
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        s_axi_arvalid = 1'b0;
        axi_accepted  = !axi_aborted;

        // Address and data are free once accepted; new values here show a
        // response that is not held.
        s_axi_awaddr = 12'(bench::random32());
        s_axi_araddr = 12'(bench::random32());
        s_axi_wdata  = bench::random32();
        s_axi_wstrb  = 4'(bench::random32());
        if (axi_accepted && steady && edges != 2)
            bench::error($sformatf("request to %03h accepted on clk_cfg edge %0d after it was raised, expected 2", axi_address,
                            edges));
        if (axi_kind == AXI_BOTH && axi_accepted && write_edge != read_edge)
            bench::error($sformatf("a write and a read of %03h were accepted on different edges", axi_address));

        // response
        edges = 0;
        while (axi_accepted && !axi_aborted && !(got_write && got_read)) begin
            @(posedge clk_cfg);
            edges++;
            if (!got_write && s_axi_bvalid === 1'b1 && s_axi_bready) begin
                axi_wresponse = s_axi_bresp;
                got_write     = 1'b1;
            end
            if (!got_read && s_axi_rvalid === 1'b1 && s_axi_rready) begin
                axi_rresponse = s_axi_rresp;
                axi_rdata     = s_axi_rdata;
                got_read      = 1'b1;
            end
            if (rst_cfg_n !== 1'b1) begin
                axi_aborted = 1'b1;
                break;
            end
            if (edges > 16 + axi_delay) begin
                bench::error($sformatf("no response from %03h", axi_address));
                axi_aborted = 1'b1;
                break;
            end
            if (edges >= axi_delay) begin
                @(negedge clk_core);
                s_axi_bready = 1'b1;
                s_axi_rready = 1'b1;
            end
        end
        axi_answer_edge = core_edges;
        @(negedge clk_core);
        s_axi_bready = 1'b1;
        s_axi_rready = 1'b1;
        if (axi_aborted)
            axi_rdata = '0;
    endtask

    // Class code must not write the DUT's inputs, because Verilator then
    // skips the combinational logic that they feed. Port changes are posted
    // to this process, which applies them in the same time step, and AXI
    // transfers run in the master process below for the same reason.
    initial begin : port_driver
        forever begin
            wait (port_request);
            rst_core_n   = drive_rst_core_n;
            rst_cfg_n    = drive_rst_cfg_n;
            mbist_start  = drive_mbist_start;
            test_mode    = drive_test_mode;
            scan_en      = drive_scan_en;
            port_request = 1'b0;
        end
    end

    initial begin : scan_clocks
        wait (scan_clocks_on);
        for (int g = 0; g < 4; g++)
            fork
                automatic int group = g;
                begin
                    #(6.25 * group);
                    forever begin
                        scan_clk[group] = 1'b1;
                        #12.5;
                        scan_clk[group] = 1'b0;
                        #12.5;
                    end
                end
            join_none
    end

    always @(negedge scan_clk[0])
        if (test_mode && scan_en)
            scan_in = 8'(bench::random32());

    initial begin : axi_master
        forever begin
            wait (axi_kind != AXI_NONE);
            axi_transfer();
            axi_kind = AXI_NONE;
        end
    end

    initial begin : main
        int seed;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("cases=%s", cases_dir));
        void'($value$plusargs("max_errors=%d", max_errors));
        void'($value$plusargs("watchdog=%d", watchdog_limit));
        if ($value$plusargs("seed=%d", seed))
            rng_state = rng_state ^ longint'(seed) * 64'h0000_0100_0000_01B3;
        for (int c = 0; c < 4; c++)
            for (int k = 0; k < MAX_TAPS; k++) begin
                hist_i[c][k] = 0;
                hist_q[c][k] = 0;
            end
        fork
            bench::poller();
        join_none
        case (test_name)
            "workload":  bench::run_workload();
            "stalls":    bench::run_stalls();
            "bursts":    bench::run_bursts();
            "stepmax":   bench::run_stepmax();
            "fullscale": bench::run_fullscale();
            "bist_mid":  bench::run_bist_mid();
            "bist":      bench::run_bist();
            "axi":       bench::run_axi();
            "resets":    bench::run_resets();
            "test":      bench::run_test();
            default:     bench::fail($sformatf("unknown run '%s'", test_name));
        endcase
    end

endmodule
