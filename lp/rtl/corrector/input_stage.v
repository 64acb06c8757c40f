// Input register and per-chain DC offset removal.
module input_stage (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        in_valid,
    input  wire        in_ready,
    input  wire [23:0] in_data,
    input  wire [1:0]  in_chain,
    input  wire        dc_bypass,
    input  wire [3:0]  dc_shift,
    output wire        dc_valid,
    output wire [1:0]  dc_chain,
    output wire [23:0] dc_data
);

    // INPUT REGISTER
    reg        in_valid_q;
    reg [1:0]  in_chain_q;
    reg [23:0] in_data_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid_q <= 1'b0;
            in_chain_q <= 2'd0;
        end else begin
            in_valid_q <= in_valid & in_ready;
            in_chain_q <= in_chain;
        end
    end

    always @(posedge clk) begin
        in_data_q <= in_data;
    end

    // DC ESTIMATES
    wire [191:0] estimates;      // {I, Q} of chains 3 down to 0
    wire [47:0]  selected;
    wire [47:0]  estimate_next;
    wire [23:0]  removed;
    wire [3:0]   shift;
    wire         update;
    genvar       chain;
    genvar       rail;

    assign selected = estimates[in_chain_q*48 +: 48];
    assign update   = in_valid_q & ~dc_bypass;

    // K of zero acts as one
    assign shift = (dc_shift == 4'd0) ? 4'd1 : dc_shift;

    generate
        for (chain = 0; chain < 4; chain = chain + 1) begin : g_estimate
            reg  [47:0] value;
            wire        load;
            wire        estimate_clk;

            // The gate also opens in reset, so the asynchronous clear acts
            // even when the reset starts low and never shows an edge.
            assign load = (update & (in_chain_q == chain)) | ~rst_n;

            clock_gate u_cg (
                .clk     (clk),
                .en      (load),
                .test_en (scan_en),
                .gclk    (estimate_clk)
            );

            always @(posedge estimate_clk or negedge rst_n) begin
                if (!rst_n) begin
                    value <= 48'd0;
                end else begin
                    value <= estimate_next;
                end
            end

            assign estimates[chain*48 +: 48] = value;
        end
    endgenerate

    // SUBTRACT AND UPDATE
    // Rail 0 is Q and rail 1 is I, as packed in the stream word.
    generate
        for (rail = 0; rail < 2; rail = rail + 1) begin : g_rail
            wire signed [11:0] sample;
            wire signed [23:0] estimate;
            wire signed [11:0] offset;
            wire signed [12:0] difference;
            wire signed [23:0] sample_scaled;
            wire signed [24:0] error;
            wire signed [24:0] step;
            /* verilator lint_off UNUSEDSIGNAL */
            wire signed [24:0] sum;
            /* verilator lint_on UNUSEDSIGNAL */
            wire               overflow;

            assign sample        = in_data_q[rail*12 +: 12];
            assign estimate      = selected[rail*24 +: 24];
            assign offset        = estimate[23:12];
            assign difference    = sample - offset;
            assign overflow      = difference[12] ^ difference[11];

            assign removed[rail*12 +: 12] = overflow ? {difference[12], {11{~difference[12]}}} : difference[11:0];

            assign sample_scaled = {sample, 12'd0};
            assign error         = sample_scaled - estimate;
            assign step          = error >>> shift;
            assign sum           = estimate + step;

            // The new estimate lies between the old one and the scaled
            // sample, so bit 24 of the sum always equals bit 23 and is dropped.
            assign estimate_next[rail*24 +: 24] = sum[23:0];
        end
    endgenerate

    // STAGE 2 REGISTERS
    reg        dc_valid_q;
    reg [1:0]  dc_chain_q;
    reg [23:0] dc_data_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dc_valid_q <= 1'b0;
            dc_chain_q <= 2'd0;
        end else begin
            dc_valid_q <= in_valid_q;
            dc_chain_q <= in_chain_q;
        end
    end

    always @(posedge clk) begin
        dc_data_q <= dc_bypass ? in_data_q : removed;
    end

    assign dc_valid = dc_valid_q;
    assign dc_chain = dc_chain_q;
    assign dc_data  = dc_data_q;

endmodule
