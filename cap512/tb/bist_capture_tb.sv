// Memory BIST requests on eelpout_iqc_cap512 while a capture write is in flight.
`timescale 1ns/1ps

module bist_capture_tb #(
    parameter int CONJ_TAPS = 3
);

    localparam int CORE_LOW_PS  = 4166;
    localparam int CORE_HIGH_PS = 4167;

    // Edges after the one that samples mbist_start during a capture
    localparam int HANDOVER_EDGES = 4;
    localparam int DONE_EDGES     = 10249;

    localparam int SAMPLES         = 256;
    localparam int CHAINS          = 4;
    localparam int CORRECTOR_EDGES = 7;      // a beat accepted on edge k leaves the corrector on edge k + 7
    localparam int SNAPSHOT_CYCLES = 4800;
    localparam int RESET_CYCLES    = 16;     // core cycles, twice the configuration reset's minimum
    localparam int STREAM_STOP     = 40;     // edges before mbist_done at which a counted case stops the stream
    localparam int SETTLE_CYCLES   = 20;

    localparam logic [11:0] ADDR_ID           = 12'h000;
    localparam logic [11:0] ADDR_CTRL         = 12'h004;
    localparam logic [11:0] ADDR_STATUS       = 12'h018;
    localparam logic [11:0] ADDR_COUNT        = 12'h01C;
    localparam logic [11:0] ADDR_MBIST_STATUS = 12'h024;
    localparam logic [11:0] ADDR_SNAP_CYCLES  = 12'h028;

    localparam logic [31:0] ID_VALUE = {16'hE1C0, 8'd2, 8'(CONJ_TAPS)};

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
    wire         s_axi_rvalid;
    logic        s_axi_rready  = 1'b1;
    wire  [31:0] s_axi_rdata;
    wire  [1:0]  s_axi_rresp;
    logic        mbist_start   = 1'b0;
    wire         mbist_done;
    wire         mbist_fail;
    wire  [7:0]  scan_out;

    eelpout_iqc #(
        .CONJ_TAPS (CONJ_TAPS)
    ) dut (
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
        .s_axi_awprot  (3'b000),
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
        .s_axi_arprot  (3'b000),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_clk0     (1'b0),
        .scan_clk1     (1'b0),
        .scan_clk2     (1'b0),
        .scan_clk3     (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out),
        .mbist_start   (mbist_start),
        .mbist_done    (mbist_done),
        .mbist_fail    (mbist_fail)
    );

    // CLOCKS
    // clk_cfg rises on every second clk_core edge.
    initial begin : clocks
        forever begin
            #(CORE_LOW_PS * 1ps);
            clk_core = 1'b1;
            clk_cfg  = ~clk_cfg;
            #(CORE_HIGH_PS * 1ps);
            clk_core = 1'b0;
        end
    end

    // VERDICT
    string case_name = "setup";
    int    cases_run = 0;

    function automatic void fail(string message);
        $display("bist capture: FAIL, %s: %s", case_name, message);
        $fatal(1, "bist capture: FAIL, %s: %s", case_name, message);
    endfunction

    initial begin : watchdog
        #(400000 * 8333ps);
        fail("the run did not end within 400,000 core cycles");
    end

    // MACRO PINS
    // The pins of every macro as the macro takes them on an edge.
    localparam int MACROS = 8;

    typedef struct packed {
        logic       a_bist_en;
        logic       b_bist_en;
        logic       a_men;
        logic       b_men;
        logic       a_bist_men;
        logic       b_bist_men;
        logic       a_wen;
        logic [8:0] a_addr;
    } pins_t;

    `define BIST_CAPTURE_PINS(MACRO) { \
        dut.MACRO.u_macro.A_BIST_EN, dut.MACRO.u_macro.B_BIST_EN, dut.MACRO.u_macro.A_MEN, dut.MACRO.u_macro.B_MEN, \
        dut.MACRO.u_macro.A_BIST_MEN, dut.MACRO.u_macro.B_BIST_MEN, dut.MACRO.u_macro.A_WEN, 9'(dut.MACRO.u_macro.A_ADDR)}

    pins_t pins [MACROS];
    pins_t last_pins [MACROS];

    assign pins[0] = `BIST_CAPTURE_PINS(cap_buf01);
    assign pins[1] = `BIST_CAPTURE_PINS(cap_buf23);
    assign pins[2] = `BIST_CAPTURE_PINS(fft_bank0);
    assign pins[3] = `BIST_CAPTURE_PINS(fft_bank1);
    assign pins[4] = `BIST_CAPTURE_PINS(acc_re);
    assign pins[5] = `BIST_CAPTURE_PINS(acc_im);
    assign pins[6] = `BIST_CAPTURE_PINS(acc_up);
    assign pins[7] = `BIST_CAPTURE_PINS(acc_lo);

    `undef BIST_CAPTURE_PINS

    string macro_names [MACROS] = '{"cap_buf01", "cap_buf23", "fft_bank0", "fft_bank1", "acc_re", "acc_im", "acc_up", "acc_lo"};

    function automatic bit any_enable(pins_t value);
        return value.a_men !== 1'b0 || value.b_men !== 1'b0 || value.a_bist_men !== 1'b0 || value.b_bist_men !== 1'b0;
    endfunction

    // STREAM SOURCE AND SINK
    logic [63:0] random_state = 64'h5DEE_CE66_D1CE_4E5B;

    function automatic logic [23:0] random_sample();
        random_state = random_state ^ (random_state >> 12);
        random_state = random_state ^ (random_state << 25);
        random_state = random_state ^ (random_state >> 27);
        return 24'((random_state * 64'h2545_F491_4F6C_DD1D) >> 40);
    endfunction

    bit          stream_on      = 1'b0;
    int          beats_left     = -1;      // -1 runs without a count
    int          stream_index   = 0;       // beats of the stream accepted since its start
    longint      accept_edges [$];
    logic [1:0]  in_flight [$];
    logic [23:0] next_data      = '0;
    longint      accepted_total = 0;
    longint      delivered      = 0;

    // Inputs change at falling clk_core edges.
    always @(negedge clk_core) begin
        in_valid = stream_on && (beats_left != 0) && rst_core_n;
        in_chain = 2'(stream_index % CHAINS);
        in_data  = next_data;
    end

    // EDGE MONITOR
    // Every check that needs an exact edge reads the values from before it.
    longint edge_count      = 0;
    bit     core_up         = 1'b0;
    bit     start_last      = 1'b0;
    longint start_edge      = -1;
    bit     bist_armed      = 1'b0;
    string  writes_in_flight;
    int     writes_after_start;
    int     last_write_offset;

    always @(posedge clk_core) begin
        edge_count = edge_count + 1;

        // start request
        if (mbist_start && !start_last && core_up) begin
            start_edge         = edge_count;
            bist_armed         = 1'b1;
            writes_in_flight   = "";
            writes_after_start = 0;
            last_write_offset  = 0;
        end
        start_last = mbist_start;

        // input stream
        if (core_up && stream_on && in_valid !== 1'b1 && beats_left != 0)
            fail($sformatf("in_valid low on edge %0d with the stream running", edge_count));
        if (core_up && in_valid && in_ready !== 1'b1)
            fail($sformatf("in_ready low on edge %0d with out_ready high", edge_count));
        if (in_valid && in_ready === 1'b1) begin
            accept_edges.push_back(edge_count);
            in_flight.push_back(in_chain);
            accepted_total++;
            stream_index++;
            if (beats_left > 0)
                beats_left--;
            next_data = random_sample();
        end

        // output stream, in acceptance order
        if (out_valid === 1'b1 && out_ready) begin
            if (in_flight.size() == 0)
                fail($sformatf("out_valid on edge %0d with no beat inside the block", edge_count));
            else if (out_chain !== in_flight[0])
                fail($sformatf("beat on edge %0d leaves with chain %0d, expected %0d", edge_count, out_chain, in_flight[0]));
            void'(in_flight.pop_front());
            delivered++;
        end

        // Capture macros from the start edge to mbist_done. A capture write
        // after the hand-over cannot show in MBIST_STATUS, because the model
        // ignores the functional pins while BIST_EN is high and the first
        // March element writes every word, so the pins are checked here.
        if (bist_armed && edge_count > start_edge) begin
            for (int m = 0; m < 2; m++) begin
                if (edge_count < start_edge + HANDOVER_EDGES) begin
                    if (pins[m].a_bist_en === 1'b0 && pins[m].a_men === 1'b1 && pins[m].a_wen === 1'b1) begin
                        writes_in_flight = {writes_in_flight, $sformatf(" +%0d %s %03h", edge_count - start_edge,
                                                                        macro_names[m], pins[m].a_addr)};
                        writes_after_start++;
                        last_write_offset = int'(edge_count - start_edge);
                    end
                end else if (pins[m].a_men !== 1'b0 || pins[m].b_men !== 1'b0) begin
                    fail($sformatf("%s: a functional memory enable is high on edge +%0d after the start (A_MEN %b, A_WEN %b, address %03h), at or after the hand-over on +%0d",
                                   macro_names[m], edge_count - start_edge, pins[m].a_men, pins[m].a_wen, pins[m].a_addr,
                                   HANDOVER_EDGES));
                end
            end
        end

        // every memory enable low on the edge before and after a BIST_EN edge
        for (int m = 0; m < MACROS; m++) begin
            if (core_up && pins[m].a_bist_en !== pins[m].b_bist_en)
                fail($sformatf("%s: A_BIST_EN %b and B_BIST_EN %b differ on edge %0d", macro_names[m], pins[m].a_bist_en,
                               pins[m].b_bist_en, edge_count));
            if (core_up && pins[m].a_bist_en !== last_pins[m].a_bist_en
                && (any_enable(pins[m]) || any_enable(last_pins[m])))
                fail($sformatf("%s: BIST_EN goes from %b to %b between edges %0d and %0d with a memory enable high (MEN A/B, BIST_MEN A/B: %b%b%b%b then %b%b%b%b)",
                               macro_names[m], last_pins[m].a_bist_en, pins[m].a_bist_en, edge_count - 1, edge_count,
                               last_pins[m].a_men, last_pins[m].b_men, last_pins[m].a_bist_men, last_pins[m].b_bist_men,
                               pins[m].a_men, pins[m].b_men, pins[m].a_bist_men, pins[m].b_bist_men));
            last_pins[m] = pins[m];
        end
    end

    // BIST OUTPUTS
    // Sampled after each edge, so a rise is on the edge just counted.
    longint done_edge = -1;
    bit     done_last = 1'b0;

    always @(negedge clk_core) begin
        if (bist_armed && edge_count >= start_edge) begin
            if (mbist_fail !== 1'b0)
                fail($sformatf("mbist_fail is %b on edge +%0d after the start", mbist_fail, edge_count - start_edge));
            if (mbist_done === 1'b1 && !done_last) begin
                done_edge  = edge_count;
                bist_armed = 1'b0;
            end else if (mbist_done !== 1'b0) begin
                fail($sformatf("mbist_done is %b on edge +%0d after the start", mbist_done, edge_count - start_edge));
            end
        end
        done_last = (mbist_done === 1'b1);
    end

    // REGISTER PORT
    // AXI inputs change and outputs are read half a core cycle after a
    // clk_cfg edge, so a ready seen there completes on the next cfg edge.
    task automatic cfg_step();
        do
            @(negedge clk_core);
        while (clk_cfg !== 1'b1);
    endtask

    task automatic axi_write(logic [11:0] address, logic [31:0] data);
        int steps;
        cfg_step();
        s_axi_awaddr  = address;
        s_axi_awvalid = 1'b1;
        s_axi_wdata   = data;
        s_axi_wstrb   = 4'hF;
        s_axi_wvalid  = 1'b1;
        steps = 0;
        do begin
            cfg_step();
            if (++steps > 50)
                fail($sformatf("write to %03h not accepted", address));
        end while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1));
        cfg_step();
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        while (s_axi_bvalid !== 1'b1) begin
            cfg_step();
            if (++steps > 100)
                fail($sformatf("no write response from %03h", address));
        end
        if (s_axi_bresp !== 2'b00)
            fail($sformatf("write of %08h to %03h answered %b", data, address, s_axi_bresp));
        cfg_step();
    endtask

    task automatic axi_read(logic [11:0] address, output logic [31:0] data);
        int steps;
        cfg_step();
        s_axi_araddr  = address;
        s_axi_arvalid = 1'b1;
        steps = 0;
        do begin
            cfg_step();
            if (++steps > 50)
                fail($sformatf("read of %03h not accepted", address));
        end while (s_axi_arready !== 1'b1);
        cfg_step();
        s_axi_arvalid = 1'b0;
        while (s_axi_rvalid !== 1'b1) begin
            cfg_step();
            if (++steps > 100)
                fail($sformatf("no read response from %03h", address));
        end
        if (s_axi_rresp !== 2'b00)
            fail($sformatf("read of %03h answered %b", address, s_axi_rresp));
        data = s_axi_rdata;
        cfg_step();
    endtask

    task automatic read_expect(logic [11:0] address, logic [31:0] mask, logic [31:0] expected, string what);
        logic [31:0] data;
        axi_read(address, data);
        if ((data & mask) !== (expected & mask))
            fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, address, data, expected, mask));
    endtask

    // Returns the value that matched, at the latest after limit reads.
    task automatic wait_register(logic [11:0] address, logic [31:0] mask, logic [31:0] expected, int limit, string what,
                                 output logic [31:0] data);
        int reads;
        reads = 0;
        do begin
            axi_read(address, data);
            if (++reads > limit)
                fail($sformatf("%s: register %03h still reads %08h after %0d reads", what, address, data, limit));
        end while ((data & mask) !== (expected & mask));
    endtask

    // SEQUENCE
    task automatic wait_cycles(int cycles);
        repeat (cycles) @(negedge clk_core);
    endtask

    task automatic wait_until_edge(longint target);
        while (edge_count < target)
            @(negedge clk_core);
    endtask

    task automatic reset_block();
        @(negedge clk_core);
        core_up    = 1'b0;
        stream_on  = 1'b0;
        rst_core_n = 1'b0;
        rst_cfg_n  = 1'b0;
        wait_cycles(RESET_CYCLES);
        rst_core_n = 1'b1;
        rst_cfg_n  = 1'b1;
        in_flight.delete();
        accept_edges.delete();
        wait_cycles(SETTLE_CYCLES);
        core_up = 1'b1;
    endtask

    task automatic start_stream(int beats);
        @(negedge clk_core);
        accept_edges.delete();
        stream_index = 0;
        beats_left   = beats;
        stream_on    = 1'b1;
    endtask

    task automatic drain_stream();
        int cycles;
        @(negedge clk_core);
        stream_on = 1'b0;
        cycles = 0;
        while (in_flight.size() != 0) begin
            @(negedge clk_core);
            if (++cycles > 50)
                fail($sformatf("%0d beats still inside the block %0d cycles after the stream stopped", in_flight.size(), cycles));
        end
    endtask

    // CASES
    // The start is sampled on the edge on which sample n of chain c leaves
    // the corrector and the capture takes it. With every chain enabled and
    // one beat a cycle, the capture writes on every edge, so a write is in
    // flight whatever edge is aimed at. A counted case stops the stream
    // before mbist_done and feeds the next capture beat by beat, so that
    // it can tell 256 new samples of every chain from any smaller count.
    task automatic bist_during_capture(int chain, int sample, bit counted);
        logic [31:0] data;
        longint      beat_edge;
        int          beat;
        string       variant;

        variant   = counted ? "next capture counted" : "stream running";
        case_name = $sformatf("chain %0d sample %0d, %s", chain, sample, variant);
        reset_block();
        read_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
        read_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after reset");

        // capture waiting for beats
        axi_write(ADDR_CTRL, 32'h1);
        wait_register(ADDR_STATUS, 32'h1, 32'h1, 100, "capture start", data);
        wait_cycles(SETTLE_CYCLES);

        // request on the capture edge of the aimed sample
        start_stream(-1);
        beat = CHAINS * sample + chain;
        while (accept_edges.size() <= beat)
            @(negedge clk_core);
        beat_edge = accept_edges[beat];
        wait_until_edge(beat_edge + CORRECTOR_EDGES - 1);
        mbist_start = 1'b1;
        @(negedge clk_core);
        if (start_edge != beat_edge + CORRECTOR_EDGES)
            fail($sformatf("mbist_start sampled on edge %0d, aimed at %0d", start_edge, beat_edge + CORRECTOR_EDGES));
        wait_cycles(3);
        mbist_start = 1'b0;

        // during the run
        wait_until_edge(start_edge + 100);
        read_expect(ADDR_STATUS, 32'h1D, 32'h04, "STATUS during the run (capture abandoned, BIST running)");
        if (writes_after_start == 0)
            fail("no capture write landed after the start edge, so none was in flight");
        if (counted) begin
            wait_until_edge(start_edge + DONE_EDGES - STREAM_STOP);
            drain_stream();
        end

        // (a) hand-over and end of the run
        while (done_edge < start_edge)
            @(negedge clk_core);
        if (done_edge - start_edge != DONE_EDGES)
            fail($sformatf("mbist_done rose on edge %0d after the start edge, expected %0d", done_edge - start_edge, DONE_EDGES));

        // (b) result
        read_expect(ADDR_MBIST_STATUS, 32'hFFFF_FFFF, 32'h0, "MBIST_STATUS after the run");
        read_expect(ADDR_STATUS, 32'h1C, 32'h08, "STATUS[4:2] after the run");
        if (mbist_done !== 1'b1 || mbist_fail !== 1'b0)
            fail($sformatf("mbist_done %b and mbist_fail %b after the run, expected 1 and 0", mbist_done, mbist_fail));

        // (c) a new period whose first capture takes 256 new samples a chain
        wait_register(ADDR_STATUS, 32'h1, 32'h1, 100, "capture after the run", data);
        read_expect(ADDR_STATUS, 32'hF00, 32'hF00, "chains of the new period");
        read_expect(ADDR_COUNT, 32'hFFFF_FFFF, 32'h0, "COUNT after the abandoned capture");
        if (counted) begin
            start_stream(CHAINS * SAMPLES - 1);
            while (beats_left != 0)
                @(negedge clk_core);
            wait_cycles(SETTLE_CYCLES);
            read_expect(ADDR_STATUS, 32'h1, 32'h1, "capture after 255 new samples of chain 3 and 256 of the others");
            beats_left = 1;
            while (beats_left != 0)
                @(negedge clk_core);
            wait_cycles(SETTLE_CYCLES);
            read_expect(ADDR_STATUS, 32'h3, 32'h2, "capture after 256 new samples of every chain");
        end
        wait_register(ADDR_COUNT, 32'hFFFF, 32'h1, 2000, "first snapshot after the run", data);
        read_expect(ADDR_COUNT, 32'hFFFF_FFFF, 32'h1, "one snapshot, no period, after the run");
        read_expect(ADDR_SNAP_CYCLES, 32'hFFFF, SNAPSHOT_CYCLES, "SNAP_CYCLES of the first snapshot after the run");
        read_expect(ADDR_MBIST_STATUS, 32'hFFFF_FFFF, 32'h0, "MBIST_STATUS after the next snapshot");
        drain_stream();

        $display("bist capture: %s: start on edge %0d, capture writes after it (edge offset, macro, address):%s, last on +%0d before the hand-over on +%0d, mbist_done on +%0d, MBIST_STATUS 000, next snapshot %0d cycles",
                 case_name, start_edge, writes_in_flight, last_write_offset, HANDOVER_EDGES, done_edge - start_edge,
                 SNAPSHOT_CYCLES);
        cases_run++;
    endtask

    initial begin : main
        bist_during_capture(0, 1, 1'b1);
        bist_during_capture(0, 100, 1'b1);
        bist_during_capture(0, 255, 1'b1);
        bist_during_capture(3, 100, 1'b0);
        $display("bist capture: PASS, %0d requests during a capture, %0d beats accepted and %0d delivered in order",
                 cases_run, accepted_total, delivered);
        $finish;
    end

endmodule
