// ------------------------------------------------------------------
// sg13g2_slgcp_1.v    Model of the kit clock gate with test enable
// ------------------------------------------------------------------

module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire GATE,
    input  wire CLK,
    input  wire SCE
);

    reg enable_latch;

    // Transparent while CLK is low
    always_latch begin
        if (!CLK)
            enable_latch = GATE | SCE;
    end

    assign GCLK = CLK & enable_latch;

endmodule
