// ------------------------------------------------------------------
// dpd_clock_switch.v    Glitch-free switch between clk_a and clk_b
// ------------------------------------------------------------------

module dpd_clock_switch (
    input  wire clk_a,
    input  wire clk_b,
    input  wire select_b,
    input  wire rst_n,
    output wire clk_out,
    output wire active_b
);

    wire clk_a_n;
    wire clk_b_n;
    wire a_sync1_q;
    wire a_sync2_q;
    wire b_sync1_q;
    wire b_sync2_q;
    wire a_gated;
    wire b_gated;

    // A side may start only after the other side's enable has fallen
    wire a_want = ~select_b & ~b_sync2_q;
    wire b_want = select_b & ~a_sync2_q;

    // ==================================================================
    // clk_a side
    // ==================================================================

    // Enables change on the falling edge, while their clock is low
    sg13g2_inv_1 u_a_inv (
        .A (clk_a),
        .Y (clk_a_n)
    );

    sg13g2_dfrbpq_1 u_a_sync1 (
        .CLK     (clk_a_n),
        .RESET_B (rst_n),
        .D       (a_want),
        .Q       (a_sync1_q)
    );

    sg13g2_dfrbpq_1 u_a_sync2 (
        .CLK     (clk_a_n),
        .RESET_B (rst_n),
        .D       (a_sync1_q),
        .Q       (a_sync2_q)
    );

    sg13g2_and2_1 u_a_and (
        .A (clk_a),
        .B (a_sync2_q),
        .X (a_gated)
    );

    // ==================================================================
    // clk_b side
    // ==================================================================

    sg13g2_inv_1 u_b_inv (
        .A (clk_b),
        .Y (clk_b_n)
    );

    sg13g2_dfrbpq_1 u_b_sync1 (
        .CLK     (clk_b_n),
        .RESET_B (rst_n),
        .D       (b_want),
        .Q       (b_sync1_q)
    );

    sg13g2_dfrbpq_1 u_b_sync2 (
        .CLK     (clk_b_n),
        .RESET_B (rst_n),
        .D       (b_sync1_q),
        .Q       (b_sync2_q)
    );

    sg13g2_and2_1 u_b_and (
        .A (clk_b),
        .B (b_sync2_q),
        .X (b_gated)
    );

    // ==================================================================
    // Output
    // ==================================================================

    sg13g2_or2_1 u_or (
        .A (a_gated),
        .B (b_gated),
        .X (clk_out)
    );

    assign active_b = b_sync2_q;

endmodule
