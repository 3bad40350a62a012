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
    wire a_gated_n;
    wire b_gated_n;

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

    // The enable itself is cleared by its first stage on the next falling edge, not by the
    // reset pin, so a reset asserted while the clock is high never cuts a pulse short.
    sg13g2_dfrbpq_1 u_a_sync2 (
        .CLK     (clk_a_n),
        .RESET_B (1'b1),
        .D       (a_sync1_q),
        .Q       (a_sync2_q)
    );

    // Clock on B: of the pin and size choices this one came nearest equal rise and fall
    // delay from the clk_a pin to u_out at both the slow and the fast corner.
    sg13g2_nand2_2 u_a_nand (
        .A (a_sync2_q),
        .B (clk_a),
        .Y (a_gated_n)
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
        .RESET_B (1'b1),
        .D       (b_sync1_q),
        .Q       (b_sync2_q)
    );

    sg13g2_nand2_2 u_b_nand (
        .A (b_sync2_q),
        .B (clk_b),
        .Y (b_gated_n)
    );

    // ==================================================================
    // Output
    // ==================================================================

    // Two inverting stages, so each clock edge passes one rising and one falling output
    sg13g2_nand2_1 u_out (
        .A (b_gated_n),
        .B (a_gated_n),
        .Y (clk_out)
    );

    assign active_b = b_sync2_q;

endmodule
