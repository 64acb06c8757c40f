// Turns configuration-domain command toggles into core-domain pulses.
module core_cmd (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        cfg_in_reset,
    input  wire        cmd_toggle,
    input  wire        cmd_commit,
    input  wire [1:0]  cmd_chain,
    input  wire [2:0]  cmd_tap,
    input  wire [31:0] cmd_data,
    output wire        sw_tap_we,
    output wire        sw_commit,
    output wire [1:0]  sw_chain,
    output wire [2:0]  sw_tap,
    output wire [31:0] sw_data
);

    // TOGGLE TRACKING
    // The seen copy follows the toggle on every edge. The first edge after
    // this domain's reset only realigns, and a change while the configuration
    // domain is in reset is its reset clearing the toggle, not a command.
    reg  toggle_seen;
    reg  aligned;
    reg  tap_we_q;
    reg  commit_q;
    wire command;

    assign command = (cmd_toggle ^ toggle_seen) & aligned & ~cfg_in_reset;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            toggle_seen <= 1'b0;
            aligned     <= 1'b0;
            tap_we_q    <= 1'b0;
            commit_q    <= 1'b0;
        end else begin
            toggle_seen <= cmd_toggle;
            aligned     <= 1'b1;
            tap_we_q    <= command & ~cmd_commit;
            commit_q    <= command & cmd_commit;
        end
    end

    // PULSES AND FIELDS
    // The fields come straight from the configuration registers. They change
    // only with the next command, which is at least three configuration
    // cycles later, or with a configuration reset, which is launched no
    // earlier than the edge that ends the pulse.
    assign sw_tap_we = tap_we_q;
    assign sw_commit = commit_q;
    assign sw_chain  = cmd_chain;
    assign sw_tap    = cmd_tap;
    assign sw_data   = cmd_data;

endmodule
