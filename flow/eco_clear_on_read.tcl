# ------------------------------------------------------------------
# eco_clear_on_read.tcl    Metal-only clear-on-read patch of 2.0
# ------------------------------------------------------------------

source [file join [file dirname [info script]] flow_lib.tcl]
set out_dir $build_dir/final
file mkdir $out_dir

read_kit_views
read_corner_libraries slow
read_corner_libraries fast
read_db $::env(ECO_START)
set_wire_models
read_modes {slow fast} 1

set block [ord::get_db_block]
set scenes {}
foreach mode $modes {
    foreach corner {slow fast} {
        lappend scenes ${mode}_$corner
    }
}
set summary {}

proc extract_corners {spef} {
    global scenes
    extract_routed $spef
    foreach scene $scenes {
        read_spef -corner $scene $spef
    }
}

proc timing_table {} {
    global scenes
    set rows {}
    foreach scene $scenes {
        lappend rows [list $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
    return $rows
}

set spef $out_dir/parasitics.spef
extract_corners $spef
set timing_before [timing_table]

# ==================================================================
# Start state
# ==================================================================

proc cell_state {inst} {
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [cell_state $inst]
}

# ==================================================================
# Patch
# ==================================================================

proc find_inst {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc find_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

proc find_pin {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    return $iterm
}

# Spare cells are kept from repair by dont_touch, which also bars new connections. It is lifted
# while the patch connects a cell and set again afterwards.
proc spare_cell {name} {
    if {![string match spare_* $name]} {
        error "eco: $name is not a spare cell"
    }
    set inst [find_inst $name]
    $inst setDoNotTouch 0
    return $inst
}

# A spare input is taken only from the tie cell that holds it
proc tie_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not tied"
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
            return $net
        }
    }
    error "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is on [$net getName], not a tie net"
}

global_route -start_incremental

set channel [open $::env(ECO_PATCH)]
set patch [split [read $channel] "\n"]
close $channel

set touched   {}
set used      {}
set cut_ties  {}
set moved     0
set old_nets  {}
foreach line $patch {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set fields [split $line " "]
    switch [lindex $fields 0] {
        net {
            set name [lindex $fields 1]
            if {[$block findNet $name] ne "NULL"} {
                error "eco: net $name exists already"
            }
            dict set touched $name [odb::dbNet_create $block $name]
        }
        spare {
            lassign $fields - name pin net
            set iterm [find_pin [spare_cell $name] $pin]
            if {[$iterm getNet] ne "NULL"} {
                error "eco: output $name/$pin is connected already"
            }
            $iterm connect [find_net $net]
            dict set used $name 1
        }
        input {
            lassign $fields - name pin net
            set iterm [find_pin [spare_cell $name] $pin]
            set tie [tie_net $iterm]
            dict set touched [$tie getName] $tie
            dict lappend cut_ties [$tie getName] $name/$pin
            $iterm disconnect
            $iterm connect [find_net $net]
            dict set touched $net [find_net $net]
        }
        move {
            lassign $fields - name pin old new
            set iterm [find_pin [find_inst $name] $pin]
            if {[$iterm getNet] ne [find_net $old]} {
                error "eco: $name/$pin is not on $old"
            }
            $iterm disconnect
            $iterm connect [find_net $new]
            dict set touched $old [find_net $old]
            lappend old_nets $old
            incr moved
        }
        default {
            error "eco: unread patch line: $line"
        }
    }
}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
lappend summary [format "patch: %d spare cells used, %d pins moved, %d spare inputs cut from their ties, %d nets changed" \
    [dict size $used] $moved [llength [concat {*}[dict values $cut_ties]]] [dict size $touched]]

# Cells whose output the patch leaves without a load keep their inputs and stay in place
foreach name [lsort [concat [dict keys $cut_ties] $old_nets]] {
    set net [find_net $name]
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getName]
        } elseif {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            incr loads
        }
    }
    if {!$loads && $driver ne ""} {
        lappend summary "left without a load: $driver ([[[find_inst $driver] getMaster] getName]) on $name"
    }
}

# ==================================================================
# Routing of the changed nets
# ==================================================================

# Only the changed nets lose their wires. No cell is placed, so the fill stays as it is.
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -output_drc $out_dir/eco_drc.rpt
global_connect
check_placement -verbose
extract_corners $spef

# ==================================================================
# Results
# ==================================================================

set added   0
set removed 0
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        incr added
    } elseif {[dict get $start_cells $name] ne [cell_state $inst]} {
        incr changed
    }
}
set removed [expr {[dict size $start_cells] - ([llength [$block getInsts]] - $added)}]
lappend summary "cells: $added added, $removed removed, $changed resized or moved"
if {$added || $removed || $changed} {
    error "eco: a metal-only change keeps every cell as it was"
}

set timing_after [timing_table]
lappend summary [format "%-16s %10s %10s %10s %10s" scene "setup 2.0" "setup 2.1" "hold 2.0" "hold 2.1"]
foreach before $timing_before after $timing_after {
    lappend summary [format "%-16s %10.3f %10.3f %10.3f %10.3f" [lindex $before 0] \
        [lindex $before 1] [lindex $after 1] [lindex $before 2] [lindex $after 2]]
}

# Paths through the new nets, both ways, at both corners
set report $out_dir/timing.txt
file delete $report
set new_pins [get_pins -quiet [concat {*}[lmap name [dict keys $used] {list $name/Y}]]]
foreach scene $scenes {
    append_line $report "=== eco_clear_on_read $scene paths through the spare cells"
    report_checks -scenes $scene -path_delay max -through $new_pins -group_path_count 4 -digits 3 >> $report
    report_checks -scenes $scene -path_delay min -through $new_pins -group_path_count 4 -digits 3 >> $report
}
foreach corner {slow fast} {
    lappend summary {*}[report_mode_timing eco_clear_on_read $corner $report]
}

set antenna_count [check_antennas -report_file $out_dir/antenna.rpt]
set wiring_faults [wiring_faults]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.txt
lappend summary "antenna violations $antenna_count, wiring faults $wiring_faults"

set channel [open $out_dir/summary.txt w]
puts $channel [join $summary "\n"]
close $channel
foreach line $summary {
    puts "eco_clear_on_read: $line"
}

write_db      $out_dir/$design.odb
write_def     $out_dir/$design.def
write_verilog $out_dir/$design.v

foreach corner {slow typ fast} {
    file copy -force $spef $out_dir/${design}_$corner.spef
}
file delete $spef
