# ------------------------------------------------------------------
# balance_switch.tcl    Equal rise and fall delay through the clock switch
# ------------------------------------------------------------------
# Sourced by eco.tcl on the routed design. Its scenes join extra_scenes, whose parasitics the
# ECO reads again after each extraction.

# A 50% clk_a keeps its duty cycle at the switch output only when the delays after its rising
# and its falling edge are equal. They are summed as a netlist simulation sees them: from the
# SDF of each corner, in whole picoseconds.

set balance_port    clk_a
set balance_scenes  {balance_slow max balance_fast min}
set balance_sdf     $out_dir/balance.sdf

# ==================================================================
# Path from the clock pin
# ==================================================================

proc balance_inverting {master} {
    return [regexp {^sg13g2_(inv|nand|nor)[0-9]*_} $master]
}

proc balance_combinational {master} {
    return [regexp {^sg13g2_(buf|inv|nand2|and2|or2|mux2)_[0-9]+$} $master]
}

proc balance_pin_name {iterm} {
    return "[[$iterm getInst] getName].[[$iterm getMTerm] getName]"
}

proc balance_driver_name {net} {
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [balance_pin_name $iterm]
        }
    }
    error "balance: net [$net getName] has no driver"
}

# Hops from the port to the output of the target cell, searched breadth first through
# combinational cells. A hop is {wire FROM TO} or {cell INSTANCE IN OUT INVERTING}.
proc balance_path {port target} {
    global block
    set queue [list [list [[$block findBTerm $port] getNet] {}]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net hops
        if {[dict exists $seen [$net getName]] || [llength $hops] > 24} {
            continue
        }
        dict set seen [$net getName] 1
        set driver [balance_driver_name $net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![balance_combinational $master]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                    continue
                }
                set next [concat $hops [list [list wire $driver [balance_pin_name $iterm]] \
                    [list cell [$inst getName] [[$iterm getMTerm] getName] \
                        [[$output getMTerm] getName] [balance_inverting $master]]]]
                if {[$inst getName] eq $target} {
                    return $next
                }
                lappend queue [list [$output getNet] $next]
            }
        }
    }
    error "balance: no combinational path from $port to $target"
}

# ==================================================================
# Delays as the SDF gives them
# ==================================================================

proc balance_escape {name} {
    return [string map {. \\.} [join [lrange [split $name .] 0 end-1] .]].[lindex [split $name .] end]
}

# Rise and fall values of the entry that starts at KEY, picking min or max of (min::max).
proc balance_values {text key pick} {
    set start [string first $key $text]
    if {$start < 0} {
        error "balance: '$key' not in the SDF"
    }
    set line [string range $text $start [string first "\n" $text $start]]
    if {![regexp {\(([-0-9.]+):[-0-9.]*:([-0-9.]+)\)\s*\(([-0-9.]+):[-0-9.]*:([-0-9.]+)\)} $line \
            -> rise_min rise_max fall_min fall_max]} {
        error "balance: no values in '$line'"
    }
    if {$pick eq "min"} {
        return [list [expr {round($rise_min * 1000.0)}] [expr {round($fall_min * 1000.0)}]]
    }
    return [list [expr {round($rise_max * 1000.0)}] [expr {round($fall_max * 1000.0)}]]
}

# Delay in ps after a rising and after a falling port edge, to the end of the hops.
proc balance_edges {text hops pick} {
    set result {}
    foreach start {0 1} {
        set edge  $start
        set total 0
        foreach hop $hops {
            if {[lindex $hop 0] eq "wire"} {
                lassign $hop - from to
                set key "(INTERCONNECT [balance_escape $from] [balance_escape $to] "
                if {[string first . $from] < 0} {
                    set key "(INTERCONNECT $from [balance_escape $to] "
                }
                incr total [lindex [balance_values $text $key $pick] $edge]
            } else {
                lassign $hop - inst in out inverting
                if {$inverting} {
                    set edge [expr {1 - $edge}]
                }
                set at [string first "(INSTANCE [string map {. \\.} $inst])" $text]
                if {$at < 0} {
                    error "balance: instance $inst not in the SDF"
                }
                set text_after [string range $text $at [expr {$at + 2000}]]
                incr total [lindex [balance_values $text_after "(IOPATH $in $out " $pick] $edge]
            }
        }
        lappend result $total
    }
    return $result
}

# Rise minus fall delay (ps) at the switch and the test-mux outputs, for each scene.
proc balance_measure {} {
    global balance_scenes balance_sdf balance_switch_hops balance_mux_hops
    global balance_port balance_switch_cell balance_mux_cell
    set balance_switch_hops [balance_path $balance_port $balance_switch_cell]
    set balance_mux_hops    [balance_path $balance_port $balance_mux_cell]
    set result {}
    foreach {scene pick} $balance_scenes {
        write_sdf -scene $scene -divider . -digits 3 -no_timestamp $balance_sdf
        set channel [open $balance_sdf]
        set text [read $channel]
        close $channel
        lassign [balance_edges $text $balance_switch_hops $pick] switch_rise switch_fall
        lassign [balance_edges $text $balance_mux_hops $pick] mux_rise mux_fall
        dict set result $scene [list [expr {$switch_rise - $switch_fall}] [expr {$mux_rise - $mux_fall}]]
    }
    file delete $balance_sdf
    return $result
}

# The same sums from the SDF that the netlist checks write, by the stand-alone timer, which
# differs from the layout tool's by a picosecond or two. It rules every decision; the layout
# tool's own figures only give the effect of each change.
proc balance_check_measure {} {
    global out_dir final_spef balance_switch_cell balance_mux_cell balance_port
    global balance_switch_hops balance_mux_hops
    set balance_switch_hops [balance_path $balance_port $balance_switch_cell]
    set balance_mux_hops    [balance_path $balance_port $balance_mux_cell]
    set netlist $out_dir/balance.v
    write_verilog $netlist
    set script [file normalize [file join [file dirname [info script]] .. tests common write_sdf.tcl]]
    set jobs {}
    foreach corner {slow fast} {
        lappend jobs "NETLIST=$netlist CORNER=$corner SPEF=$final_spef SDF=$out_dir/balance_$corner.sdf\
            sta -no_init -exit -threads 1 $script > $out_dir/balance_$corner.log 2>&1"
    }
    exec sh -c "[join $jobs { & }] & wait"
    set result {}
    foreach {corner pick} {slow max fast min} {
        set file $out_dir/balance_$corner.sdf
        if {![file exists $file]} {
            error "balance: no SDF at the $corner corner, log $out_dir/balance_$corner.log"
        }
        set channel [open $file]
        set text [read $channel]
        close $channel
        lassign [balance_edges $text $balance_switch_hops $pick] switch_rise switch_fall
        lassign [balance_edges $text $balance_mux_hops $pick] mux_rise mux_fall
        dict set result balance_$corner [list [expr {$switch_rise - $switch_fall}] [expr {$mux_rise - $mux_fall}]]
        file delete $file $out_dir/balance_$corner.log
    }
    file delete $netlist
    return $result
}

proc balance_add {measure delta {sign 1}} {
    set sum {}
    dict for {scene values} $measure {
        set change [dict get $delta $scene]
        dict set sum $scene [list [expr {[lindex $values 0] + $sign * [lindex $change 0]}] \
                                  [expr {[lindex $values 1] + $sign * [lindex $change 1]}]]
    }
    return $sum
}

# ==================================================================
# Changes
# ==================================================================

# A change is {size INSTANCE MASTER} or {swap INSTANCE}, which exchanges the nets of the
# inputs A and B of a NAND2. The NAND2 gates of the switch and the test-mux gate that loads it
# may take their other size and swap their inputs, whose capacitances differ. The buffers
# between the pin and the switch drive long nets, which routing again moved by up to 5 ps, so
# 1.0 leaves them alone. A block in balance_buffers also sizes them, because their steps
# between the slow and the fast corner differ from the gates', and each candidate is measured
# after routing as the gates' are.
proc balance_sizes {master} {
    if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> family size]} {
        return {}
    }
    set sizes {}
    foreach candidate {1 2 4 8 16} {
        if {[[ord::get_db] findMaster ${family}_$candidate] ne "NULL"} {
            lappend sizes $candidate
        }
    }
    set index [lsearch $sizes $size]
    set result {}
    foreach step {-1 1} {
        set pick [expr {$index + $step}]
        if {$index >= 0 && $pick >= 0 && $pick < [llength $sizes]} {
            lappend result ${family}_[lindex $sizes $pick]
        }
    }
    return $result
}

# The sizes of SIZES whose footprint, grown from the cell's present place, covers no cell that
# the detailed placer may not move (a clock gate at the core root, a spare cell). Such a size
# could not be legalized with the changed cell held in place. Only a block in balance_buffers
# asks, so the gates of 1.0 keep every size they had.
proc balance_fitting_sizes {name sizes} {
    global block balance_fitting
    set inst [$block findInst $name]
    set box  [$inst getBBox]
    set key  [list $name $sizes [$box xMin] [$box yMin]]
    if {[info exists balance_fitting] && [dict exists $balance_fitting $key]} {
        return [dict get $balance_fitting $key]
    }
    set x0 [$box xMin]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set fitting {}
    foreach master $sizes {
        set x1 [expr {$x0 + [[[ord::get_db] findMaster $master] getWidth]}]
        set free 1
        foreach other [$block getInsts] {
            if {$other eq $inst || [$other getPlacementStatus] eq "PLACED"
                    || [string match sg13g2_fill_* [[$other getMaster] getName]]} {
                continue
            }
            set o [$other getBBox]
            if {[$o xMin] < $x1 && [$o xMax] > $x0 && [$o yMin] < $y1 && [$o yMax] > $y0} {
                set free 0
                break
            }
        }
        if {$free} {
            lappend fitting $master
        }
    }
    dict set balance_fitting $key $fitting
    return $fitting
}

# Groups of exclusive changes, one group for each cell.
proc balance_groups {} {
    global block balance_switch_hops
    set cells {}
    foreach hop $balance_switch_hops {
        if {[lindex $hop 0] eq "cell"} {
            dict set cells [lindex $hop 1] path
        }
    }
    foreach hop $balance_switch_hops {
        if {[lindex $hop 0] ne "cell"} {
            continue
        }
        set net [[[$block findInst [lindex $hop 1]] findITerm [lindex $hop 3]] getNet]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isOutputSignal] && ![dict exists $cells [$inst getName]]
                    && [string match sg13g2_nand2_* [[$inst getMaster] getName]]} {
                dict set cells [$inst getName] load
            }
        }
    }
    global design balance_buffers
    set sized_buffers [expr {[lsearch -exact $balance_buffers $design] >= 0}]
    set groups {}
    dict for {name role} $cells {
        if {[balance_keeps_pins] && [balance_on_pin_net [$block findInst $name]]} {
            continue
        }
        set master [[[$block findInst $name] getMaster] getName]
        set buffer [expr {$sized_buffers && $role eq "path" && [string match sg13g2_buf_* $master]}]
        if {![string match sg13g2_nand2_* $master] && !$buffer} {
            continue
        }
        set sizes  [balance_sizes $master]
        if {$sized_buffers} {
            set sizes [balance_fitting_sizes $name $sizes]
        }
        set options {}
        foreach size $sizes {
            lappend options [list [list size $name $size]]
        }
        if {[string match sg13g2_nand2_* $master]} {
            lappend options [list [list swap $name]]
            foreach size $sizes {
                lappend options [list [list size $name $size] [list swap $name]]
            }
        }
        if {[llength $options]} {
            lappend groups $options
        }
    }
    return $groups
}

# A layout that keeps a predecessor's pin nets (FLOW_CLOCK_PLACES) leaves their cells as they are,
# since their gates set the pins' antenna figures in the abstract.
proc balance_keeps_pins {} {
    return [expr {[info exists ::env(FLOW_CLOCK_PLACES)] && $::env(FLOW_CLOCK_PLACES) ne ""}]
}

proc balance_on_pin_net {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [$net getBTerms]]} {
            return 1
        }
    }
    return 0
}

proc balance_swap {name} {
    global block
    set inst [$block findInst $name]
    set a [$inst findITerm A]
    set b [$inst findITerm B]
    set net_a [$a getNet]
    set net_b [$b getNet]
    set dont_touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $a disconnect
    $b disconnect
    $a connect $net_b
    $b connect $net_a
    $inst setDoNotTouch $dont_touch
}

# Applies a list of changes and returns the list that undoes them.
proc balance_apply {changes} {
    global block
    set undo {}
    foreach change $changes {
        set name [lindex $change 1]
        set inst [$block findInst $name]
        if {[lindex $change 0] eq "swap"} {
            balance_swap $name
            set undo [linsert $undo 0 [list swap $name]]
        } else {
            set undo [linsert $undo 0 [list size $name [[$inst getMaster] getName]]]
            set dont_touch [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $inst swapMaster [[ord::get_db] findMaster [lindex $change 2]]
            $inst setDoNotTouch $dont_touch
        }
    }
    return $undo
}

# Picoseconds off at the switch output over both corners, then changes, then the test mux.
proc balance_cost {measure changes} {
    set off 0
    set mux 0
    dict for {scene values} $measure {
        incr off [expr {abs([lindex $values 0])}]
        incr mux [expr {abs([lindex $values 1])}]
    }
    return [list $off [llength $changes] $mux]
}

proc balance_better {cost best} {
    foreach a $cost b $best {
        if {$a != $b} {
            return [expr {$a < $b}]
        }
    }
    return 0
}

# Each option is measured alone, the combinations are predicted as the sum of their effects on
# the CHECKED figures, and the best few predictions are measured together. Returns the
# instances changed.
# Sizes and input nets of the gates that may change, to recognise a configuration already routed.
proc balance_config {} {
    global block
    set config {}
    foreach options [balance_groups] {
        set name [lindex $options 0 0 1]
        set inst [$block findInst $name]
        set nets {}
        foreach pin {A B} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL"} {
                lappend nets [[$iterm getNet] getName]
            }
        }
        dict set config $name [list [[$inst getMaster] getName] $nets]
    }
    return $config
}

# The changes that lead from the present configuration to CONFIG.
proc balance_changes_to {config} {
    global block
    set changes {}
    dict for {name state} $config {
        lassign $state master nets
        set inst [$block findInst $name]
        if {[[$inst getMaster] getName] ne $master} {
            lappend changes [list size $name $master]
        }
        if {[[[$inst findITerm A] getNet] getName] ne [lindex $nets 0]} {
            lappend changes [list swap $name]
        }
    }
    return $changes
}

# Routing a changed net again moves the result by about a picosecond, which no prediction
# foresees. So every configuration not yet routed stays a candidate, even one predicted no
# better than the present one, and VISITED lists those already routed.
proc balance_search {checked visited} {
    set base   [balance_measure]
    set groups [balance_groups]
    set effects {}
    set count 0
    foreach options $groups {
        foreach option $options {
            set undo [balance_apply $option]
            set measure [balance_measure]
            balance_apply $undo
            dict set effects $option [balance_add $measure $base -1]
            incr count
        }
    }
    puts "balance: $count single changes measured in [llength $groups] cells"

    # Predictions over every combination, one option or none from each group
    set predictions [list [list {} $checked]]
    foreach options $groups {
        set grown {}
        foreach prediction $predictions {
            lassign $prediction changes measure
            lappend grown $prediction
            foreach option $options {
                lappend grown [list [concat $changes $option] [balance_add $measure [dict get $effects $option]]]
            }
        }
        set predictions $grown
    }
    set ranked {}
    foreach prediction $predictions {
        lappend ranked [list [balance_cost [lindex $prediction 1] [lindex $prediction 0]] {*}$prediction]
    }
    set ranked [lsort -command balance_order $ranked]
    puts "balance: [llength $predictions] combinations predicted"

    set best_cost    {}
    set best_changes {}
    set tried 0
    foreach entry $ranked {
        lassign $entry predicted changes
        if {![llength $changes] || $tried == 8} {
            continue
        }
        set undo [balance_apply $changes]
        if {[balance_config] in $visited} {
            balance_apply $undo
            continue
        }
        incr tried
        set measure [balance_add $checked [balance_add [balance_measure] $base -1]]
        set cost [balance_cost $measure $changes]
        puts "balance: predicted $predicted, measured $cost with $changes"
        if {$best_cost eq "" || [balance_better $cost $best_cost]} {
            set best_cost    $cost
            set best_changes $changes
        }
        balance_apply $undo
    }
    balance_apply $best_changes

    set changed {}
    foreach change $best_changes {
        if {[lindex $change 1] ni $changed} {
            lappend changed [lindex $change 1]
        }
    }
    return $changed
}

proc balance_order {a b} {
    return [expr {[balance_better [lindex $a 0] [lindex $b 0]] ? -1 : ([balance_better [lindex $b 0] [lindex $a 0]] ? 1 : 0)}]
}

# Paths from the clock pin to the switch output and to the test-mux output, and one scene
# for each corner with the board conditions alone. Case analysis would pick other arcs of the
# switch cells than the simulation, which has no mode.
proc balance_prepare {switch mux spef} {
    global balance_port balance_switch_hops balance_mux_hops out_dir extra_scenes
    global balance_switch_cell balance_mux_cell
    set balance_switch_cell $switch
    set balance_mux_cell    $mux
    set sdc $out_dir/balance.sdc
    set channel [open $sdc w]
    puts $channel "set_driving_cell -lib_cell sg13g2_buf_4 -pin X \[all_inputs\]"
    puts $channel "set_load 0.020 \[all_outputs\]"
    close $channel
    read_sdc -mode balance $sdc
    foreach corner {slow fast} {
        define_scene balance_$corner -mode balance -liberty [corner_libraries $corner]
        read_spef -corner balance_$corner $spef
        lappend extra_scenes balance_$corner
    }
    file delete $sdc
    set balance_switch_hops [balance_path $balance_port $switch]
    set balance_mux_hops    [balance_path $balance_port $mux]
}
