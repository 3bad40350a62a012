// ------------------------------------------------------------------
// flamingo_dpd.v    Volterra predistortion and capture block, top
// ------------------------------------------------------------------

module flamingo_dpd #(
    parameter NUM_TERMS = 4
) (
    // clocks and resets
    input  wire        clk_a,
    input  wire        clk_b,
    input  wire        cfg_clk,
    input  wire        scan_clk,
    input  wire        rst_core_n,
    input  wire        rst_cfg_n,

    // test
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out,

    // stream input
    input  wire [31:0] s_axis_tdata,
    input  wire        s_axis_tvalid,
    output wire        s_axis_tready,

    // stream output
    output wire [31:0] m_axis_tdata,
    output wire        m_axis_tvalid,
    input  wire        m_axis_tready,

    // observation
    input  wire        obs_clk,
    input  wire        rst_obs_n,
    input  wire        obs_valid,
    input  wire [23:0] obs_lane0,
    input  wire [23:0] obs_lane1,

    // register port
    input  wire        cfg_req,
    input  wire        cfg_write,
    input  wire [11:0] cfg_addr,
    input  wire [31:0] cfg_wdata,
    output wire        cfg_ack,
    output wire [31:0] cfg_rdata,
    output wire        cfg_irq
);

    localparam COEF_BITS = NUM_TERMS * 24;

    // Scan chains are stitched after placement
    assign scan_out = 8'h00;

    // ==================================================================
    // Clocks and resets
    // ==================================================================

    wire clk_core_free;
    wire clk_act;
    wire clk_rec;
    wire clk_eng;
    wire obs_clk_free;
    wire obs_clk_gated;
    wire cfg_clk_root;

    wire rst_core_sync_n;
    wire rst_obs_sync_n;
    wire rst_cfg_sync_n;
    wire rst_rate_n;
    wire obs_reset_in_core;
    wire cfg_reset_in_core;
    wire core_reset_in_obs;
    wire core_reset_in_cfg;

    wire rate_sel;
    wire active_b;
    wire act_clk_en;
    wire rec_clk_en;
    wire eng_clk_en;
    wire obs_clk_en;

    dpd_clocking u_clocking (
        .clk_a             (clk_a),
        .clk_b             (clk_b),
        .obs_clk           (obs_clk),
        .cfg_clk           (cfg_clk),
        .scan_clk          (scan_clk),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .rst_core_n        (rst_core_n),
        .rst_obs_n         (rst_obs_n),
        .rst_cfg_n         (rst_cfg_n),
        .rate_sel          (rate_sel),
        .act_clk_en        (act_clk_en),
        .rec_clk_en        (rec_clk_en),
        .eng_clk_en        (eng_clk_en),
        .obs_clk_en        (obs_clk_en),
        .clk_core_free     (clk_core_free),
        .clk_act           (clk_act),
        .clk_rec           (clk_rec),
        .clk_eng           (clk_eng),
        .obs_clk_free      (obs_clk_free),
        .obs_clk_gated     (obs_clk_gated),
        .cfg_clk_root      (cfg_clk_root),
        .rst_core_sync_n   (rst_core_sync_n),
        .rst_obs_sync_n    (rst_obs_sync_n),
        .rst_cfg_sync_n    (rst_cfg_sync_n),
        .rst_rate_n        (rst_rate_n),
        .obs_reset_in_core (obs_reset_in_core),
        .cfg_reset_in_core (cfg_reset_in_core),
        .core_reset_in_obs (core_reset_in_obs),
        .core_reset_in_cfg (core_reset_in_cfg),
        .active_b          (active_b)
    );

    // ==================================================================
    // Register port and register file
    // ==================================================================

    wire                 stream_en;
    wire [3:0]           terms;
    wire [3:0]           delay0;
    wire [3:0]           delay1;
    wire [COEF_BITS-1:0] coef_shadow;
    wire [COEF_BITS-1:0] coef_active;
    wire                 swap_cmd;
    wire                 capture_cmd;
    wire                 reduce_cmd;

    wire                 act_idle;
    wire                 swap_pending;
    wire                 cap_busy;
    wire                 cap_done;
    wire                 cap_error;
    wire                 red_busy;
    wire                 red_done;
    wire [6:0]           lag;
    wire [31:0]          cycles;

    wire                 mem_write;
    wire [11:0]          mem_addr;
    wire [31:0]          mem_wdata;
    wire                 bank_req;
    wire                 bank_ack;
    wire [31:0]          bank_rdata;
    wire                 rec_req;
    wire                 rec_ack;
    wire [31:0]          rec_rdata;

    dpd_regs #(
        .NUM_TERMS (NUM_TERMS)
    ) u_regs (
        .cfg_clk           (cfg_clk_root),
        .cfg_rst_n         (rst_cfg_sync_n),
        .core_reset_in_cfg (core_reset_in_cfg),
        .rate_rst_n        (rst_rate_n),
        .cfg_req           (cfg_req),
        .cfg_write         (cfg_write),
        .cfg_addr          (cfg_addr),
        .cfg_wdata         (cfg_wdata),
        .cfg_ack           (cfg_ack),
        .cfg_rdata         (cfg_rdata),
        .cfg_irq           (cfg_irq),
        .rate_sel          (rate_sel),
        .active_b          (active_b),
        .clk               (clk_core_free),
        .rst_n             (rst_core_sync_n),
        .cfg_reset_in_core (cfg_reset_in_core),
        .stream_en         (stream_en),
        .terms             (terms),
        .delay0            (delay0),
        .delay1            (delay1),
        .coef_shadow       (coef_shadow),
        .coef_active       (coef_active),
        .swap_cmd          (swap_cmd),
        .capture_cmd       (capture_cmd),
        .reduce_cmd        (reduce_cmd),
        .act_idle          (act_idle),
        .swap_pending      (swap_pending),
        .cap_busy          (cap_busy),
        .cap_done          (cap_done),
        .cap_error         (cap_error),
        .red_busy          (red_busy),
        .red_done          (red_done),
        .lag               (lag),
        .cycles            (cycles),
        .mem_write         (mem_write),
        .mem_addr          (mem_addr),
        .mem_wdata         (mem_wdata),
        .bank_req          (bank_req),
        .bank_ack          (bank_ack),
        .bank_rdata        (bank_rdata),
        .rec_req           (rec_req),
        .rec_ack           (rec_ack),
        .rec_rdata         (rec_rdata)
    );

    // ==================================================================
    // Actuator
    // ==================================================================

    wire        out_hs;
    wire [31:0] out_data;

    dpd_actuator #(
        .NUM_TERMS (NUM_TERMS)
    ) u_act (
        .clk           (clk_core_free),
        .clk_act       (clk_act),
        .rst_n         (rst_core_sync_n),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .stream_en     (stream_en),
        .terms         (terms),
        .coef_shadow   (coef_shadow),
        .swap_cmd      (swap_cmd),
        .coef_active   (coef_active),
        .swap_pending  (swap_pending),
        .act_idle      (act_idle),
        .act_clk_en    (act_clk_en),
        .out_hs        (out_hs),
        .out_data      (out_data)
    );

    // ==================================================================
    // Capture
    // ==================================================================

    wire [3:0]  rec_rd_en;
    wire [8:0]  fb0_addr;
    wire [8:0]  fb1_addr;
    wire [8:0]  act0_addr;
    wire [8:0]  act1_addr;
    wire [31:0] fb0_rdata;
    wire [31:0] fb1_rdata;
    wire [31:0] act0_rdata;
    wire [31:0] act1_rdata;

    dpd_capture u_cap (
        .obs_clk_free      (obs_clk_free),
        .obs_clk_gated     (obs_clk_gated),
        .obs_rst_n         (rst_obs_sync_n),
        .core_reset_in_obs (core_reset_in_obs),
        .obs_valid         (obs_valid),
        .obs_lane0         (obs_lane0),
        .obs_lane1         (obs_lane1),
        .obs_clk_en        (obs_clk_en),
        .clk               (clk_core_free),
        .clk_rec           (clk_rec),
        .scan_en           (scan_en),
        .rst_n             (rst_core_sync_n),
        .obs_reset_in_core (obs_reset_in_core),
        .capture_cmd       (capture_cmd),
        .act_hs            (out_hs),
        .act_data          (out_data),
        .red_busy          (red_busy),
        .cap_busy          (cap_busy),
        .cap_done          (cap_done),
        .cap_error         (cap_error),
        .rec_clk_en        (rec_clk_en),
        .eng_rd_en         (rec_rd_en),
        .eng_fb0_addr      (fb0_addr),
        .eng_fb1_addr      (fb1_addr),
        .eng_act0_addr     (act0_addr),
        .eng_act1_addr     (act1_addr),
        .fb0_rdata         (fb0_rdata),
        .fb1_rdata         (fb1_rdata),
        .act0_rdata        (act0_rdata),
        .act1_rdata        (act1_rdata),
        .rec_req           (rec_req),
        .rec_write         (mem_write),
        .rec_addr          (mem_addr[10:0]),
        .rec_wdata         (mem_wdata),
        .rec_ack           (rec_ack),
        .rec_rdata         (rec_rdata)
    );

    // ==================================================================
    // Accumulation engine
    // ==================================================================

    dpd_accum #(
        .NUM_TERMS (NUM_TERMS)
    ) u_acc (
        .clk        (clk_core_free),
        .clk_eng    (clk_eng),
        .scan_en    (scan_en),
        .rst_n      (rst_core_sync_n),
        .reduce_cmd (reduce_cmd),
        .terms      (terms),
        .delay0     (delay0),
        .delay1     (delay1),
        .red_busy   (red_busy),
        .red_done   (red_done),
        .lag        (lag),
        .cycles     (cycles),
        .eng_clk_en (eng_clk_en),
        .rec_rd_en  (rec_rd_en),
        .fb0_addr   (fb0_addr),
        .fb1_addr   (fb1_addr),
        .act0_addr  (act0_addr),
        .act1_addr  (act1_addr),
        .fb0_rdata  (fb0_rdata),
        .fb1_rdata  (fb1_rdata),
        .act0_rdata (act0_rdata),
        .act1_rdata (act1_rdata),
        .bank_req   (bank_req),
        .bank_write (mem_write),
        .bank_addr  (mem_addr[9:0]),
        .bank_ack   (bank_ack),
        .bank_rdata (bank_rdata)
    );

endmodule
