// ------------------------------------------------------------------
// dut.vh    Top-level signals and netlist instance of the benches
// ------------------------------------------------------------------
// Included inside a bench module, which drives every input itself.

    reg         clk_a;
    reg         clk_b;
    reg         obs_clk;
    reg         cfg_clk;
    reg         scan_clk;
    reg         rst_core_n;
    reg         rst_obs_n;
    reg         rst_cfg_n;
    reg         test_mode;
    reg         scan_en;
    reg  [7:0]  scan_in;
    wire [7:0]  scan_out;
    reg  [31:0] s_axis_tdata;
    reg         s_axis_tvalid;
    wire        s_axis_tready;
    wire [31:0] m_axis_tdata;
    wire        m_axis_tvalid;
    reg         m_axis_tready;
    reg         obs_valid;
    reg  [23:0] obs_lane0;
    reg  [23:0] obs_lane1;
    reg         cfg_req;
    reg         cfg_write;
    reg  [11:0] cfg_addr;
    reg  [31:0] cfg_wdata;
    wire        cfg_ack;
    wire [31:0] cfg_rdata;
    wire        cfg_irq;

    // Top module of the netlist, flamingo_dpd unless DUT_MODULE is defined
`ifndef DUT_MODULE
`define DUT_MODULE flamingo_dpd
`endif

    `DUT_MODULE dut (
        .clk_a         (clk_a),
        .clk_b         (clk_b),
        .obs_clk       (obs_clk),
        .cfg_clk       (cfg_clk),
        .scan_clk      (scan_clk),
        .rst_core_n    (rst_core_n),
        .rst_obs_n     (rst_obs_n),
        .rst_cfg_n     (rst_cfg_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .obs_valid     (obs_valid),
        .obs_lane0     (obs_lane0),
        .obs_lane1     (obs_lane1),
        .cfg_req       (cfg_req),
        .cfg_write     (cfg_write),
        .cfg_addr      (cfg_addr),
        .cfg_wdata     (cfg_wdata),
        .cfg_ack       (cfg_ack),
        .cfg_rdata     (cfg_rdata),
        .cfg_irq       (cfg_irq)
    );

    // Data and register ports idle
    task quiet_inputs;
        begin
            scan_in       = 8'h00;
            s_axis_tdata  = 32'h0;
            s_axis_tvalid = 1'b0;
            m_axis_tready = 1'b1;
            obs_valid     = 1'b0;
            obs_lane0     = 24'h0;
            obs_lane1     = 24'h0;
            cfg_req       = 1'b0;
            cfg_write     = 1'b0;
            cfg_addr      = 12'h0;
            cfg_wdata     = 32'h0;
        end
    endtask

    // Functional mode, resets held for 400 ns from the call
    task functional_reset;
        begin
            scan_clk   = 1'b0;
            test_mode  = 1'b0;
            scan_en    = 1'b0;
            rst_core_n = 1'b0;
            rst_obs_n  = 1'b0;
            rst_cfg_n  = 1'b0;
            #400.0;
            rst_cfg_n  = 1'b1;
            rst_obs_n  = 1'b1;
            rst_core_n = 1'b1;
        end
    endtask
