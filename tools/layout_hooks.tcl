# ------------------------------------------------------------------
# layout_hooks.tcl    laypnr options and commands beyond OpenROAD's
# ------------------------------------------------------------------
# Sourced by flow/flow_lib.tcl. The layout scripts stay plain OpenROAD and take what only
# laypnr offers from here.

# ==================================================================
# Clock tree options
# ==================================================================

# -max_skew bounds the skew that the tree builder would otherwise spend on data paths.
# -latency_as_skew builds a clock latency set on a pin (the SRAM lead) into the tree and then
# removes it. -no_gate_clones keeps the clock switch, test muxes and root gates of the RTL as
# single cells.
set ::cts_tool_options {-max_skew 0.15 -latency_as_skew -no_gate_clones}

# ==================================================================
# Wiring check
# ==================================================================

# Opens, dead ends and loops of metal on the routed nets, counted by laypnr's check_wiring.
proc wiring_faults {} {
    return [check_wiring]
}
