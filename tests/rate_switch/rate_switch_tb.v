// ------------------------------------------------------------------
// rate_switch_tb.v    Core clock switch pulse widths on a netlist
// ------------------------------------------------------------------

`timescale 1ns/1ps

module rate_switch_tb;

    localparam real WATCHDOG_NS = 600000.0;
    localparam      POLL_LIMIT  = 40;

    `include "dut.vh"

    // ==================================================================
    // Clocks
    // ==================================================================

    // Times and phases in ps. A phase is counted from a clk_b rising edge.
    localparam integer CLK_A_PERIOD = 8138;
    localparam integer CLK_A_HALF   = 4069;
    localparam integer CLK_B_PERIOD = 2 * CLK_A_PERIOD;
    localparam integer CFG_HIGH     = 3 * CLK_A_PERIOD;
    localparam integer CFG_LOW_MIN  = 25000;
    localparam integer RESET_HOLD   = 400000;
    localparam integer RESET_PHASE  = 3000;

    // Every asynchronous input is swept over one clk_b period in PHASES
    // even steps of 250 ps: the select in each direction through cfg_clk,
    // and the assertion and release of rst_core_n. PHASES is odd, so the
    // steps in the two clk_a periods of a clk_b period interleave, 125 ps
    // apart against clk_a. A window narrower than a step can still fall
    // between two phases. The sweep takes about 285 us of simulated time.
    localparam integer PHASES   = 65;
    localparam integer OBS_SLIP = 2 * ((CLK_B_PERIOD + 2 * PHASES - 1) / (2 * PHASES));
    localparam integer OBS_HALF = CLK_B_PERIOD + OBS_SLIP / 2;

    integer cfg_phase;

    function integer wrap;
        input integer value;
        begin
            wrap = (value % CLK_B_PERIOD + CLK_B_PERIOD) % CLK_B_PERIOD;
        end
    endfunction

    function integer phase_of;
        input real at_ns;
        begin
            phase_of = wrap($rtoi(at_ns * 1000.0 + 0.5) - CLK_A_HALF);
        end
    endfunction

    // Phase of step index of count even steps over a clk_b period
    function integer sweep_phase;
        input integer index;
        input integer count;
        begin
            sweep_phase = (index * CLK_B_PERIOD + count / 2) / count;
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

    // obs_clk runs OBS_SLIP slower than four clk_a periods (30.48 MHz), so
    // its rising edges step through every phase of clk_b, one step a
    // cycle. It runs slow rather than fast so that its own paths keep the
    // period they are constrained to. It starts once the asserted resets
    // have settled, so that no flop on it sees an unknown clear resolve.
    initial begin
        obs_clk = 1'b0;
        #((CLK_A_HALF + 4 * OBS_HALF) / 1000.0);
        forever begin
            obs_clk = ~obs_clk;
            #(OBS_HALF / 1000.0);
        end
    end

    // cfg_clk stays high for three clk_a periods and rises cfg_phase after
    // a clk_b rising edge, at least CFG_LOW_MIN after it fell (17.55 MHz
    // while cfg_phase holds, below the port's 20 MHz)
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

    real clk_b_rise;
    real a_sample;
    real b_sample;
    real a_change;
    real b_change;
    reg  a_pending;
    reg  b_pending;

    initial begin
        a_pending = 1'b0;
        b_pending = 1'b0;
    end

    always @(posedge clk_b)
        clk_b_rise = $realtime;

    // The select reaches only the first stage of the side it turns off. A core
    // reset clears RATE_SEL as well, which is no select change and not printed.
    always @(negedge a_want)
        if (measuring && rst_core_n === 1'b1) begin
            $display("PHASE a_to_b at %.3f ns, %.3f ns after clk_b rise, %.3f ns after u_a_sync1 clock",
                     $realtime, $realtime - clk_b_rise, $realtime - a_sample);
            a_change  = $realtime;
            a_pending = 1'b1;
        end

    always @(negedge b_want)
        if (measuring && rst_core_n === 1'b1) begin
            $display("PHASE b_to_a at %.3f ns, %.3f ns after clk_b rise, %.3f ns after u_b_sync1 clock",
                     $realtime, $realtime - clk_b_rise, $realtime - b_sample);
            b_change  = $realtime;
            b_pending = 1'b1;
        end

    always @(posedge a_clock) begin
        a_sample = $realtime;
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

    // Phases of the cfg_clk and obs_clk rising edges, each printed once on a
    // grid of a quarter step
    localparam integer CELLS = 4 * PHASES;

    reg [CELLS-1:0] cfg_seen;
    reg [CELLS-1:0] obs_seen;
    integer         cfg_cell;
    integer         obs_cell;

    initial begin
        cfg_seen = {CELLS{1'b0}};
        obs_seen = {CELLS{1'b0}};
    end

    always @(posedge cfg_clk)
        if (measuring) begin
            cfg_cell = phase_of($realtime) * CELLS / CLK_B_PERIOD;
            if (!cfg_seen[cfg_cell])
                $display("CLOCK cfg_clk %.3f ns after clk_b rise", phase_of($realtime) / 1000.0);
            cfg_seen[cfg_cell] = 1'b1;
        end

    always @(posedge obs_clk)
        if (measuring) begin
            obs_cell = phase_of($realtime) * CELLS / CLK_B_PERIOD;
            if (!obs_seen[obs_cell])
                $display("CLOCK obs_clk %.3f ns after clk_b rise", phase_of($realtime) / 1000.0);
            obs_seen[obs_cell] = 1'b1;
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

    localparam integer CORE_RESET_MIN = 300000;
    localparam integer OUTPUT_SETTLE  = CLK_A_HALF / 2;
    localparam integer RESTART_FALLS  = 6;

    reg     sweeping;
    reg     holding;
    integer stray_edges;
    integer core_rises;
    integer resets_a;
    integer resets_b;

    initial begin
        sweeping    = 1'b0;
        holding     = 1'b0;
        stray_edges = 0;
        core_rises  = 0;
        resets_a    = 0;
        resets_b    = 0;
    end

    always @(posedge switch_out)
        core_rises = core_rises + 1;

    always @(switch_out)
        if (holding)
            stray_edges = stray_edges + 1;

    // Pulses from a clk_b period before rst_core_n falls until the core
    // clock runs again
    pulse_monitor u_reset_monitor (
        .probe     (switch_out),
        .measuring (sweeping),
        .steady    (1'b0)
    );

    task core_reset;
        input         on_b;
        input integer assert_phase;
        input integer release_phase;
        real          asserted;
        integer       asserted_at;
        integer       rises;
        integer       falls;
        begin
            sweeping = 1'b1;
            #((CLK_B_PERIOD + wrap(assert_phase - phase_of($realtime))) / 1000.0);
            rst_core_n  = 1'b0;
            asserted    = $realtime;
            asserted_at = phase_of(asserted);

            // The enable flop takes the cleared first stage at the next
            // falling edge of the selected clock, or at the one after when
            // the assertion falls in that flop's window. No edge may follow
            // the second falling edge once it has crossed the switch.
            stray_edges = 0;
            if (on_b)
                repeat (2) @(negedge clk_b);
            else
                repeat (2) @(negedge clk_a);
            #(OUTPUT_SETTLE / 1000.0);
            holding = 1'b1;
            #(CORE_RESET_MIN / 1000.0 - ($realtime - asserted));

            #(wrap(release_phase - phase_of($realtime)) / 1000.0);
            rst_core_n = 1'b1;
            holding    = 1'b0;
            $display("RESET %s at %.3f ns, asserted %.3f ns after clk_b rise, released %.3f ns after clk_b rise, held %.3f ns",
                     on_b ? "b" : "a", asserted, asserted_at / 1000.0, phase_of($realtime) / 1000.0,
                     $realtime - asserted);
            if (stray_edges != 0) begin
                $display("ERROR %0d edges at the switch output while rst_core_n was low", stray_edges);
                errors = errors + 1;
            end

            // The clk_a side is enabled after two falling edges, or three
            // when the release falls in the first stage's recovery window,
            // and the third rising edge at the switch output must precede
            // the sixth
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
    integer        step;

    initial begin
        errors        = 0;
        switches_to_b = 0;
        switches_to_a = 0;
        period_b_min  = 1.0e9;
        period_a_max  = 0.0;
        cfg_phase     = sweep_phase(0, PHASES);
        quiet_inputs;
        rst_core_n = 1'b0;
        rst_obs_n  = 1'b0;
        rst_cfg_n  = 1'b0;

        // Resets are released together, RESET_PHASE after a clk_a rising edge
        #((((CLK_A_HALF + RESET_PHASE - RESET_HOLD) % CLK_A_PERIOD + CLK_A_PERIOD) % CLK_A_PERIOD) / 1000.0);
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

        // A switch each way at each cfg_clk phase
        for (step = 0; step < PHASES; step = step + 1) begin
            set_cfg_phase(sweep_phase(step, PHASES));
            switch_rate(1'b1);
            switch_rate(1'b0);
        end

        // rst_core_n asserted and released at each phase, with the core on
        // clk_a and then on clk_b. The releases on clk_b fall half a step
        // from those on clk_a. The core runs on clk_a after each reset.
        for (step = 0; step < PHASES; step = step + 1)
            core_reset(1'b0, sweep_phase(step, PHASES), sweep_phase(2 * step, 2 * PHASES));
        for (step = 0; step < PHASES; step = step + 1) begin
            switch_rate(1'b1);
            core_reset(1'b1, sweep_phase(step, PHASES), sweep_phase(2 * step + 1, 2 * PHASES));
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
