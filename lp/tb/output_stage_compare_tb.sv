// Release 1.1's output stage and the power-recovery copy side by side on one random stimulus.
`timescale 1ns/1ps

module output_stage_compare_tb #(
    parameter int CONJ_TAPS = 3
);

    localparam real PERIOD       = 8.333;
    localparam int  RESET_CYCLES = 4;       // minimum length of the core domain reset
    localparam int  FIRST_RESET  = 8;
    localparam int  PIPELINE     = 7;       // acceptance to the corrector output, stages 1 to 7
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
    logic        y_valid   = 1'b0;
    logic [1:0]  y_chain   = '0;
    logic [23:0] y_data    = '0;
    logic        out_ready = 1'b0;

    // OUTPUTS OF BOTH COPIES
    wire         reference_in_ready;
    wire         reference_out_valid;
    wire  [23:0] reference_out_data;
    wire  [1:0]  reference_out_chain;
    wire         level_in_ready;
    wire         level_out_valid;
    wire  [23:0] level_out_data;
    wire  [1:0]  level_out_chain;

    // The make renames release 1.1's module to output_stage_reference in a
    // copy under the build folder, because both copies are named output_stage.
    output_stage_reference u_reference (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (in_valid),
        .in_ready  (reference_in_ready),
        .y_valid   (y_valid),
        .y_chain   (y_chain),
        .y_data    (y_data),
        .out_valid (reference_out_valid),
        .out_ready (out_ready),
        .out_data  (reference_out_data),
        .out_chain (reference_out_chain)
    );

    output_stage u_level (
        .clk       (clk),
        .rst_n     (rst_n),
`ifdef LP_COMPARE_SCAN_EN
        .scan_en   (scan_en),
`endif
        .in_valid  (in_valid),
        .in_ready  (level_in_ready),
        .y_valid   (y_valid),
        .y_chain   (y_chain),
        .y_data    (y_data),
        .out_valid (level_out_valid),
        .out_ready (out_ready),
        .out_data  (level_out_data),
        .out_chain (level_out_chain)
    );

    // COUNTS
    longint cycle           = 0;
    longint qualified       [DATA_OUTPUTS];
    string  data_names      [DATA_OUTPUTS] = '{"out_data", "out_chain"};
    longint accepted_beats  = 0;
    longint delivered_beats = 0;
    longint held_cycles     = 0;    // out_valid high with out_ready low
    longint refused_cycles  = 0;    // in_valid high with in_ready low
    int     depth_cycles    [10];   // cycles at each count of beats in flight
    int     resets          = 0;
    int     busy_resets     = 0;    // with beats in flight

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
    int beat_mode;
    int sink_mode;
    int segment_left = 0;
    int burst_left   = 0;
    bit burst_on     = 1'b0;
    int stall_left   = 0;

    task automatic new_segment();
        segment_left = random_range(SEGMENT_MIN, SEGMENT_MAX);
        beat_mode    = random_range(0, 3);
        sink_mode    = random_range(0, 3);
    endtask

    function automatic bit next_valid();
        case (beat_mode)
            0: return 1'b1;
            1: return !one_in(4);
            2: return one_in(3);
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

    function automatic bit next_ready();
        if (stall_left > 0) begin
            stall_left--;
            return 1'b0;
        end
        case (sink_mode)
            0: return 1'b1;
            1: return !one_in(3);
            2: begin
                if (one_in(100)) stall_left = random_range(1, 30);
                return 1'b1;
            end
            default: return one_in(2);
        endcase
    endfunction

    // DECIMATOR, PIPELINE AND CHANNEL FILTER
    // A beat accepted on edge k leaves the corrector as y_valid in the
    // cycle after edge k + 6, with its tag and corrected sample. The stages
    // clear in the core reset. The decimator holds a beat until it is
    // accepted; the channel filter's out_ready is free.
    logic [PIPELINE-1:0] stage_valid = '0;
    logic [1:0]          stage_chain [PIPELINE];
    logic [1:0]          in_chain    = '0;
    bit                  accept_seen = 1'b0;
    int                  in_flight   = 0;

    task automatic drive_stream();
        if (segment_left == 0) begin
            new_segment();
        end
        segment_left--;

        if (!rst_n) begin
            stage_valid = '0;
            in_flight   = 0;
        end else begin
            for (int stage = PIPELINE - 1; stage > 0; stage--) begin
                stage_chain[stage] = stage_chain[stage-1];
            end
            stage_valid    = {stage_valid[PIPELINE-2:0], accept_seen};
            stage_chain[0] = in_chain;
        end

        y_valid = stage_valid[PIPELINE-1];
        y_chain = y_valid ? stage_chain[PIPELINE-1] : 2'(random32());
        y_data  = 24'(random32());

        if (accept_seen || !in_valid) begin
            in_valid = next_valid();
            in_chain = 2'(random32());
        end
        out_ready = next_ready();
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
                if (in_flight > 0) busy_resets++;
            end
        join_none
    endtask

    task automatic drive_reset();
        if (!rst_n) begin
            reset_left--;
            if (reset_left <= 0) begin
                rst_n = 1'b1;
            end
        end else if (!reset_scheduled && one_in(5000)) begin
            schedule_reset();
        end
    endtask

    // COMPARE
    task automatic compare(string name, logic [31:0] reference, logic [31:0] level);
        if ($isunknown(reference) || $isunknown(level) || reference !== level) begin
            $display("output_stage compare: FAIL, first difference on %s at cycle %0d (%0.3f ns): reference %0h, level %0h, seed %0d",
                     name, cycle, $realtime, reference, level, seed);
            $fatal(1, "output_stage compare: the copies differ");
        end
    endtask

    task automatic compare_data(int index, logic [31:0] reference, logic [31:0] level);
        compare(data_names[index], reference, level);
        qualified[index]++;
    endtask

    // The model counts beats in flight as the block does, accepted and not
    // yet delivered, and the stream must never hold more than 9.
    task automatic check_outputs();
        bit delivered;

        if (first_reset && rst_n) begin
            first_reset = 1'b0;
        end
        if (first_reset) begin
            accept_seen = 1'b0;
            return;
        end

        compare("in_ready", reference_in_ready, level_in_ready);
        compare("out_valid", reference_out_valid, level_out_valid);
        if (reference_out_valid) begin
            compare_data(0, reference_out_data, level_out_data);
            compare_data(1, reference_out_chain, level_out_chain);
        end

        accept_seen = rst_n && in_valid && reference_in_ready;
        delivered   = rst_n && reference_out_valid && out_ready;
        if (rst_n) begin
            depth_cycles[in_flight]++;
            accepted_beats  += accept_seen;
            delivered_beats += delivered;
            held_cycles     += reference_out_valid && !out_ready;
            refused_cycles  += in_valid && !reference_in_ready;
            in_flight       += int'(accept_seen) - int'(delivered);
            if (in_flight > 9 || in_flight < 0) begin
                $display("output_stage compare: FAIL, first difference on beats in flight at cycle %0d: %0d beats, seed %0d", cycle, in_flight, seed);
                $fatal(1, "output_stage compare: flow control broken");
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
        for (int depth = 0; depth <= 9; depth++) begin
            if (depth_cycles[depth] == 0) missing = {missing, $sformatf(" %0d beats in flight", depth)};
        end
        if (held_cycles == 0) missing = {missing, " held output"};
        if (refused_cycles == 0) missing = {missing, " refused input"};
        if (busy_resets == 0) missing = {missing, " resets with beats in flight"};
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
        for (int depth = 0; depth <= 9; depth++) begin
            depth_cycles[depth] = 0;
        end

        while (cycle < cycles) begin
            @(posedge clk);
            cycle++;
            #(PERIOD / 4);
            drive_reset();
            drive_stream();
            #(PERIOD / 2);
            check_outputs();
        end

        missing = missing_events();
        if (missing != "") begin
            $display("output_stage compare: FAIL, the stimulus never reached:%s (seed %0d)", missing, seed);
            $fatal(1, "output_stage compare: stimulus incomplete");
        end
        $display("output_stage compare: PASS, %0d cycles, %s, %0d beats accepted, %0d delivered, %0d cycles held, %0d cycles refused, %0d cycles with 9 in flight, %0d resets (%0d with beats in flight), seed %0d",
                 cycle, count_list(), accepted_beats, delivered_beats, held_cycles, refused_cycles, depth_cycles[9], resets, busy_resets, seed);
        $finish;
    end

    // WATCHDOG
    initial begin
        #1;
        #((cycles + 1000) * PERIOD);
        $display("output_stage compare: FAIL, watchdog after %0d cycles", cycle);
        $fatal(1, "output_stage compare: watchdog");
    end

endmodule
