# ------------------------------------------------------------------
# flamingo_dpd_common.sdc    Margins, derates and port loads of every mode
# ------------------------------------------------------------------

# ==================================================================
# Clock margins
# ==================================================================

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

foreach clock [all_clocks] {
    set_clock_uncertainty -setup [expr {0.03 * [get_property $clock period]}] $clock
    set_clock_uncertainty -hold  0.05                                         $clock
}

# ==================================================================
# On-chip variation
# ==================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ==================================================================
# Port drivers and loads
# ==================================================================

# The block's timing models leave the outside driver out, since it would enter every arc of the
# model and again at the chip level.
if {![info exists ::timing_model_view] || !$::timing_model_view} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load         0.020                         [all_outputs]
set_max_fanout   8                             [current_design]
