# ------------------------------------------------------------------
# flamingo_dpd_shift.sdc    Scan shift constraints, every root on scan_clk
# ------------------------------------------------------------------

# ==================================================================
# Clocks
# ==================================================================

create_clock -name clk_a    -period 8.138                      [get_ports clk_a]
create_clock -name clk_b    -period 16.276 -waveform {0 8.138} [get_ports clk_b]
create_clock -name scan_clk -period 40.0                       [get_ports scan_clk]

# ==================================================================
# Mode selection
# ==================================================================

# Test mode: every domain root runs on scan_clk, and each reset comes straight from its pin.
set_case_analysis 1 [get_ports test_mode]

# The tester holds every reset inactive while it shifts.
set_case_analysis 1 [get_ports {rst_core_n rst_obs_n rst_cfg_n}]

source [file join [file dirname [info script]] flamingo_dpd_common.sdc]

# ==================================================================
# Scan and data ports (scan_clk)
# ==================================================================

# The tester drives the inputs and strobes the outputs 10 ns from the scan clock edge, taken at
# the mean arrival of the registers, which leaves 30 ns of the 40 ns shift cycle inside the
# block. Data ports feed the same registers in shift, so they get the same budget.
source /opt/signoff/sdc.tcl
set scan_arrival [at_mean_arrival scan_clk]

set shift_inputs  [get_ports {scan_in[*] s_axis_tdata[*] s_axis_tvalid m_axis_tready
                              obs_valid obs_lane0[*] obs_lane1[*]
                              cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set shift_outputs [all_outputs]

set_input_delay  {*}$scan_arrival -max 10.0 $shift_inputs
set_input_delay  {*}$scan_arrival -min 0.0  $shift_inputs
set_output_delay {*}$scan_arrival -max 10.0 $shift_outputs
set_output_delay {*}$scan_arrival -min 0.0  $shift_outputs

# Sign-off holds scan_en high in this mode. The layout flow sets scan_enable_free instead, so
# that the paths behind scan_en are timed and repaired too. scan_en changes half a period away
# from the clock edge.
if {[info exists ::scan_enable_free] && $::scan_enable_free} {
    set_input_delay {*}$scan_arrival -max 20.0 [get_ports scan_en]
    set_input_delay {*}$scan_arrival -min 20.0 [get_ports scan_en]
} else {
    set_case_analysis 1 [get_ports scan_en]
}

# ==================================================================
# Clock domain crossings
# ==================================================================

# RATE_SEL, on scan_clk in test mode, reaches the clock switch's synchronizers on clk_a and
# clk_b, and the clk_b-side status returns through a synchronizer. The bound is the period of
# the switch side's clock, the faster one.
set_max_delay 8.138  -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks clk_a]
set_max_delay 16.276 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks clk_b]
set_max_delay 16.276 -ignore_clock_latency -from [get_clocks clk_b]    -to [get_clocks scan_clk]

# Hold is not checked into or out of the clock switch: its synchronizers sample settled levels.
set_false_path -hold -from [get_clocks scan_clk]      -to [get_clocks {clk_a clk_b}]
set_false_path -hold -from [get_clocks clk_b]         -to [get_clocks scan_clk]
