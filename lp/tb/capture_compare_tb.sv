// Release 1.1's snapshot capture and the power-recovery copy side by side on one random stimulus.
`timescale 1ns/1ps

module capture_compare_tb #(
    parameter int CONJ_TAPS = 3
);

    localparam real PERIOD       = 8.333;
    localparam int  RESET_CYCLES = 4;       // minimum length of the core domain reset
    localparam int  FIRST_RESET  = 8;
    localparam int  PASS_CYCLES  = 1240;    // FFT and statistics of one chain
    localparam int  EPOCH_STAGES = 5;       // tap selection to the corrector output
    localparam int  SEGMENT_MIN  = 200;
    localparam int  SEGMENT_MAX  = 3000;
    localparam int  DATA_OUTPUTS = 5;

    int cycles = 300000;
    int seed   = 1;

    // INPUTS
    logic        clk       = 1'b0;
    logic        rst_n     = 1'b0;
    logic        scan_en   = 1'b0;
    logic        start     = 1'b0;
    logic        abort     = 1'b0;
    logic [3:0]  chains    = '0;
    logic        y_valid   = 1'b0;
    logic [1:0]  y_chain   = '0;
    logic [23:0] y_data    = '0;
    logic        y_epoch   = 1'b0;
    logic        tap_epoch = 1'b0;

    // OUTPUTS OF BOTH COPIES
    wire         reference_done;
    wire  [3:0]  reference_buf_we;
    wire  [31:0] reference_buf_addr;
    wire  [31:0] reference_buf_wdata;
    wire         level_done;
    wire  [3:0]  level_buf_we;
    wire  [31:0] level_buf_addr;
    wire  [31:0] level_buf_wdata;

    // The make renames release 1.1's module to capture_reference in a copy
    // under the build folder, because both copies are named capture.
    capture_reference u_reference (
        .clk       (clk),
        .rst_n     (rst_n),
        .start     (start),
        .abort     (abort),
        .chains    (chains),
        .y_valid   (y_valid),
        .y_chain   (y_chain),
        .y_data    (y_data),
        .y_epoch   (y_epoch),
        .tap_epoch (tap_epoch),
        .done      (reference_done),
        .buf_we    (reference_buf_we),
        .buf_addr  (reference_buf_addr),
        .buf_wdata (reference_buf_wdata)
    );

    capture u_level (
        .clk       (clk),
        .rst_n     (rst_n),
`ifdef LP_COMPARE_SCAN_EN
        .scan_en   (scan_en),
`endif
        .start     (start),
        .abort     (abort),
        .chains    (chains),
        .y_valid   (y_valid),
        .y_chain   (y_chain),
        .y_data    (y_data),
        .y_epoch   (y_epoch),
        .tap_epoch (tap_epoch),
        .done      (level_done),
        .buf_we    (level_buf_we),
        .buf_addr  (level_buf_addr),
        .buf_wdata (level_buf_wdata)
    );

    // COUNTS
    longint cycle             = 0;
    longint qualified         [DATA_OUTPUTS];
    string  data_names        [DATA_OUTPUTS] = '{"buf_addr[7:0]", "buf_addr[15:8]", "buf_addr[23:16]", "buf_addr[31:24]", "buf_wdata"};
    int     starts            = 0;
    int     dones             = 0;
    int     aborts            = 0;
    int     restarts          = 0;      // a start on the cycle after an abort
    int     dropped_chains    = 0;
    int     commits           = 0;
    longint stale_beats       = 0;      // beats refused while armed because of the epoch
    longint full_beats        = 0;      // beats of a chain that already has 256
    longint masked_beats      = 0;
    int     resets            = 0;
    int     armed_resets      = 0;
    int     full_mask_dones   = 0;
    int     single_chain_dones = 0;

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

    // CORRECTOR OUTPUT
    // Beats leave the corrector with the tap epoch of their tap selection,
    // five edges earlier, so a commit leaves five cycles of beats whose
    // epoch differs from the current one.
    int   beat_mode;
    int   chain_mode;
    int   segment_left = 0;
    int   burst_left   = 0;
    bit   burst_on     = 1'b0;
    int   fixed_chain  = 0;
    int   next_chain   = 0;
    logic [EPOCH_STAGES-1:0] epoch_stages = '0;

    task automatic new_segment();
        segment_left = random_range(SEGMENT_MIN, SEGMENT_MAX);
        beat_mode    = random_range(0, 3);
        chain_mode   = random_range(0, 2);
        fixed_chain  = random_range(0, 3);
    endtask

    function automatic bit next_valid();
        case (beat_mode)
            0: return 1'b1;
            1: return !one_in(4);
            2: return one_in(3);
            default: begin
                if (burst_left == 0) begin
                    burst_on   = ~burst_on;
                    burst_left = burst_on ? random_range(1, 60) : random_range(1, 12);
                end
                burst_left--;
                return burst_on;
            end
        endcase
    endfunction

    function automatic logic [1:0] pick_chain();
        case (chain_mode)
            0: return 2'(random_range(0, 3));
            1: begin
                next_chain = (next_chain + 1) % 4;
                return 2'(next_chain);
            end
            default: return one_in(8) ? 2'(random_range(0, 3)) : 2'(fixed_chain);
        endcase
    endfunction

    task automatic commit_taps();
        tap_epoch = ~tap_epoch;
        commits++;
    endtask

    task automatic drive_corrector();
        if (segment_left == 0) begin
            new_segment();
        end
        segment_left--;

        y_chain = pick_chain();
        y_data  = 24'(random32());
        if (!rst_n) begin
            y_valid      = 1'b0;
            tap_epoch    = 1'b0;
            epoch_stages = '0;
        end else begin
            y_valid      = next_valid();
            epoch_stages = {epoch_stages[EPOCH_STAGES-2:0], tap_epoch};
        end
        y_epoch = epoch_stages[EPOCH_STAGES-1];
    endtask

    // ANALYZER
    // A capture starts with a one-cycle start and a nonzero chain mask, and
    // ends with its done or an abort. The mask only loses chains during a
    // capture, and the analyzer aborts once it is empty. After an abort the
    // analyzer may start again on the next cycle. After a done the FFT and
    // statistics run for every chain of the mask before the next capture,
    // which follows a commit at the end of an averaging period.
    bit armed_model = 1'b0;     // start given, no done or abort yet
    bit abort_due   = 1'b0;
    bit restart_due = 1'b0;
    int gap_left    = 40;

    task automatic begin_capture();
        start       = 1'b1;
        armed_model = 1'b1;
        starts++;
        if (one_in(3)) begin
            chains = 4'hF;
        end else begin
            chains = 4'(random_range(1, 15));
        end
    endtask

    task automatic drive_analyzer();
        start = 1'b0;
        abort = 1'b0;

        if (!rst_n) begin
            chains      = '0;
            armed_model = 1'b0;
            abort_due   = 1'b0;
            restart_due = 1'b0;
            gap_left    = random_range(2, 40);
            return;
        end

        if (restart_due) begin
            restart_due = 1'b0;
            restarts++;
            begin_capture();
            return;
        end

        if (armed_model) begin
            if (abort_due || one_in(2500)) begin
                abort       = 1'b1;
                abort_due   = 1'b0;
                armed_model = 1'b0;
                aborts++;
                // A software commit halts the analyzer on the edge that
                // switches the taps.
                if (one_in(3)) begin
                    commit_taps();
                end
                if (one_in(2)) begin
                    restart_due = 1'b1;
                end else begin
                    gap_left = random_range(2, 400);
                end
            end else if (cycle % 2 == 0 && one_in(900)) begin
                chains = chains & ~(4'd1 << random_range(0, 3));
                dropped_chains++;
                abort_due = (chains == 4'd0);
            end
            return;
        end

        gap_left--;
        if (gap_left == 1 && one_in(2)) begin
            commit_taps();
        end
        if (gap_left <= 0) begin
            begin_capture();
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
                if (armed_model) armed_resets++;
            end
        join_none
    endtask

    task automatic drive_reset();
        if (!rst_n) begin
            reset_left--;
            if (reset_left <= 0) begin
                rst_n = 1'b1;
            end
        end else if (!reset_scheduled && one_in(armed_model ? 8000 : 20000)) begin
            schedule_reset();
        end
    endtask

    // COMPARE
    task automatic compare(string name, logic [31:0] reference, logic [31:0] level);
        if ($isunknown(reference) || $isunknown(level) || reference !== level) begin
            $display("capture compare: FAIL, first difference on %s at cycle %0d (%0.3f ns): reference %0h, level %0h, seed %0d",
                     name, cycle, $realtime, reference, level, seed);
            $fatal(1, "capture compare: the copies differ");
        end
    endtask

    task automatic compare_data(int index, logic [31:0] reference, logic [31:0] level);
        compare(data_names[index], reference, level);
        qualified[index]++;
    endtask

    // The reference's counts tell which beats the stimulus offered to a
    // full chain, a masked chain or with a stale epoch while armed.
    task automatic count_beats();
        if (!(rst_n && u_reference.armed && y_valid && !abort)) begin
            return;
        end
        if (!chains[y_chain]) begin
            masked_beats++;
        end else if (u_reference.count[y_chain][8]) begin
            full_beats++;
        end else if (y_epoch != tap_epoch) begin
            stale_beats++;
        end
    endtask

    task automatic check_outputs();
        if (first_reset && rst_n) begin
            first_reset = 1'b0;
        end
        if (first_reset) begin
            return;
        end

        compare("done", reference_done, level_done);
        compare("buf_we", reference_buf_we, level_buf_we);

        for (int chain = 0; chain < 4; chain++) begin
            if (reference_buf_we[chain]) begin
                compare_data(chain, reference_buf_addr[chain*8 +: 8], level_buf_addr[chain*8 +: 8]);
            end
        end
        if (reference_buf_we != 4'd0) begin
            compare_data(4, reference_buf_wdata, level_buf_wdata);
        end

        count_beats();
        if (reference_done && rst_n) begin
            dones++;
            if (chains == 4'hF) full_mask_dones++;
            if ($countones(chains) == 1) single_chain_dones++;
            if (armed_model) begin
                armed_model = 1'b0;
                gap_left    = PASS_CYCLES * $countones(chains) + random_range(0, 300);
            end
        end
    endtask

    // Every kind of event that the stimulus is meant to reach must have
    // happened, and every data output must have been compared.
    function automatic string missing_events();
        string missing;

        missing = "";
        for (int index = 0; index < DATA_OUTPUTS; index++) begin
            if (qualified[index] == 0) missing = {missing, " compares of ", data_names[index]};
        end
        if (dones == 0) missing = {missing, " done"};
        if (full_mask_dones == 0) missing = {missing, " done of four chains"};
        if (single_chain_dones == 0) missing = {missing, " done of one chain"};
        if (aborts == 0) missing = {missing, " aborts"};
        if (restarts == 0) missing = {missing, " start after abort"};
        if (dropped_chains == 0) missing = {missing, " chains leaving the mask"};
        if (stale_beats == 0) missing = {missing, " beats of the old epoch"};
        if (full_beats == 0) missing = {missing, " beats of a full chain"};
        if (masked_beats == 0) missing = {missing, " beats of a masked chain"};
        if (armed_resets == 0) missing = {missing, " resets in a capture"};
        if (resets == armed_resets) missing = {missing, " resets between captures"};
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

    initial begin
        string missing;

        void'($value$plusargs("cycles=%d", cycles));
        void'($value$plusargs("seed=%d", seed));
        random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
        void'(random32());

        for (int index = 0; index < DATA_OUTPUTS; index++) begin
            qualified[index] = 0;
        end

        while (cycle < cycles) begin
            @(posedge clk);
            cycle++;
            #(PERIOD / 4);
            drive_reset();
            drive_corrector();
            drive_analyzer();
            #(PERIOD / 2);
            check_outputs();
        end

        missing = missing_events();
        if (missing != "") begin
            $display("capture compare: FAIL, the stimulus never reached:%s (seed %0d)", missing, seed);
            $fatal(1, "capture compare: stimulus incomplete");
        end
        $display("capture compare: PASS, %0d cycles, %s, %0d starts, %0d dones (%0d of four chains, %0d of one), %0d aborts (%0d restarted at once), %0d chains dropped, %0d commits, beats refused %0d stale/%0d full/%0d masked, %0d resets (%0d in a capture), seed %0d",
                 cycle, count_list(), starts, dones, full_mask_dones, single_chain_dones, aborts, restarts, dropped_chains, commits,
                 stale_beats, full_beats, masked_beats, resets, armed_resets, seed);
        $finish;
    end

    // WATCHDOG
    initial begin
        #1;
        #((cycles + 1000) * PERIOD);
        $display("capture compare: FAIL, watchdog after %0d cycles", cycle);
        $fatal(1, "capture compare: watchdog");
    end

endmodule
