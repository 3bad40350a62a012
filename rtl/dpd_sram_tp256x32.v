// ------------------------------------------------------------------
// dpd_sram_tp256x32.v    Two-port 256x32 bank SRAM wrapper
// ------------------------------------------------------------------

module dpd_sram_tp256x32 (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        rd_en,
    input  wire [7:0]  rd_addr,
    output reg  [31:0] rdata,
    input  wire        wr_en,
    input  wire [7:0]  wr_addr,
    input  wire [31:0] wdata
);

    wire [31:0] dout_a;

    // No access while scan shifts, since the enables then follow shifted flops and
    // would read and write at random on scan_clk.
    wire rd_access = rd_en & ~scan_en;
    wire wr_access = wr_en & ~scan_en;

    // ==================================================================
    // Macro: port A reads, port B writes
    // ==================================================================

    RM_IHPSG13_2P_256x32_c2_bm_bist u_sram (
        .A_CLK       (clk),
        .A_MEN       (rd_access),
        .A_WEN       (1'b0),
        .A_REN       (rd_access),
        .A_ADDR      (rd_addr),
        .A_DIN       (32'd0),
        .A_DLY       (1'b1),
        .A_DOUT      (dout_a),
        .A_BM        (32'hffff_ffff),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk),
        .B_MEN       (wr_access),
        .B_WEN       (wr_access),
        .B_REN       (1'b0),
        .B_ADDR      (wr_addr),
        .B_DIN       (wdata),
        .B_DLY       (1'b1),
        .B_DOUT      (),
        .B_BM        (32'hffff_ffff),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (8'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

    // ==================================================================
    // Read data register
    // ==================================================================

    // The macro output settles late in the cycle after the read edge, so
    // it is registered here with no logic in front and held between reads.
    reg read_pending;

    always @(posedge clk) begin
        read_pending <= rd_access;
    end

    always @(posedge clk) begin
        if (read_pending)
            rdata <= dout_a;
    end

endmodule
