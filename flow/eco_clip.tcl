# ------------------------------------------------------------------
# eco_clip.tcl    Clip flag patch on the routed 1.0 design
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

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}

set db    [ord::get_db]
set block [ord::get_db_block]
set scenes {}
foreach mode $modes {
    foreach corner {slow fast} {
        lappend scenes ${mode}_$corner
    }
}
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set summary {}

proc extract_corners {spef} {
    global scenes
    extract_routed $spef
    foreach scene $scenes {
        read_spef -corner $scene $spef
    }
}

proc timing_table {} {
    global modes
    set rows {}
    foreach mode $modes {
        foreach corner {slow fast} {
            set scene ${mode}_$corner
            lappend rows [list $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
        }
    }
    return $rows
}

set spef $out_dir/parasitics.spef
extract_corners $spef
set timing_before [timing_table]

# ==================================================================
# Start state
# ==================================================================

proc is_filler {inst} {
    return [string match sg13g2_fill_* [[$inst getMaster] getName]]
}

set start_cells {}
foreach inst [$block getInsts] {
    if {![is_filler $inst]} {
        dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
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

proc create_cell {name master_name} {
    global db block
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    if {[$block findInst $name] ne "NULL"} {
        error "eco: instance $name exists already"
    }
    return [odb::dbInst_create $block $master $name]
}

global_route -start_incremental

set channel [open $::env(ECO_PATCH)]
set patch [split [read $channel] "\n"]
close $channel

set new_cells     {}
set new_registers {}
set roots         {}
set old_drivers  {}
set reconnected  0
foreach line $patch {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set fields [split $line " "]
    switch [lindex $fields 0] {
        net {
            if {[$block findNet [lindex $fields 1]] ne "NULL"} {
                error "eco: net [lindex $fields 1] exists already"
            }
            odb::dbNet_create $block [lindex $fields 1]
        }
        cell {
            lassign $fields - name master root
            create_cell $name $master
            lappend new_cells $name
            dict set roots $name $root
        }
        register {
            lassign $fields - name master reference
            set inst      [create_cell $name $master]
            set reference [find_inst $reference]
            [find_pin $inst RESET_B] connect [[find_pin $reference RESET_B] getNet]
            lappend new_cells $name
            dict set roots $name [$reference getName]
            dict set new_registers $name [$reference getName]
        }
        pin {
            lassign $fields - name pin net
            [find_pin [find_inst $name] $pin] connect [find_net $net]
        }
        reconnect {
            lassign $fields - name pin net
            set iterm [find_pin [find_inst $name] $pin]
            lappend old_drivers [$iterm getNet]
            $iterm disconnect
            $iterm connect [find_net $net]
            incr reconnected
        }
        default {
            error "eco: unread patch line: $line"
        }
    }
}

# ==================================================================
# Dead logic
# ==================================================================

# A cell whose outputs reach no pin is removed, and its input nets are looked at in turn. Antenna
# diodes on such a net go with it. Registers, macros, clock cells and ports are never removed.
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc removable {inst} {
    set master [[$inst getMaster] getName]
    return [expr {![string match *dfrbp* $master] && ![string match RM_* $master]
                  && ![string match *lgcp* $master] && ![string match sg13g2_tie* $master]
                  && [string match sg13g2_* $master]}]
}

set removed {}
set queue   $old_drivers
while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[$net isSpecial] || [llength [$net getBTerms]] || [llength [net_loads $net]]} {
        continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    if {[llength $drivers] != 1 || ![removable [lindex $drivers 0]]} {
        continue
    }
    set inst [lindex $drivers 0]
    foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {[[$other getMaster] getName] eq "sg13g2_antennanp"} {
            lappend removed [$other getName]
            odb::dbInst_destroy $other
        }
    }
    foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {$input ne "NULL" && [$iterm isInputSignal]} {
            lappend queue $input
        }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
}
lappend summary "patch: [llength $new_cells] cells created, $reconnected register pins reconnected, [llength $removed] dead cells removed"

# ==================================================================
# Placement of the new cells
# ==================================================================

# Each new cell starts at the mean of the placed cells it connects to, or of its root register
# when it connects to none, taken again as the cells around it are placed.
proc neighbours_centre {inst} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"
            || [[$iterm getMTerm] getName] eq "RESET_B"} {
            continue
        }
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell ne $inst && [$cell isPlaced]} {
                lassign [$cell getLocation] cell_x cell_y
                incr x $cell_x
                incr y $cell_y
                incr count
            }
        }
    }
    return [expr {$count ? [list [expr {$x / $count}] [expr {$y / $count}]] : {}}]
}

set pending   $new_cells
set placed_now {}
for {set pass 0} {$pass < 8 && [llength $pending]} {incr pass} {
    set later {}
    foreach name $pending {
        set inst   [find_inst $name]
        set centre [neighbours_centre $inst]
        if {![llength $centre] && $pass == 7} {
            set centre [[find_inst [dict get $roots $name]] getLocation]
        }
        if {[llength $centre]} {
            lappend placed_now [list $inst $centre]
        } else {
            lappend later $name
        }
    }
    foreach entry $placed_now {
        lassign $entry inst centre
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
    }
    set placed_now {}
    set pending $later
}

# ==================================================================
# Clocks of the new registers
# ==================================================================

# Each new register joins a leaf of the clock tree that is fed from the same clock root as its
# reference register, lies within 100 um, still drives fewer than eight sinks (the Liberty fanout
# limit that the tree was built to) and whose clock arrives within 40 ps of the reference's leaf
# at the slow corner. Leaves near the root arrive over 1 ns early, and a counter spread over them
# missed hold by 0.17 ns. Registers left over get a new leaf buffer, a copy of the reference's
# leaf buffer on the same parent net, for each eight of them.
proc clock_root {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
}

proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            incr count
        }
    }
    return $count
}

set leaves {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]]} {
        set net     [[$inst findITerm X] getNet]
        set arrival [get_property [get_pins [$inst getName]/X] arrival_max_rise]
        dict set leaves [$net getName] [list $net [clock_root $net] [$inst getLocation] [sink_count $net] $arrival]
    }
}

set clock_lines {}
set left_over   {}
dict for {name reference} $new_registers {
    set reference_net [[find_pin [find_inst $reference] CLK] getNet]
    set root          [clock_root $reference_net]
    set target        [lindex [dict get $leaves [$reference_net getName]] 4]
    lassign [[find_inst $name] getLocation] x y
    set best      ""
    set best_span 100000
    dict for {leaf entry} $leaves {
        lassign $entry net leaf_root location sinks arrival
        lassign $location leaf_x leaf_y
        set span [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$leaf_root eq $root && $sinks < 8 && abs($arrival - $target) <= 0.04 && $span < $best_span} {
            set best      $leaf
            set best_span $span
        }
    }
    if {$best eq ""} {
        dict lappend left_over [$reference_net getName] $name
        continue
    }
    lassign [dict get $leaves $best] net leaf_root location sinks arrival
    [find_pin [find_inst $name] CLK] connect $net
    dict set leaves $best [list $net $leaf_root $location [expr {$sinks + 1}] $arrival]
    lappend clock_lines [format "clock: %s on %s (%d sinks, %.0f um away, arrival %+.3f ns)" $name $best \
        [expr {$sinks + 1}] [expr {$best_span / 1000.0}] [expr {$arrival - $target}]]
}

set clock_buffers {}
dict for {leaf names} $left_over {
    set leaf_buffer [[[find_net $leaf] getFirstOutput] getInst]
    set parent      [[$leaf_buffer findITerm A] getNet]
    for {set first 0} {$first < [llength $names]} {incr first 8} {
        set group [lrange $names $first [expr {$first + 7}]]
        if {[sink_count $parent] >= 8} {
            error "eco: parent clock net [$parent getName] of $leaf has no room for a new leaf buffer"
        }
        set index  [expr {[llength $clock_buffers] + 1}]
        set buffer [create_cell eco_clip_clkbuf_$index [[$leaf_buffer getMaster] getName]]
        set net    [odb::dbNet_create $block eco_clip_clknet_$index]
        $net setSigType CLOCK
        [find_pin $buffer A] connect $parent
        [find_pin $buffer X] connect $net
        set x 0
        set y 0
        foreach name $group {
            [find_pin [find_inst $name] CLK] connect $net
            lassign [[find_inst $name] getLocation] flop_x flop_y
            incr x $flop_x
            incr y $flop_y
        }
        $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        lappend clock_buffers [$buffer getName]
        lappend new_cells [$buffer getName]
        lappend clock_lines [format "clock: new leaf buffer %s on %s for %d registers" [$buffer getName] \
            [$parent getName] [llength $group]]
    }
}

proc new_insts {} {
    global block start_cells
    set insts {}
    foreach inst [$block getInsts] {
        if {![dict exists $start_cells [$inst getName]] && ![is_filler $inst]} {
            lappend insts $inst
        }
    }
    return $insts
}

# Fillers make room only around new cells, 12 um to each side and two rows up and down.
proc make_room {} {
    global block
    set centres {}
    foreach inst [new_insts] {
        lappend centres [$inst getLocation]
    }
    set room 0
    foreach inst [$block getInsts] {
        if {![is_filler $inst]} {
            continue
        }
        lassign [$inst getLocation] fx fy
        foreach centre $centres {
            lassign $centre x y
            if {abs($fx - $x) <= 12000 && abs($fy - $y) <= 7560} {
                odb::dbInst_destroy $inst
                incr room
                break
            }
        }
    }
    return $room
}

# Only new cells move: every start cell and every filler left is locked while they are legalized.
proc legalize_new {} {
    global block start_cells
    set held {}
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]] || [is_filler $inst]} {
            lappend held [list $inst [$inst getPlacementStatus]]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach entry $held {
        [lindex $entry 0] setPlacementStatus [lindex $entry 1]
    }
}

# Cells as they stand, so that only the nets of cells added, moved or resized in a round are
# routed again. A net whose wire is cut outside the incremental session gets no new route.
proc cell_state {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}

proc new_cell_states {} {
    set states {}
    foreach inst [new_insts] {
        dict set states [$inst getName] [cell_state $inst]
    }
    return $states
}

# The nets of each new cell changed since BEFORE are routed again, the gaps are filled under a name
# of the round, and the routed design is extracted.
proc route_changes {round before} {
    global out_dir fillers spef
    set touched {}
    foreach inst [new_insts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} {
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
    global_route -end_incremental
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -output_drc $out_dir/eco_drc.rpt
    filler_placement -prefix ECO_CLIP_FILL_${round}_ $fillers
    global_connect
    check_placement -verbose
    extract_corners $spef
    return [dict size $touched]
}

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

lappend summary {*}$clock_lines
set room [make_room]
legalize_new
set rerouted [route_changes 1 {}]
lassign [violations] setup hold electrical
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3 -scenes [list mode_a_fast mode_a_slow] \
    > $out_dir/round1_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/round1_electrical.txt
lappend summary [format "round 1: %d fillers cleared, %d nets routed, setup %.3f ns, hold %.3f ns, electrical report %s" \
    $room $rerouted $setup $hold [expr {$electrical ? "not empty" : "empty"}]]

# ==================================================================
# Repair of the new nets
# ==================================================================

# Start cells keep their size and place, so repair can only buffer nets and size new cells. Setup
# is repaired to 0.3 ns, since sign-off's maximum RC read the new counter's path 0.22 ns slower
# than this extraction.
set setup_margin 0.3
for {set round 2} {$round <= 3 && ($setup < $setup_margin || $hold < 0.0 || $electrical)} {incr round} {
    global_route -start_incremental
    set before [new_cell_states]
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin 0.05
    foreach inst [$block getInsts] {
        $inst setDoNotTouch 0
    }
    set room [make_room]
    legalize_new
    set rerouted [route_changes $round $before]
    lassign [violations] setup hold electrical
    lappend summary [format "round %d: %d fillers cleared, %d nets routed, setup %.3f ns, hold %.3f ns, electrical report %s" \
        $round $room $rerouted $setup $hold [expr {$electrical ? "not empty" : "empty"}]]
}

# ==================================================================
# Results
# ==================================================================

set added   0
set resized 0
set moved   0
set kept    {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[is_filler $inst]} {
        continue
    }
    if {![dict exists $start_cells $name]} {
        incr added
        continue
    }
    lassign [dict get $start_cells $name] master location
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    }
    if {$location ne [$inst getLocation]} {
        incr moved
    }
}
lappend summary "cells: $added added, [llength $removed] removed, $resized resized, $moved moved"

set timing_after [timing_table]
lappend summary [format "%-16s %10s %10s %10s %10s" scene "setup 1.0" "setup 1.1" "hold 1.0" "hold 1.1"]
foreach before $timing_before after $timing_after {
    lappend summary [format "%-16s %10.3f %10.3f %10.3f %10.3f" [lindex $before 0] \
        [lindex $before 1] [lindex $after 1] [lindex $before 2] [lindex $after 2]]
}

set antenna_count [check_antennas -report_file $out_dir/antenna.rpt]
set wiring_faults [wiring_faults]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.txt
set report $out_dir/timing.txt
file delete $report
foreach corner {slow fast} {
    lappend summary {*}[report_mode_timing eco_clip $corner $report]
}
lappend summary "antenna violations $antenna_count, wiring faults $wiring_faults"

set channel [open $out_dir/removed.txt w]
puts $channel [join [lsort $removed] "\n"]
close $channel
set channel [open $out_dir/summary.txt w]
puts $channel [join $summary "\n"]
close $channel
foreach line $summary {
    puts "eco_clip: $line"
}

write_db      $out_dir/$design.odb
write_def     $out_dir/$design.def
write_verilog $out_dir/$design.v

foreach corner {slow typ fast} {
    file copy -force $spef $out_dir/${design}_$corner.spef
}
file delete $spef
