// Snapshot sequencer of the analyzer, from capture to the tap commit.
module analyzer_ctrl (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        enable,
    input  wire [3:0]  chain_en,
    input  wire [3:0]  avg_len,
    input  wire        freeze,
    output reg         cap_start,
    output reg         cap_abort,
    output wire [3:0]  cap_chains,
    input  wire        cap_done,
    output reg         fft_start,
    output wire [1:0]  fft_chain,
    input  wire        fft_done,
    output reg         stats_start,
    output wire [1:0]  stats_chain,
    output wire        stats_first,
    input  wire        stats_done,
    output reg         upd_start,
    output wire [3:0]  upd_chains,
    output reg         upd_freeze,
    input  wire        upd_done,
    output reg         commit,
    input  wire        sw_commit,
    input  wire        bist_req,
    output wire        bist_grant,
    output wire        capture_active,
    output wire        busy,
    output wire [3:0]  period_chains,
    output reg  [15:0] snapshots,
    output reg  [15:0] periods,
    output reg  [15:0] snap_cycles
);

    // STATES
    localparam [2:0] IDLE    = 3'd0;
    localparam [2:0] LAUNCH  = 3'd1;
    localparam [2:0] CAPTURE = 3'd2;
    localparam [2:0] FFT     = 3'd3;
    localparam [2:0] STATS   = 3'd4;
    localparam [2:0] UPDATE  = 3'd5;
    localparam [2:0] DRAIN   = 3'd6;
    localparam [2:0] GRANT   = 3'd7;

    reg  [2:0]  state;
    reg  [1:0]  chain;
    reg  [3:0]  active;          // period chains not switched off since, 0 between periods
    reg  [7:0]  last_snapshot;   // 2^L - 1
    reg  [7:0]  snapshot_index;
    reg         discard;
    reg  [15:0] cycle_count;
    reg         drain_count;

    function [1:0] lowest;
        input [3:0] mask;
        begin
            casez (mask)
                4'b???1: lowest = 2'd0;
                4'b??10: lowest = 2'd1;
                4'b?100: lowest = 2'd2;
                default: lowest = 2'd3;
            endcase
        end
    endfunction

    // CHAIN SETS
    wire [3:0] members;
    wire [3:0] later;
    wire [7:0] period_last;

    assign members = active & chain_en;
    assign later   = members & (4'b1110 << chain);

    assign period_last = (avg_len >= 4'd8) ? 8'hFF : ((8'd1 << avg_len[2:0]) - 8'd1);

    // NEXT STATE
    reg  [2:0] next_state;
    reg        begin_period;
    reg        begin_capture;
    reg        abort_capture;
    reg        begin_fft;
    reg  [1:0] fft_target;
    reg        begin_stats;
    reg        begin_update;
    reg        end_capture;
    reg        end_chain;
    reg        end_snapshot;
    reg        end_period;
    wire       halt;

    // A halted pass still runs to its done, because the units have no abort.
    assign halt = discard | ~enable | sw_commit;

    always @(*) begin
        next_state    = state;
        begin_period  = 1'b0;
        begin_capture = 1'b0;
        abort_capture = 1'b0;
        begin_fft     = 1'b0;
        fft_target    = chain;
        begin_stats   = 1'b0;
        begin_update  = 1'b0;
        end_capture   = 1'b0;
        end_chain     = 1'b0;
        end_snapshot  = 1'b0;
        end_period    = 1'b0;

        case (state)
            IDLE: begin
                if (bist_req) begin
                    next_state = GRANT;
                end else if (enable && (chain_en != 4'd0)) begin
                    next_state = LAUNCH;
                end
            end

            LAUNCH: begin
                if (bist_req) begin
                    next_state = GRANT;
                end else if (!enable || (chain_en == 4'd0)) begin
                    next_state = IDLE;
                end else begin
                    begin_period  = 1'b1;
                    begin_capture = 1'b1;
                    next_state    = CAPTURE;
                end
            end

            CAPTURE: begin
                if (bist_req) begin
                    abort_capture = 1'b1;
                    next_state    = DRAIN;
                end else if (halt || (members == 4'd0)) begin
                    abort_capture = 1'b1;
                    next_state    = LAUNCH;
                end else if (cap_done) begin
                    end_capture = 1'b1;
                    begin_fft   = 1'b1;
                    fft_target  = lowest(members);
                    next_state  = FFT;
                end
            end

            FFT: begin
                if (fft_done) begin
                    if (halt) begin
                        next_state = LAUNCH;
                    end else if (members[chain]) begin
                        begin_stats = 1'b1;
                        next_state  = STATS;
                    end else begin
                        end_chain = 1'b1;
                    end
                end
            end

            STATS: begin
                if (stats_done) begin
                    if (halt) begin
                        next_state = LAUNCH;
                    end else begin
                        end_chain = 1'b1;
                    end
                end
            end

            UPDATE: begin
                if (upd_done) begin
                    end_period = ~halt;
                    next_state = LAUNCH;
                end
            end

            // The capture may still write for a cycle after the abort, so the
            // memories are handed over two cycles later.
            DRAIN: begin
                if (drain_count) begin
                    next_state = GRANT;
                end
            end

            GRANT: begin
                if (!bist_req) begin
                    next_state = LAUNCH;
                end
            end
        endcase

        // NEXT CHAIN OR END OF SNAPSHOT
        // A BIST request waits for the end of the snapshot, and the period
        // then starts over after the run.
        if (end_chain) begin
            if (later != 4'd0) begin
                begin_fft  = 1'b1;
                fft_target = lowest(later);
                next_state = FFT;
            end else if (members == 4'd0) begin
                next_state = LAUNCH;
            end else begin
                end_snapshot = 1'b1;
                if (bist_req) begin
                    next_state = LAUNCH;
                end else if (snapshot_index == last_snapshot) begin
                    begin_update = 1'b1;
                    next_state   = UPDATE;
                end else begin
                    begin_capture = 1'b1;
                    next_state    = CAPTURE;
                end
            end
        end
    end

    // SEQUENCE
    wire in_pass;

    assign in_pass = (state == FFT) || (state == STATS) || (state == UPDATE);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= IDLE;
            chain       <= 2'd0;
            active      <= 4'd0;
            discard     <= 1'b0;
            drain_count <= 1'b0;
            cap_start   <= 1'b0;
            cap_abort   <= 1'b0;
            fft_start   <= 1'b0;
            stats_start <= 1'b0;
            upd_start   <= 1'b0;
            upd_freeze  <= 1'b0;
            commit      <= 1'b0;
        end else begin
            state       <= next_state;
            cap_start   <= begin_capture;
            cap_abort   <= abort_capture;
            fft_start   <= begin_fft;
            stats_start <= begin_stats;
            upd_start   <= begin_update;
            commit      <= end_period & ~upd_freeze & ~freeze;
            drain_count <= (state == DRAIN) & ~drain_count;

            if (begin_fft) begin
                chain <= fft_target;
            end

            if (begin_period) begin
                active <= chain_en;
            end else if (state == LAUNCH) begin
                active <= 4'd0;
            end else begin
                active <= members;
            end

            if (begin_period) begin
                discard <= 1'b0;
            end else if (in_pass && (!enable || sw_commit)) begin
                discard <= 1'b1;
            end

            // Freeze and disable stop the tap writes of a running update at
            // once, and stay set until its end.
            if (begin_update) begin
                upd_freeze <= freeze;
            end else if (state == UPDATE) begin
                upd_freeze <= upd_freeze | freeze | ~enable;
            end
        end
    end

    // PERIOD
    // The gates of the period registers and counters below also open in
    // reset, so their clear acts without a reset edge.
    wire period_load;
    wire period_clk;

    assign period_load = begin_period | end_snapshot | ~rst_n;

    clock_gate u_cg_period (
        .clk     (clk),
        .en      (period_load),
        .test_en (scan_en),
        .gclk    (period_clk)
    );

    always @(posedge period_clk or negedge rst_n) begin
        if (!rst_n) begin
            last_snapshot  <= 8'd0;
            snapshot_index <= 8'd0;
        end else begin
            if (begin_period) begin
                last_snapshot <= period_last;
            end

            if (begin_period) begin
                snapshot_index <= 8'd0;
            end else if (end_snapshot) begin
                snapshot_index <= snapshot_index + 8'd1;
            end
        end
    end

    // COUNTERS
    wire count_cycle;
    wire cycle_load;
    wire cycle_clk;
    wire snapshot_load;
    wire snapshot_clk;
    wire period_count_load;
    wire period_count_clk;

    assign count_cycle       = ((state == FFT) || (state == STATS)) && (cycle_count != 16'hFFFF);
    assign cycle_load        = end_capture | count_cycle | ~rst_n;
    assign snapshot_load     = end_snapshot | ~rst_n;
    assign period_count_load = end_period | ~rst_n;

    clock_gate u_cg_cycles (
        .clk     (clk),
        .en      (cycle_load),
        .test_en (scan_en),
        .gclk    (cycle_clk)
    );

    clock_gate u_cg_snapshot_count (
        .clk     (clk),
        .en      (snapshot_load),
        .test_en (scan_en),
        .gclk    (snapshot_clk)
    );

    clock_gate u_cg_period_count (
        .clk     (clk),
        .en      (period_count_load),
        .test_en (scan_en),
        .gclk    (period_count_clk)
    );

    always @(posedge cycle_clk or negedge rst_n) begin
        if (!rst_n) begin
            cycle_count <= 16'd0;
        end else if (end_capture) begin
            cycle_count <= 16'd1;
        end else begin
            cycle_count <= cycle_count + 16'd1;
        end
    end

    always @(posedge snapshot_clk or negedge rst_n) begin
        if (!rst_n) begin
            snap_cycles <= 16'd0;
            snapshots   <= 16'd0;
        end else begin
            snap_cycles <= cycle_count;
            snapshots   <= snapshots + 16'd1;
        end
    end

    always @(posedge period_count_clk or negedge rst_n) begin
        if (!rst_n) begin
            periods <= 16'd0;
        end else begin
            periods <= periods + 16'd1;
        end
    end

    // OUTPUTS
    assign cap_chains     = members;
    assign upd_chains     = members;
    assign period_chains  = members;
    assign fft_chain      = chain;
    assign stats_chain    = chain;
    assign stats_first    = (snapshot_index == 8'd0);
    assign bist_grant     = (state == GRANT);
    assign capture_active = (state == CAPTURE);
    assign busy           = (state != IDLE) && (state != GRANT);

endmodule
