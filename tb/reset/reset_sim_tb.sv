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
    localparam int  BIST_CYCLES   = 12000;  // limit on a BIST run, which takes 10,245
    localparam int  FLIGHT_CYCLES = 64;     // core cycles of streaming ahead of an alone reset
    localparam real WATCHDOG      = 400000.0;

    // REGISTER MAP
    localparam logic [11:0] ADDR_ID         = 12'h000;
    localparam logic [11:0] ADDR_CTRL       = 12'h004;
    localparam logic [11:0] ADDR_STEP       = 12'h008;
    localparam logic [11:0] ADDR_AVG_LEN    = 12'h00C;
    localparam logic [11:0] ADDR_CHAIN_EN   = 12'h010;
    localparam logic [11:0] ADDR_DC_SHIFT   = 12'h014;
    localparam logic [11:0] ADDR_STATUS     = 12'h018;
    localparam logic [11:0] ADDR_MBIST_CTRL = 12'h020;

    localparam logic [31:0] CTRL_ENABLE    = 32'h0000_0001;
    localparam logic [31:0] CTRL_FREEZE    = 32'h0000_0002;
    localparam logic [31:0] CTRL_DC_BYPASS = 32'h0000_0004;
    localparam logic [31:0] CTRL_COMMIT    = 32'h0000_0100;

    localparam logic [1:0] RESP_OKAY   = 2'b00;
    localparam logic [1:0] RESP_SLVERR = 2'b10;

    // Configuration registers, their reset values and the values written
    // ahead of an alone reset
    localparam int CONFIGS = 6;

    localparam logic [11:0] CONFIG_ADDRESS [CONFIGS] = '{
        ADDR_CTRL, ADDR_STEP, ADDR_AVG_LEN, ADDR_CHAIN_EN, ADDR_DC_SHIFT, ADDR_MBIST_CTRL
    };
    localparam logic [31:0] CONFIG_RESET [CONFIGS] = '{
        32'h0, 32'h4, 32'h2, 32'hF, 32'h8, 32'h0
    };
    localparam logic [31:0] CONFIG_WRITTEN [CONFIGS] = '{
        CTRL_ENABLE | CTRL_FREEZE | CTRL_DC_BYPASS, 32'h9, 32'h5, 32'hE, 32'h3, 32'h1
    };
    string config_names [CONFIGS] = '{"CTRL", "STEP", "AVG_LEN", "CHAIN_EN", "DC_SHIFT", "MBIST_CTRL"};

    function automatic logic [11:0] tap_address(input int chain, input int tap);
        return 12'h100 + 12'(32 * chain + 4 * tap);
    endfunction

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

    // RUN
    // Without +alone both resets are asserted together from time 0. With
    // +alone=core or +alone=cfg that start is followed by BIST, traffic and
    // then the one reset alone while the other domain keeps working.
    string run;
    string prefix;

    initial begin
        if (!$value$plusargs("alone=%s", run)) begin
            run = "both";
        end
        if (run != "both" && run != "core" && run != "cfg") begin
            $fatal(1, "reset sim: +alone=%s, expected core or cfg", run);
        end
        prefix = run == "both" ? "reset sim" : $sformatf("reset sim, %s reset alone", run);
    end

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

    // An alone reset starts at the falling core edge where it is called and
    // ends at the falling core edge after the last of its rising edges.
    task automatic pulse_core_reset();
        rst_core_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
    endtask

    task automatic pulse_cfg_reset();
        rst_cfg_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge clk_cfg);
        @(negedge clk_core);
        rst_cfg_n = 1'b1;
    endtask

    // SYNCHRONIZER MODELS
    // Each domain is in reset from the second rising edge of its own clock
    // after its port falls to the second after the port rises. The was flag
    // holds the state from before the last edge.
    logic [1:0] core_sync = 2'bxx;
    logic [1:0] cfg_sync = 2'bxx;
    logic       core_was_in_reset = 1'bx;
    logic       cfg_was_in_reset = 1'bx;

    always @(posedge clk_core) begin
        core_was_in_reset <= ~core_sync[1];
        core_sync <= {core_sync[0], rst_core_n};
    end

    always @(posedge clk_cfg) begin
        cfg_was_in_reset <= ~cfg_sync[1];
        cfg_sync <= {cfg_sync[0], rst_cfg_n};
    end

    function automatic bit core_in_reset();
        return core_sync[1] === 1'b0;
    endfunction

    function automatic bit cfg_in_reset();
        return cfg_sync[1] === 1'b0;
    endfunction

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

    // READIES IN RESET
    // No port of a domain may accept a transfer while the domain is in
    // reset, nor on the first edge after it, when its registers were still
    // held.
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
        if (core_in_reset() || core_was_in_reset === 1'b1) begin
            expect_low("in_ready", in_ready, "core");
        end
        if (cfg_in_reset() || cfg_was_in_reset === 1'b1) begin
            expect_low("s_axi_awready", s_axi_awready, "cfg");
            expect_low("s_axi_wready", s_axi_wready, "cfg");
            expect_low("s_axi_arready", s_axi_arready, "cfg");
        end
    end

    // CHECKS OF AN ALONE RESET
    int    alone_checks;
    int    alone_failures;
    string alone_first;

    task automatic expect_that(input bit condition, input string what);
        alone_checks++;
        if (!condition) begin
            $error("%s", what);
            if (alone_failures == 0) begin
                alone_first = what;
            end
            alone_failures++;
        end
    endtask

    // STREAM
    // In the alone runs a source offers beats on three cycles of four with
    // random tags, holds each until it is taken, and every beat must leave
    // once, in order, with its tag. A beat still inside the block when the
    // core reset takes hold is lost.
    bit         streaming;
    bit         offer_taken;
    logic [1:0] flight [$];
    int         stream_in;
    int         stream_out;
    int         stream_lost;
    int         order_errors;
    int         beats_in_cfg_reset;
    logic       core_reset_seen = 1'b0;

    task automatic follow_stream();
        if (core_in_reset() && !core_reset_seen) begin
            stream_lost += flight.size();
            flight.delete();
        end
        core_reset_seen = core_in_reset();

        if (in_valid !== 1'b1 || offer_taken) begin
            in_valid = streaming && $urandom_range(3) != 0;
            in_chain = 2'($urandom);
            in_data  = 24'($urandom);
        end
        offer_taken = in_valid === 1'b1 && in_ready === 1'b1;

        if (out_valid === 1'b1 && out_ready === 1'b1) begin
            if (flight.size() == 0) begin
                if (order_errors == 0) begin
                    $error("beat on chain %0d left with no beat inside the block", out_chain);
                end
                order_errors++;
            end else begin
                if (out_chain !== flight[0]) begin
                    if (order_errors == 0) begin
                        $error("beat left on chain %0d, the oldest beat inside the block is on chain %0d", out_chain, flight[0]);
                    end
                    order_errors++;
                end
                void'(flight.pop_front());
                stream_out++;
            end
        end
        if (offer_taken) begin
            flight.push_back(in_chain);
            stream_in++;
            if (cfg_in_reset()) begin
                beats_in_cfg_reset++;
            end
        end
    endtask

    // SINK READIES AND CHECKS
    // The readies are drawn at random, so that registers which hold their
    // value while a ready is low are seen in both states. The bench holds
    // the AXI readies where a response has to wait or has to be taken at
    // once. Every input is settled here before the checks of the edge to
    // come.
    int beats_out;
    bit hold_responses;
    bit take_responses;

    always @(negedge clk_core) begin
        out_ready    = 1'($urandom_range(1));
        s_axi_bready = 1'($urandom_range(1));
        s_axi_rready = 1'($urandom_range(1));
        if (hold_responses) begin
            s_axi_bready = 1'b0;
            s_axi_rready = 1'b0;
        end else if (take_responses) begin
            s_axi_bready = 1'b1;
            s_axi_rready = 1'b1;
        end
        if (run != "both") begin
            follow_stream();
        end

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

    // Each access starts at a falling edge, mostly one ahead of a cfg edge
    // as before_cfg_edge leaves it. The core flag tells whether the core was
    // in reset at the edge that accepted the request, and the time is that
    // of the falling edge before it.
    realtime read_accepted_at;
    realtime write_accepted_at;

    task automatic read_access(input logic [11:0] address, output logic [31:0] value, output logic [1:0] resp,
                               output bit answered, output bit core_reset);
        int waited;

        answered = 1'b0;
        core_reset = 1'b0;
        value = 'x;
        resp = 'x;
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
        core_reset = core_in_reset();
        read_accepted_at = $realtime;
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
        resp = s_axi_rresp;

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

    task automatic write_access(input logic [11:0] address, input logic [31:0] data, output logic [1:0] resp,
                                output bit answered, output bit core_reset);
        int waited;

        answered = 1'b0;
        core_reset = 1'b0;
        resp = 'x;
        s_axi_awaddr  = address;
        s_axi_wdata   = data;
        s_axi_wstrb   = 4'hF;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid  = 1'b1;

        waited = 0;
        while (s_axi_awready !== 1'b1 && waited < WAIT_CYCLES) begin
            before_cfg_edge();
            waited++;
        end
        if (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1) begin
            $error("write of 0x%03h: s_axi_awready and s_axi_wready never rose together", address);
            traffic_errors++;
            s_axi_awvalid = 1'b0;
            s_axi_wvalid  = 1'b0;
            return;
        end
        core_reset = core_in_reset();
        write_accepted_at = $realtime;
        before_cfg_edge();
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;

        waited = 0;
        while (s_axi_bvalid !== 1'b1 && waited < WAIT_CYCLES) begin
            before_cfg_edge();
            waited++;
        end
        if (s_axi_bvalid !== 1'b1) begin
            $error("write of 0x%03h: s_axi_bvalid never rose", address);
            traffic_errors++;
            return;
        end
        resp = s_axi_bresp;

        waited = 0;
        while (s_axi_bvalid === 1'b1 && waited < WAIT_CYCLES) begin
            before_cfg_edge();
            waited++;
        end
        answered = (s_axi_bvalid === 1'b0);
        if (!answered) begin
            $error("write of 0x%03h: s_axi_bvalid never fell", address);
            traffic_errors++;
        end
    endtask

    task automatic read_register(input logic [11:0] address, output logic [31:0] value, output bit answered);
        logic [1:0] resp;
        bit         core_reset;

        before_cfg_edge();
        read_access(address, value, resp, answered, core_reset);
    endtask

    // A read or write outside any reset, which must answer OKAY
    task automatic read_okay(input logic [11:0] address, output logic [31:0] value);
        logic [1:0] resp;
        bit         answered;
        bit         core_reset;

        before_cfg_edge();
        read_access(address, value, resp, answered, core_reset);
        if (answered && resp !== RESP_OKAY) begin
            $error("read of 0x%03h answered %b, expected OKAY", address, resp);
            traffic_errors++;
        end
    endtask

    task automatic write_okay(input logic [11:0] address, input logic [31:0] data);
        logic [1:0] resp;
        bit         answered;
        bit         core_reset;

        before_cfg_edge();
        write_access(address, data, resp, answered, core_reset);
        if (answered && resp !== RESP_OKAY) begin
            $error("write of %h to 0x%03h answered %b, expected OKAY", data, address, resp);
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

    // BOTH RESETS TOGETHER
    task automatic run_both();
        logic [11:0] addresses [$];
        logic [31:0] value;
        logic [31:0] id;
        bit          answered;
        bit          taken;
        int          beats_in;
        int          taps;
        int          waited;

        // Idle, every input valid low
        repeat (IDLE_CYCLES) @(posedge clk_core);

        // Every register of the map, taps as the ID gives their count
        read_register(ADDR_ID, id, answered);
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
                addresses.push_back(tap_address(chain, tap));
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
    endtask

    // SET-UP FOR AN ALONE RESET
    // A BIST run, so that its result is there to be cleared or kept, then
    // two committed taps, every configuration register away from its reset
    // value and the analyzer running. The taps have bit 0 set.
    localparam logic [31:0] TAP_A = 32'h0123_0457;
    localparam logic [31:0] TAP_B = 32'hFEDC_0BA9;
    localparam logic [31:0] TAP_C = 32'h0246_8ACF;

    task automatic run_bist();
        int waited;

        @(negedge clk_core);
        mbist_start = 1'b1;
        repeat (4) @(negedge clk_core);
        mbist_start = 1'b0;
        waited = 0;
        while (mbist_done !== 1'b1 && waited < BIST_CYCLES) begin
            @(negedge clk_core);
            waited++;
        end
        expect_that(mbist_done === 1'b1, $sformatf("mbist_done is %b after %0d cycles of BIST", mbist_done, waited));
        expect_that(mbist_fail === 1'b0, $sformatf("mbist_fail is %b after BIST on the fault-free models", mbist_fail));
    endtask

    task automatic configure();
        logic [31:0] value;

        write_okay(ADDR_CTRL, CTRL_FREEZE);
        write_okay(tap_address(1, 2), TAP_A);
        write_okay(tap_address(3, 0), TAP_B);
        write_okay(ADDR_CTRL, CTRL_FREEZE | CTRL_COMMIT);
        for (int i = 0; i < CONFIGS; i++) begin
            write_okay(CONFIG_ADDRESS[i], CONFIG_WRITTEN[i]);
        end
        for (int i = 0; i < CONFIGS; i++) begin
            read_okay(CONFIG_ADDRESS[i], value);
            expect_that(value === CONFIG_WRITTEN[i],
                        $sformatf("%s reads %h after it was written with %h", config_names[i], value, CONFIG_WRITTEN[i]));
        end
        read_okay(tap_address(1, 2), value);
        expect_that(value === TAP_A, $sformatf("TAP(1, 2) reads %h after a commit of %h", value, TAP_A));
        read_okay(tap_address(3, 0), value);
        expect_that(value === TAP_B, $sformatf("TAP(3, 0) reads %h after a commit of %h", value, TAP_B));
    endtask

    task automatic check_configs(input string when, input bit kept);
        logic [31:0] value;
        logic [31:0] expected;

        for (int i = 0; i < CONFIGS; i++) begin
            expected = kept ? CONFIG_WRITTEN[i] : CONFIG_RESET[i];
            read_okay(CONFIG_ADDRESS[i], value);
            expect_that(value === expected, $sformatf("%s reads %h after the %s, expected %h (%s)",
                                                      config_names[i], value, when, expected, kept ? "kept" : "reset value"));
        end
    endtask

    // CORE RESET ALONE
    // The first reset meets a read and a write of taps in flight, whose
    // requests are raised with the reset, so that the cfg edge that accepts
    // them falls in the reset. The second is followed by a read, a write and
    // a beat that are offered on the release, so that each is taken on the
    // first edge at which the block may take it.
    task automatic run_core();
        logic [31:0] value;
        logic [1:0]  read_resp;
        logic [1:0]  write_resp;
        bit          read_answered;
        bit          write_answered;
        bit          read_in_reset;
        bit          write_in_reset;
        int          edges;
        realtime     release_at;

        run_bist();
        configure();

        // First reset, mid-traffic
        streaming = 1'b1;
        repeat (FLIGHT_CYCLES) @(negedge clk_core);
        take_responses = 1'b1;
        before_cfg_edge();
        fork
            pulse_core_reset();
            read_access(tap_address(1, 2), value, read_resp, read_answered, read_in_reset);
            write_access(tap_address(3, 0), TAP_C, write_resp, write_answered, write_in_reset);
        join
        take_responses = 1'b0;
        expect_that(read_in_reset && write_in_reset, "the read and write of taps were not accepted inside the core reset");
        expect_that(read_answered && read_resp === RESP_SLVERR && value === 32'd0,
                    $sformatf("read of TAP(1, 2) in the core reset answered %b with %h, expected SLVERR and 0", read_resp, value));
        expect_that(write_answered && write_resp === RESP_SLVERR,
                    $sformatf("write of TAP(3, 0) in the core reset answered %b, expected SLVERR", write_resp));
        expect_that(stream_lost > 0, "no beat was inside the block when the core reset took hold");

        // What the core reset clears and keeps
        expect_that(mbist_done === 1'b0 && mbist_fail === 1'b0,
                    $sformatf("mbist_done %b and mbist_fail %b after the core reset, expected 0", mbist_done, mbist_fail));
        check_configs("core reset", 1'b1);
        read_okay(tap_address(1, 2), value);
        expect_that(value === 32'd0, $sformatf("TAP(1, 2) reads %h after the core reset, expected 0", value));
        read_okay(tap_address(3, 0), value);
        expect_that(value === 32'd0, $sformatf("TAP(3, 0) reads %h after the core reset, expected 0", value));
        write_okay(ADDR_CTRL, CTRL_FREEZE | CTRL_COMMIT);
        read_okay(tap_address(3, 0), value);
        expect_that(value === 32'd0,
                    $sformatf("TAP(3, 0) reads %h after a commit that followed the core reset, so the write in the reset acted", value));

        // Second reset, mid-traffic, with taps to clear
        write_okay(tap_address(1, 2), TAP_A);
        write_okay(ADDR_CTRL, CTRL_FREEZE | CTRL_COMMIT);
        repeat (FLIGHT_CYCLES) @(negedge clk_core);
        take_responses = 1'b1;
        @(negedge clk_core);
        fork
            pulse_core_reset();
        join
        fork
            begin
                // in_ready must rise on the first edge after the release
                edges = 0;
                while (core_in_reset() && edges < WAIT_CYCLES) begin
                    @(negedge clk_core);
                    edges++;
                end
                release_at = $realtime;
                while (core_was_in_reset === 1'b1 && edges < WAIT_CYCLES) begin
                    @(negedge clk_core);
                    edges++;
                end
                expect_that(in_ready === 1'b1,
                            $sformatf("in_ready is %b in the first cycle after the core reset", in_ready));
            end
            begin
                read_access(tap_address(1, 2), value, read_resp, read_answered, read_in_reset);
                expect_that(read_answered && !read_in_reset && read_resp === RESP_OKAY && value === 32'd0,
                            $sformatf("first read of TAP(1, 2) after the core reset answered %b with %h, expected OKAY and 0",
                                      read_resp, value));
            end
            begin
                write_access(tap_address(3, 0), TAP_C, write_resp, write_answered, write_in_reset);
                expect_that(write_answered && !write_in_reset && write_resp === RESP_OKAY,
                            $sformatf("first write of TAP(3, 0) after the core reset answered %b, expected OKAY", write_resp));
            end
        join
        expect_that(read_accepted_at - release_at <= CORE_PERIOD && write_accepted_at - release_at <= CORE_PERIOD,
                    $sformatf("the read and write offered at the release were accepted %0.3f and %0.3f ns after the core left reset, not on the first cfg edge",
                              read_accepted_at - release_at, write_accepted_at - release_at));
        take_responses = 1'b0;
        write_okay(ADDR_CTRL, CTRL_FREEZE | CTRL_COMMIT);
        read_okay(tap_address(3, 0), value);
        expect_that(value === TAP_C, $sformatf("TAP(3, 0) reads %h after the first write after the core reset and a commit, expected %h",
                                               value, TAP_C));
        streaming = 1'b0;
    endtask

    // CFG RESET ALONE
    // A read and a write response are held waiting when the reset starts,
    // and must be abandoned. A read and a write raised with the release must
    // be taken on the first edge after it.
    task automatic run_cfg();
        logic [31:0] value;
        logic [31:0] status;
        logic [1:0]  read_resp;
        logic [1:0]  write_resp;
        bit          read_answered;
        bit          write_answered;
        bit          read_in_reset;
        bit          write_in_reset;
        int          abandoned_samples;
        int          edges;

        run_bist();
        configure();

        // Streaming, with a capture under way
        streaming = 1'b1;
        repeat (FLIGHT_CYCLES) @(negedge clk_core);
        read_okay(ADDR_STATUS, status);
        expect_that(status[0] === 1'b1, $sformatf("STATUS reads %h before the cfg reset, expected a capture in progress", status));

        // Responses left waiting
        hold_responses = 1'b1;
        before_cfg_edge();
        s_axi_araddr  = ADDR_STEP;
        s_axi_arvalid = 1'b1;
        s_axi_awaddr  = ADDR_AVG_LEN;
        s_axi_wdata   = 32'h7;
        s_axi_wstrb   = 4'hF;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid  = 1'b1;
        edges = 0;
        while ((s_axi_rvalid !== 1'b1 || s_axi_bvalid !== 1'b1) && edges < WAIT_CYCLES) begin
            before_cfg_edge();
            if (s_axi_rvalid === 1'b1) begin
                s_axi_arvalid = 1'b0;
            end
            if (s_axi_bvalid === 1'b1) begin
                s_axi_awvalid = 1'b0;
                s_axi_wvalid  = 1'b0;
            end
            edges++;
        end
        s_axi_arvalid = 1'b0;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        expect_that(s_axi_rvalid === 1'b1 && s_axi_bvalid === 1'b1, "no read and write response were waiting at the cfg reset");

        // The reset, then a read and a write on the release
        before_cfg_edge();
        abandoned_samples = 0;
        fork
            pulse_cfg_reset();
            begin
                while (rst_cfg_n === 1'b0) begin
                    @(negedge clk_core);
                    if (cfg_in_reset()) begin
                        abandoned_samples++;
                        expect_that(s_axi_rvalid === 1'b0 && s_axi_bvalid === 1'b0,
                                    $sformatf("s_axi_rvalid %b and s_axi_bvalid %b in the cfg reset", s_axi_rvalid, s_axi_bvalid));
                    end
                end
            end
        join
        hold_responses = 1'b0;
        take_responses = 1'b1;
        expect_that(abandoned_samples > 0, "the cfg reset was never seen to take hold");
        fork
            begin
                read_access(ADDR_STEP, value, read_resp, read_answered, read_in_reset);
                expect_that(read_answered && read_resp === RESP_OKAY && value === CONFIG_RESET[1],
                            $sformatf("first read of STEP after the cfg reset answered %b with %h, expected OKAY and %h",
                                      read_resp, value, CONFIG_RESET[1]));
            end
            begin
                write_access(ADDR_DC_SHIFT, 32'h6, write_resp, write_answered, write_in_reset);
                expect_that(write_answered && write_resp === RESP_OKAY,
                            $sformatf("first write of DC_SHIFT after the cfg reset answered %b, expected OKAY", write_resp));
            end
            begin
                // The readies must rise on the first cfg edge after the release
                edges = 0;
                while ((cfg_in_reset() || cfg_was_in_reset === 1'b1) && edges < WAIT_CYCLES) begin
                    @(negedge clk_core);
                    edges++;
                end
                expect_that(s_axi_arready === 1'b1 && s_axi_awready === 1'b1 && s_axi_wready === 1'b1,
                            $sformatf("s_axi_arready %b, s_axi_awready %b and s_axi_wready %b in the first cycle after the cfg reset",
                                      s_axi_arready, s_axi_awready, s_axi_wready));
            end
        join
        take_responses = 1'b0;
        expect_that(beats_in_cfg_reset > 0, "no beat was taken while the cfg reset was asserted");

        // What the cfg reset clears and keeps
        read_okay(ADDR_STATUS, status);
        expect_that(status[1:0] === 2'b00, $sformatf("STATUS reads %h after the cfg reset, expected no capture and the analyzer idle", status));
        expect_that(mbist_done === 1'b1 && mbist_fail === 1'b0,
                    $sformatf("mbist_done %b and mbist_fail %b after the cfg reset, expected the BIST result kept", mbist_done, mbist_fail));
        write_okay(ADDR_DC_SHIFT, CONFIG_RESET[4]);
        check_configs("cfg reset", 1'b0);
        read_okay(tap_address(1, 2), value);
        expect_that(value === TAP_A, $sformatf("TAP(1, 2) reads %h after the cfg reset, expected %h (kept)", value, TAP_A));
        read_okay(tap_address(3, 0), value);
        expect_that(value === TAP_B, $sformatf("TAP(3, 0) reads %h after the cfg reset, expected %h (kept)", value, TAP_B));

        // A tap command after the release acts
        write_okay(ADDR_CTRL, CTRL_FREEZE);
        write_okay(tap_address(2, 1), TAP_C);
        write_okay(ADDR_CTRL, CTRL_FREEZE | CTRL_COMMIT);
        read_okay(tap_address(2, 1), value);
        expect_that(value === TAP_C, $sformatf("TAP(2, 1) reads %h after a write and a commit that followed the cfg reset, expected %h",
                                               value, TAP_C));
        streaming = 1'b0;
    endtask

    // SEQUENCE
    initial begin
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

        if (run == "both") begin
            run_both();
        end else if (run == "core") begin
            run_core();
        end else begin
            run_cfg();
        end

        // Let the stream drain
        waited = 0;
        while (flight.size() > 0 && waited < WAIT_CYCLES) begin
            @(negedge clk_core);
            waited++;
        end
        if (run != "both") begin
            expect_that(flight.size() == 0, $sformatf("%0d beats never left the block", flight.size()));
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
        if (run != "both") begin
            $display("FIGURE reset_alone_checks %0d", alone_checks);
            $display("FIGURE reset_alone_failures %0d", alone_failures);
            $display("FIGURE reset_stream_in %0d", stream_in);
            $display("FIGURE reset_stream_out %0d", stream_out);
            $display("FIGURE reset_stream_lost %0d", stream_lost);
            $display("FIGURE reset_beats_in_cfg_reset %0d", beats_in_cfg_reset);
        end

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
        if (order_errors > 0) begin
            failures.push_back($sformatf("%0d beats left out of order or with none inside the block", order_errors));
        end
        if (alone_failures > 0) begin
            failures.push_back($sformatf("%0d of %0d checks of the reset failed, first: %s", alone_failures, alone_checks, alone_first));
        end
        if (in_reset_samples == 0 || out_data_checks == 0 || rdata_checks == 0) begin
            failures.push_back("a check saw no sample");
        end

        if (failures.size() > 0) begin
            verdict = failures[0];
            for (int i = 1; i < failures.size(); i++) begin
                verdict = {verdict, ", ", failures[i]};
            end
            $fatal(1, "%s: %s", prefix, verdict);
        end
        if (run == "both") begin
            $display("%s: readies low in reset on %0d samples, %0d control outputs known on %0d core cycles, data known on %0d out_data and %0d s_axi_rdata samples",
                     prefix, in_reset_samples, CONTROLS, checked_cycles, out_data_checks, rdata_checks);
        end else begin
            $display("%s: %0d checks of the reset passed, %0d beats out in order, %0d lost in core resets and %0d taken in the cfg reset, readies low in reset on %0d samples, %0d control outputs known on %0d core cycles, data known on %0d out_data and %0d s_axi_rdata samples",
                     prefix, alone_checks, stream_out, stream_lost, beats_in_cfg_reset, in_reset_samples, CONTROLS, checked_cycles, out_data_checks, rdata_checks);
        end
        $finish;
    end

    initial begin
        #(WATCHDOG);
        $fatal(1, "%s: no verdict after %0t", prefix, $time);
    end

endmodule
