// ------------------------------------------------------------------
// dpd_capture.v    Observation capture unit with four records
// ------------------------------------------------------------------

module dpd_capture (
    // observation domain
    input  wire        obs_clk_free,
    input  wire        obs_clk_gated,
    input  wire        obs_rst_n,
    input  wire        core_reset_in_obs,
    input  wire        obs_valid,
    input  wire [23:0] obs_lane0,
    input  wire [23:0] obs_lane1,
    output wire        obs_clk_en,

    // core domain
    input  wire        clk,
    input  wire        clk_rec,
    input  wire        scan_en,
    input  wire        rst_n,
    input  wire        obs_reset_in_core,

    // command and status
    input  wire        capture_cmd,
    input  wire        act_hs,
    input  wire [31:0] act_data,
    input  wire        red_busy,
    output wire        cap_busy,
    output wire        cap_done,
    output wire        cap_error,
    output wire        rec_clk_en,

    // engine reads
    input  wire [3:0]  eng_rd_en,
    input  wire [8:0]  eng_fb0_addr,
    input  wire [8:0]  eng_fb1_addr,
    input  wire [8:0]  eng_act0_addr,
    input  wire [8:0]  eng_act1_addr,
    output wire [31:0] fb0_rdata,
    output wire [31:0] fb1_rdata,
    output wire [31:0] act0_rdata,
    output wire [31:0] act1_rdata,

    // host access
    input  wire        rec_req,
    input  wire        rec_write,
    input  wire [10:0] rec_addr,
    input  wire [31:0] rec_wdata,
    output wire        rec_ack,
    output wire [31:0] rec_rdata
);

    // ==================================================================
    // Observation side
    // ==================================================================

    wire        obs_enable;
    wire        obs_active;
    wire        armed;
    wire        fifo_full;
    wire [48:0] fifo_write_data;
    wire [3:0]  write_gray;
    wire [3:0]  read_gray;
    wire [2:0]  read_addr;
    wire [48:0] fifo_read_data;

    dpd_cap_obs u_obs (
        .clk_free   (obs_clk_free),
        .clk_gated  (obs_clk_gated),
        .rst_n      (obs_rst_n),
        .core_reset (core_reset_in_obs),
        .obs_enable (obs_enable),
        .obs_valid  (obs_valid),
        .obs_lane0  (obs_lane0),
        .obs_lane1  (obs_lane1),
        .full       (fifo_full),
        .obs_clk_en (obs_clk_en),
        .obs_active (obs_active),
        .armed      (armed),
        .write_data (fifo_write_data)
    );

    dpd_cap_fifo_write u_fifo_write (
        .clk        (obs_clk_gated),
        .rst_n      (obs_rst_n),
        .clear      (core_reset_in_obs),
        .write      (armed),
        .write_data (fifo_write_data),
        .write_gray (write_gray),
        .full       (fifo_full),
        .read_gray  (read_gray),
        .read_addr  (read_addr),
        .read_data  (fifo_read_data)
    );

    // ==================================================================
    // Core side
    // ==================================================================

    wire         fifo_pop_request;
    wire         fifo_pop;
    wire         fifo_empty;
    wire [3:0]   cap_write;
    wire [35:0]  cap_addr;
    wire [127:0] cap_wdata;

    dpd_cap_fifo_read u_fifo_read (
        .clk         (clk_rec),
        .rst_n       (rst_n),
        .clear       (obs_reset_in_core),
        .pop_request (fifo_pop_request),
        .pop         (fifo_pop),
        .read_gray   (read_gray),
        .read_addr   (read_addr),
        .empty       (fifo_empty),
        .write_gray  (write_gray)
    );

    dpd_cap_record u_record (
        .clk              (clk),
        .clk_rec          (clk_rec),
        .rst_n            (rst_n),
        .obs_reset        (obs_reset_in_core),
        .capture_cmd      (capture_cmd),
        .cap_busy         (cap_busy),
        .cap_done         (cap_done),
        .cap_error        (cap_error),
        .red_busy         (red_busy),
        .rec_req          (rec_req),
        .rec_clk_en       (rec_clk_en),
        .act_hs           (act_hs),
        .act_data         (act_data),
        .obs_enable       (obs_enable),
        .obs_active       (obs_active),
        .armed            (armed),
        .fifo_pop_request (fifo_pop_request),
        .fifo_pop         (fifo_pop),
        .fifo_empty       (fifo_empty),
        .fifo_data        (fifo_read_data),
        .cap_write        (cap_write),
        .cap_addr         (cap_addr),
        .cap_wdata        (cap_wdata)
    );

    // ==================================================================
    // Port sharing
    // ==================================================================

    wire [3:0]   sram_en;
    wire [3:0]   sram_we;
    wire [35:0]  sram_addr;
    wire [127:0] sram_wdata;
    wire [127:0] sram_rdata;

    dpd_cap_access u_access (
        .clk        (clk_rec),
        .rst_n      (rst_n),
        .cap_busy   (cap_busy),
        .red_busy   (red_busy),
        .rec_req    (rec_req),
        .rec_write  (rec_write),
        .rec_addr   (rec_addr),
        .rec_wdata  (rec_wdata),
        .rec_ack    (rec_ack),
        .rec_rdata  (rec_rdata),
        .eng_rd_en  (eng_rd_en),
        .eng_addr   ({eng_act1_addr, eng_act0_addr, eng_fb1_addr, eng_fb0_addr}),
        .cap_write  (cap_write),
        .cap_addr   (cap_addr),
        .cap_wdata  (cap_wdata),
        .sram_en    (sram_en),
        .sram_we    (sram_we),
        .sram_addr  (sram_addr),
        .sram_wdata (sram_wdata),
        .sram_rdata (sram_rdata)
    );

    assign fb0_rdata  = sram_rdata[31:0];
    assign fb1_rdata  = sram_rdata[63:32];
    assign act0_rdata = sram_rdata[95:64];
    assign act1_rdata = sram_rdata[127:96];

    // ==================================================================
    // Record SRAMs
    // ==================================================================

    dpd_sram_sp512x32 u_fb0 (
        .clk     (clk_rec),
        .scan_en (scan_en),
        .en      (sram_en[0]),
        .we      (sram_we[0]),
        .addr    (sram_addr[8:0]),
        .wdata   (sram_wdata[31:0]),
        .rdata   (sram_rdata[31:0])
    );

    dpd_sram_sp512x32 u_fb1 (
        .clk     (clk_rec),
        .scan_en (scan_en),
        .en      (sram_en[1]),
        .we      (sram_we[1]),
        .addr    (sram_addr[17:9]),
        .wdata   (sram_wdata[63:32]),
        .rdata   (sram_rdata[63:32])
    );

    dpd_sram_sp512x32 u_act0 (
        .clk     (clk_rec),
        .scan_en (scan_en),
        .en      (sram_en[2]),
        .we      (sram_we[2]),
        .addr    (sram_addr[26:18]),
        .wdata   (sram_wdata[95:64]),
        .rdata   (sram_rdata[95:64])
    );

    dpd_sram_sp512x32 u_act1 (
        .clk     (clk_rec),
        .scan_en (scan_en),
        .en      (sram_en[3]),
        .we      (sram_we[3]),
        .addr    (sram_addr[35:27]),
        .wdata   (sram_wdata[127:96]),
        .rdata   (sram_rdata[127:96])
    );

endmodule
