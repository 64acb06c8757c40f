// Snapshot capture of corrected samples into the two capture macros.
module capture (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire        abort,
    input  wire [3:0]  chains,
    input  wire        y_valid,
    input  wire [1:0]  y_chain,
    input  wire [23:0] y_data,
    input  wire        y_epoch,
    input  wire        tap_epoch,
    output wire        done,
    output wire [1:0]  buf_we,     // cap_buf01, cap_buf23
    output wire [8:0]  buf_addr,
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

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (c = 0; c < 4; c = c + 1) begin
                count[c] <= 9'd0;
            end
        end else if (start) begin
            for (c = 0; c < 4; c = c + 1) begin
                count[c] <= 9'd0;
            end
        end else if (take) begin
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
    // Chain c writes the half c[0] of capture macro c[1].
    reg  [1:0]  we_q;
    reg  [8:0]  addr_q;
    reg  [23:0] data_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            we_q   <= 2'd0;
            addr_q <= 9'd0;
        end else begin
            we_q   <= {2{take}} & (2'd1 << y_chain[1]);
            addr_q <= {y_chain[0], count[y_chain][7:0]};
        end
    end

    always @(posedge clk) begin
        data_q <= y_data;
    end

    assign buf_we    = we_q;
    assign buf_addr  = addr_q;
    assign buf_wdata = {{4{data_q[23]}}, data_q[23:12], {4{data_q[11]}}, data_q[11:0]};

endmodule
