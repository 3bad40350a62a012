// ------------------------------------------------------------------
// dpd_clocking.v    Clock roots, root gates and reset synchronizers
// ------------------------------------------------------------------

module dpd_clocking (
    // clock and reset pins
    input  wire clk_a,
    input  wire clk_b,
    input  wire obs_clk,
    input  wire cfg_clk,
    input  wire scan_clk,
    input  wire test_mode,
    input  wire scan_en,
    input  wire rst_core_n,
    input  wire rst_obs_n,
    input  wire rst_cfg_n,

    // rate select and gate enables
    input  wire rate_sel,
    input  wire act_clk_en,
    input  wire rec_clk_en,
    input  wire eng_clk_en,
    input  wire obs_clk_en,

    // clock roots
    output wire clk_core_free,
    output wire clk_act,
    output wire clk_rec,
    output wire clk_eng,
    output wire obs_clk_free,
    output wire obs_clk_gated,
    output wire cfg_clk_root,

    // resets
    output wire rst_core_sync_n,
    output wire rst_obs_sync_n,
    output wire rst_cfg_sync_n,
    output wire rst_rate_n,
    output wire obs_reset_in_core,
    output wire cfg_reset_in_core,
    output wire core_reset_in_obs,
    output wire core_reset_in_cfg,

    // switch status, clk_b domain
    output wire active_b
);

    // ==================================================================
    // Core root
    // ==================================================================

    wire switch_clk;

    // The switch flops take the raw pin: the core reset synchronizer
    // runs on the switch output and could never release them.
    dpd_clock_switch u_core_switch (
        .clk_a    (clk_a),
        .clk_b    (clk_b),
        .select_b (rate_sel),
        .rst_n    (rst_core_n),
        .clk_out  (switch_clk),
        .active_b (active_b)
    );

    dpd_clock_mux u_core_test_mux (
        .in0    (switch_clk),
        .in1    (scan_clk),
        .select (test_mode),
        .out    (clk_core_free)
    );

    // Root gates
    dpd_clock_gate u_gate_act (
        .clk         (clk_core_free),
        .enable      (act_clk_en),
        .test_enable (scan_en),
        .gclk        (clk_act)
    );

    dpd_clock_gate u_gate_rec (
        .clk         (clk_core_free),
        .enable      (rec_clk_en),
        .test_enable (scan_en),
        .gclk        (clk_rec)
    );

    dpd_clock_gate u_gate_eng (
        .clk         (clk_core_free),
        .enable      (eng_clk_en),
        .test_enable (scan_en),
        .gclk        (clk_eng)
    );

    // ==================================================================
    // Observation and register-port roots
    // ==================================================================

    dpd_clock_mux u_obs_test_mux (
        .in0    (obs_clk),
        .in1    (scan_clk),
        .select (test_mode),
        .out    (obs_clk_free)
    );

    dpd_clock_gate u_gate_obs (
        .clk         (obs_clk_free),
        .enable      (obs_clk_en),
        .test_enable (scan_en),
        .gclk        (obs_clk_gated)
    );

    dpd_clock_mux u_cfg_test_mux (
        .in0    (cfg_clk),
        .in1    (scan_clk),
        .select (test_mode),
        .out    (cfg_clk_root)
    );

    // ==================================================================
    // Own-domain resets
    // ==================================================================

    dpd_reset_sync u_rst_core (
        .clk       (clk_core_free),
        .rst_in_n  (rst_core_n),
        .test_mode (test_mode),
        .rst_out_n (rst_core_sync_n)
    );

    dpd_reset_sync u_rst_obs (
        .clk       (obs_clk_free),
        .rst_in_n  (rst_obs_n),
        .test_mode (test_mode),
        .rst_out_n (rst_obs_sync_n)
    );

    dpd_reset_sync u_rst_cfg (
        .clk       (cfg_clk_root),
        .rst_in_n  (rst_cfg_n),
        .test_mode (test_mode),
        .rst_out_n (rst_cfg_sync_n)
    );

    // RATE_SEL follows the core reset, released on the register-port clock
    dpd_reset_sync u_rst_rate (
        .clk       (cfg_clk_root),
        .rst_in_n  (rst_core_n),
        .test_mode (test_mode),
        .rst_out_n (rst_rate_n)
    );

    // ==================================================================
    // Cross-domain reset clears
    // ==================================================================

    // Each samples the other domain's raw reset, so both its edges arrive
    // synchronized. Own reset clears the sampled value, so a side coming
    // out of reset treats the other as still in reset for two cycles.
    wire cfg_run_in_core;
    wire obs_run_in_core;
    wire core_run_in_obs;
    wire core_run_in_cfg;

    dpd_sync u_xrst_cfg_in_core (
        .clk   (clk_core_free),
        .rst_n (rst_core_sync_n),
        .d     (rst_cfg_n),
        .q     (cfg_run_in_core)
    );

    dpd_sync u_xrst_obs_in_core (
        .clk   (clk_core_free),
        .rst_n (rst_core_sync_n),
        .d     (rst_obs_n),
        .q     (obs_run_in_core)
    );

    dpd_sync u_xrst_core_in_obs (
        .clk   (obs_clk_free),
        .rst_n (rst_obs_sync_n),
        .d     (rst_core_n),
        .q     (core_run_in_obs)
    );

    dpd_sync u_xrst_core_in_cfg (
        .clk   (cfg_clk_root),
        .rst_n (rst_cfg_sync_n),
        .d     (rst_core_n),
        .q     (core_run_in_cfg)
    );

    // Held inactive in scan test
    assign cfg_reset_in_core = ~test_mode & ~cfg_run_in_core;
    assign obs_reset_in_core = ~test_mode & ~obs_run_in_core;
    assign core_reset_in_obs = ~test_mode & ~core_run_in_obs;
    assign core_reset_in_cfg = ~test_mode & ~core_run_in_cfg;

endmodule
