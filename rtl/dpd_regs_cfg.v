// ------------------------------------------------------------------
// dpd_regs_cfg.v    Register-port front end and RATE register
// ------------------------------------------------------------------

module dpd_regs_cfg (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        core_reset,
    input  wire        rate_rst_n,

    // register port
    input  wire        cfg_req,
    input  wire        cfg_write,
    input  wire [11:0] cfg_addr,
    input  wire [1:0]  rate_wdata,
    output reg         cfg_ack,
    output reg  [31:0] cfg_rdata,
    output wire        cfg_irq,

    // rate select
    output reg         rate_sel,
    input  wire        active_b,

    // core side
    output reg         req_toggle,
    input  wire        ack_toggle,
    input  wire [31:0] read_data,
    input  wire        irq_level,
    input  wire        rate_ok
);

    // ==================================================================
    // Synchronizers
    // ==================================================================

    wire ack_sync;
    wire rate_ok_sync;
    wire active_b_sync;

    dpd_sync #(
        .STAGES (3)
    ) u_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (ack_toggle),
        .q     (ack_sync)
    );

    dpd_sync u_rate_ok_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (rate_ok),
        .q     (rate_ok_sync)
    );

    dpd_sync u_active_b_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (active_b),
        .q     (active_b_sync)
    );

    dpd_sync u_irq_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (irq_level),
        .q     (cfg_irq)
    );

    // ==================================================================
    // Request and acknowledge
    // ==================================================================

    reg pending;

    // cfg_req is still high in the ack cycle, so no new access starts then.
    // A core reset clears the ack toggle, and that change can leave its
    // synchronizer in the same cycle as core_reset, so done is gated too.
    wire issue = ~pending & cfg_req & ~cfg_ack & ~core_reset;
    wire done  = pending & (ack_sync == req_toggle) & ~core_reset;

    // A core reset drops the request in flight. The host still holds
    // cfg_req, so it is issued again once the core is out of reset.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_toggle <= 1'b0;
            pending    <= 1'b0;
        end else if (core_reset) begin
            req_toggle <= 1'b0;
            pending    <= 1'b0;
        end else if (issue) begin
            req_toggle <= ~req_toggle;
            pending    <= 1'b1;
        end else if (done) begin
            pending    <= 1'b0;
        end
    end

    // ==================================================================
    // RATE register
    // ==================================================================

    reg rate_refused;

    wire rate_access = (cfg_addr == 12'h002);
    wire rate_write  = done & cfg_write & rate_access;
    wire rate_change = rate_write & (rate_wdata[0] != rate_sel);
    wire [31:0] rate_word = {29'd0, active_b_sync, rate_refused, rate_sel};

    // Cleared by the core reset alone, so a register-port reset never
    // moves the core clock
    always @(posedge clk or negedge rate_rst_n) begin
        if (!rate_rst_n)
            rate_sel <= 1'b0;
        else if (rate_change & rate_ok_sync)
            rate_sel <= rate_wdata[0];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            rate_refused <= 1'b0;
        else if (rate_change & ~rate_ok_sync)
            rate_refused <= 1'b1;
        else if (rate_write & rate_wdata[1])
            rate_refused <= 1'b0;
    end

    // ==================================================================
    // Response
    // ==================================================================

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_ack   <= 1'b0;
            cfg_rdata <= 32'd0;
        end else begin
            cfg_ack <= done;
            if (done & ~cfg_write)
                cfg_rdata <= rate_access ? rate_word : read_data;
            else
                cfg_rdata <= 32'd0;
        end
    end

endmodule
