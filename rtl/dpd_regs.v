// ------------------------------------------------------------------
// dpd_regs.v    Register port and register file
// ------------------------------------------------------------------

module dpd_regs #(
    parameter NUM_TERMS = 6
) (
    // register-port domain
    input  wire                      cfg_clk,
    input  wire                      cfg_rst_n,
    input  wire                      core_reset_in_cfg,
    input  wire                      rate_rst_n,
    input  wire                      cfg_req,
    input  wire                      cfg_write,
    input  wire [11:0]               cfg_addr,
    input  wire [31:0]               cfg_wdata,
    output wire                      cfg_ack,
    output wire [31:0]               cfg_rdata,
    output wire                      cfg_irq,
    output wire                      rate_sel,
    input  wire                      active_b,

    // core domain
    input  wire                      clk,
    input  wire                      rst_n,
    input  wire                      cfg_reset_in_core,
    output wire                      stream_en,
    output wire [3:0]                terms,
    output wire [3:0]                delay0,
    output wire [3:0]                delay1,
    output wire [NUM_TERMS*24-1:0]   coef_shadow,
    input  wire [NUM_TERMS*24-1:0]   coef_active,
    output wire                      swap_cmd,
    output wire                      capture_cmd,
    output wire                      reduce_cmd,
    input  wire                      act_idle,
    input  wire                      swap_pending,
    input  wire                      cap_busy,
    input  wire                      cap_done,
    input  wire                      cap_error,
    input  wire                      red_busy,
    input  wire                      red_done,
    input  wire [6:0]                lag,
    input  wire [31:0]               cycles,
    output wire                      mem_write,
    output wire [11:0]               mem_addr,
    output wire [31:0]               mem_wdata,
    output wire                      bank_req,
    input  wire                      bank_ack,
    input  wire [31:0]               bank_rdata,
    output wire                      rec_req,
    input  wire                      rec_ack,
    input  wire [31:0]               rec_rdata
);

    wire        req_toggle;
    wire        ack_toggle;
    wire [31:0] read_data;
    wire        irq_level;
    wire        rate_ok;

    dpd_regs_cfg u_cfg (
        .clk        (cfg_clk),
        .rst_n      (cfg_rst_n),
        .core_reset (core_reset_in_cfg),
        .rate_rst_n (rate_rst_n),
        .cfg_req    (cfg_req),
        .cfg_write  (cfg_write),
        .cfg_addr   (cfg_addr),
        .rate_wdata (cfg_wdata[1:0]),
        .cfg_ack    (cfg_ack),
        .cfg_rdata  (cfg_rdata),
        .cfg_irq    (cfg_irq),
        .rate_sel   (rate_sel),
        .active_b   (active_b),
        .req_toggle (req_toggle),
        .ack_toggle (ack_toggle),
        .read_data  (read_data),
        .irq_level  (irq_level),
        .rate_ok    (rate_ok)
    );

    dpd_regs_core #(
        .NUM_TERMS (NUM_TERMS)
    ) u_core (
        .clk          (clk),
        .rst_n        (rst_n),
        .cfg_reset    (cfg_reset_in_core),
        .req_toggle   (req_toggle),
        .ack_toggle   (ack_toggle),
        .cfg_write    (cfg_write),
        .cfg_addr     (cfg_addr),
        .cfg_wdata    (cfg_wdata),
        .read_data    (read_data),
        .irq_level    (irq_level),
        .rate_ok      (rate_ok),
        .stream_en    (stream_en),
        .terms        (terms),
        .delay0       (delay0),
        .delay1       (delay1),
        .coef_shadow  (coef_shadow),
        .coef_active  (coef_active),
        .swap_cmd     (swap_cmd),
        .capture_cmd  (capture_cmd),
        .reduce_cmd   (reduce_cmd),
        .act_idle     (act_idle),
        .swap_pending (swap_pending),
        .cap_busy     (cap_busy),
        .cap_done     (cap_done),
        .cap_error    (cap_error),
        .red_busy     (red_busy),
        .red_done     (red_done),
        .lag          (lag),
        .cycles       (cycles),
        .mem_write    (mem_write),
        .mem_addr     (mem_addr),
        .mem_wdata    (mem_wdata),
        .bank_req     (bank_req),
        .bank_ack     (bank_ack),
        .bank_rdata   (bank_rdata),
        .rec_req      (rec_req),
        .rec_ack      (rec_ack),
        .rec_rdata    (rec_rdata)
    );

endmodule
