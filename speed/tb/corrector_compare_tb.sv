// Release 1.1's corrector and the speed grade's corrector side by side on one random stimulus.
`timescale 1ns/1ps

module corrector_compare_tb #(
    parameter int CONJ_TAPS = 3
);

    localparam real PERIOD       = 7.407;
    localparam int  SET_BITS     = CONJ_TAPS * 32;
    localparam int  TAP_BITS     = 4 * SET_BITS;
    localparam int  RESET_CYCLES = 4;       // minimum length of the core domain reset
    localparam int  FIRST_RESET  = 16;      // long enough to flush the stages without reset
    localparam int  SEGMENT_MIN  = 200;
    localparam int  SEGMENT_MAX  = 3000;

    int  cycles = 200000;
    int  seed   = 1;

    // INPUTS
    logic                clk          = 1'b0;
    logic                rst_n        = 1'b0;
    logic                scan_en      = 1'b0;
    logic                dc_valid     = 1'b0;
    logic [1:0]          dc_chain     = '0;
    logic [23:0]         dc_data      = '0;
    logic                shadow_we    = 1'b0;
    logic [1:0]          shadow_chain = '0;
    logic [2:0]          shadow_tap   = '0;
    logic [31:0]         shadow_data  = '0;
    logic                commit       = 1'b0;
    logic [3:0]          clip_clear   = '0;

    // OUTPUTS OF BOTH COPIES
    wire                 reference_y_valid;
    wire  [1:0]          reference_y_chain;
    wire  [23:0]         reference_y_data;
    wire                 reference_y_epoch;
    wire                 reference_tap_epoch;
    wire  [TAP_BITS-1:0] reference_active_taps;
    wire  [3:0]          reference_clip_flags;
    wire                 grade_y_valid;
    wire  [1:0]          grade_y_chain;
    wire  [23:0]         grade_y_data;
    wire                 grade_y_epoch;
    wire                 grade_tap_epoch;
    wire  [TAP_BITS-1:0] grade_active_taps;
    wire  [3:0]          grade_clip_flags;

    // The make renames release 1.1's module to corrector_reference in a
    // copy under the build folder, because both copies are named corrector.
    corrector_reference #(
        .CONJ_TAPS (CONJ_TAPS)
    ) u_reference (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .dc_valid     (dc_valid),
        .dc_chain     (dc_chain),
        .dc_data      (dc_data),
        .y_valid      (reference_y_valid),
        .y_chain      (reference_y_chain),
        .y_data       (reference_y_data),
        .y_epoch      (reference_y_epoch),
        .tap_epoch    (reference_tap_epoch),
        .shadow_we    (shadow_we),
        .shadow_chain (shadow_chain),
        .shadow_tap   (shadow_tap),
        .shadow_data  (shadow_data),
        .commit       (commit),
        .active_taps  (reference_active_taps),
        .clip_clear   (clip_clear),
        .clip_flags   (reference_clip_flags)
    );

    corrector #(
        .CONJ_TAPS (CONJ_TAPS)
    ) u_grade (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .dc_valid     (dc_valid),
        .dc_chain     (dc_chain),
        .dc_data      (dc_data),
        .y_valid      (grade_y_valid),
        .y_chain      (grade_y_chain),
        .y_data       (grade_y_data),
        .y_epoch      (grade_y_epoch),
        .tap_epoch    (grade_tap_epoch),
        .shadow_we    (shadow_we),
        .shadow_chain (shadow_chain),
        .shadow_tap   (shadow_tap),
        .shadow_data  (shadow_data),
        .commit       (commit),
        .active_taps  (grade_active_taps),
        .clip_clear   (clip_clear),
        .clip_flags   (grade_clip_flags)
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

    // STIMULUS MODES
    // Each segment of a few thousand cycles draws its own beat pattern,
    // chain order, sample range and tap range.
    int beat_mode;
    int chain_mode;
    int sample_mode;
    int tap_mode;
    int segment_left = 0;
    int burst_left   = 0;
    bit burst_on     = 1'b0;
    int fixed_chain  = 0;
    int next_chain   = 0;

    task automatic new_segment();
        segment_left = random_range(SEGMENT_MIN, SEGMENT_MAX);
        beat_mode    = random_range(0, 3);
        chain_mode   = random_range(0, 2);
        sample_mode  = random_range(0, 3);
        tap_mode     = random_range(0, 3);
        fixed_chain  = random_range(0, 3);
    endtask

    function automatic bit next_valid();
        case (beat_mode)
            0: return 1'b1;
            1: return one_in(2);
            2: return one_in(8);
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

    // Samples near full scale, small ones, or the edges of the 12-bit range.
    function automatic logic [11:0] pick_sample();
        case (sample_mode)
            0: return 12'(random32());
            1: return 12'(random_range(-64, 64));
            2: begin
                case (random_range(0, 5))
                    0: return 12'h7FF;
                    1: return 12'h800;
                    2: return 12'h801;
                    3: return 12'h7FE;
                    4: return 12'h000;
                    default: return 12'(random32());
                endcase
            end
            default: return one_in(2) ? 12'(random32()) : 12'(random_range(-2048, -1900));
        endcase
    endfunction

    // Zero taps, small taps that rarely saturate, full-scale taps that
    // often do, and taps near one half.
    function automatic logic [15:0] pick_tap_part();
        case (tap_mode)
            0: return one_in(4) ? 16'd0 : 16'(random_range(-256, 256));
            1: return 16'(random_range(-4096, 4096));
            2: return 16'(random32());
            default: return 16'(random_range(16000, 16768)) ^ (one_in(2) ? 16'hFFFF : 16'h0000);
        endcase
    endfunction

    // CLOCK
    initial begin
        forever begin
            #(PERIOD / 2) clk = ~clk;
        end
    end

    // DRIVE AND COMPARE
    // Inputs change a quarter period after each rising edge and outputs are
    // compared a quarter period before the next, so every gated clock in
    // either copy has settled on both sides of the edge.
    longint cycle          = 0;
    int     reset_left     = FIRST_RESET;
    bit     first_reset    = 1'b1;
    int     resets         = 0;
    longint beats          = 0;
    longint shadow_writes  = 0;
    longint commits        = 0;
    int     flags_set      [4] = '{0, 0, 0, 0};
    int     flags_cleared  [4] = '{0, 0, 0, 0};
    int     differences    = 0;
    string  report         = "";
    logic [3:0] last_flags = '0;

    task automatic drive();
        if (segment_left == 0) begin
            new_segment();
        end
        segment_left--;

        if (reset_left == 0 && one_in(6000)) begin
            reset_left = random_range(RESET_CYCLES, 24);
            resets++;
        end
        rst_n = reset_left == 0;
        if (reset_left > 0) begin
            reset_left--;
        end

        dc_chain     = pick_chain();
        dc_data      = {pick_sample(), pick_sample()};
        shadow_chain = 2'(random_range(0, 3));
        shadow_tap   = 3'(random_range(0, CONJ_TAPS - 1));
        shadow_data  = {pick_tap_part(), pick_tap_part()};

        // The input stage, tap update and command decoder share this reset,
        // so their pulses are low while it is asserted.
        if (rst_n) begin
            dc_valid   = next_valid();
            shadow_we  = one_in(12);
            commit     = one_in(tap_mode == 0 ? 200 : 60);
            clip_clear = one_in(24) ? 4'(random_range(1, 15)) : 4'd0;
        end else begin
            dc_valid   = 1'b0;
            shadow_we  = 1'b0;
            commit     = 1'b0;
            clip_clear = 4'd0;
        end
    endtask

    function automatic void compare(string name, int width, logic [TAP_BITS-1:0] reference, logic [TAP_BITS-1:0] grade);
        logic [TAP_BITS-1:0] mask;
        logic                unknown;

        mask    = (TAP_BITS'(1) << width) - 1;
        unknown = !first_reset && ($isunknown(reference & mask) || $isunknown(grade & mask));
        if (((reference & mask) !== (grade & mask)) || unknown) begin
            differences++;
            $display("corrector compare: cycle %0d (%0.3f ns), %s: reference %0h, grade %0h, y_valid %b", cycle, $realtime, name,
                     reference & mask, grade & mask, reference_y_valid);
            if (report == "") begin
                report = $sformatf("%s at cycle %0d", name, cycle);
            end
        end
    endfunction

    // The unreset data stages hold unknowns until the first reset has run
    // for a few cycles, and these need not agree between the copies. From
    // then on every output must be known and equal.
    task automatic check_outputs();
        if (first_reset && rst_n) begin
            first_reset = 1'b0;
        end
        if (first_reset) begin
            return;
        end

        compare("y_valid", 1, TAP_BITS'(reference_y_valid), TAP_BITS'(grade_y_valid));
        compare("y_chain", 2, TAP_BITS'(reference_y_chain), TAP_BITS'(grade_y_chain));
        compare("y_data", 24, TAP_BITS'(reference_y_data), TAP_BITS'(grade_y_data));
        compare("y_epoch", 1, TAP_BITS'(reference_y_epoch), TAP_BITS'(grade_y_epoch));
        compare("tap_epoch", 1, TAP_BITS'(reference_tap_epoch), TAP_BITS'(grade_tap_epoch));
        compare("active_taps", TAP_BITS, reference_active_taps, grade_active_taps);
        compare("clip_flags", 4, TAP_BITS'(reference_clip_flags), TAP_BITS'(grade_clip_flags));

        for (int chain = 0; chain < 4; chain++) begin
            if (reference_clip_flags[chain] === 1'b1 && last_flags[chain] === 1'b0) begin
                flags_set[chain]++;
            end
            if (reference_clip_flags[chain] === 1'b0 && last_flags[chain] === 1'b1 && rst_n) begin
                flags_cleared[chain]++;
            end
        end
        last_flags = reference_clip_flags;
    endtask

    // Every kind of event that the stimulus is meant to reach must have
    // happened, or the comparison proves little.
    function automatic string missing_events();
        string missing;

        missing = "";
        if (beats == 0) missing = {missing, " beats"};
        if (shadow_writes == 0) missing = {missing, " shadow writes"};
        if (commits == 0) missing = {missing, " commits"};
        if (resets == 0) missing = {missing, " resets"};
        for (int chain = 0; chain < 4; chain++) begin
            if (flags_set[chain] == 0) missing = {missing, $sformatf(" clip of chain %0d", chain)};
            if (flags_cleared[chain] == 0) missing = {missing, $sformatf(" clear of chain %0d", chain)};
        end
        return missing;
    endfunction

    initial begin
        string missing;

        void'($value$plusargs("cycles=%d", cycles));
        void'($value$plusargs("seed=%d", seed));
        random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
        void'(random32());

        while (cycle < cycles && differences == 0) begin
            @(posedge clk);
            cycle++;
            #(PERIOD / 4);
            drive();
            if (rst_n) begin
                beats         += dc_valid;
                shadow_writes += shadow_we;
                commits       += commit;
            end
            #(PERIOD / 2);
            check_outputs();
        end

        if (differences != 0) begin
            $display("corrector compare: FAIL, first difference on %s, seed %0d", report, seed);
            $fatal(1, "corrector compare: the copies differ");
        end
        missing = missing_events();
        if (missing != "") begin
            $display("corrector compare: FAIL, the stimulus never reached:%s (seed %0d)", missing, seed);
            $fatal(1, "corrector compare: stimulus incomplete");
        end
        $display("corrector compare: PASS, %0d cycles, %0d conjugate taps, %0d beats, %0d shadow writes, %0d commits, %0d resets, clips %0d/%0d/%0d/%0d, clears %0d/%0d/%0d/%0d, seed %0d",
                 cycle, CONJ_TAPS, beats, shadow_writes, commits, resets,
                 flags_set[0], flags_set[1], flags_set[2], flags_set[3],
                 flags_cleared[0], flags_cleared[1], flags_cleared[2], flags_cleared[3], seed);
        $finish;
    end

    // WATCHDOG
    initial begin
        #1;
        #((cycles + 1000) * PERIOD);
        $display("corrector compare: FAIL, watchdog after %0d cycles", cycle);
        $fatal(1, "corrector compare: watchdog");
    end

endmodule
