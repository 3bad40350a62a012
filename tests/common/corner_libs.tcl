# ------------------------------------------------------------------
# corner_libs.tcl    Liberty views of one corner for OpenSTA
# ------------------------------------------------------------------

proc read_corner_libs {corner} {
    set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
    switch -- $corner {
        slow    { set cells slow_1p08V_125C ; set memories slow_1p08V_125C }
        typ     { set cells typ_1p20V_25C   ; set memories typ_1p20V_25C }
        fast    { set cells fast_1p32V_m40C ; set memories fast_1p32V_m55C }
        default { error "unknown corner '$corner' (slow, typ or fast)" }
    }
    read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
    foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
        read_liberty $kit/sg13g2_sram/lib/${macro}_$memories.lib
    }
}

# Board conditions of the port constraints
proc set_port_conditions {} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
    set_load 0.020 [all_outputs]
}

# Parasitics from SPEF when given, else wire-load estimates of the library
proc read_parasitics {spef} {
    if {$spef ne ""} {
        if {![file exists $spef]} {
            error "SPEF $spef not found"
        }
        read_spef $spef
        check_annotation $spef
        return "SPEF [file tail $spef]"
    }
    set_wire_load_mode top
    return "wire-load estimate"
}

# Every driver with a load must have its net in the SPEF
proc check_annotation {spef} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    set missing {}
    foreach line [split $report "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} {
            continue
        }
        set net [get_nets -quiet -of_objects [get_pins $name]]
        if {$net eq ""} {
            continue
        }
        if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            || [llength [get_ports -quiet -of_objects $net]]} {
            lappend missing $name
        }
    }
    if {[llength $missing]} {
        error "[llength $missing] loaded drivers have no parasitics in $spef, such as [lindex $missing 0]"
    }
}
