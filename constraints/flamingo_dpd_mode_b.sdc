# ------------------------------------------------------------------
# flamingo_dpd_mode_b.sdc    Mode B constraints, core on clk_b
# ------------------------------------------------------------------

set core_clock  clk_b
set core_period 16.276
set obs_period  65.104

# ==================================================================
# Clocks
# ==================================================================

create_clock -name clk_a   -period 8.138                      [get_ports clk_a]
create_clock -name clk_b   -period 16.276 -waveform {0 8.138} [get_ports clk_b]
create_clock -name obs_clk -period $obs_period                [get_ports obs_clk]
create_clock -name cfg_clk -period 50.0                       [get_ports cfg_clk]

# ==================================================================
# Mode selection
# ==================================================================

# The clock switch passes clk_b: its clk_b-side enable is set and its clk_a-side enable is clear.
set_case_analysis 0 [get_pins u_clocking.u_core_switch.u_a_sync2/Q]
set_case_analysis 1 [get_pins u_clocking.u_core_switch.u_b_sync2/Q]

# Functional mode: the test muxes pass the functional clocks and the synchronized resets.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] flamingo_dpd_common.sdc]
source [file join [file dirname [info script]] flamingo_dpd_functional.sdc]
