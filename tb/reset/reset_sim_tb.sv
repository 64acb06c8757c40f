// Four-state reset of the laid-out netlist, with every control output checked for unknowns.
`timescale 1ns/100fs

module reset_sim_tb;

    localparam real CORE_PERIOD   = 8.333;
    localparam real CFG_PERIOD    = 2 * CORE_PERIOD;
    localparam int  RESET_CYCLES  = 4;      // minimum length, cycles of the own clock
    localparam int  SETTLE_CYCLES = 4;      // core cycles from the later release to the first check
    localparam int  IDLE_CYCLES   = 400;
    localparam int  BEATS         = 16;
    localparam int  WAIT_CYCLES   = 64;
    localparam real WATCHDOG      = 40000.0;

    // PORTS
    logic        clk_core = 1'b0;
    logic        rst_core_n = 1'b0;
    logic        clk_cfg = 1'b0;
    logic        rst_cfg_n = 1'b0;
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
    logic        test_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic        scan_clk0 = 1'b0;
    logic        scan_clk1 = 1'b0;
    logic        scan_clk2 = 1'b0;
    logic        scan_clk3 = 1'b0;
    logic [7:0]  scan_in = '0;
    wire  [7:0]  scan_out;
    logic        mbist_start = 1'b0;
    wire         mbist_done;
    wire         mbist_fail;

    eelpout_iqc dut (.*);

    // CLOCKS
    // Both clocks change in one step of one process, so every cfg rising
    // edge lands exactly on a core rising edge, with no delta between them.
    // The first edge comes a quarter period in, so that the reset releases
    // fall between edges.
    initial begin
        #(CORE_PERIOD / 4);
        forever begin
            clk_core = 1'b1;
            clk_cfg  = ~clk_cfg;
            #(CORE_PERIOD / 2);
            clk_core = 1'b0;
            #(CORE_PERIOD / 2);
        end
    end

    // RESETS
    // Both are low from time 0, while every register is still unknown, and
    // each sees exactly its minimum number of rising edges.
    initial begin
        #(RESET_CYCLES * CORE_PERIOD);
        rst_core_n = 1'b1;
    end

    initial begin
        #(RESET_CYCLES * CFG_PERIOD);
        rst_cfg_n = 1'b1;
    end

    // CONTROL OUTPUTS
    localparam int CONTROLS = 12;

    string names [CONTROLS] = '{
        "in_ready", "out_valid", "out_chain",
        "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_bresp",
        "s_axi_arready", "s_axi_rvalid", "s_axi_rresp",
        "mbist_done", "mbist_fail"
    };

    logic [31:0] controls [CONTROLS];
    int          unknown_samples [CONTROLS];
    int          out_data_unknown;
    int          rdata_unknown;
    int          traffic_errors;
    int          out_data_checks;
    int          rdata_checks;
    int          cycle = 0;
    int          checked_cycles;
    bit          checking;

    always_comb begin
        controls[0]  = {31'd0, in_ready};
        controls[1]  = {31'd0, out_valid};
        controls[2]  = {30'd0, out_chain};
        controls[3]  = {31'd0, s_axi_awready};
        controls[4]  = {31'd0, s_axi_wready};
        controls[5]  = {31'd0, s_axi_bvalid};
        controls[6]  = {30'd0, s_axi_bresp};
        controls[7]  = {31'd0, s_axi_arready};
        controls[8]  = {31'd0, s_axi_rvalid};
        controls[9]  = {30'd0, s_axi_rresp};
        controls[10] = {31'd0, mbist_done};
        controls[11] = {31'd0, mbist_fail};
    end

    // Core cycles counted from the later reset release
    always @(posedge clk_core) begin
        if (rst_cfg_n) begin
            cycle <= cycle + 1;
        end
    end

    int core_edges = 0;
    int cfg_edges = 0;

    always @(posedge clk_core) begin
        core_edges <= core_edges + 1;
    end

    always @(posedge clk_cfg) begin
        cfg_edges <= cfg_edges + 1;
    end

    // READIES IN RESET
    // From the second edge of its own clock, when the synchronizer has
    // asserted the domain reset, until the reset port is released, no port
    // of the domain may accept a transfer.
    int    in_reset_samples;
    int    ready_in_reset [string];
    string ready_in_reset_names;

    task automatic expect_low(input string name, input logic value, input string domain);
        in_reset_samples++;
        if (value !== 1'b0) begin
            if (!ready_in_reset.exists(name)) begin
                $error("%s is %b while the %s reset is asserted", name, value, domain);
                ready_in_reset[name] = 0;
                ready_in_reset_names = {ready_in_reset_names, " ", name};
            end
            ready_in_reset[name]++;
        end
    endtask

    always @(negedge clk_core) begin
        if (rst_core_n === 1'b0 && core_edges >= 2) begin
            expect_low("in_ready", in_ready, "core");
        end
        if (rst_cfg_n === 1'b0 && cfg_edges >= 2) begin
            expect_low("s_axi_awready", s_axi_awready, "cfg");
            expect_low("s_axi_wready", s_axi_wready, "cfg");
            expect_low("s_axi_arready", s_axi_arready, "cfg");
        end
    end

    // SINK READIES AND CHECKS
    // The readies are drawn at random, so that registers which hold their
    // value while a ready is low are seen in both states.
    int beats_out;

    always @(negedge clk_core) begin
        out_ready    = 1'($urandom_range(1));
        s_axi_bready = 1'($urandom_range(1));
        s_axi_rready = 1'($urandom_range(1));

        if (checking) begin
            checked_cycles++;
            for (int i = 0; i < CONTROLS; i++) begin
                if ($isunknown(controls[i])) begin
                    if (unknown_samples[i] == 0) begin
                        $error("%s unknown (%b) %0d core cycles after the reset release", names[i], controls[i], cycle);
                    end
                    unknown_samples[i]++;
                end
            end

            if (out_valid === 1'b1) begin
                out_data_checks++;
                if ($isunknown(out_data)) begin
                    if (out_data_unknown == 0) begin
                        $error("out_data unknown (%h) with out_valid high %0d core cycles after the reset release", out_data, cycle);
                    end
                    out_data_unknown++;
                end
                if (out_ready === 1'b1) begin
                    beats_out++;
                end
            end

            if (s_axi_rvalid === 1'b1) begin
                rdata_checks++;
                if ($isunknown(s_axi_rdata)) begin
                    if (rdata_unknown == 0) begin
                        $error("s_axi_rdata unknown (%h) with s_axi_rvalid high %0d core cycles after the reset release", s_axi_rdata, cycle);
                    end
                    rdata_unknown++;
                end
            end
        end
    end

    // TRAFFIC
    // Inputs are driven between core edges. A cfg edge follows a core
    // falling edge at which clk_cfg is low.
    task automatic before_cfg_edge();
        do begin
            @(negedge clk_core);
        end while (clk_cfg !== 1'b0);
    endtask

    task automatic read_register(input logic [11:0] address, output logic [31:0] value, output bit answered);
        int waited;

        answered = 1'b0;
        value = 'x;
        before_cfg_edge();
        s_axi_araddr  = address;
        s_axi_arvalid = 1'b1;

        waited = 0;
        while (s_axi_arready !== 1'b1 && waited < WAIT_CYCLES) begin
            before_cfg_edge();
            waited++;
        end
        if (s_axi_arready !== 1'b1) begin
            $error("read of 0x%03h: s_axi_arready never rose", address);
            traffic_errors++;
            s_axi_arvalid = 1'b0;
            return;
        end
        before_cfg_edge();
        s_axi_arvalid = 1'b0;

        waited = 0;
        while (s_axi_rvalid !== 1'b1 && waited < WAIT_CYCLES) begin
            before_cfg_edge();
            waited++;
        end
        if (s_axi_rvalid !== 1'b1) begin
            $error("read of 0x%03h: s_axi_rvalid never rose", address);
            traffic_errors++;
            return;
        end
        value = s_axi_rdata;

        waited = 0;
        while (s_axi_rvalid === 1'b1 && waited < WAIT_CYCLES) begin
            before_cfg_edge();
            waited++;
        end
        answered = (s_axi_rvalid === 1'b0);
        if (!answered) begin
            $error("read of 0x%03h: s_axi_rvalid never fell", address);
            traffic_errors++;
        end
    endtask

    task automatic send_beat(input logic [1:0] chain, input logic [23:0] data, output bit taken);
        int waited;

        @(negedge clk_core);
        in_valid = 1'b1;
        in_chain = chain;
        in_data  = data;
        waited = 0;
        while (in_ready !== 1'b1 && waited < WAIT_CYCLES) begin
            @(negedge clk_core);
            waited++;
        end
        taken = (in_ready === 1'b1);
        @(negedge clk_core);
        in_valid = 1'b0;
        if (!taken) begin
            $error("beat %h on chain %0d: in_ready never rose", data, chain);
            traffic_errors++;
        end
    endtask

    // SEQUENCE
    initial begin
        logic [11:0] addresses [$];
        logic [31:0] value;
        logic [31:0] id;
        bit          answered;
        bit          taken;
        int          beats_in;
        int          taps;
        int          waited;
        int          bad_outputs;
        string       bad_names;
        string       failures [$];
        string       verdict;

        checking = 1'b0;
        beats_out = 0;

        @(posedge rst_cfg_n);
        repeat (SETTLE_CYCLES) @(posedge clk_core);
        checking = 1'b1;

        // Idle, every input valid low
        repeat (IDLE_CYCLES) @(posedge clk_core);

        // Every register of the map, taps as the ID gives their count
        read_register(12'h000, id, answered);
        if (!answered || id[31:8] !== 24'hE1C001) begin
            $error("ID reads %h, so the register reads do not reach the register file", id);
            traffic_errors++;
        end
        taps = answered ? int'(id[7:0]) : 0;
        for (int address = 12'h004; address <= 12'h028; address += 4) begin
            addresses.push_back(address);
        end
        for (int address = 12'h040; address < 12'h080; address += 4) begin
            addresses.push_back(address);
        end
        for (int chain = 0; chain < 4; chain++) begin
            for (int tap = 0; tap < taps; tap++) begin
                addresses.push_back(12'h100 + 32 * chain + 4 * tap);
            end
        end
        foreach (addresses[i]) begin
            read_register(addresses[i], value, answered);
        end

        // A short stream through the corrector
        beats_in = 0;
        for (int beat = 0; beat < BEATS; beat++) begin
            send_beat(2'(beat), 24'($urandom), taken);
            if (!taken) begin
                break;
            end
            beats_in++;
        end
        waited = 0;
        while (beats_out < beats_in && waited < WAIT_CYCLES) begin
            @(posedge clk_core);
            waited++;
        end
        if (beats_out != beats_in) begin
            $error("%0d beats entered and %0d left", beats_in, beats_out);
            traffic_errors++;
        end
        @(negedge clk_core);
        checking = 1'b0;

        // VERDICT
        bad_outputs = 0;
        bad_names = "";
        for (int i = 0; i < CONTROLS; i++) begin
            $display("FIGURE reset_unknown_%s %0d", names[i], unknown_samples[i]);
            if (unknown_samples[i] > 0) begin
                bad_outputs++;
                bad_names = {bad_names, " ", names[i]};
            end
        end
        $display("FIGURE reset_checked_cycles %0d", checked_cycles);
        $display("FIGURE reset_in_reset_samples %0d", in_reset_samples);
        $display("FIGURE reset_out_data_checks %0d", out_data_checks);
        $display("FIGURE reset_rdata_checks %0d", rdata_checks);

        if (bad_outputs > 0) begin
            failures.push_back($sformatf("%0d control outputs unknown after reset:%s", bad_outputs, bad_names));
        end
        if (ready_in_reset.num() > 0) begin
            failures.push_back($sformatf("readies not low in reset:%s", ready_in_reset_names));
        end
        if (out_data_unknown > 0 || rdata_unknown > 0) begin
            failures.push_back($sformatf("data unknown with its valid high on %0d out_data and %0d s_axi_rdata samples",
                                         out_data_unknown, rdata_unknown));
        end
        if (traffic_errors > 0) begin
            failures.push_back($sformatf("%0d reads or beats did not complete", traffic_errors));
        end
        if (in_reset_samples == 0 || out_data_checks == 0 || rdata_checks == 0) begin
            failures.push_back("a check saw no sample");
        end

        if (failures.size() > 0) begin
            verdict = failures[0];
            for (int i = 1; i < failures.size(); i++) begin
                verdict = {verdict, ", ", failures[i]};
            end
            $fatal(1, "reset sim: %s", verdict);
        end
        $display("reset sim: readies low in reset on %0d samples, %0d control outputs known on %0d core cycles, data known on %0d out_data and %0d s_axi_rdata samples",
                 in_reset_samples, CONTROLS, checked_cycles, out_data_checks, rdata_checks);
        $finish;
    end

    initial begin
        #(WATCHDOG);
        $fatal(1, "reset sim: no verdict after %0t", $time);
    end

endmodule
