// Output FIFO with its head at the east pins and the registered input ready.
module output_stage (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        in_valid,
    output wire        in_ready,
    input  wire        y_valid,
    input  wire [1:0]  y_chain,
    input  wire [23:0] y_data,
    output wire        out_valid,
    input  wire        out_ready,
    output wire [23:0] out_data,
    output wire [1:0]  out_chain
);

    // BEATS IN FLIGHT
    // At full rate eight beats fill the seven stages and the head. Ready is
    // withdrawn while a ninth is in flight, so a stall leaves no backlog.
    reg  [3:0] in_flight;
    reg        ready_q;
    wire       accepted;
    wire       delivered;
    wire [3:0] in_flight_next;

    assign accepted       = in_valid & ready_q;
    assign delivered      = out_valid & out_ready;
    assign in_flight_next = in_flight + {3'd0, accepted} - {3'd0, delivered};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_flight <= 4'd0;
            ready_q   <= 1'b0;
        end else begin
            in_flight <= in_flight_next;
            ready_q   <= (in_flight_next <= 4'd8);
        end
    end

    assign in_ready = ready_q;

    // QUEUE BEHIND THE HEAD
    // Eight entries cover the worst case of nine beats with the head full.
    reg  [2:0]   write_pointer;
    reg  [2:0]   read_pointer;
    reg  [3:0]   queued;
    wire [207:0] entries;
    wire [25:0]  queue_head;
    wire         queue_empty;
    wire         head_free;
    wire         bypass;
    wire         push;
    wire         pop;
    genvar       slot;

    assign queue_empty = (queued == 4'd0);
    assign head_free   = ~out_valid | out_ready;
    assign bypass      = y_valid & head_free & queue_empty;
    assign push        = y_valid & ~bypass;
    assign pop         = head_free & ~queue_empty;
    assign queue_head  = entries[read_pointer*26 +: 26];

    // One clock gate per entry, open on the cycle that writes it. The
    // enable follows the out_ready port through the bypass, so it has less
    // of the period than the other gates' enables.
    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : g_entry
            reg  [25:0] value;
            wire        load;
            wire        entry_clk;

            assign load = push & (write_pointer == slot);

            clock_gate u_cg (
                .clk     (clk),
                .en      (load),
                .test_en (scan_en),
                .gclk    (entry_clk)
            );

            always @(posedge entry_clk) begin
                value <= {y_chain, y_data};
            end

            assign entries[slot*26 +: 26] = value;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 3'd0;
            read_pointer  <= 3'd0;
            queued        <= 4'd0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 3'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 3'd1;
            end
            queued <= queued + {3'd0, push} - {3'd0, pop};
        end
    end

    // OUTPUT REGISTER
    reg        head_valid;
    reg [1:0]  head_chain;
    reg [23:0] head_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            head_chain <= 2'd0;
            head_data  <= 24'd0;
        end else if (head_free) begin
            head_valid <= y_valid | ~queue_empty;
            if (pop) begin
                head_chain <= queue_head[25:24];
                head_data  <= queue_head[23:0];
            end else if (bypass) begin
                head_chain <= y_chain;
                head_data  <= y_data;
            end
        end
    end

    assign out_valid = head_valid;
    assign out_chain = head_chain;
    assign out_data  = head_data;

endmodule
