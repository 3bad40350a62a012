// ------------------------------------------------------------------
// dpd_clock_gate.v    Root clock gate with test enable
// ------------------------------------------------------------------

module dpd_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gclk
);

    wire gated;

    sg13g2_slgcp_1 u_icg (
        .CLK  (clk),
        .GATE (enable),
        .SCE  (test_enable),
        .GCLK (gated)
    );

    sg13g2_buf_8 u_buf (
        .A (gated),
        .X (gclk)
    );

endmodule
