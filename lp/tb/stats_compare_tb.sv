// Release 1.1's statistics unit and the power-recovery copy side by side on one random stimulus.
`timescale 1ns/1ps

module stats_compare_tb #(
    parameter int CONJ_TAPS = 3
);

    localparam real PERIOD       = 8.333;
    localparam int  RESET_CYCLES = 4;       // minimum length of the core domain reset
    localparam int  FIRST_RESET  = 8;
    localparam int  FFT_CYCLES   = 1104;    // one chain's FFT, 8 stages of 128 butterflies and 10 drain cycles
    localparam int  DATA_OUTPUTS = 8;

    int cycles = 300000;
    int seed   = 1;

    // INPUTS
    logic        clk          = 1'b0;
    logic        rst_n        = 1'b0;
    logic        scan_en      = 1'b0;
    logic        start        = 1'b0;
    logic [1:0]  chain        = '0;
    logic        first        = 1'b0;
    logic [31:0] bank_rdata_a = '0;
    logic [31:0] bank_rdata_b = '0;
    logic [31:0] acc_rdata_re = '0;
    logic [31:0] acc_rdata_im = '0;
    logic [31:0] acc_rdata_up = '0;
    logic [31:0] acc_rdata_lo = '0;

    // OUTPUTS OF BOTH COPIES
    wire         reference_done;
    wire         reference_bank_en;
    wire  [7:0]  reference_bank_addr_a;
    wire  [7:0]  reference_bank_addr_b;
    wire         reference_acc_rd_en;
    wire  [8:0]  reference_acc_rd_addr;
    wire         reference_acc_wr_en;
    wire  [8:0]  reference_acc_wr_addr;
    wire  [31:0] reference_acc_wdata_re;
    wire  [31:0] reference_acc_wdata_im;
    wire  [31:0] reference_acc_wdata_up;
    wire  [31:0] reference_acc_wdata_lo;
    wire         level_done;
    wire         level_bank_en;
    wire  [7:0]  level_bank_addr_a;
    wire  [7:0]  level_bank_addr_b;
    wire         level_acc_rd_en;
    wire  [8:0]  level_acc_rd_addr;
    wire         level_acc_wr_en;
    wire  [8:0]  level_acc_wr_addr;
    wire  [31:0] level_acc_wdata_re;
    wire  [31:0] level_acc_wdata_im;
    wire  [31:0] level_acc_wdata_up;
    wire  [31:0] level_acc_wdata_lo;

    // The make renames release 1.1's module to stats_reference in a copy
    // under the build folder, because both copies are named stats.
    stats_reference u_reference (
        .clk          (clk),
        .rst_n        (rst_n),
        .start        (start),
        .chain        (chain),
        .first        (first),
        .done         (reference_done),
        .bank_en      (reference_bank_en),
        .bank_addr_a  (reference_bank_addr_a),
        .bank_addr_b  (reference_bank_addr_b),
        .bank_rdata_a (bank_rdata_a),
        .bank_rdata_b (bank_rdata_b),
        .acc_rd_en    (reference_acc_rd_en),
        .acc_rd_addr  (reference_acc_rd_addr),
        .acc_rdata_re (acc_rdata_re),
        .acc_rdata_im (acc_rdata_im),
        .acc_rdata_up (acc_rdata_up),
        .acc_rdata_lo (acc_rdata_lo),
        .acc_wr_en    (reference_acc_wr_en),
        .acc_wr_addr  (reference_acc_wr_addr),
        .acc_wdata_re (reference_acc_wdata_re),
        .acc_wdata_im (reference_acc_wdata_im),
        .acc_wdata_up (reference_acc_wdata_up),
        .acc_wdata_lo (reference_acc_wdata_lo)
    );

    stats u_level (
        .clk          (clk),
        .rst_n        (rst_n),
`ifdef LP_COMPARE_SCAN_EN
        .scan_en      (scan_en),
`endif
        .start        (start),
        .chain        (chain),
        .first        (first),
        .done         (level_done),
        .bank_en      (level_bank_en),
        .bank_addr_a  (level_bank_addr_a),
        .bank_addr_b  (level_bank_addr_b),
        .bank_rdata_a (bank_rdata_a),
        .bank_rdata_b (bank_rdata_b),
        .acc_rd_en    (level_acc_rd_en),
        .acc_rd_addr  (level_acc_rd_addr),
        .acc_rdata_re (acc_rdata_re),
        .acc_rdata_im (acc_rdata_im),
        .acc_rdata_up (acc_rdata_up),
        .acc_rdata_lo (acc_rdata_lo),
        .acc_wr_en    (level_acc_wr_en),
        .acc_wr_addr  (level_acc_wr_addr),
        .acc_wdata_re (level_acc_wdata_re),
        .acc_wdata_im (level_acc_wdata_im),
        .acc_wdata_up (level_acc_wdata_up),
        .acc_wdata_lo (level_acc_wdata_lo)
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

    // COUNTS
    longint cycle           = 0;
    longint qualified       [DATA_OUTPUTS];
    string  data_names      [DATA_OUTPUTS] = '{"bank_addr_a", "bank_addr_b", "acc_rd_addr", "acc_wr_addr",
                                               "acc_wdata_re", "acc_wdata_im", "acc_wdata_up", "acc_wdata_lo"};
    int     passes          = 0;
    int     chain_passes    [4] = '{0, 0, 0, 0};
    int     first_passes    = 0;
    int     first_rises     = 0;
    int     done_pulses     = 0;
    int     resets          = 0;
    int     mid_pass_resets = 0;

    // CLOCK
    initial begin
        forever begin
            #(PERIOD / 2) clk = ~clk;
        end
    end

    // MEMORY MODELS
    // The working bank holds one chain's spectrum, {re, im}, and the four
    // accumulator banks the sums. A read port registers the macro output on
    // the edge after the read, like the port register of the SRAM wrapper,
    // and holds it until the next read.
    typedef struct {
        bit          read;
        logic [31:0] dout;
    } read_port_t;

    logic [31:0] spectrum [256];
    logic [31:0] sums     [4][512];
    read_port_t  bank_port_a;
    read_port_t  bank_port_b;
    read_port_t  acc_port  [4];
    int          spectrum_mode = 0;

    // Bins of a real FFT stay within 2,047; the others reach the rails.
    function automatic logic [15:0] pick_part();
        case (spectrum_mode)
            0: return 16'(random32());
            1: return 16'(random_range(-2047, 2047));
            2: begin
                case (random_range(0, 5))
                    0: return 16'h7FFF;
                    1: return 16'h8000;
                    2: return 16'h8001;
                    3: return 16'hFFFF;
                    4: return 16'h0000;
                    default: return 16'(random32());
                endcase
            end
            default: return one_in(8) ? 16'(random_range(-2047, 2047)) : 16'(random_range(-2, 2));
        endcase
    endfunction

    task automatic new_spectrum();
        spectrum_mode = random_range(0, 3);
        for (int bin = 0; bin < 256; bin++) begin
            spectrum[bin] = {pick_part(), pick_part()};
        end
    endtask

    // Requests seen before an edge act on that edge.
    bit          bank_request;
    logic [7:0]  bank_request_addr_a;
    logic [7:0]  bank_request_addr_b;
    bit          acc_read_request;
    logic [8:0]  acc_read_request_addr;
    bit          acc_write_request;
    logic [8:0]  acc_write_request_addr;
    logic [31:0] acc_write_request_data [4];

    task automatic clock_memories();
        if (bank_port_a.read) bank_rdata_a = bank_port_a.dout;
        if (bank_port_b.read) bank_rdata_b = bank_port_b.dout;
        if (acc_port[0].read) acc_rdata_re = acc_port[0].dout;
        if (acc_port[1].read) acc_rdata_im = acc_port[1].dout;
        if (acc_port[2].read) acc_rdata_up = acc_port[2].dout;
        if (acc_port[3].read) acc_rdata_lo = acc_port[3].dout;

        bank_port_a.read = bank_request;
        bank_port_b.read = bank_request;
        if (bank_request) begin
            bank_port_a.dout = spectrum[bank_request_addr_a];
            bank_port_b.dout = spectrum[bank_request_addr_b];
        end
        for (int bank = 0; bank < 4; bank++) begin
            acc_port[bank].read = acc_read_request;
            if (acc_read_request) begin
                acc_port[bank].dout = sums[bank][acc_read_request_addr];
            end
            if (acc_write_request) begin
                sums[bank][acc_write_request_addr] = acc_write_request_data[bank];
            end
        end
    endtask

    // ANALYZER
    // A pass starts with a one-cycle start, with chain and first steady
    // until its done. The next start comes no sooner than one FFT later,
    // during which the FFT reads and rewrites the working bank, and at the
    // end of a period the tap update reads the accumulator banks. A halted
    // analyzer starts a new period during a pass, so first may rise then.
    int  gap_left        = FFT_CYCLES + 300;
    bit  pass_open       = 1'b0;
    int  update_left     = 0;
    bit  other_bank_read = 1'b0;
    bit  other_acc_read  = 1'b0;
    logic [7:0] other_addr_a;
    logic [7:0] other_addr_b;
    logic [8:0] other_acc_addr;

    task automatic drive_analyzer();
        start           = 1'b0;
        other_bank_read = 1'b0;
        other_acc_read  = 1'b0;

        if (!rst_n) begin
            pass_open   = 1'b0;
            update_left = 0;
            gap_left    = random_range(FFT_CYCLES + 256, FFT_CYCLES + 2000);
            return;
        end

        if (pass_open) begin
            if (!first && one_in(3000)) begin
                first = 1'b1;
                first_rises++;
            end
            return;
        end

        gap_left--;
        if (gap_left == 0) begin
            start     = 1'b1;
            pass_open = 1'b1;
            passes++;
            chain_passes[chain]++;
            if (first) first_passes++;
            return;
        end

        if (gap_left == FFT_CYCLES) begin
            chain = 2'(random_range(0, 3));
            first = one_in(3);
        end
        if (gap_left == 140) begin
            new_spectrum();
        end
        if (gap_left > 140 && one_in(2)) begin
            other_bank_read = 1'b1;
            other_addr_a    = 8'(random32());
            other_addr_b    = 8'(random32());
        end

        if (update_left == 0 && gap_left > 600 && one_in(3000)) begin
            update_left = random_range(50, 508);
        end
        if (update_left > 0) begin
            update_left--;
            other_acc_read = one_in(2);
            other_acc_addr = 9'(random32());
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
                if (pass_open) mid_pass_resets++;
            end
        join_none
    endtask

    task automatic drive_reset();
        if (!rst_n) begin
            reset_left--;
            if (reset_left <= 0) begin
                rst_n = 1'b1;
            end
        end else if (!reset_scheduled && one_in(pass_open ? 700 : 20000)) begin
            schedule_reset();
        end
    endtask

    // COMPARE
    task automatic compare(string name, logic [31:0] reference, logic [31:0] level);
        if ($isunknown(reference) || $isunknown(level) || reference !== level) begin
            $display("stats compare: FAIL, first difference on %s at cycle %0d (%0.3f ns): reference %0h, level %0h, seed %0d",
                     name, cycle, $realtime, reference, level, seed);
            $fatal(1, "stats compare: the copies differ");
        end
    endtask

    task automatic compare_data(int index, logic [31:0] reference, logic [31:0] level);
        compare(data_names[index], reference, level);
        qualified[index]++;
    endtask

    task automatic check_outputs();
        if (first_reset && rst_n) begin
            first_reset = 1'b0;
        end
        if (first_reset) begin
            return;
        end

        compare("done", reference_done, level_done);
        compare("bank_en", reference_bank_en, level_bank_en);
        compare("acc_rd_en", reference_acc_rd_en, level_acc_rd_en);
        compare("acc_wr_en", reference_acc_wr_en, level_acc_wr_en);

        if (reference_bank_en) begin
            compare_data(0, reference_bank_addr_a, level_bank_addr_a);
            compare_data(1, reference_bank_addr_b, level_bank_addr_b);
        end
        if (reference_acc_rd_en) begin
            compare_data(2, reference_acc_rd_addr, level_acc_rd_addr);
        end
        if (reference_acc_wr_en) begin
            compare_data(3, reference_acc_wr_addr, level_acc_wr_addr);
            compare_data(4, reference_acc_wdata_re, level_acc_wdata_re);
            compare_data(5, reference_acc_wdata_im, level_acc_wdata_im);
            compare_data(6, reference_acc_wdata_up, level_acc_wdata_up);
            compare_data(7, reference_acc_wdata_lo, level_acc_wdata_lo);
        end

        if (reference_done && rst_n) begin
            done_pulses++;
            pass_open = 1'b0;
            gap_left  = one_in(4) ? random_range(FFT_CYCLES + 256, FFT_CYCLES + 3000) : random_range(FFT_CYCLES + 8, FFT_CYCLES + 200);
        end
    endtask

    // The memories see the reference's requests, which the compare has
    // just found equal to the level's.
    task automatic sample_requests();
        bank_request          = (reference_bank_en === 1'b1) || other_bank_read;
        bank_request_addr_a   = (reference_bank_en === 1'b1) ? reference_bank_addr_a : other_addr_a;
        bank_request_addr_b   = (reference_bank_en === 1'b1) ? reference_bank_addr_b : other_addr_b;
        acc_read_request      = (reference_acc_rd_en === 1'b1) || other_acc_read;
        acc_read_request_addr = (reference_acc_rd_en === 1'b1) ? reference_acc_rd_addr : other_acc_addr;
        acc_write_request     = reference_acc_wr_en === 1'b1;
        acc_write_request_addr    = reference_acc_wr_addr;
        acc_write_request_data[0] = reference_acc_wdata_re;
        acc_write_request_data[1] = reference_acc_wdata_im;
        acc_write_request_data[2] = reference_acc_wdata_up;
        acc_write_request_data[3] = reference_acc_wdata_lo;
    endtask

    // Every kind of event that the stimulus is meant to reach must have
    // happened, and every data output must have been compared.
    function automatic string missing_events();
        string missing;

        missing = "";
        for (int index = 0; index < DATA_OUTPUTS; index++) begin
            if (qualified[index] == 0) missing = {missing, " compares of ", data_names[index]};
        end
        for (int index = 0; index < 4; index++) begin
            if (chain_passes[index] == 0) missing = {missing, $sformatf(" passes of chain %0d", index)};
        end
        if (first_passes == 0) missing = {missing, " first passes"};
        if (first_passes == passes) missing = {missing, " later passes"};
        if (first_rises == 0) missing = {missing, " first rising in a pass"};
        if (done_pulses == 0) missing = {missing, " done"};
        if (mid_pass_resets == 0) missing = {missing, " resets in a pass"};
        if (resets == mid_pass_resets) missing = {missing, " resets between passes"};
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
        new_spectrum();
        for (int bank = 0; bank < 4; bank++) begin
            for (int address = 0; address < 512; address++) begin
                sums[bank][address] = random32();
            end
        end
        bank_request      = 1'b0;
        acc_read_request  = 1'b0;
        acc_write_request = 1'b0;

        while (cycle < cycles) begin
            @(posedge clk);
            cycle++;
            #(PERIOD / 4);
            clock_memories();
            drive_reset();
            drive_analyzer();
            #(PERIOD / 2);
            check_outputs();
            sample_requests();
        end

        missing = missing_events();
        if (missing != "") begin
            $display("stats compare: FAIL, the stimulus never reached:%s (seed %0d)", missing, seed);
            $fatal(1, "stats compare: stimulus incomplete");
        end
        $display("stats compare: PASS, %0d cycles, %s, %0d passes (chains %0d/%0d/%0d/%0d, %0d first), %0d rises of first in a pass, %0d resets (%0d in a pass), seed %0d",
                 cycle, count_list(), passes, chain_passes[0], chain_passes[1], chain_passes[2], chain_passes[3],
                 first_passes, first_rises, resets, mid_pass_resets, seed);
        $finish;
    end

    // WATCHDOG
    initial begin
        #1;
        #((cycles + 1000) * PERIOD);
        $display("stats compare: FAIL, watchdog after %0d cycles", cycle);
        $fatal(1, "stats compare: watchdog");
    end

endmodule
