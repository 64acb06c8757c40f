// March C- memory BIST sequencer for the ten SRAM collars.
module mbist (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       start_in,
    output wire       bist_req,
    input  wire       bist_grant,
    output wire       bist_en,
    output wire       clear,
    output wire       op_valid,
    output wire       op_port,
    output wire       op_write,
    output wire [8:0] op_addr,
    output wire       op_data,
    input  wire [9:0] collar_fail,
    output wire       busy,
    output wire       done,
    output wire       fail
);

    localparam [2:0] ST_IDLE    = 3'd0;
    localparam [2:0] ST_REQUEST = 3'd1;
    localparam [2:0] ST_ENTER   = 3'd2;
    localparam [2:0] ST_SETTLE  = 3'd3;
    localparam [2:0] ST_MARCH   = 3'd4;
    localparam [2:0] ST_LEAVE   = 3'd5;
    localparam [2:0] ST_DRAIN   = 3'd6;
    localparam [2:0] ST_FINISH  = 3'd7;

    localparam [2:0] LAST_ELEMENT = 3'd5;

    // START EDGE
    // The copy resets to 0, so a start held high across a core reset counts
    // as a new request when the reset ends.
    reg  start_q;
    wire start_rise;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_q <= 1'b0;
        end else begin
            start_q <= start_in;
        end
    end

    assign start_rise = start_in & ~start_q;

    // MARCH POSITION
    // Elements 0 to 5 are up(w0), up(r0,w1), up(r1,w0), down(r0,w1),
    // down(r1,w0) and up(r0). Both operations of an element use one address.
    reg  [2:0] state;
    reg  [2:0] element;
    reg        second;
    reg  [8:0] address;
    reg        port;
    wire       two_ops;
    wire       descending;
    wire       last_address;
    wire       element_end;
    wire       march_end;
    reg  [2:0] element_next;
    reg        second_next;
    reg  [8:0] address_next;
    reg        port_next;
    wire       write_next;
    wire       data_next;

    assign two_ops      = (element != 3'd0) && (element != LAST_ELEMENT);
    assign descending   = (element == 3'd3) || (element == 3'd4);
    assign last_address = descending ? (address == 9'd0) : (address == 9'd511);
    assign element_end  = last_address && (second || !two_ops);
    assign march_end    = element_end && (element == LAST_ELEMENT) && port;

    always @(*) begin
        element_next = element;
        second_next  = 1'b0;
        address_next = address;
        port_next    = port;
        if (two_ops && !second) begin
            second_next = 1'b1;
        end else if (!last_address) begin
            address_next = descending ? address - 9'd1 : address + 9'd1;
        end else if (element == LAST_ELEMENT) begin
            element_next = 3'd0;
            address_next = 9'd0;
            port_next    = 1'b1;
        end else begin
            element_next = element + 3'd1;
            address_next = (element == 3'd2 || element == 3'd3) ? 9'd511 : 9'd0;
        end
    end

    // NEXT OPERATION
    assign write_next = (element_next == 3'd0) || second_next;
    assign data_next  = (element_next == 3'd2 || element_next == 3'd4) ? ~second_next
                      : (element_next == 3'd0 || element_next == LAST_ELEMENT) ? 1'b0
                      : second_next;

    // SEQUENCE
    reg req_q;
    reg running_q;                  // memories handed over
    reg en_q;
    reg clear_q;
    reg valid_q;
    reg write_q;
    reg data_q;
    reg done_q;
    reg fail_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state     <= ST_IDLE;
            element   <= 3'd0;
            second    <= 1'b0;
            address   <= 9'd0;
            port      <= 1'b0;
            req_q     <= 1'b0;
            running_q <= 1'b0;
            en_q      <= 1'b0;
            clear_q   <= 1'b0;
            valid_q   <= 1'b0;
            write_q   <= 1'b0;
            data_q    <= 1'b0;
            done_q    <= 1'b0;
            fail_q    <= 1'b0;
        end else begin
            clear_q <= 1'b0;
            case (state)
                ST_IDLE: begin
                    if (start_rise) begin
                        state   <= ST_REQUEST;
                        req_q   <= 1'b1;
                        clear_q <= 1'b1;
                        done_q  <= 1'b0;
                        fail_q  <= 1'b0;
                    end
                end

                ST_REQUEST: begin
                    if (bist_grant) begin
                        state     <= ST_ENTER;
                        running_q <= 1'b1;
                    end
                end

                ST_ENTER: begin
                    state <= ST_SETTLE;
                    en_q  <= 1'b1;
                end

                ST_SETTLE: begin
                    state   <= ST_MARCH;
                    element <= 3'd0;
                    second  <= 1'b0;
                    address <= 9'd0;
                    port    <= 1'b0;
                    valid_q <= 1'b1;
                    write_q <= 1'b1;
                    data_q  <= 1'b0;
                end

                ST_MARCH: begin
                    if (march_end) begin
                        state   <= ST_LEAVE;
                        valid_q <= 1'b0;
                    end else begin
                        element <= element_next;
                        second  <= second_next;
                        address <= address_next;
                        port    <= port_next;
                        write_q <= write_next;
                        data_q  <= data_next;
                    end
                end

                ST_LEAVE: begin
                    state <= ST_DRAIN;
                    en_q  <= 1'b0;
                end

                // Wait one more cycle before the result, because the collars
                // compare the last read two edges after the macro takes it.
                ST_DRAIN: begin
                    state <= ST_FINISH;
                end

                ST_FINISH: begin
                    state     <= ST_IDLE;
                    req_q     <= 1'b0;
                    running_q <= 1'b0;
                    done_q    <= 1'b1;
                    fail_q    <= |collar_fail;
                end
            endcase
        end
    end

    assign bist_req = req_q;
    assign bist_en  = en_q;
    assign clear    = clear_q;
    assign op_valid = valid_q;
    assign op_port  = port;
    assign op_write = write_q;
    assign op_addr  = address;
    assign op_data  = data_q;
    assign busy     = running_q;
    assign done     = done_q;
    assign fail     = fail_q;

endmodule
