// ------------------------------------------------------------------
// rate_switch_tb.v    Core clock switch pulse widths on a netlist
// ------------------------------------------------------------------

`timescale 1ns/1ps

module rate_switch_tb;

    localparam real WATCHDOG_NS  = 400000.0;
    localparam      SWITCH_PAIRS = 7;
    localparam      AIM_STEPS    = 31;
    localparam      AIM_STEP     = 20;
    localparam      POLL_LIMIT   = 40;

    `include "dut.vh"

    // ==================================================================
    // Clocks
    // ==================================================================

    // Times and phases in ps. A phase is counted from a clk_a rising edge.
    localparam integer CLK_A_PERIOD = 8138;
    localparam integer CLK_A_HALF   = 4069;
    localparam integer OBS_HALF     = 2 * CLK_A_PERIOD;
    localparam integer CFG_HIGH     = 3 * CLK_A_PERIOD;
    localparam integer CFG_LOW_MIN  = 25000;
    localparam integer RESET_HOLD   = 400000;

    // obs_clk and cfg_clk are locked to clk_a, so every crossing keeps one
    // phase and none can drift into a flop's setup and hold window. obs_clk
    // runs at 4 clk_a periods (30.72 MHz). cfg_clk stays high for 3 periods
    // and rises cfg_phase after a clk_a rising edge, which gives 7 periods
    // (17.55 MHz, below the port's 20 MHz) while cfg_phase holds. The
    // phases were chosen from a sweep of +cfg_phase in 10 ps steps on the
    // final layout. The first stages of the request, acknowledge, status and
    // switch synchronizers fired setup checks at cfg_phase 0.32 to 0.86,
    // 1.06 to 1.20, 2.50 to 2.93 and 4.37 to 4.76 ns, slow and fast corners
    // together, and every cfg_phase used here lies at least 0.65 ns from
    // those windows. The resets are released 1.2 ns from the nearest
    // recovery window, that of the clk_b switch synchronizer at 1.75 to
    // 1.78 ns after a clk_a rising edge at the slow corner. Other delays can
    // move these windows, and the check then fails, naming the flop. Only
    // the resets cross between obs_clk and the core here.
    parameter  integer OBS_PHASE   = 0;
    parameter  integer RESET_PHASE = 3000;

    integer cfg_phase;

    function integer phase_of;
        input real at_ns;
        integer    at_ps;
        begin
            at_ps    = $rtoi(at_ns * 1000.0 + 0.5);
            phase_of = ((at_ps - CLK_A_HALF) % CLK_A_PERIOD + CLK_A_PERIOD) % CLK_A_PERIOD;
        end
    endfunction

    function integer wrap;
        input integer value;
        begin
            wrap = (value % CLK_A_PERIOD + CLK_A_PERIOD) % CLK_A_PERIOD;
        end
    endfunction

    // clk_b toggles on every clk_a rising edge, so rising edges align
    initial begin
        clk_a = 1'b0;
        clk_b = 1'b0;
        forever begin
            #(CLK_A_HALF / 1000.0);
            clk_a = 1'b1;
            clk_b = ~clk_b;
            #(CLK_A_HALF / 1000.0);
            clk_a = 1'b0;
        end
    end

    // obs_clk starts once the asserted resets have settled, so that no
    // flop on it sees an unknown clear or enable resolve at its first edge
    initial begin
        obs_clk = 1'b0;
        #((CLK_A_HALF + OBS_PHASE + 4 * OBS_HALF) / 1000.0);
        forever begin
            obs_clk = ~obs_clk;
            #(OBS_HALF / 1000.0);
        end
    end

    initial begin
        cfg_clk = 1'b0;
        forever begin
            #(CFG_LOW_MIN / 1000.0);
            #(wrap(cfg_phase - phase_of($realtime)) / 1000.0);
            cfg_clk = 1'b1;
            #(CFG_HIGH / 1000.0);
            cfg_clk = 1'b0;
        end
    end

    // The select changes at seven cfg_clk phases in each direction, so the
    // first synchronizer stages see it at seven phases of clk_a, in both of
    // its halves, each clear of their setup and hold windows.
    function integer phase_to_b;
        input integer pair;
        begin
            case (pair)
                0:       phase_to_b = 1850;
                1:       phase_to_b = 3650;
                2:       phase_to_b = 5450;
                3:       phase_to_b = 6050;
                4:       phase_to_b = 6600;
                5:       phase_to_b = 7200;
                default: phase_to_b = 7750;
            endcase
        end
    endfunction

    function integer phase_to_a;
        input integer pair;
        begin
            phase_to_a = phase_to_b(SWITCH_PAIRS - 1 - pair);
        end
    endfunction

    // ==================================================================
    // Pulse monitors
    // ==================================================================

    // Probe paths found in the netlist
    `include "probes.vh"

    wire switch_out = `SWITCH_OUT;
    wire mux_out    = `MUX_OUT;
    wire a_want     = `A_WANT;
    wire b_want     = `B_WANT;
    wire a_clock    = `A_CLOCK;
    wire b_clock    = `B_CLOCK;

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

    // ==================================================================
    // Select crossings
    // ==================================================================

    real clk_a_rise;
    real clk_a_fall;
    real cfg_rise;
    real a_sample;
    real b_sample;
    real a_clock_delay;
    real latency_to_b;
    real a_change;
    real b_change;
    reg  a_pending;
    reg  b_pending;

    initial begin
        a_pending = 1'b0;
        b_pending = 1'b0;
    end

    always @(posedge clk_a)
        clk_a_rise = $realtime;

    always @(negedge clk_a)
        clk_a_fall = $realtime;

    always @(posedge cfg_clk)
        cfg_rise = $realtime;

    // The select reaches only the first stage of the side it turns off. A core
    // reset clears RATE_SEL as well, which is no select change and not printed.
    always @(negedge a_want)
        if (measuring && rst_core_n === 1'b1) begin
            $display("PHASE a_to_b %.3f ns after clk_a rise, clk_b %0d, %.3f ns after u_a_sync1 clock",
                     $realtime - clk_a_rise, clk_b, $realtime - a_sample);
            latency_to_b = $realtime - cfg_rise;
            a_change     = $realtime;
            a_pending    = 1'b1;
        end

    always @(negedge b_want)
        if (measuring && rst_core_n === 1'b1) begin
            $display("PHASE b_to_a %.3f ns after clk_a rise, clk_b %0d, %.3f ns after u_b_sync1 clock",
                     $realtime - clk_a_rise, clk_b, $realtime - b_sample);
            b_change  = $realtime;
            b_pending = 1'b1;
        end

    always @(posedge a_clock) begin
        a_sample      = $realtime;
        a_clock_delay = $realtime - clk_a_fall;
        if (a_pending)
            $display("MARGIN a_to_b %.3f ns before u_a_sync1 clock", $realtime - a_change);
        a_pending = 1'b0;
    end

    always @(posedge b_clock) begin
        b_sample = $realtime;
        if (b_pending)
            $display("MARGIN b_to_a %.3f ns before u_b_sync1 clock", $realtime - b_change);
        b_pending = 1'b0;
    end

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

    // The new phase takes effect at the second falling edge
    task set_cfg_phase;
        input integer phase;
        begin
            cfg_phase = wrap(phase);
            wait_cfg(2);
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

    // ==================================================================
    // Core resets
    // ==================================================================

    localparam integer RESET_PHASES   = 7;
    localparam integer CORE_RESET_MIN = 300000;
    localparam integer OBS_PERIOD     = 2 * OBS_HALF;
    localparam integer CFG_PERIOD     = CFG_HIGH + (CFG_LOW_MIN + CLK_A_PERIOD - 1) / CLK_A_PERIOD * CLK_A_PERIOD;
    localparam integer CLOCK_CLEAR    = 4000;
    localparam integer RESTART_FALLS  = 5;

    // Phases after the rising edge of the selected clock, across its high
    // time. An asserted rst_core_n clears the first stage of a reset
    // synchronizer before the second, so the second sees its input fall
    // near a core clock edge at some phases. On the routed netlist the
    // cfg reset synchronizer into the core fired setup checks from 0.02 to
    // 0.15 ns (slow) and 0.03 to 0.07 ns (fast), and the core reset
    // synchronizer at 1.8 ns (slow). The phases here keep out of those
    // windows, and out of the enable flop's window at the falling edge.
    function integer reset_phase;
        input         on_b;
        input integer index;
        begin
            case (index)
                0:       reset_phase = 180;
                1:       reset_phase = 200;
                2:       reset_phase = on_b ? 1200 : 800;
                3:       reset_phase = on_b ? 3000 : 1300;
                4:       reset_phase = on_b ? 4500 : 2400;
                5:       reset_phase = on_b ? 6000 : 3000;
                default: reset_phase = on_b ? 7200 : 3600;
            endcase
        end
    endfunction

    real    clk_b_rise;
    real    obs_rise;
    reg     sweeping;
    reg     holding;
    integer stray_edges;
    integer core_rises;
    integer resets_a;
    integer resets_b;

    initial begin
        obs_rise    = 0.0;
        sweeping    = 1'b0;
        holding     = 1'b0;
        stray_edges = 0;
        core_rises  = 0;
        resets_a    = 0;
        resets_b    = 0;
    end

    always @(posedge clk_b)
        clk_b_rise = $realtime;

    always @(posedge obs_clk)
        obs_rise = $realtime;

    always @(posedge switch_out)
        core_rises = core_rises + 1;

    always @(switch_out)
        if (holding)
            stray_edges = stray_edges + 1;

    // Pulses from the rising edge in which rst_core_n falls until the core
    // clock runs again
    pulse_monitor u_reset_monitor (
        .probe     (switch_out),
        .measuring (sweeping),
        .steady    (1'b0)
    );

    // The obs_clk and cfg_clk sides sample rst_core_n through their own
    // synchronizers, and RATE_SEL is released on cfg_clk. Each edge of
    // rst_core_n is placed at least CLOCK_CLEAR from every rising edge of
    // those clocks, which are locked to clk_a, so that none of their flops
    // sees it inside a setup, hold, recovery or removal window.
    function clear_of;
        input real last_rise;
        input real period;
        input real at;
        real       next_rise;
        begin
            next_rise = last_rise;
            while (next_rise < at - CLOCK_CLEAR / 1000.0)
                next_rise = next_rise + period;
            clear_of = next_rise > at + CLOCK_CLEAR / 1000.0;
        end
    endfunction

    function clear_at;
        input real at;
        begin
            clear_at = clear_of(obs_rise, OBS_PERIOD / 1000.0, at) &&
                       clear_of(cfg_rise, CFG_PERIOD / 1000.0, at);
        end
    endfunction

    task core_reset;
        input         on_b;
        input integer phase;
        reg           found;
        real          period;
        real          selected_rise;
        real          asserted;
        integer       rises;
        integer       falls;
        begin
            period = (on_b ? 2 * CLK_A_PERIOD : CLK_A_PERIOD) / 1000.0;

            // Assert in the high time of the selected clock
            found = 1'b0;
            while (!found) begin
                @(negedge clk_a);
                found = (!on_b || clk_b === 1'b0) && clear_at($realtime + (CLK_A_HALF + phase) / 1000.0);
            end
            sweeping = 1'b1;
            @(posedge clk_a);
            #(phase / 1000.0);
            rst_core_n    = 1'b0;
            asserted      = $realtime;
            selected_rise = on_b ? clk_b_rise : clk_a_rise;

            // The cut pulse ends within one period, and no edge follows
            stray_edges = 0;
            #(period);
            holding = 1'b1;
            #(CORE_RESET_MIN / 1000.0 - period);

            // Release at RESET_PHASE, as at start-up
            found = 1'b0;
            while (!found) begin
                @(negedge clk_a);
                found = clear_at($realtime + (CLK_A_HALF + RESET_PHASE) / 1000.0);
            end
            @(posedge clk_a);
            #(RESET_PHASE / 1000.0);
            rst_core_n = 1'b1;
            holding    = 1'b0;
            $display("RESET %s %.3f ns after %s rise, held %.3f ns, released %.3f ns after clk_a rise",
                     on_b ? "b" : "a", asserted - selected_rise, on_b ? "clk_b" : "clk_a",
                     $realtime - asserted, $realtime - clk_a_rise);
            if (stray_edges != 0) begin
                $display("ERROR %0d edges at the switch output while rst_core_n was low", stray_edges);
                errors = errors + 1;
            end

            // The clk_a side is enabled after two falling edges, and the
            // third rising edge at the switch output must precede the fifth
            rises = core_rises;
            falls = 0;
            while (core_rises < rises + 3 && falls < RESTART_FALLS) begin
                @(negedge clk_a);
                falls = falls + 1;
            end
            if (core_rises < rises + 3) begin
                $display("ERROR core clock not running %0d clk_a falling edges after the release", falls);
                errors = errors + 1;
            end else if (u_switch_monitor.period_last < 0.99 * CLK_A_PERIOD / 1000.0 ||
                         u_switch_monitor.period_last > 1.01 * CLK_A_PERIOD / 1000.0) begin
                $display("ERROR core period %.3f ns after the release", u_switch_monitor.period_last);
                errors = errors + 1;
            end
            sweeping = 1'b0;
            if (on_b)
                resets_b = resets_b + 1;
            else
                resets_a = resets_a + 1;
        end
    endtask

    reg     [31:0] data;
    integer        pair;
    integer        step;
    integer        forced_phase;
    integer        aim;

    initial begin
        errors        = 0;
        switches_to_b = 0;
        switches_to_a = 0;
        period_b_min  = 1.0e9;
        period_a_max  = 0.0;
        cfg_phase     = phase_to_b(SWITCH_PAIRS);

        // +cfg_phase=N holds every access at one phase, to choose the phases again
        if (!$value$plusargs("cfg_phase=%d", forced_phase))
            forced_phase = -1;
        if (forced_phase >= 0)
            cfg_phase = wrap(forced_phase);
        quiet_inputs;
        rst_core_n = 1'b0;
        rst_obs_n  = 1'b0;
        rst_cfg_n  = 1'b0;

        // Resets are released together, RESET_PHASE after a clk_a rising edge
        #(wrap(CLK_A_HALF + RESET_PHASE - RESET_HOLD) / 1000.0);
        functional_reset;
        measuring = 1'b1;

        // Pulses of the running clk_a before any switch give its own distortion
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

        for (pair = 0; pair < SWITCH_PAIRS; pair = pair + 1) begin
            if (forced_phase < 0)
                set_cfg_phase(phase_to_b(pair));
            switch_rate(1'b1);
            if (forced_phase < 0)
                set_cfg_phase(phase_to_a(pair));
            switch_rate(1'b0);
        end

        // Bad input for the timing checks: the select falls at u_a_sync1 in
        // steps of AIM_STEP ps before its clock edge, across its window
        if ($test$plusargs("aim_at_sync")) begin
            for (step = 0; step < AIM_STEPS; step = step + 1) begin
                aim = CLK_A_HALF + $rtoi((a_clock_delay - latency_to_b) * 1000.0) - step * AIM_STEP;
                $display("AIM a_to_b %.3f ns before u_a_sync1 clock", step * AIM_STEP / 1000.0);
                set_cfg_phase(aim);
                switch_rate(1'b1);
                set_cfg_phase(phase_to_a(0));
                switch_rate(1'b0);
            end
            set_cfg_phase(phase_to_b(SWITCH_PAIRS));
        end

        // rst_core_n at each phase of a running core clock, on clk_a and
        // on clk_b, after which the core runs on clk_a
        for (step = 0; step < RESET_PHASES; step = step + 1)
            core_reset(1'b0, reset_phase(1'b0, step));
        for (step = 0; step < RESET_PHASES; step = step + 1) begin
            switch_rate(1'b1);
            core_reset(1'b1, reset_phase(1'b1, step));
            reg_read(ADDR_RATE, data);
            if (data[2:0] !== 3'b000) begin
                $display("ERROR RATE %08h after a core reset on clk_b", data);
                errors = errors + 1;
            end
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
        $display("RESULT resets a %0d b %0d high_min_ns %.3f low_min_ns %.3f high_at_ns %.3f low_at_ns %.3f edges %0d unknown %0d",
                 resets_a, resets_b, u_reset_monitor.high_min, u_reset_monitor.low_min,
                 u_reset_monitor.high_min_at, u_reset_monitor.low_min_at,
                 u_reset_monitor.edges, u_reset_monitor.unknown);
        finish_run;
    end

endmodule
