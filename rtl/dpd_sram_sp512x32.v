// ------------------------------------------------------------------
// dpd_sram_sp512x32.v    Single-port 512x32 record SRAM wrapper
// ------------------------------------------------------------------

module dpd_sram_sp512x32 (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        en,
    input  wire        we,
    input  wire [8:0]  addr,
    input  wire [31:0] wdata,
    output reg  [31:0] rdata
);

    wire [31:0] dout;

    // No access while scan shifts, since the enable then follows shifted flops and
    // would read and write at random on scan_clk.
    wire access = en & ~scan_en;

    // ==================================================================
    // Macro
    // ==================================================================

    RM_IHPSG13_1P_512x32_c2_bm_bist u_sram (
        .A_CLK       (clk),
        .A_MEN       (access),
        .A_WEN       (we),
        .A_REN       (~we),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        (32'hffff_ffff),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0)
    );

    // ==================================================================
    // Read data register
    // ==================================================================

    // The macro output settles late in the cycle after the read edge, so
    // it is registered here with no logic in front and held between reads.
    reg read_pending;

    always @(posedge clk) begin
        read_pending <= access & ~we;
    end

    always @(posedge clk) begin
        if (read_pending)
            rdata <= dout;
    end

endmodule
