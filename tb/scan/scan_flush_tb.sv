// Shift-mode flush of every scan chain of the laid-out netlist.
`timescale 1ns/10ps

module scan_flush_tb;

    localparam int  CHAINS = 8;
    localparam int  GROUPS = 4;
    localparam real PERIOD = 25.0;
    localparam real STAGGER = 6.25;
    localparam int  MAX_CYCLES = 8192;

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

    // SHIFT CLOCKS
    // Group g rises at g times the stagger, as in the shift mode.
    logic [GROUPS-1:0] shift_clock = '0;

    for (genvar g = 0; g < GROUPS; g++) begin : g_clock
        initial begin
            #(g * STAGGER);
            forever begin
                shift_clock[g] = 1'b1;
                #(PERIOD / 2);
                shift_clock[g] = 1'b0;
                #(PERIOD / 2);
            end
        end
    end

    assign scan_clk0 = shift_clock[0];
    assign scan_clk1 = shift_clock[1];
    assign scan_clk2 = shift_clock[2];
    assign scan_clk3 = shift_clock[3];

    // STREAMS
    int   expected [CHAINS];
    int   cycles;
    logic sent [CHAINS][MAX_CYCLES];
    logic seen [CHAINS][MAX_CYCLES];

    task automatic shift_group(input int g);
        for (int t = 0; t < cycles; t++) begin
            @(negedge shift_clock[g]);
            // Sampled before the next rising edge, the output holds the bit
            // driven exactly one chain length of edges earlier.
            for (int n = 2 * g; n < 2 * g + 2; n++) begin
                seen[n][t] = scan_out[n];
                sent[n][t] = 1'($urandom_range(1));
                scan_in[n] = sent[n][t];
            end
        end
    endtask

    // The chain length is the one delay at which the output repeats the
    // input over the whole run, with no unknown bit after the first pass.
    function automatic int measure(input int n);
        for (int delay = 1; delay < cycles / 2; delay++) begin
            bit match = 1'b1;
            for (int t = delay; t < cycles && match; t++) begin
                if (seen[n][t] !== sent[n][t - delay]) begin
                    match = 1'b0;
                end
            end
            if (match) begin
                return delay;
            end
        end
        return -1;
    endfunction

    initial begin
        int longest;
        int failures;

        longest = 0;
        for (int n = 0; n < CHAINS; n++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", n), expected[n])) begin
                $fatal(1, "no +length%0d: the bench needs the chain lengths that the scan stage wrote", n);
            end
            if (expected[n] > longest) begin
                longest = expected[n];
            end
        end
        cycles = 2 * longest + 64;
        if (cycles > MAX_CYCLES) begin
            $fatal(1, "a chain of %0d flops is longer than the bench can hold", longest);
        end

        fork
            shift_group(0);
            shift_group(1);
            shift_group(2);
            shift_group(3);
        join

        failures = 0;
        for (int n = 0; n < CHAINS; n++) begin
            int length;
            length = measure(n);
            $display("FIGURE scan_chain%0d_length %0d", n, length);
            if (length < 0) begin
                $error("chain %0d: scan_out[%0d] never repeats scan_in[%0d]", n, n, n);
                failures++;
            end else if (length != expected[n]) begin
                $error("chain %0d: %0d flops shifted, the scan stage reports %0d", n, length, expected[n]);
                failures++;
            end
        end

        if (failures > 0) begin
            $fatal(1, "scan flush: %0d chains failed", failures);
        end
        $display("scan flush: %0d chains shift %0d cycles without loss", CHAINS, cycles);
        $finish;
    end

endmodule
