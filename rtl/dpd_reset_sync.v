// ------------------------------------------------------------------
// dpd_reset_sync.v    Reset synchronizer with scan bypass
// ------------------------------------------------------------------

module dpd_reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    input  wire test_mode,
    output wire rst_out_n
);

    wire stage1_q;
    wire stage2_q;

    // Asserted asynchronously, released on the second clock edge
    sg13g2_dfrbpq_1 u_stage1 (
        .CLK     (clk),
        .RESET_B (rst_in_n),
        .D       (1'b1),
        .Q       (stage1_q)
    );

    sg13g2_dfrbpq_1 u_stage2 (
        .CLK     (clk),
        .RESET_B (rst_in_n),
        .D       (stage1_q),
        .Q       (stage2_q)
    );

    // Scan test takes the reset straight from its pin
    sg13g2_mux2_2 u_test_mux (
        .A0 (stage2_q),
        .A1 (rst_in_n),
        .S  (test_mode),
        .X  (rst_out_n)
    );

endmodule
