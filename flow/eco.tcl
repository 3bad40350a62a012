# ------------------------------------------------------------------
# eco.tcl    Last timing and slew repairs on the routed design
# ------------------------------------------------------------------

source [file join [file dirname [info script]] flow_lib.tcl]
set out_dir $build_dir/final
file mkdir $out_dir

read_kit_views
read_corner_libraries slow
read_corner_libraries fast
read_db $build_dir/route/$design.odb
set_wire_models
read_modes {slow fast} 1

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}

set block [ord::get_db_block]
set scenes {}
foreach mode $modes {
    foreach corner {slow fast} {
        lappend scenes ${mode}_$corner
    }
}

# ==================================================================
# Parasitics of the routed design
# ==================================================================

# One extraction serves both corners, since the platform's rules hold one model. It is read back
# for each corner, as the timing views are.
proc extract_corners {spef} {
    global scenes
    extract_routed $spef
    foreach scene $scenes {
        read_spef -corner $scene $spef
    }
}
set final_spef $out_dir/parasitics.spef
extract_corners $final_spef

proc violations {} {
    global scenes
    set setup 1.0e9
    set hold  1.0e9
    foreach scene $scenes {
        set setup [expr {min($setup, [worst_slack -max -scene $scene])}]
        set hold  [expr {min($hold,  [worst_slack -min -scene $scene])}]
    }
    with_output_to_variable electrical {
        report_check_types -max_slew -max_capacitance -max_fanout -violators
    }
    return [list $setup $hold [string length [string trim $electrical]]]
}

lassign [violations] setup_before hold_before electrical_before
set summary [list [format "before  setup %7.3f ns  hold %7.3f ns  electrical report %s" \
    $setup_before $hold_before [expr {$electrical_before ? "not empty" : "empty"}]]]

# ==================================================================
# Repair
# ==================================================================

# Cells as they stand, so that the nets of new, resized and moved cells can be routed again.
proc cell_states {} {
    global block
    set states {}
    foreach inst [$block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $states
}

if {$setup_before < 0.0 || $hold_before < 0.0 || $electrical_before} {
    set before [cell_states]
    remove_fillers
    global_route -start_incremental

    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup
    repair_timing -hold -hold_margin 0.05

    # Unchanged cells stay where they are while the new ones are legalized.
    set after [cell_states]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]
                && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq \
                [list [[$inst getMaster] getName] [$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: [dict size $touched] nets routed again"

    global_route -end_incremental
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -output_drc $out_dir/eco_drc.rpt
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose

    extract_corners $final_spef
    lassign [violations] setup_after hold_after electrical_after
    lappend summary [format "after   setup %7.3f ns  hold %7.3f ns  electrical report %s, %d nets rerouted" \
        $setup_after $hold_after [expr {$electrical_after ? "not empty" : "empty"}] [dict size $touched]]
} else {
    lappend summary "nothing to repair: the routed design is written unchanged"
}

# ==================================================================
# Checks and results
# ==================================================================

set antenna_count [check_antennas -report_file $out_dir/antenna.rpt]
set wiring_faults [wiring_faults]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.txt
set report $out_dir/timing.txt
file delete $report
foreach corner {slow fast} {
    lappend summary {*}[report_mode_timing final $corner $report]
}
lappend summary "antenna violations $antenna_count, wiring faults $wiring_faults"
set channel [open $out_dir/summary.txt w]
puts $channel [join $summary "\n"]
close $channel
foreach line $summary {
    puts "eco: $line"
}

write_db      $out_dir/$design.odb
write_def     $out_dir/$design.def
write_verilog $out_dir/$design.v

# Parasitics of the final design under each corner's name, for the netlist checks.
foreach corner {slow typ fast} {
    file copy -force $final_spef $out_dir/${design}_$corner.spef
}
file delete $final_spef
