// Read-data register and scan observation flops of one SRAM port.
module sram_port_regs #(
    parameter ADDR_BITS = 8
) (
    input  wire                 clk,
    input  wire                 scan_en,
    input  wire                 test_mode,
    input  wire                 read,      // a read was issued on this edge
    input  wire [31:0]          dout,      // macro read data
    output wire [31:0]          rdata,
    input  wire                 obs_en,    // functional inputs, ahead of test gating
    input  wire                 obs_we,
    input  wire [ADDR_BITS-1:0] obs_addr,
    input  wire [31:0]          obs_din
);

    localparam OBS_BITS = ADDR_BITS + 34;

    // READ DATA REGISTER
    reg        read_q;
    wire       read_clk;
    reg [31:0] rdata_q;

    always @(posedge clk) begin
        read_q <= read;
    end

    clock_gate u_cg_read (
        .clk     (clk),
        .en      (read_q),
        .test_en (scan_en),
        .gclk    (read_clk)
    );

    // Nothing sits between the macro pins and this register, because the
    // macro's clock-to-output uses most of the period at the slow corner.
    always @(posedge read_clk) begin
        rdata_q <= dout;
    end

    assign rdata = rdata_q;

    // SCAN OBSERVATION
    // The macro inputs are not captured by any scan flop, so the logic that
    // drives them is folded into eight flops clocked only in test modes.
    wire [OBS_BITS-1:0] observed;
    reg  [7:0]          fold;
    reg  [7:0]          obs_q;
    wire                obs_clk;
    integer             bit_index;

    assign observed = {obs_en, obs_we, obs_addr, obs_din};

    always @(*) begin
        fold = 8'd0;
        for (bit_index = 0; bit_index < OBS_BITS; bit_index = bit_index + 1) begin
            fold[bit_index % 8] = fold[bit_index % 8] ^ observed[bit_index];
        end
    end

    clock_gate u_cg_obs (
        .clk     (clk),
        .en      (test_mode),
        .test_en (scan_en),
        .gclk    (obs_clk)
    );

    always @(posedge obs_clk) begin
        obs_q <= fold;
    end

endmodule
