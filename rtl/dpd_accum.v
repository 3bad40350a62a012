// ------------------------------------------------------------------
// dpd_accum.v    Accumulation engine, correlation and covariance
// ------------------------------------------------------------------

module dpd_accum #(
    parameter NUM_TERMS = 6
) (
    input  wire        clk,
    input  wire        clk_eng,
    input  wire        scan_en,
    input  wire        rst_n,

    // reduction control
    input  wire        reduce_cmd,
    input  wire [3:0]  terms,
    input  wire [3:0]  delay0,
    input  wire [3:0]  delay1,
    output wire        red_busy,
    output wire        red_done,
    output wire [6:0]  lag,
    output wire [31:0] cycles,
    output wire        eng_clk_en,

    // record reads
    output wire [3:0]  rec_rd_en,
    output wire [8:0]  fb0_addr,
    output wire [8:0]  fb1_addr,
    output wire [8:0]  act0_addr,
    output wire [8:0]  act1_addr,
    input  wire [31:0] fb0_rdata,
    input  wire [31:0] fb1_rdata,
    input  wire [31:0] act0_rdata,
    input  wire [31:0] act1_rdata,

    // host bank access
    input  wire        bank_req,
    input  wire        bank_write,
    input  wire [9:0]  bank_addr,
    output wire        bank_ack,
    output wire [31:0] bank_rdata
);

    localparam TAG_BITS = 6;

    // ==================================================================
    // Ungated front
    // ==================================================================

    wire start;
    wire finish;
    wire host_rd_en;

    dpd_acc_front u_front (
        .clk        (clk),
        .rst_n      (rst_n),
        .reduce_cmd (reduce_cmd),
        .finish     (finish),
        .start      (start),
        .red_busy   (red_busy),
        .red_done   (red_done),
        .cycles     (cycles),
        .eng_clk_en (eng_clk_en),
        .bank_req   (bank_req),
        .bank_write (bank_write),
        .host_rd_en (host_rd_en),
        .bank_ack   (bank_ack)
    );

    // ==================================================================
    // Sequencer and record reads
    // ==================================================================

    wire [2:0] term_last;
    wire [3:0] mu_even;
    wire [3:0] mu_odd;
    wire       peak_start;
    wire       peak_done;

    wire       tap_shift;
    wire       tap_odd;
    wire       tap_produce;
    wire       tag_corr;
    wire       tag_z_load;
    wire       tag_first;
    wire       tag_lane0;
    wire       tag_sample0;
    wire       tag_sample1;

    dpd_acc_seq u_seq (
        .clk         (clk_eng),
        .rst_n       (rst_n),
        .start       (start),
        .terms       (terms),
        .delay0      (delay0),
        .delay1      (delay1),
        .term_last   (term_last),
        .mu_even     (mu_even),
        .mu_odd      (mu_odd),
        .finish      (finish),
        .peak_start  (peak_start),
        .peak_done   (peak_done),
        .lag         (lag),
        .rec_rd_en   (rec_rd_en),
        .fb0_addr    (fb0_addr),
        .fb1_addr    (fb1_addr),
        .act0_addr   (act0_addr),
        .act1_addr   (act1_addr),
        .tap_shift   (tap_shift),
        .tap_odd     (tap_odd),
        .tap_produce (tap_produce),
        .tag_corr    (tag_corr),
        .tag_z_load  (tag_z_load),
        .tag_first   (tag_first),
        .tag_lane0   (tag_lane0),
        .tag_sample0 (tag_sample0),
        .tag_sample1 (tag_sample1)
    );

    // ==================================================================
    // Fractional-delay filter
    // ==================================================================

    wire [TAG_BITS-1:0] tag_read = {tag_sample1, tag_sample0, tag_lane0, tag_first, tag_z_load, tag_corr};
    wire [TAG_BITS-1:0] tag_sum;
    wire                sample_valid;
    wire [23:0]         sample;

    dpd_acc_filter #(
        .TAG_BITS (TAG_BITS)
    ) u_filter (
        .clk         (clk_eng),
        .rst_n       (rst_n),
        .mu_even     (mu_even),
        .mu_odd      (mu_odd),
        .tap_shift   (tap_shift),
        .tap_odd     (tap_odd),
        .tap_produce (tap_produce),
        .tag_read    (tag_read),
        .fb0_rdata   (fb0_rdata),
        .fb1_rdata   (fb1_rdata),
        .tag_sum     (tag_sum),
        .out_valid   (sample_valid),
        .out_sample  (sample)
    );

    // ==================================================================
    // Basis generator
    // ==================================================================

    wire                    basis_in_valid;
    wire                    basis_out_valid;
    wire [NUM_TERMS*24-1:0] basis_terms;

    dpd_basis #(
        .NUM_TERMS (NUM_TERMS)
    ) u_basis (
        .clk       (clk_eng),
        .rst_n     (rst_n),
        .in_valid  (basis_in_valid),
        .x_in      (sample),
        .out_valid (basis_out_valid),
        .terms     (basis_terms)
    );

    // ==================================================================
    // Entry dispatch
    // ==================================================================

    wire       lane0_valid;
    wire       lane0_first;
    wire [7:0] lane0_addr;
    wire       lane0_corr;
    wire       lane0_cross;
    wire [2:0] lane0_row;
    wire [2:0] lane0_col;
    wire       lane1_valid;
    wire       lane1_first;
    wire [7:0] lane1_addr;
    wire       lane1_corr;
    wire       lane1_cross;
    wire [2:0] lane1_row;
    wire [2:0] lane1_col;
    wire       lane0_z_load;
    wire       lane1_z_load;
    wire       lane0_term_load;
    wire       lane1_term_load;

    dpd_acc_dispatch u_dispatch (
        .clk             (clk_eng),
        .rst_n           (rst_n),
        .term_last       (term_last),
        .sum_corr        (tag_sum[0]),
        .sum_z_load      (tag_sum[1]),
        .sum_first       (tag_sum[2]),
        .sum_lane0       (tag_sum[3]),
        .sum_sample0     (tag_sum[4]),
        .sum_sample1     (tag_sum[5]),
        .out_valid       (sample_valid),
        .basis_in_valid  (basis_in_valid),
        .basis_out_valid (basis_out_valid),
        .lane0_valid     (lane0_valid),
        .lane0_first     (lane0_first),
        .lane0_addr      (lane0_addr),
        .lane0_corr      (lane0_corr),
        .lane0_cross     (lane0_cross),
        .lane0_row       (lane0_row),
        .lane0_col       (lane0_col),
        .lane1_valid     (lane1_valid),
        .lane1_first     (lane1_first),
        .lane1_addr      (lane1_addr),
        .lane1_corr      (lane1_corr),
        .lane1_cross     (lane1_cross),
        .lane1_row       (lane1_row),
        .lane1_col       (lane1_col),
        .lane0_z_load    (lane0_z_load),
        .lane1_z_load    (lane1_z_load),
        .lane0_term_load (lane0_term_load),
        .lane1_term_load (lane1_term_load)
    );

    // ==================================================================
    // Bank reads for the host and the peak search
    // ==================================================================

    wire       peak_rd_en;
    wire [6:0] peak_rd_addr;

    wire       ext0_rd_en  = peak_rd_en || (host_rd_en && !bank_addr[9]);
    wire       ext1_rd_en  = peak_rd_en || (host_rd_en && bank_addr[9]);
    wire [7:0] ext_rd_addr = host_rd_en ? bank_addr[7:0] : {1'b0, peak_rd_addr};

    // ==================================================================
    // Lanes and banks
    // ==================================================================

    wire        lane0_rd_en;
    wire [7:0]  lane0_rd_addr;
    wire        lane0_wr_en;
    wire [7:0]  lane0_wr_addr;
    wire [31:0] lane0_re_wdata;
    wire [31:0] lane0_im_wdata;
    wire        lane1_rd_en;
    wire [7:0]  lane1_rd_addr;
    wire        lane1_wr_en;
    wire [7:0]  lane1_wr_addr;
    wire [31:0] lane1_re_wdata;
    wire [31:0] lane1_im_wdata;
    wire [31:0] re0_rdata;
    wire [31:0] im0_rdata;
    wire [31:0] re1_rdata;
    wire [31:0] im1_rdata;

    dpd_acc_lane #(
        .NUM_TERMS (NUM_TERMS)
    ) u_lane0 (
        .clk         (clk_eng),
        .rst_n       (rst_n),
        .req_valid   (lane0_valid),
        .req_first   (lane0_first),
        .req_addr    (lane0_addr),
        .req_corr    (lane0_corr),
        .req_cross   (lane0_cross),
        .req_row     (lane0_row),
        .req_col     (lane0_col),
        .ext_rd_en   (ext0_rd_en),
        .ext_rd_addr (ext_rd_addr),
        .sample      (sample),
        .z_load      (lane0_z_load),
        .z_word      (act1_rdata),
        .term_load   (lane0_term_load),
        .term_in     (basis_terms),
        .rd_en       (lane0_rd_en),
        .rd_addr     (lane0_rd_addr),
        .re_rdata    (re0_rdata),
        .im_rdata    (im0_rdata),
        .wr_en       (lane0_wr_en),
        .wr_addr     (lane0_wr_addr),
        .re_wdata    (lane0_re_wdata),
        .im_wdata    (lane0_im_wdata)
    );

    dpd_acc_lane #(
        .NUM_TERMS (NUM_TERMS)
    ) u_lane1 (
        .clk         (clk_eng),
        .rst_n       (rst_n),
        .req_valid   (lane1_valid),
        .req_first   (lane1_first),
        .req_addr    (lane1_addr),
        .req_corr    (lane1_corr),
        .req_cross   (lane1_cross),
        .req_row     (lane1_row),
        .req_col     (lane1_col),
        .ext_rd_en   (ext1_rd_en),
        .ext_rd_addr (ext_rd_addr),
        .sample      (sample),
        .z_load      (lane1_z_load),
        .z_word      (act0_rdata),
        .term_load   (lane1_term_load),
        .term_in     (basis_terms),
        .rd_en       (lane1_rd_en),
        .rd_addr     (lane1_rd_addr),
        .re_rdata    (re1_rdata),
        .im_rdata    (im1_rdata),
        .wr_en       (lane1_wr_en),
        .wr_addr     (lane1_wr_addr),
        .re_wdata    (lane1_re_wdata),
        .im_wdata    (lane1_im_wdata)
    );

    dpd_sram_tp256x32 u_re0 (
        .clk     (clk_eng),
        .scan_en (scan_en),
        .rd_en   (lane0_rd_en),
        .rd_addr (lane0_rd_addr),
        .rdata   (re0_rdata),
        .wr_en   (lane0_wr_en),
        .wr_addr (lane0_wr_addr),
        .wdata   (lane0_re_wdata)
    );

    dpd_sram_tp256x32 u_im0 (
        .clk     (clk_eng),
        .scan_en (scan_en),
        .rd_en   (lane0_rd_en),
        .rd_addr (lane0_rd_addr),
        .rdata   (im0_rdata),
        .wr_en   (lane0_wr_en),
        .wr_addr (lane0_wr_addr),
        .wdata   (lane0_im_wdata)
    );

    dpd_sram_tp256x32 u_re1 (
        .clk     (clk_eng),
        .scan_en (scan_en),
        .rd_en   (lane1_rd_en),
        .rd_addr (lane1_rd_addr),
        .rdata   (re1_rdata),
        .wr_en   (lane1_wr_en),
        .wr_addr (lane1_wr_addr),
        .wdata   (lane1_re_wdata)
    );

    dpd_sram_tp256x32 u_im1 (
        .clk     (clk_eng),
        .scan_en (scan_en),
        .rd_en   (lane1_rd_en),
        .rd_addr (lane1_rd_addr),
        .rdata   (im1_rdata),
        .wr_en   (lane1_wr_en),
        .wr_addr (lane1_wr_addr),
        .wdata   (lane1_im_wdata)
    );

    // ==================================================================
    // Peak search
    // ==================================================================

    dpd_acc_peak u_peak (
        .clk       (clk_eng),
        .rst_n     (rst_n),
        .start     (peak_start),
        .rd_en     (peak_rd_en),
        .rd_addr   (peak_rd_addr),
        .re0_rdata (re0_rdata),
        .im0_rdata (im0_rdata),
        .re1_rdata (re1_rdata),
        .im1_rdata (im1_rdata),
        .done      (peak_done),
        .lag       (lag)
    );

    // ==================================================================
    // Host read data
    // ==================================================================

    // Bank select in address bits 9:8: re0, im0, re1, im1
    assign bank_rdata = bank_addr[9] ? (bank_addr[8] ? im1_rdata : re1_rdata) : (bank_addr[8] ? im0_rdata : re0_rdata);

endmodule
