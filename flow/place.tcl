# ------------------------------------------------------------------
# place.tcl    Global placement, scan stitching and legalization
# ------------------------------------------------------------------

source [file join [file dirname [info script]] flow_lib.tcl]
set out_dir $build_dir/place
file mkdir $out_dir

read_kit_views
read_corner_libraries slow
read_db $build_dir/floorplan/$design.odb
set_wire_models
read_modes slow

# Cells that only the RTL may place, and cells without a logic function.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}

# ==================================================================
# Global placement
# ==================================================================

global_placement -timing_driven -routability_driven -density 0.62 -random_seed 1

# ==================================================================
# Scan chains
# ==================================================================

source [file join [file dirname [info script]] scan_stitch.tcl]

# ==================================================================
# Electrical repair and legalization
# ==================================================================

estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement

# Timing before setup repair shows the paths that the RTL itself makes long.
estimate_parasitics -placement
set report $out_dir/timing_unrepaired.txt
file delete $report
set summary [report_mode_timing unrepaired slow $report]

repair_timing -setup
detailed_placement
check_placement -verbose

estimate_parasitics -placement
check_setup -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks -verbose \
    > $out_dir/check_setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.txt

# ==================================================================
# Reports
# ==================================================================

set report $out_dir/timing.txt
file delete $report
lappend summary {*}[report_mode_timing place slow $report]
set channel [open $out_dir/summary.txt w]
puts $channel [join $summary "\n"]
close $channel
foreach line $summary {
    puts "timing: $line"
}

write_db      $out_dir/$design.odb
write_def     $out_dir/$design.def
write_verilog $out_dir/$design.v
