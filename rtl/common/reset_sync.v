// Two-stage reset synchronizer that the tester bypasses in test modes.
module reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    input  wire test_mode,
    output wire rst_out_n
);

    reg meta_n;
    reg sync_n;

    // No asynchronous clear here: assertion and release both follow this
    // domain's clock, so no register changes between the domains' edges.
    always @(posedge clk) begin
        meta_n <= rst_in_n;
        sync_n <= meta_n;
    end

    sg13g2_mux2_2 u_test_mux (
        .A0 (sync_n),
        .A1 (rst_in_n),
        .S  (test_mode),
        .X  (rst_out_n)
    );

endmodule
