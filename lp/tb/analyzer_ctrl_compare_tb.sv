// Release 1.1's analyzer control and the power-recovery copy side by side on one random stimulus.
`timescale 1ns/1ps

module analyzer_ctrl_compare_tb #(
    parameter int CONJ_TAPS = 3
);

    localparam real PERIOD       = 8.333;
    localparam int  RESET_CYCLES = 4;       // minimum length of the core domain reset
    localparam int  FIRST_RESET  = 8;
    localparam int  FFT_CYCLES   = 1104;    // 8 stages of 128 butterflies and 10 drain cycles
    localparam int  STATS_CYCLES = 131;     // 128 pairs and the drain
    localparam int  BIST_CYCLES  = 10245;   // hand-over to the end of a BIST run
    localparam int  DATA_OUTPUTS = 6;

    int cycles = 800000;
    int seed   = 1;

    // INPUTS
    logic       clk        = 1'b0;
    logic       rst_n      = 1'b0;
    logic       scan_en    = 1'b0;
    logic       enable     = 1'b1;
    logic [3:0] chain_en   = 4'hF;
    logic [3:0] avg_len    = 4'd1;
    logic       freeze     = 1'b0;
    logic       cap_done   = 1'b0;
    logic       fft_done   = 1'b0;
    logic       stats_done = 1'b0;
    logic       upd_done   = 1'b0;
    logic       sw_commit  = 1'b0;
    logic       bist_req   = 1'b0;

    // OUTPUTS OF BOTH COPIES
    typedef struct packed {
        logic        cap_start;
        logic        cap_abort;
        logic [3:0]  cap_chains;
        logic        fft_start;
        logic [1:0]  fft_chain;
        logic        stats_start;
        logic [1:0]  stats_chain;
        logic        stats_first;
        logic        upd_start;
        logic [3:0]  upd_chains;
        logic        upd_freeze;
        logic        commit;
        logic        bist_grant;
        logic        capture_active;
        logic        busy;
        logic [3:0]  period_chains;
        logic [15:0] snapshots;
        logic [15:0] periods;
        logic [15:0] snap_cycles;
    } outputs_t;

    outputs_t reference;
    outputs_t level;

    // The make renames release 1.1's module to analyzer_ctrl_reference in a
    // copy under the build folder, because both copies are named
    // analyzer_ctrl.
    analyzer_ctrl_reference u_reference (
        .clk            (clk),
        .rst_n          (rst_n),
        .enable         (enable),
        .chain_en       (chain_en),
        .avg_len        (avg_len),
        .freeze         (freeze),
        .cap_start      (reference.cap_start),
        .cap_abort      (reference.cap_abort),
        .cap_chains     (reference.cap_chains),
        .cap_done       (cap_done),
        .fft_start      (reference.fft_start),
        .fft_chain      (reference.fft_chain),
        .fft_done       (fft_done),
        .stats_start    (reference.stats_start),
        .stats_chain    (reference.stats_chain),
        .stats_first    (reference.stats_first),
        .stats_done     (stats_done),
        .upd_start      (reference.upd_start),
        .upd_chains     (reference.upd_chains),
        .upd_freeze     (reference.upd_freeze),
        .upd_done       (upd_done),
        .commit         (reference.commit),
        .sw_commit      (sw_commit),
        .bist_req       (bist_req),
        .bist_grant     (reference.bist_grant),
        .capture_active (reference.capture_active),
        .busy           (reference.busy),
        .period_chains  (reference.period_chains),
        .snapshots      (reference.snapshots),
        .periods        (reference.periods),
        .snap_cycles    (reference.snap_cycles)
    );

    analyzer_ctrl u_level (
        .clk            (clk),
        .rst_n          (rst_n),
`ifdef LP_COMPARE_SCAN_EN
        .scan_en        (scan_en),
`endif
        .enable         (enable),
        .chain_en       (chain_en),
        .avg_len        (avg_len),
        .freeze         (freeze),
        .cap_start      (level.cap_start),
        .cap_abort      (level.cap_abort),
        .cap_chains     (level.cap_chains),
        .cap_done       (cap_done),
        .fft_start      (level.fft_start),
        .fft_chain      (level.fft_chain),
        .fft_done       (fft_done),
        .stats_start    (level.stats_start),
        .stats_chain    (level.stats_chain),
        .stats_first    (level.stats_first),
        .stats_done     (stats_done),
        .upd_start      (level.upd_start),
        .upd_chains     (level.upd_chains),
        .upd_freeze     (level.upd_freeze),
        .upd_done       (upd_done),
        .commit         (level.commit),
        .sw_commit      (sw_commit),
        .bist_req       (bist_req),
        .bist_grant     (level.bist_grant),
        .capture_active (level.capture_active),
        .busy           (level.busy),
        .period_chains  (level.period_chains),
        .snapshots      (level.snapshots),
        .periods        (level.periods),
        .snap_cycles    (level.snap_cycles)
    );

    // COUNTS
    // Every output is compared on every cycle. The fields that a unit takes
    // with its start are also counted on the cycles of that start.
    longint cycle            = 0;
    longint every_cycle      = 0;
    longint qualified        [DATA_OUTPUTS];
    string  data_names       [DATA_OUTPUTS] = '{"cap_chains at cap_start", "fft_chain at fft_start", "stats_chain at stats_start",
                                                "stats_first at stats_start", "upd_chains at upd_start", "upd_freeze at upd_done"};
    string  state_names      [8] = '{"IDLE", "LAUNCH", "CAPTURE", "FFT", "STATS", "UPDATE", "DRAIN", "GRANT"};
    longint state_cycles     [8];
    int     commits          = 0;
    int     frozen_periods   = 0;
    int     freezes_in_update = 0;
    int     later_snapshots  = 0;   // stats passes with first low
    int     skipped_chains   = 0;   // an FFT of a chain that left the mask
    int     empty_aborts     = 0;   // every chain of the capture left the mask
    int     halts            = 0;   // a discarded pass
    int     bist_in_capture  = 0;
    int     bist_at_boundary = 0;
    int     sw_commits       = 0;
    int     resets           = 0;
    int     busy_resets      = 0;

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

    // CLOCK
    initial begin
        forever begin
            #(PERIOD / 2) clk = ~clk;
        end
    end

    // CAPTURE
    // The capture's own control: 256 beats of every chain in the mask, a
    // chain that leaves the mask no longer holds up the end, and done one
    // cycle after the last beat unless an abort or start comes first.
    int       beat_mode       = 0;
    int       capture_left    = 0;      // cycles left in this beat pattern
    int       next_chain      = 0;
    int       counts          [4];
    bit       armed           = 1'b0;
    bit       start_seen      = 1'b0;
    bit       abort_seen      = 1'b0;
    bit       previous_valid  = 1'b0;
    int       previous_chain  = 0;
    bit [3:0] previous_chains = '0;

    task automatic drive_capture();
        bit       all_finished;
        bit       valid;
        int       chain;
        bit [3:0] finished;

        if (!rst_n) begin
            armed    = 1'b0;
            cap_done = 1'b0;
            counts   = '{0, 0, 0, 0};
            return;
        end

        if (capture_left == 0) begin
            capture_left = random_range(100, 3000);
            beat_mode    = random_range(0, 2);
        end
        capture_left--;
        case (beat_mode)
            0: begin
                valid      = 1'b1;
                next_chain = (next_chain + 1) % 4;
                chain      = next_chain;
            end
            1: begin
                valid = !one_in(3);
                chain = random_range(0, 3);
            end
            default: begin
                valid = one_in(2);
                chain = one_in(8) ? random_range(0, 3) : next_chain;
            end
        endcase

        // The edge that ended the previous cycle, with the inputs seen then.
        for (int index = 0; index < 4; index++) begin
            finished[index] = (counts[index] >= 256) || !previous_chains[index];
        end
        all_finished = &finished;
        cap_done     = armed && !abort_seen && !start_seen && all_finished;
        if (start_seen) begin
            counts = '{0, 0, 0, 0};
        end else if (armed && !abort_seen && previous_valid && previous_chains[previous_chain] && counts[previous_chain] < 256) begin
            counts[previous_chain]++;
        end
        if (abort_seen) begin
            armed = 1'b0;
        end else if (start_seen) begin
            armed = 1'b1;
        end else if (all_finished) begin
            armed = 1'b0;
        end

        previous_valid = valid;
        previous_chain = chain;
    endtask

    // FFT, STATISTICS AND TAP UPDATE
    // Each runs from its start to a one-cycle done. The lengths are drawn
    // short as well as full, so that more snapshots fit in the run.
    int fft_left    = 0;
    int stats_left  = 0;
    int update_left = 0;
    bit fft_start_seen   = 1'b0;
    bit stats_start_seen = 1'b0;
    bit upd_start_seen   = 1'b0;

    task automatic drive_units();
        fft_done   = 1'b0;
        stats_done = 1'b0;
        upd_done   = 1'b0;
        if (!rst_n) begin
            fft_left    = 0;
            stats_left  = 0;
            update_left = 0;
            return;
        end

        if (fft_left > 0) begin
            fft_left--;
            fft_done = fft_left == 0;
        end else if (fft_start_seen) begin
            fft_left = one_in(8) ? FFT_CYCLES : random_range(2, 200);
        end

        if (stats_left > 0) begin
            stats_left--;
            stats_done = stats_left == 0;
        end else if (stats_start_seen) begin
            stats_left = one_in(4) ? STATS_CYCLES : random_range(2, 40);
        end

        if (update_left > 0) begin
            update_left--;
            upd_done = update_left == 0;
        end else if (upd_start_seen) begin
            update_left = random_range(200, 3000);
        end
    endtask

    // MEMORY BIST
    // A request holds until the grant and through the run, and falls at
    // its end. A start during a run is ignored.
    int  bist_left   = 0;
    bit  bist_running = 1'b0;
    bit  grant_seen  = 1'b0;

    task automatic drive_bist();
        if (!rst_n) begin
            bist_req     = 1'b0;
            bist_running = 1'b0;
            return;
        end
        if (!bist_req) begin
            if (one_in(25000)) begin
                bist_req = 1'b1;
            end
        end else if (!bist_running) begin
            if (grant_seen) begin
                bist_running = 1'b1;
                bist_left    = one_in(10) ? BIST_CYCLES : random_range(6, 300);
            end
        end else begin
            bist_left--;
            if (bist_left == 0) begin
                bist_req     = 1'b0;
                bist_running = 1'b0;
            end
        end
    endtask

    // COMMANDS AND CONFIGURATION
    // A software commit is a one-cycle pulse, three configuration cycles
    // apart at the least. Configuration registers change on configuration
    // edges, every second core edge.
    int commit_spacing = 0;

    task automatic drive_config();
        sw_commit = 1'b0;
        if (commit_spacing > 0) begin
            commit_spacing--;
        end
        if (rst_n && commit_spacing == 0 && one_in(12000)) begin
            sw_commit      = 1'b1;
            commit_spacing = 6;
            sw_commits++;
        end

        if (cycle % 2 != 0) begin
            return;
        end
        if (one_in(enable ? 30000 : 500)) begin
            enable = ~enable;
        end
        if (one_in(9000)) begin
            chain_en = one_in(6) ? 4'h0 : one_in(3) ? 4'hF : 4'(random_range(1, 15));
        end
        if (one_in(6000)) begin
            chain_en = chain_en & ~(4'd1 << random_range(0, 3));
        end
        if (one_in(12000)) begin
            avg_len = one_in(8) ? 4'(random_range(3, 15)) : 4'(random_range(0, 2));
        end
        if (one_in(freeze ? 2000 : 6000)) begin
            freeze = ~freeze;
        end
    endtask

    // RESETS
    // The reset asserts at a random point of the cycle and releases just
    // after an edge, as the synchronizer does, after RESET_CYCLES edges or
    // more.
    int reset_left      = FIRST_RESET;
    bit reset_scheduled = 1'b0;
    bit first_reset     = 1'b1;

    task automatic schedule_reset();
        real delay;

        delay = PERIOD * real'(random_range(5, 95)) / 100.0;
        if (delay > 0.70 * PERIOD && delay < 0.80 * PERIOD) begin
            delay = 0.60 * PERIOD;
        end
        reset_scheduled = 1'b1;
        fork
            begin
                #(delay);
                rst_n           = 1'b0;
                reset_left      = random_range(RESET_CYCLES, 24);
                reset_scheduled = 1'b0;
                resets++;
                if (reference.busy === 1'b1) busy_resets++;
            end
        join_none
    endtask

    task automatic drive_reset();
        if (!rst_n) begin
            reset_left--;
            if (reset_left <= 0) begin
                rst_n = 1'b1;
            end
        end else if (!reset_scheduled && one_in(30000)) begin
            schedule_reset();
        end
    endtask

    // COMPARE
    task automatic compare(string name, logic [15:0] reference_value, logic [15:0] level_value);
        if ($isunknown(reference_value) || $isunknown(level_value) || reference_value !== level_value) begin
            $display("analyzer_ctrl compare: FAIL, first difference on %s at cycle %0d (%0.3f ns): reference %0h, level %0h, seed %0d",
                     name, cycle, $realtime, reference_value, level_value, seed);
            $fatal(1, "analyzer_ctrl compare: the copies differ");
        end
        every_cycle++;
    endtask

    task automatic compare_outputs();
        compare("cap_start", reference.cap_start, level.cap_start);
        compare("cap_abort", reference.cap_abort, level.cap_abort);
        compare("cap_chains", reference.cap_chains, level.cap_chains);
        compare("fft_start", reference.fft_start, level.fft_start);
        compare("fft_chain", reference.fft_chain, level.fft_chain);
        compare("stats_start", reference.stats_start, level.stats_start);
        compare("stats_chain", reference.stats_chain, level.stats_chain);
        compare("stats_first", reference.stats_first, level.stats_first);
        compare("upd_start", reference.upd_start, level.upd_start);
        compare("upd_chains", reference.upd_chains, level.upd_chains);
        compare("upd_freeze", reference.upd_freeze, level.upd_freeze);
        compare("commit", reference.commit, level.commit);
        compare("bist_grant", reference.bist_grant, level.bist_grant);
        compare("capture_active", reference.capture_active, level.capture_active);
        compare("busy", reference.busy, level.busy);
        compare("period_chains", reference.period_chains, level.period_chains);
        compare("snapshots", reference.snapshots, level.snapshots);
        compare("periods", reference.periods, level.periods);
        compare("snap_cycles", reference.snap_cycles, level.snap_cycles);

        if (reference.cap_start) qualified[0]++;
        if (reference.fft_start) qualified[1]++;
        if (reference.stats_start) begin
            qualified[2]++;
            qualified[3]++;
            if (!reference.stats_first) later_snapshots++;
        end
        if (reference.upd_start) qualified[4]++;
        if (upd_done) qualified[5]++;
    endtask

    // The reference's state tells which paths the stimulus took.
    task automatic count_paths();
        state_cycles[u_reference.state]++;
        if (reference.commit) commits++;
        if (u_reference.end_period && (u_reference.upd_freeze || freeze)) frozen_periods++;
        if (u_reference.state == 3'd5 && !u_reference.upd_freeze && (freeze || !enable)) freezes_in_update++;
        if (u_reference.state == 3'd3 && fft_done && !u_reference.halt && !u_reference.members[u_reference.chain]) skipped_chains++;
        if (u_reference.state == 3'd2 && !bist_req && !u_reference.halt && u_reference.members == 4'd0) empty_aborts++;
        if (u_reference.discard == 1'b0 && u_reference.in_pass && (!enable || sw_commit)) halts++;
        if (u_reference.state == 3'd2 && bist_req) bist_in_capture++;
        if (u_reference.end_snapshot && bist_req) bist_at_boundary++;
    endtask

    // Inputs that the units register are taken from the outputs seen just
    // before the edge.
    task automatic check_outputs();
        if (first_reset && rst_n) begin
            first_reset = 1'b0;
        end
        if (!first_reset) begin
            compare_outputs();
            if (rst_n) begin
                count_paths();
            end
        end

        start_seen       = rst_n && reference.cap_start === 1'b1;
        abort_seen       = rst_n && reference.cap_abort === 1'b1;
        previous_chains  = reference.cap_chains;
        fft_start_seen   = rst_n && reference.fft_start === 1'b1;
        stats_start_seen = rst_n && reference.stats_start === 1'b1;
        upd_start_seen   = rst_n && reference.upd_start === 1'b1;
        grant_seen       = rst_n && reference.bist_grant === 1'b1;
    endtask

    // Every state and path that the stimulus is meant to reach must have
    // been taken, and every start must have carried its fields.
    function automatic string missing_events();
        string missing;

        missing = "";
        for (int index = 0; index < DATA_OUTPUTS; index++) begin
            if (qualified[index] == 0) missing = {missing, " compares of ", data_names[index]};
        end
        for (int state = 0; state < 8; state++) begin
            if (state_cycles[state] == 0) missing = {missing, " state ", state_names[state]};
        end
        if (commits == 0) missing = {missing, " commits"};
        if (frozen_periods == 0) missing = {missing, " frozen period ends"};
        if (freezes_in_update == 0) missing = {missing, " freeze in an update"};
        if (later_snapshots == 0) missing = {missing, " later snapshots of a period"};
        if (skipped_chains == 0) missing = {missing, " FFT of a chain that left the mask"};
        if (empty_aborts == 0) missing = {missing, " capture with an empty mask"};
        if (halts == 0) missing = {missing, " halted passes"};
        if (bist_in_capture == 0) missing = {missing, " BIST request in a capture"};
        if (bist_at_boundary == 0) missing = {missing, " BIST request at a snapshot boundary"};
        if (busy_resets == 0) missing = {missing, " resets while busy"};
        return missing;
    endfunction

    function automatic string count_list();
        string list;
        longint total;

        list  = "";
        total = 0;
        for (int index = 0; index < DATA_OUTPUTS; index++) begin
            list  = {list, $sformatf("%s%s %0d", index == 0 ? "" : ", ", data_names[index], qualified[index])};
            total += qualified[index];
        end
        return $sformatf("%0d qualified data compares (%s)", total, list);
    endfunction

    function automatic string state_list();
        string list;

        list = "";
        for (int state = 0; state < 8; state++) begin
            list = {list, $sformatf("%s%s %0d", state == 0 ? "" : ", ", state_names[state], state_cycles[state])};
        end
        return list;
    endfunction

    initial begin
        string missing;

        void'($value$plusargs("cycles=%d", cycles));
        void'($value$plusargs("seed=%d", seed));
        random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
        void'(random32());

        for (int index = 0; index < DATA_OUTPUTS; index++) begin
            qualified[index] = 0;
        end
        for (int state = 0; state < 8; state++) begin
            state_cycles[state] = 0;
        end
        counts = '{0, 0, 0, 0};

        while (cycle < cycles) begin
            @(posedge clk);
            cycle++;
            #(PERIOD / 4);
            drive_reset();
            drive_capture();
            drive_units();
            drive_bist();
            drive_config();
            #(PERIOD / 2);
            check_outputs();
        end

        missing = missing_events();
        if (missing != "") begin
            $display("analyzer_ctrl compare: FAIL, the stimulus never reached:%s (seed %0d); cycles by state %s", missing, seed, state_list());
            $fatal(1, "analyzer_ctrl compare: stimulus incomplete");
        end
        $display("analyzer_ctrl compare: PASS, %0d cycles, %s, every output also compared on every cycle (%0d compares), cycles by state %s, %0d commits, %0d software commits, %0d frozen period ends, %0d halted passes, %0d chains skipped, %0d empty masks, BIST requests %0d in a capture and %0d at a boundary, %0d resets (%0d while busy), seed %0d",
                 cycle, count_list(), every_cycle, state_list(), commits, sw_commits, frozen_periods, halts, skipped_chains, empty_aborts,
                 bist_in_capture, bist_at_boundary, resets, busy_resets, seed);
        $finish;
    end

    // WATCHDOG
    initial begin
        #1;
        #((cycles + 1000) * PERIOD);
        $display("analyzer_ctrl compare: FAIL, watchdog after %0d cycles", cycle);
        $fatal(1, "analyzer_ctrl compare: watchdog");
    end

endmodule
