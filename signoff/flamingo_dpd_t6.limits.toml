# ------------------------------------------------------------------
# flamingo_dpd_t6.limits.toml    Six-term derivative: specification limits
# ------------------------------------------------------------------

kind = "block"
kit  = "ihp-sg13g2"

# Ceiling at twice the estimated 34,000 cells, the estimate for the planned six terms
cells = 68000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# ------------------------------------------------------------------
# Clocks: setup uncertainty 3% of each period, hold 50 ps
# ------------------------------------------------------------------

[[timing.clock]]
name           = ["clk_a"]
modes          = ["mode_a", "mode_b", "shift"]
period_ns      = 8.138
uncertainty_ns = [0.05, 0.244]

[[timing.clock]]
name           = ["clk_b"]
modes          = ["mode_a", "mode_b", "shift"]
period_ns      = 16.276
uncertainty_ns = [0.05, 0.488]

# Optional generated clock on the core mux output
[[timing.clock]]
name           = ["core_clk"]
modes          = ["mode_a"]
period_ns      = 8.138
uncertainty_ns = [0.05, 0.244]
optional       = true

[[timing.clock]]
name           = ["core_clk"]
modes          = ["mode_b"]
period_ns      = 16.276
uncertainty_ns = [0.05, 0.488]
optional       = true

[[timing.clock]]
name           = ["obs_clk"]
modes          = ["mode_a"]
period_ns      = 32.552
uncertainty_ns = [0.05, 0.976]

[[timing.clock]]
name           = ["obs_clk"]
modes          = ["mode_b"]
period_ns      = 65.104
uncertainty_ns = [0.05, 1.953]

[[timing.clock]]
name           = ["cfg_clk"]
modes          = ["mode_a", "mode_b"]
period_ns      = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name           = ["scan_clk"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# ------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------

# Stream: 40% in, 50% out of the core period, against the mean arrival
[[timing.port]]
name       = ["s_axis_*", "m_axis_*"]
modes      = ["mode_a", "mode_b"]
input_pct  = [0, 40]
output_pct = [0, 50]

# Observation lanes: 43% of the obs_clk period at the clock pin
[[timing.port]]
name      = ["obs_*"]
modes     = ["mode_a", "mode_b"]
input_pct = [0, 43]
against   = "pin"

# Register port: 22 ns in and out at the cfg_clk pin
[[timing.port]]
name      = ["cfg_*"]
modes     = ["mode_a", "mode_b"]
input_ns  = [0, 22]
output_ns = [0, 22]
against   = "pin"

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 20

# ------------------------------------------------------------------
# Throughput and latency from the testbench workload
# ------------------------------------------------------------------

# Core cycles from reduction start to done, six active terms
[[goal]]
figure = "bench_reduce_cycles"
max    = 32000

# Core cycles from input handshake to output handshake, worst sample
[[goal]]
figure = "bench_latency_cycles"
max    = 14

# Core cycles per accepted input sample, sustained stream
[[goal]]
figure = "bench_sample_cycles"
max    = 2.0

# ------------------------------------------------------------------
# Outline, fixed at the derivative's RTL freeze
# ------------------------------------------------------------------

# Die of the 1.3:1 core at 52% utilization (core 1,715.04 x 1,319.22 um, four-row margin)
[[goal]]
figure = "die_area_um2"
min    = 2355600
max    = 2356000
