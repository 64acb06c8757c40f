// Scan capture of the laid-out netlist, with the SRAM observation flops checked against their fold.
`timescale 1ns/10ps

module scan_capture_tb;

    localparam int  CHAINS = 8;
    localparam int  GROUPS = 4;
    localparam real PERIOD = 25.0;
    localparam real STAGGER = 6.25;
    localparam real SAMPLE_AHEAD = 1.0;     // sampling before a capture edge
    localparam int  OBS_WIDTH = 43;         // enable, write enable, 9 address and 32 data bits
    localparam int  MAX_EDGES = 4096;
    localparam int  REPORTED = 20;          // messages of each kind

    // PORTS
    logic        clk_core = 1'b0;
    logic        rst_core_n = 1'b1;
    logic        clk_cfg = 1'b0;
    logic        rst_cfg_n = 1'b1;
    logic        in_valid = 1'b0;
    wire         in_ready;
    logic [23:0] in_data = '0;
    logic [1:0]  in_chain = '0;
    wire         out_valid;
    logic        out_ready = 1'b0;
    wire  [23:0] out_data;
    wire  [1:0]  out_chain;
    logic        s_axi_awvalid = 1'b0;
    wire         s_axi_awready;
    logic [11:0] s_axi_awaddr = '0;
    logic [2:0]  s_axi_awprot = '0;
    logic        s_axi_wvalid = 1'b0;
    wire         s_axi_wready;
    logic [31:0] s_axi_wdata = '0;
    logic [3:0]  s_axi_wstrb = '0;
    wire         s_axi_bvalid;
    logic        s_axi_bready = 1'b0;
    wire  [1:0]  s_axi_bresp;
    logic        s_axi_arvalid = 1'b0;
    wire         s_axi_arready;
    logic [11:0] s_axi_araddr = '0;
    logic [2:0]  s_axi_arprot = '0;
    wire         s_axi_rvalid;
    logic        s_axi_rready = 1'b0;
    wire  [31:0] s_axi_rdata;
    wire  [1:0]  s_axi_rresp;
    logic        test_mode = 1'b1;
    logic        scan_en = 1'b1;
    wire         scan_clk0;
    wire         scan_clk1;
    wire         scan_clk2;
    wire         scan_clk3;
    logic [7:0]  scan_in = '0;
    wire  [7:0]  scan_out;
    logic        mbist_start = 1'b0;
    wire         mbist_done;
    wire         mbist_fail;

    eelpout_iqc dut (.*);

    // CHAIN ORDER AND PROBES
    // The macro models start with unknown read data where a real macro
    // holds some logic level, and no macro is read in test modes. The bench
    // loads the models' read registers with random data before each capture
    // to keep that unknown out of the read-data registers.
    `define MODEL_READ_DATA_A i_SRAM_2P_behavioral_bm_bist.dr_a_r
    `define MODEL_READ_DATA_B i_SRAM_2P_behavioral_bm_bist.dr_b_r

    `include "capture_probes.svh"

    int flop_chain [FLOPS];
    int flop_position [FLOPS];
    int obs_port [FLOPS];
    int obs_bit [FLOPS];

    // SCAN CLOCKS
    logic [GROUPS-1:0] scan_clock = '0;

    assign scan_clk0 = scan_clock[0];
    assign scan_clk1 = scan_clock[1];
    assign scan_clk2 = scan_clock[2];
    assign scan_clk3 = scan_clock[3];

    task automatic wait_until(input realtime moment);
        if (moment > $realtime) begin
            #(moment - $realtime);
        end
    endtask

    task automatic pulse(input int g, input realtime rise);
        wait_until(rise);
        scan_clock[g] = 1'b1;
        #(PERIOD / 2);
        scan_clock[g] = 1'b0;
    endtask

    // SHIFT
    int   edges;
    logic load [CHAINS][MAX_EDGES];
    logic unload [CHAINS][MAX_EDGES];

    // Every group takes the same number of edges, one per 25 ns slot, and
    // group g rises g staggers into the slot.
    task automatic shift_group(input int g, input int first_slot);
        for (int j = 0; j < edges; j++) begin
            realtime rise;
            rise = (first_slot + j) * PERIOD + g * STAGGER;
            wait_until(rise - PERIOD / 4);
            for (int n = 2 * g; n < 2 * g + 2; n++) begin
                unload[n][j] = scan_out[n];
                scan_in[n] = load[n][j];
            end
            pulse(g, rise);
        end
    endtask

    logic [31:0] load_signature = '0;      // of every bit loaded, to tell seeds apart

    task automatic draw_pattern();
        for (int n = 0; n < CHAINS; n++) begin
            for (int j = 0; j < edges; j++) begin
                load[n][j] = 1'($urandom_range(1));
                load_signature = {load_signature[30:0], load_signature[31] ^ load[n][j]};
            end
        end
        in_valid = 1'($urandom);
        in_data = 24'($urandom);
        in_chain = 2'($urandom);
        out_ready = 1'($urandom);
        s_axi_awvalid = 1'($urandom);
        s_axi_awaddr = 12'($urandom);
        s_axi_awprot = 3'($urandom);
        s_axi_wvalid = 1'($urandom);
        s_axi_wdata = $urandom;
        s_axi_wstrb = 4'($urandom);
        s_axi_bready = 1'($urandom);
        s_axi_arvalid = 1'($urandom);
        s_axi_araddr = 12'($urandom);
        s_axi_arprot = 3'($urandom);
        s_axi_rready = 1'($urandom);
        mbist_start = 1'($urandom);
        preload_read_data();
    endtask

    // CAPTURE
    bit   stagger_capture;
    bit   capturing = 1'b0;
    int   pulses [FLOPS];
    logic loaded [FLOPS];
    logic sampled [FLOPS];
    logic folded [FLOPS];
    int   load_mismatches = 0;
    int   enable_faults = 0;

    for (genvar k = 0; k < FLOPS; k++) begin : g_pulses
        always @(posedge flop_clk[k]) begin
            if (capturing) begin
                pulses[k]++;
            end
        end
    end

    function automatic logic [7:0] fold(input logic [OBS_WIDTH-1:0] bits, input int count);
        logic [7:0] result;
        result = '0;
        for (int b = 0; b < count; b++) begin
            result[b % 8] ^= bits[b];
        end
        return result;
    endfunction

    // Scan enable falls one period after the last shift edge of scan_clk3,
    // and the capture slot follows the next idle period. Scan enable rises
    // one period after the last capture edge, and shift resumes a full
    // period later.
    task automatic capture_group(input int g, input int slot);
        realtime rise;
        logic [7:0] expected;
        rise = slot * PERIOD + (stagger_capture ? g * STAGGER : 0.0);
        wait_until(rise - SAMPLE_AHEAD);
        for (int k = 0; k < FLOPS; k++) begin
            if (flop_chain[k] / 2 != g) begin
                continue;
            end
            sampled[k] = flop_d[k];
            if (flop_sce[k] !== 1'b0) begin
                enable_faults++;
            end
            if (obs_port[k] >= 0) begin
                expected = fold(observed[obs_port[k]], OBS_BITS[obs_port[k]]);
                folded[k] = expected[obs_bit[k]];
            end
        end
        pulse(g, rise);
    endtask

    task automatic capture(input int pattern, input int slot);
        wait_until((slot - 2) * PERIOD + 3 * STAGGER);
        for (int k = 0; k < FLOPS; k++) begin
            logic expected;
            expected = load[flop_chain[k]][edges - 1 - flop_position[k]] ^ FLOP_IN_PARITY[k];
            loaded[k] = flop_q[k];
            if (flop_q[k] !== expected) begin
                if (load_mismatches < REPORTED) begin
                    $error("load mismatch: %s, chain %0d position %0d, pattern %0d: holds %b, shifted in %b",
                           FLOP_NAME[k], flop_chain[k], flop_position[k], pattern, flop_q[k], expected);
                end
                load_mismatches++;
            end
            if (flop_sce[k] !== 1'b1) begin
                enable_faults++;
            end
            pulses[k] = 0;
        end
        capturing = 1'b1;
        scan_en = 1'b0;

        fork
            capture_group(0, slot);
            capture_group(1, slot);
            capture_group(2, slot);
            capture_group(3, slot);
        join

        wait_until((slot + 1) * PERIOD + 3 * STAGGER);
        capturing = 1'b0;
        scan_en = 1'b1;
    endtask

    // COMPARE
    int fold_checks = 0;
    int fold_mismatches = 0;
    int capture_mismatches = 0;
    int unknown_bits = 0;
    int captured_bits = 0;
    int clocked_bits = 0;
    bit fold_values [FLOPS][2];

    task automatic compare(input int pattern);
        for (int k = 0; k < FLOPS; k++) begin
            int   n;
            logic captured;
            logic expected;
            n = flop_chain[k];
            captured = unload[n][CHAIN_LENGTH[n] - 1 - flop_position[k]] ^ FLOP_OUT_PARITY[k];
            captured_bits++;
            clocked_bits += pulses[k] == 1;

            if (captured !== 1'b0 && captured !== 1'b1) begin
                if (unknown_bits < REPORTED) begin
                    $error("unknown capture: %s, chain %0d position %0d, pattern %0d: %b",
                           FLOP_NAME[k], n, flop_position[k], pattern, captured);
                end
                unknown_bits++;
            end

            // A flop whose clock gate stayed closed keeps its shifted-in bit.
            if (pulses[k] > 1) begin
                expected = 1'bx;
            end else begin
                expected = pulses[k] == 1 ? sampled[k] : loaded[k];
            end
            if (captured !== expected) begin
                if (capture_mismatches < REPORTED) begin
                    $error("capture mismatch: %s, chain %0d position %0d, pattern %0d: %0d pulses, captured %b, expected %b",
                           FLOP_NAME[k], n, flop_position[k], pattern, pulses[k], captured, expected);
                end
                capture_mismatches++;
            end

            if (obs_port[k] >= 0) begin
                fold_checks++;
                if (captured === 1'b0 || captured === 1'b1) begin
                    fold_values[k][captured] = 1'b1;
                end
                if (captured !== folded[k] || pulses[k] != 1 || (folded[k] !== 1'b0 && folded[k] !== 1'b1)) begin
                    if (fold_mismatches < REPORTED) begin
                        $error("fold mismatch: %s (%s bit %0d), pattern %0d: captured %b, D pin %b, fold of the macro inputs %b, %0d pulses",
                               FLOP_NAME[k], OBS_PORT_NAME[obs_port[k]], obs_bit[k], pattern,
                               captured, sampled[k], folded[k], pulses[k]);
                    end
                    fold_mismatches++;
                end
            end
        end
    endtask

    // RUN
    initial begin
        int patterns;
        int first;
        int expected_length;
        int toggled;

        if (!$value$plusargs("patterns=%d", patterns)) begin
            patterns = 16;
        end
        stagger_capture = $test$plusargs("stagger_capture");

        // The lengths that the scan stage reported must match the chains
        // traced in the database.
        edges = 0;
        for (int n = 0; n < CHAINS; n++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", n), expected_length)) begin
                $fatal(1, "no +length%0d: the bench needs the chain lengths that the scan stage wrote", n);
            end
            if (expected_length != CHAIN_LENGTH[n]) begin
                $fatal(1, "chain %0d: %0d flops traced in the database, the scan stage reports %0d",
                       n, CHAIN_LENGTH[n], expected_length);
            end
            if (CHAIN_LENGTH[n] > edges) begin
                edges = CHAIN_LENGTH[n];
            end
        end
        if (edges > MAX_EDGES) begin
            $fatal(1, "a chain of %0d flops is longer than the bench can hold", edges);
        end

        first = 0;
        for (int n = 0; n < CHAINS; n++) begin
            for (int q = 0; q < CHAIN_LENGTH[n]; q++) begin
                flop_chain[first + q] = n;
                flop_position[first + q] = q;
                obs_port[first + q] = -1;
            end
            first += CHAIN_LENGTH[n];
        end
        for (int p = 0; p < OBS_PORTS; p++) begin
            for (int i = 0; i < 8; i++) begin
                obs_port[OBS_FLOP[p][i]] = p;
                obs_bit[OBS_FLOP[p][i]] = i;
            end
        end

        // Each pass unloads the previous pattern while it loads the next.
        // A pass takes the shift slots, two idle slots, the capture slot and
        // two more idle slots.
        for (int pass = 0; pass <= patterns; pass++) begin
            int first_slot;
            first_slot = 1 + pass * (edges + 5);
            draw_pattern();
            fork
                shift_group(0, first_slot);
                shift_group(1, first_slot);
                shift_group(2, first_slot);
                shift_group(3, first_slot);
            join
            if (pass > 0) begin
                compare(pass - 1);
            end
            if (pass < patterns) begin
                capture(pass, first_slot + edges + 2);
            end
        end

        toggled = 0;
        for (int k = 0; k < FLOPS; k++) begin
            toggled += fold_values[k][0] && fold_values[k][1];
        end

        $display("FIGURE capture_patterns %0d", patterns);
        $display("FIGURE capture_load_signature %08h", load_signature);
        $display("FIGURE capture_fold_checks %0d", fold_checks);
        $display("FIGURE capture_fold_mismatches %0d", fold_mismatches);
        $display("FIGURE capture_fold_flops_seen_both %0d", toggled);
        $display("FIGURE capture_clocked_bits %0d", clocked_bits);
        $display("FIGURE capture_mismatches %0d", capture_mismatches);
        $display("FIGURE capture_unknown_bits %0d", unknown_bits);
        if (fold_mismatches + capture_mismatches + unknown_bits + load_mismatches + enable_faults > 0) begin
            $fatal(1, "scan capture: %0d fold mismatches, %0d capture mismatches, %0d unknown bits, %0d load mismatches, %0d scan enable faults in %0d patterns",
                   fold_mismatches, capture_mismatches, unknown_bits, load_mismatches, enable_faults, patterns);
        end
        $display("scan capture: %0d patterns, %0d observation flops and %0d chain bits match, %s capture",
                 patterns, OBS_PORTS * 8, captured_bits, stagger_capture ? "staggered" : "aligned");
        $finish;
    end

endmodule
