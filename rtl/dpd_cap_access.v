// ------------------------------------------------------------------
// dpd_cap_access.v    Record SRAM port sharing and host access
// ------------------------------------------------------------------

module dpd_cap_access (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         cap_busy,
    input  wire         red_busy,

    // host
    input  wire         rec_req,
    input  wire         rec_write,
    input  wire [10:0]  rec_addr,
    input  wire [31:0]  rec_wdata,
    output reg          rec_ack,
    output wire [31:0]  rec_rdata,

    // engine reads
    input  wire [3:0]   eng_rd_en,
    input  wire [35:0]  eng_addr,

    // capture writes
    input  wire [3:0]   cap_write,
    input  wire [35:0]  cap_addr,
    input  wire [127:0] cap_wdata,

    // SRAM ports, record r in field r: fb0, fb1, act0, act1
    output wire [3:0]   sram_en,
    output wire [3:0]   sram_we,
    output wire [35:0]  sram_addr,
    output wire [127:0] sram_wdata,
    input  wire [127:0] sram_rdata
);

    // ==================================================================
    // Host access
    // ==================================================================

    // Issue, macro read, then acknowledge with the wrapper's registered
    // data. The hold state ignores the request until it drops, and the
    // access waits while a capture or reduction owns the records.
    reg host_issue;
    reg host_wait;
    reg host_hold;

    wire host_idle  = ~host_issue & ~host_wait & ~rec_ack & ~host_hold;
    wire host_start = host_idle & rec_req & ~cap_busy & ~red_busy;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_issue <= 1'b0;
            host_wait  <= 1'b0;
            rec_ack    <= 1'b0;
            host_hold  <= 1'b0;
        end else begin
            host_issue <= host_start;
            host_wait  <= host_issue;
            rec_ack    <= host_wait;
            host_hold  <= rec_ack | (host_hold & rec_req);
        end
    end

    assign rec_rdata = sram_rdata[32*rec_addr[10:9] +: 32];

    // ==================================================================
    // Port multiplexers
    // ==================================================================

    // The engine owns the ports for the whole reduction, the capture for
    // its own busy time and the host otherwise.
    genvar record;

    generate
        for (record = 0; record < 4; record = record + 1) begin : u_port
            wire host_select = host_issue & (rec_addr[10:9] == record);

            assign sram_en[record]  = red_busy ? eng_rd_en[record] : (cap_write[record] | host_select);
            assign sram_we[record]  = ~red_busy & (cap_write[record] | (host_select & rec_write));

            assign sram_addr[9*record +: 9]    = red_busy ? eng_addr[9*record +: 9] :
                                                 host_issue ? rec_addr[8:0] :
                                                 cap_addr[9*record +: 9];
            assign sram_wdata[32*record +: 32] = host_issue ? rec_wdata : cap_wdata[32*record +: 32];
        end
    endgenerate

endmodule
