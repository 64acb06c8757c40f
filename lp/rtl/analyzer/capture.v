// Snapshot capture of corrected samples into the four capture buffers.
module capture (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        start,
    input  wire        abort,
    input  wire [3:0]  chains,
    input  wire        y_valid,
    input  wire [1:0]  y_chain,
    input  wire [23:0] y_data,
    input  wire        y_epoch,
    input  wire        tap_epoch,
    output wire        done,
    output wire [3:0]  buf_we,
    output wire [31:0] buf_addr,
    output wire [31:0] buf_wdata
);

    // SAMPLE COUNTERS
    reg  [8:0] count [0:3];
    reg        armed;
    reg        done_q;
    wire [3:0] full;
    wire [3:0] finished;
    wire       all_finished;
    wire       take;
    wire       count_load;
    wire       count_clk;
    integer    c;

    genvar chain_index;
    generate
        for (chain_index = 0; chain_index < 4; chain_index = chain_index + 1) begin : g_full
            assign full[chain_index] = count[chain_index][8];
        end
    endgenerate

    // A chain that leaves the mask no longer holds up the end of the capture.
    assign finished     = full | ~chains;
    assign all_finished = &finished;

    assign take = armed & ~abort & y_valid & chains[y_chain] & (y_epoch == tap_epoch) & ~full[y_chain];

    // The counters share one gate, open for the clear at the start and for
    // every take. It also opens in reset, so the clear acts without a reset
    // edge.
    assign count_load = start | take | ~rst_n;

    clock_gate u_cg_count (
        .clk     (clk),
        .en      (count_load),
        .test_en (scan_en),
        .gclk    (count_clk)
    );

    always @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (c = 0; c < 4; c = c + 1) begin
                count[c] <= 9'd0;
            end
        end else if (start) begin
            for (c = 0; c < 4; c = c + 1) begin
                count[c] <= 9'd0;
            end
        end else begin
            count[y_chain] <= count[y_chain] + 9'd1;
        end
    end

    // ARM AND DONE
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed  <= 1'b0;
            done_q <= 1'b0;
        end else begin
            done_q <= armed & ~abort & ~start & all_finished;
            if (abort) begin
                armed <= 1'b0;
            end else if (start) begin
                armed <= 1'b1;
            end else if (all_finished) begin
                armed <= 1'b0;
            end
        end
    end

    assign done = done_q;

    // WRITE PORT
    // Address and data load only on a take and hold while no write enable
    // is high.
    reg  [3:0]  we_q;
    reg  [7:0]  addr_q;
    reg  [23:0] data_q;
    wire        write_load;
    wire        write_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            we_q <= 4'd0;
        end else begin
            we_q <= {4{take}} & (4'd1 << y_chain);
        end
    end

    assign write_load = take | ~rst_n;

    clock_gate u_cg_write (
        .clk     (clk),
        .en      (write_load),
        .test_en (scan_en),
        .gclk    (write_clk)
    );

    always @(posedge write_clk or negedge rst_n) begin
        if (!rst_n) begin
            addr_q <= 8'd0;
        end else begin
            addr_q <= count[y_chain][7:0];
        end
    end

    always @(posedge write_clk) begin
        data_q <= y_data;
    end

    assign buf_we    = we_q;
    assign buf_addr  = {4{addr_q}};
    assign buf_wdata = {{4{data_q[23]}}, data_q[23:12], {4{data_q[11]}}, data_q[11:0]};

endmodule
