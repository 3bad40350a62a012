// ------------------------------------------------------------------
// rate_switch_tb.v    Core clock switch pulse widths on a netlist
// ------------------------------------------------------------------

`timescale 1ns/1ps

module rate_switch_tb;

    localparam real CFG_PHASE     = 3.0;
    localparam real OBS_PHASE     = 0.0;
    localparam real WATCHDOG_NS   = 200000.0;
    localparam      SWITCH_PAIRS  = 7;
    localparam      POLL_LIMIT    = 40;

    `include "dut.vh"
    `include "clocks.vh"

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
        quiet_inputs;

        functional_reset;
        measuring = 1'b1;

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
        finish_run;
    end

endmodule
