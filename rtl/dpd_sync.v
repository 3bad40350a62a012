// ------------------------------------------------------------------
// dpd_sync.v    Two- or three-flop synchronizer of library cells
// ------------------------------------------------------------------

module dpd_sync #(
    parameter STAGES = 2
) (
    input  wire clk,
    input  wire rst_n,
    input  wire d,
    output wire q
);

    wire stage1_q;
    wire stage2_q;

    sg13g2_dfrbpq_1 u_stage1 (
        .CLK     (clk),
        .RESET_B (rst_n),
        .D       (d),
        .Q       (stage1_q)
    );

    sg13g2_dfrbpq_1 u_stage2 (
        .CLK     (clk),
        .RESET_B (rst_n),
        .D       (stage1_q),
        .Q       (stage2_q)
    );

    // Third stage for toggle and Gray-pointer crossings
    generate
        if (STAGES > 2) begin : g_stage3
            wire stage3_q;

            sg13g2_dfrbpq_1 u_stage3 (
                .CLK     (clk),
                .RESET_B (rst_n),
                .D       (stage2_q),
                .Q       (stage3_q)
            );

            assign q = stage3_q;
        end else begin : g_stage2
            assign q = stage2_q;
        end
    endgenerate

endmodule
