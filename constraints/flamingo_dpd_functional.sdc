# ------------------------------------------------------------------
# flamingo_dpd_functional.sdc    Ports and crossings of modes A and B
# ------------------------------------------------------------------

# The mode file sets core_clock, core_period and obs_period.

# ==================================================================
# Stream interfaces (core clock)
# ==================================================================

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival $core_clock]

set stream_inputs  [get_ports {s_axis_tdata[*] s_axis_tvalid m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid}]

set_input_delay  {*}$core_arrival -max [expr {0.40 * $core_period}] $stream_inputs
set_input_delay  {*}$core_arrival -min 0.0                          $stream_inputs
set_output_delay {*}$core_arrival -max [expr {0.50 * $core_period}] $stream_outputs
set_output_delay {*}$core_arrival -min 0.0                          $stream_outputs

# ==================================================================
# Observation lanes (obs_clk)
# ==================================================================

set obs_inputs [get_ports {obs_valid obs_lane0[*] obs_lane1[*]}]

set_input_delay -clock obs_clk -max [expr {0.43 * $obs_period}] $obs_inputs
set_input_delay -clock obs_clk -min 0.0                         $obs_inputs

# ==================================================================
# Register port (cfg_clk)
# ==================================================================

set cfg_inputs  [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*] cfg_irq}]

set_input_delay  -clock cfg_clk -max 22.0 $cfg_inputs
set_input_delay  -clock cfg_clk -min 0.0  $cfg_inputs
set_output_delay -clock cfg_clk -max 22.0 $cfg_outputs
set_output_delay -clock cfg_clk -min 0.0  $cfg_outputs

# The host holds cfg_write, cfg_addr and cfg_wdata from the 22 ns pin budget until it sees
# cfg_ack, and the core loads them only after the request toggle has passed its synchronizer.
# Paths from these pins into the core get the core clock's period beyond the pin budget.
set_max_delay [expr {22.0 + 8.138}]  -ignore_clock_latency -from $cfg_inputs -to [get_clocks clk_a]
set_max_delay [expr {22.0 + 16.276}] -ignore_clock_latency -from $cfg_inputs -to [get_clocks clk_b]

# The held words are stable when the core loads them, so no hold check applies into the core.
set_false_path -hold -from $cfg_inputs -to [get_clocks {clk_a clk_b}]

# ==================================================================
# Resets
# ==================================================================

set reset_inputs [get_ports {rst_core_n rst_obs_n rst_cfg_n}]
set_input_delay -clock $core_clock 0.0 $reset_inputs

# The resets assert asynchronously and are released by synchronizers on each domain root.
# The bound lets an assertion reach every synchronizer and clock switch flop within one core
# period. It replaces the clock-based check that the input delay alone would give.
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs

# The synchronizers sample the released reset, so no hold check applies from the pins.
set_false_path -hold -from $reset_inputs

# ==================================================================
# Scan ports
# ==================================================================

# Chains 0 to 5 run on the core clock, chain 6 on obs_clk and chain 7 on cfg_clk. The scan
# ports carry no data in this mode. Half the period of the chain's clock, from the mean clock
# arrival of its registers, keeps each of them timed.
set obs_arrival   [at_mean_arrival obs_clk]
set cfg_arrival   [at_mean_arrival cfg_clk]
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set core_half     [expr {0.5 * $core_period}]
set obs_half      [expr {0.5 * $obs_period}]

set_input_delay  {*}$core_arrival -max $core_half $core_scan_in
set_input_delay  {*}$core_arrival -min 0.0        $core_scan_in
set_output_delay {*}$core_arrival -max $core_half $core_scan_out
set_output_delay {*}$core_arrival -min 0.0        $core_scan_out
set_input_delay  {*}$obs_arrival  -max $obs_half  [get_ports {scan_in[6]}]
set_input_delay  {*}$obs_arrival  -min 0.0        [get_ports {scan_in[6]}]
set_output_delay {*}$obs_arrival  -max $obs_half  [get_ports {scan_out[6]}]
set_output_delay {*}$obs_arrival  -min 0.0        [get_ports {scan_out[6]}]
set_input_delay  {*}$cfg_arrival  -max 25.0       [get_ports {scan_in[7]}]
set_input_delay  {*}$cfg_arrival  -min 0.0        [get_ports {scan_in[7]}]
set_output_delay {*}$cfg_arrival  -max 25.0       [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_arrival  -min 0.0        [get_ports {scan_out[7]}]

# Functional mode: scan_en is low. The scan-data pins keep their setup and hold checks, so the
# chains are timed and repaired on the functional clocks too.
set_case_analysis 0 [get_ports scan_en]

# ==================================================================
# Clock domain crossings
# ==================================================================

# The observation side crosses to the core through the Gray-pointer FIFO and synchronizers, and
# the core enables the observation gate through a synchronizer. The bound, the core clock's
# period, keeps FIFO words and Gray bits settled before the other side samples them.
set_max_delay 8.138  -ignore_clock_latency -from [get_clocks obs_clk] -to [get_clocks clk_a]
set_max_delay 16.276 -ignore_clock_latency -from [get_clocks obs_clk] -to [get_clocks clk_b]
set_max_delay 8.138  -ignore_clock_latency -from [get_clocks clk_a]   -to [get_clocks obs_clk]
set_max_delay 16.276 -ignore_clock_latency -from [get_clocks clk_b]   -to [get_clocks obs_clk]

# Hold is not checked across the FIFO and synchronizers: the receiving side samples only settled words.
set_false_path -hold -from [get_clocks obs_clk]       -to [get_clocks {clk_a clk_b}]
set_false_path -hold -from [get_clocks {clk_a clk_b}] -to [get_clocks obs_clk]

# The register port crosses by toggles and 3-stage synchronizers with address and data held
# stable, and RATE_SEL reaches the clock switch from the cfg side. The bound, the core clock's
# period, keeps the held words settled before the synchronized toggle samples them.
set_max_delay 8.138  -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk_a]
set_max_delay 16.276 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk_b]
set_max_delay 8.138  -ignore_clock_latency -from [get_clocks clk_a]   -to [get_clocks cfg_clk]
set_max_delay 16.276 -ignore_clock_latency -from [get_clocks clk_b]   -to [get_clocks cfg_clk]

# Hold is not checked across the register port: the receiving side samples only settled words.
set_false_path -hold -from [get_clocks cfg_clk]       -to [get_clocks {clk_a clk_b}]
set_false_path -hold -from [get_clocks {clk_a clk_b}] -to [get_clocks cfg_clk]
