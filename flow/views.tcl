# ------------------------------------------------------------------
# views.tcl    Hand-off views of the final layout
# ------------------------------------------------------------------
# VIEWS_CORNER names the corner of the timing models and parasitics (slow, typ, fast); each
# corner runs in a session of its own. Without it the abstract, netlist and constraints are written.

source [file join [file dirname [info script]] flow_lib.tcl]
set out_dir $build_dir/views
file mkdir $out_dir

set corner [expr {[info exists ::env(VIEWS_CORNER)] ? $::env(VIEWS_CORNER) : ""}]

read_kit_views
read_corner_libraries [expr {$corner eq "" ? "slow" : $corner}]
read_db $build_dir/final/$design.odb
set_wire_models

# ==================================================================
# Abstract, netlist and constraints
# ==================================================================

if {$corner eq ""} {
    read_modes slow 1
    foreach mode $modes {
        write_sdc -mode $mode $out_dir/${design}_$mode.sdc
    }
    write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
    write_verilog $out_dir/$design.v
    write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_*} $out_dir/${design}_power.v
} else {

    # ==================================================================
    # Parasitics and timing models of one corner
    # ==================================================================

    # Without the outside driver, which a model would count into every arc.
    set ::timing_model_view 1
    read_modes $corner 1

    extract_routed $out_dir/${design}_$corner.spef

    foreach mode {mode_a mode_b} {
        write_timing_model -scene ${mode}_$corner -library_name ${design}_${mode}_$corner \
            -cell_name $design $out_dir/${design}_${mode}_$corner.lib
    }
}
