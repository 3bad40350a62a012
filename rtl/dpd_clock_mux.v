// ------------------------------------------------------------------
// dpd_clock_mux.v    Static clock multiplexer of NAND2 cells
// ------------------------------------------------------------------

module dpd_clock_mux (
    input  wire in0,
    input  wire in1,
    input  wire select,
    output wire out
);

    wire select_n;
    wire in0_gated_n;
    wire in1_gated_n;

    // Select is static in every mode
    sg13g2_inv_1 u_select_inv (
        .A (select),
        .Y (select_n)
    );

    sg13g2_nand2_1 u_in0_nand (
        .A (in0),
        .B (select_n),
        .Y (in0_gated_n)
    );

    sg13g2_nand2_1 u_in1_nand (
        .A (in1),
        .B (select),
        .Y (in1_gated_n)
    );

    // Two inverting stages, so each clock edge passes one rising and one falling output
    sg13g2_nand2_2 u_out (
        .A (in0_gated_n),
        .B (in1_gated_n),
        .Y (out)
    );

endmodule
