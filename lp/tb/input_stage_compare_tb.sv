// Release 1.1's input stage and the power-recovery copy side by side on one random stimulus.
`timescale 1ns/1ps

module input_stage_compare_tb #(
    parameter int CONJ_TAPS = 3
);

    localparam real PERIOD       = 8.333;
    localparam int  RESET_CYCLES = 4;       // minimum length of the core domain reset
    localparam int  FIRST_RESET  = 8;
    localparam int  SEGMENT_MIN  = 200;
    localparam int  SEGMENT_MAX  = 4000;
    localparam int  DATA_OUTPUTS = 2;

    int cycles = 300000;
    int seed   = 1;

    // INPUTS
    logic        clk       = 1'b0;
    logic        rst_n     = 1'b0;
    logic        scan_en   = 1'b0;
    logic        in_valid  = 1'b0;
    logic        in_ready  = 1'b0;
    logic [23:0] in_data   = '0;
    logic [1:0]  in_chain  = '0;
    logic        dc_bypass = 1'b0;
    logic [3:0]  dc_shift  = 4'd4;

    // OUTPUTS OF BOTH COPIES
    wire         reference_dc_valid;
    wire  [1:0]  reference_dc_chain;
    wire  [23:0] reference_dc_data;
    wire         level_dc_valid;
    wire  [1:0]  level_dc_chain;
    wire  [23:0] level_dc_data;

    // The make renames release 1.1's module to input_stage_reference in a
    // copy under the build folder, because both copies are named input_stage.
    input_stage_reference u_reference (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (in_valid),
        .in_ready  (in_ready),
        .in_data   (in_data),
        .in_chain  (in_chain),
        .dc_bypass (dc_bypass),
        .dc_shift  (dc_shift),
        .dc_valid  (reference_dc_valid),
        .dc_chain  (reference_dc_chain),
        .dc_data   (reference_dc_data)
    );

    input_stage u_level (
        .clk       (clk),
        .rst_n     (rst_n),
`ifdef LP_COMPARE_SCAN_EN
        .scan_en   (scan_en),
`endif
        .in_valid  (in_valid),
        .in_ready  (in_ready),
        .in_data   (in_data),
        .in_chain  (in_chain),
        .dc_bypass (dc_bypass),
        .dc_shift  (dc_shift),
        .dc_valid  (level_dc_valid),
        .dc_chain  (level_dc_chain),
        .dc_data   (level_dc_data)
    );

    // COUNTS
    longint cycle            = 0;
    longint qualified        [DATA_OUTPUTS];
    string  data_names       [DATA_OUTPUTS] = '{"dc_chain", "dc_data"};
    longint chain_beats      [4] = '{0, 0, 0, 0};
    longint bypass_beats     = 0;
    longint repeated_beats   = 0;   // same chain on consecutive cycles
    longint saturated_beats  = 0;
    longint refused_beats    = 0;   // in_valid high with in_ready low
    int     shift_beats      [16];
    int     resets           = 0;
    int     busy_resets      = 0;   // with a beat in the stage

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

    // STIMULUS MODES
    // Each segment draws its own beat pattern, chain order, sample range
    // and back-pressure. Offsets near a rail drive the estimate there, so
    // that a sample at the other rail saturates the difference.
    int beat_mode;
    int chain_mode;
    int sample_mode;
    int ready_mode;
    int segment_left = 0;
    int burst_left   = 0;
    bit burst_on     = 1'b0;
    int stall_left   = 0;
    int fixed_chain  = 0;
    int next_chain   = 0;
    int offset       [4][2];

    task automatic new_segment();
        segment_left = random_range(SEGMENT_MIN, SEGMENT_MAX);
        beat_mode    = random_range(0, 3);
        chain_mode   = random_range(0, 2);
        sample_mode  = random_range(0, 4);
        ready_mode   = random_range(0, 2);
        fixed_chain  = random_range(0, 3);
        for (int chain = 0; chain < 4; chain++) begin
            for (int rail = 0; rail < 2; rail++) begin
                case (random_range(0, 3))
                    0: offset[chain][rail] = 0;
                    1: offset[chain][rail] = random_range(-300, 300);
                    2: offset[chain][rail] = 2047;
                    default: offset[chain][rail] = -2048;
                endcase
            end
        end
    endtask

    function automatic bit next_valid();
        case (beat_mode)
            0: return 1'b1;
            1: return one_in(2);
            2: return one_in(6);
            default: begin
                if (burst_left == 0) begin
                    burst_on   = ~burst_on;
                    burst_left = burst_on ? random_range(1, 40) : random_range(1, 12);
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
            default: return one_in(16) ? 2'(random_range(0, 3)) : 2'(fixed_chain);
        endcase
    endfunction

    function automatic logic [11:0] clamp12(int value);
        if (value > 2047) return 12'h7FF;
        if (value < -2048) return 12'h800;
        return 12'(value);
    endfunction

    function automatic logic [11:0] pick_sample(int chain, int rail);
        case (sample_mode)
            0: return 12'(random32());
            1: return clamp12(offset[chain][rail] + random_range(-40, 40));
            2: return one_in(50) ? clamp12(-offset[chain][rail]) : clamp12(offset[chain][rail] + random_range(-4, 4));
            3: begin
                case (random_range(0, 4))
                    0: return 12'h7FF;
                    1: return 12'h800;
                    2: return 12'h801;
                    3: return 12'h000;
                    default: return 12'(random32());
                endcase
            end
            default: return clamp12(random_range(-64, 64));
        endcase
    endfunction

    // DECIMATOR AND OUTPUT STAGE
    // The decimator holds a beat until it is accepted. The output stage's
    // registered in_ready is low in reset and on the cycle after the
    // release, and falls for a stall of the channel filter.
    bit ready_released = 1'b0;

    task automatic drive_stream();
        bit accepted;

        if (segment_left == 0) begin
            new_segment();
        end
        segment_left--;

        accepted = in_valid && in_ready;

        if (!rst_n) begin
            in_ready       = 1'b0;
            ready_released = 1'b0;
        end else if (!ready_released) begin
            in_ready       = 1'b0;
            ready_released = 1'b1;
        end else begin
            if (stall_left == 0) begin
                case (ready_mode)
                    0: stall_left = 0;
                    1: stall_left = one_in(40) ? random_range(1, 4) : 0;
                    default: stall_left = one_in(200) ? random_range(5, 60) : 0;
                endcase
            end
            in_ready = stall_left == 0;
            if (stall_left > 0) begin
                stall_left--;
            end
        end

        if (accepted || !in_valid) begin
            in_valid = next_valid();
            in_chain = pick_chain();
            in_data  = {pick_sample(in_chain, 1), pick_sample(in_chain, 0)};
        end
    endtask

    // Configuration registers change on configuration edges, every second
    // core edge.
    task automatic drive_config();
        if (cycle % 2 == 0 && one_in(1500)) begin
            dc_bypass = one_in(4);
        end
        if (cycle % 2 == 0 && one_in(700)) begin
            dc_shift = one_in(4) ? 4'd0 : 4'(random_range(0, 15));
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
                if (u_reference.in_valid_q === 1'b1 || reference_dc_valid === 1'b1) busy_resets++;
            end
        join_none
    endtask

    task automatic drive_reset();
        if (!rst_n) begin
            reset_left--;
            if (reset_left <= 0) begin
                rst_n = 1'b1;
            end
        end else if (!reset_scheduled && one_in(6000)) begin
            schedule_reset();
        end
    endtask

    // COMPARE
    task automatic compare(string name, logic [31:0] reference, logic [31:0] level);
        if ($isunknown(reference) || $isunknown(level) || reference !== level) begin
            $display("input_stage compare: FAIL, first difference on %s at cycle %0d (%0.3f ns): reference %0h, level %0h, seed %0d",
                     name, cycle, $realtime, reference, level, seed);
            $fatal(1, "input_stage compare: the copies differ");
        end
    endtask

    task automatic compare_data(int index, logic [31:0] reference, logic [31:0] level);
        compare(data_names[index], reference, level);
        qualified[index]++;
    endtask

    // The reference's stage 1 tells what each beat exercised.
    logic       last_stage_valid = 1'b0;
    logic [1:0] last_stage_chain = '0;

    task automatic count_beats();
        if (rst_n && u_reference.in_valid_q === 1'b1) begin
            chain_beats[u_reference.in_chain_q]++;
            if (dc_bypass) begin
                bypass_beats++;
            end else begin
                shift_beats[dc_shift]++;
                if (u_reference.g_rail[0].overflow || u_reference.g_rail[1].overflow) begin
                    saturated_beats++;
                end
            end
            if (last_stage_valid && last_stage_chain == u_reference.in_chain_q) begin
                repeated_beats++;
            end
        end
        last_stage_valid = rst_n && u_reference.in_valid_q === 1'b1;
        last_stage_chain = u_reference.in_chain_q;
        if (rst_n && in_valid && !in_ready) begin
            refused_beats++;
        end
    endtask

    task automatic check_outputs();
        if (first_reset && rst_n) begin
            first_reset = 1'b0;
        end
        if (first_reset) begin
            return;
        end

        compare("dc_valid", reference_dc_valid, level_dc_valid);
        if (reference_dc_valid) begin
            compare_data(0, reference_dc_chain, level_dc_chain);
            compare_data(1, reference_dc_data, level_dc_data);
        end

        count_beats();
    endtask

    // Every kind of event that the stimulus is meant to reach must have
    // happened, and every data output must have been compared.
    function automatic string missing_events();
        string missing;

        missing = "";
        for (int index = 0; index < DATA_OUTPUTS; index++) begin
            if (qualified[index] == 0) missing = {missing, " compares of ", data_names[index]};
        end
        for (int chain = 0; chain < 4; chain++) begin
            if (chain_beats[chain] == 0) missing = {missing, $sformatf(" beats of chain %0d", chain)};
        end
        for (int shift = 0; shift < 16; shift++) begin
            if (shift_beats[shift] == 0) missing = {missing, $sformatf(" beats at DC_SHIFT %0d", shift)};
        end
        if (bypass_beats == 0) missing = {missing, " bypassed beats"};
        if (repeated_beats == 0) missing = {missing, " beats of one chain on consecutive cycles"};
        if (saturated_beats == 0) missing = {missing, " saturated differences"};
        if (refused_beats == 0) missing = {missing, " refused beats"};
        if (busy_resets == 0) missing = {missing, " resets with a beat in the stage"};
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
        for (int shift = 0; shift < 16; shift++) begin
            shift_beats[shift] = 0;
        end

        while (cycle < cycles) begin
            @(posedge clk);
            cycle++;
            #(PERIOD / 4);
            drive_reset();
            drive_stream();
            drive_config();
            #(PERIOD / 2);
            check_outputs();
        end

        missing = missing_events();
        if (missing != "") begin
            $display("input_stage compare: FAIL, the stimulus never reached:%s (seed %0d)", missing, seed);
            $fatal(1, "input_stage compare: stimulus incomplete");
        end
        $display("input_stage compare: PASS, %0d cycles, %s, beats %0d/%0d/%0d/%0d, %0d bypassed, %0d repeated chains, %0d saturated, %0d refused, %0d resets (%0d with a beat in the stage), seed %0d",
                 cycle, count_list(), chain_beats[0], chain_beats[1], chain_beats[2], chain_beats[3],
                 bypass_beats, repeated_beats, saturated_beats, refused_beats, resets, busy_resets, seed);
        $finish;
    end

    // WATCHDOG
    initial begin
        #1;
        #((cycles + 1000) * PERIOD);
        $display("input_stage compare: FAIL, watchdog after %0d cycles", cycle);
        $fatal(1, "input_stage compare: watchdog");
    end

endmodule
