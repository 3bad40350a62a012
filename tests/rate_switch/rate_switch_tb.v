// ------------------------------------------------------------------
// rate_switch_tb.v    Core clock switch pulse widths on a netlist
// ------------------------------------------------------------------

`timescale 1ns/1ps

module rate_switch_tb;

    localparam real CLK_A_PERIOD  = 8.138;
    localparam real CFG_PERIOD    = 50.0;
    localparam real OBS_PERIOD    = 32.552;
    localparam      SWITCH_PAIRS  = 7;
    localparam      POLL_LIMIT    = 40;

    localparam [11:0] ADDR_ID     = 12'h000;
    localparam [11:0] ADDR_CTRL   = 12'h001;
    localparam [11:0] ADDR_RATE   = 12'h002;
    localparam [11:0] ADDR_STATUS = 12'h004;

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

    flamingo_dpd dut (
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

    // ==================================================================
    // Clocks
    // ==================================================================

    // clk_b toggles on every clk_a rising edge, so rising edges align
    initial begin
        clk_a = 1'b0;
        clk_b = 1'b0;
        forever begin
            #(CLK_A_PERIOD / 2.0);
            clk_a = 1'b1;
            clk_b = ~clk_b;
            #(CLK_A_PERIOD / 2.0);
            clk_a = 1'b0;
        end
    end

    initial begin
        cfg_clk = 1'b0;
        #3.0;
        forever begin
            #(CFG_PERIOD / 2.0);
            cfg_clk = ~cfg_clk;
        end
    end

    initial begin
        obs_clk = 1'b0;
        forever begin
            #(OBS_PERIOD / 2.0);
            obs_clk = ~obs_clk;
        end
    end

    // ==================================================================
    // Pulse monitors
    // ==================================================================

    // Probe paths found in the netlist
    `include "probes.vh"

    wire switch_out = `SWITCH_OUT;
    wire mux_out    = `MUX_OUT;
    wire a_want     = `A_WANT;
    wire b_want     = `B_WANT;

    reg measuring;
    reg steady;

    pulse_monitor u_switch_monitor (
        .probe     (switch_out),
        .measuring (measuring),
        .steady    (steady)
    );

    pulse_monitor u_mux_monitor (
        .probe     (mux_out),
        .measuring (measuring),
        .steady    (steady)
    );

    initial begin
        measuring = 1'b0;
        steady    = 1'b0;
    end

    // Phase of each select change against the last clk_a rising edge
    real clk_a_rise;

    always @(posedge clk_a)
        clk_a_rise = $realtime;

    always @(negedge a_want)
        if (measuring)
            $display("PHASE a_to_b %.3f ns after clk_a rise, clk_b %0d", $realtime - clk_a_rise, clk_b);

    always @(negedge b_want)
        if (measuring)
            $display("PHASE b_to_a %.3f ns after clk_a rise, clk_b %0d", $realtime - clk_a_rise, clk_b);

    // ==================================================================
    // Register port
    // ==================================================================

    integer errors;

    `include "cfg_host.vh"

    // ==================================================================
    // Rate switch
    // ==================================================================

    integer switches_to_b;
    integer switches_to_a;
    real    period_b_min;
    real    period_a_max;

    task switch_rate;
        input target_b;
        reg     [31:0] rate;
        integer        polls;
        begin
            reg_write(ADDR_RATE, {31'h0, target_b});
            polls = 0;
            reg_read(ADDR_RATE, rate);
            while (rate[2] !== target_b && polls < POLL_LIMIT) begin
                polls = polls + 1;
                reg_read(ADDR_RATE, rate);
            end
            if (rate[2] !== target_b || rate[0] !== target_b || rate[1] !== 1'b0) begin
                $display("ERROR switch to %s not seen: RATE %08h", target_b ? "clk_b" : "clk_a", rate);
                errors = errors + 1;
            end

            // The core must now run at the selected rate
            repeat (3)
                @(posedge switch_out);
            if (target_b) begin
                switches_to_b = switches_to_b + 1;
                if (u_switch_monitor.period_last < period_b_min)
                    period_b_min = u_switch_monitor.period_last;
            end else begin
                switches_to_a = switches_to_a + 1;
                if (u_switch_monitor.period_last > period_a_max)
                    period_a_max = u_switch_monitor.period_last;
            end
        end
    endtask

    task report_net;
        input [8*12-1:0] name;
        input real       high_min;
        input real       low_min;
        input real       steady_high_min;
        input real       steady_low_min;
        input real       high_min_at;
        input real       low_min_at;
        input integer    edges;
        input integer    unknown;
        begin
            $display("RESULT %0s high_min_ns %.3f low_min_ns %.3f steady_high_ns %.3f steady_low_ns %.3f high_at_ns %.3f low_at_ns %.3f edges %0d unknown %0d",
                     name, high_min, low_min, steady_high_min, steady_low_min, high_min_at, low_min_at,
                     edges, unknown);
        end
    endtask

    reg     [31:0] data;
    integer        pair;

    initial begin
        errors        = 0;
        switches_to_b = 0;
        switches_to_a = 0;
        period_b_min  = 1.0e9;
        period_a_max  = 0.0;
        scan_clk      = 1'b0;
        test_mode     = 1'b0;
        scan_en       = 1'b0;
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
        rst_core_n    = 1'b0;
        rst_obs_n     = 1'b0;
        rst_cfg_n     = 1'b0;

        #400.0;
        rst_cfg_n  = 1'b1;
        rst_obs_n  = 1'b1;
        rst_core_n = 1'b1;
        measuring  = 1'b1;

        // Pulses of the running clk_a before any switch set the static reference
        #100.0;
        steady = 1'b1;
        wait_cfg(4);

        reg_read(ADDR_ID, data);
        $display("ID %08h", data);
        if (data[31:8] !== 24'h445044) begin
            $display("ERROR ID reads %08h", data);
            errors = errors + 1;
        end

        // A switch is allowed only with the stream closed and the actuator idle
        reg_write(ADDR_CTRL, 32'h0);
        reg_read(ADDR_STATUS, data);
        if (data[0] !== 1'b1) begin
            $display("ERROR actuator not idle: STATUS %08h", data);
            errors = errors + 1;
        end
        steady = 1'b0;

        // Gaps of two cfg_clk cycles step the select phase by 2.344 ns
        for (pair = 0; pair < SWITCH_PAIRS; pair = pair + 1) begin
            wait_cfg(2 * pair + 1);
            switch_rate(1'b1);
            wait_cfg(2 * pair + 2);
            switch_rate(1'b0);
        end
        wait_cfg(4);

        report_net("switch_out", u_switch_monitor.high_min, u_switch_monitor.low_min,
                   u_switch_monitor.steady_high_min, u_switch_monitor.steady_low_min,
                   u_switch_monitor.high_min_at, u_switch_monitor.low_min_at,
                   u_switch_monitor.edges, u_switch_monitor.unknown);
        report_net("mux_out", u_mux_monitor.high_min, u_mux_monitor.low_min,
                   u_mux_monitor.steady_high_min, u_mux_monitor.steady_low_min,
                   u_mux_monitor.high_min_at, u_mux_monitor.low_min_at,
                   u_mux_monitor.edges, u_mux_monitor.unknown);
        $display("RESULT switches a_to_b %0d b_to_a %0d b_period_ns %.3f a_period_ns %.3f",
                 switches_to_b, switches_to_a, period_b_min, period_a_max);
        $display("RESULT errors %0d", errors);
        $finish;
    end

    // Watchdog
    initial begin
        #200000.0;
        $display("ERROR watchdog at %.0f ns", $realtime);
        $display("RESULT errors %0d", errors + 1);
        $finish;
    end

endmodule
