// Shadow and active conjugate tap banks of the four chains.
module corrector_taps #(
    parameter CONJ_TAPS = 3
) (
    input  wire                      clk,
    input  wire                      rst_n,
    input  wire                      scan_en,
    input  wire                      shadow_we,
    input  wire [1:0]                shadow_chain,
    input  wire [2:0]                shadow_tap,
    input  wire [31:0]               shadow_data,
    input  wire                      commit,
    output wire                      tap_epoch,
    output wire [4*CONJ_TAPS*32-1:0] active_taps
);

    localparam SET_BITS = CONJ_TAPS * 32;

    wire [4*SET_BITS-1:0] shadow_taps;
    genvar                chain;
    genvar                tap;

    // SHADOW BANK
    generate
        for (chain = 0; chain < 4; chain = chain + 1) begin : g_shadow_chain
            for (tap = 0; tap < CONJ_TAPS; tap = tap + 1) begin : g_shadow_tap
                wire       write;
                wire       gclk;
                reg [31:0] value;

                // Open in reset too, so the clear acts without a reset edge.
                assign write = (shadow_we & (shadow_chain == chain) & (shadow_tap == tap)) | ~rst_n;

                clock_gate u_cg (
                    .clk     (clk),
                    .en      (write),
                    .test_en (scan_en),
                    .gclk    (gclk)
                );

                always @(posedge gclk or negedge rst_n) begin
                    if (!rst_n) begin
                        value <= 32'd0;
                    end else begin
                        value <= shadow_data;
                    end
                end

                assign shadow_taps[(chain*CONJ_TAPS+tap)*32 +: 32] = value;
            end
        end
    endgenerate

    // ACTIVE BANK
    generate
        for (chain = 0; chain < 4; chain = chain + 1) begin : g_active
            wire                gclk;
            reg [SET_BITS-1:0]  value;

            clock_gate u_cg (
                .clk     (clk),
                .en      (commit | ~rst_n),
                .test_en (scan_en),
                .gclk    (gclk)
            );

            always @(posedge gclk or negedge rst_n) begin
                if (!rst_n) begin
                    value <= {SET_BITS{1'b0}};
                end else begin
                    value <= shadow_taps[chain*SET_BITS +: SET_BITS];
                end
            end

            assign active_taps[chain*SET_BITS +: SET_BITS] = value;
        end
    endgenerate

    // TAP EPOCH
    reg epoch;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            epoch <= 1'b0;
        end else if (commit) begin
            epoch <= ~epoch;
        end
    end

    assign tap_epoch = epoch;

endmodule
