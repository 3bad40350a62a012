# ------------------------------------------------------------------
# scan_stitch.tcl    Stitches the scan flip-flops into chains by location
# ------------------------------------------------------------------
# Sourced after global placement, with out_dir set. The chain list goes to scan_chains.tsv.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Each domain root is the output of its test mux. Chains 0 to 5 take the core, 6 the observation
# side and 7 the register port, as the constraints time them.
set domain_roots {
    core u_clocking.u_core_test_mux.u_out
    obs  u_clocking.u_obs_test_mux.u_out
    cfg  u_clocking.u_cfg_test_mux.u_out
}
set domain_chains {
    core {0 1 2 3 4 5}
    obs  {6}
    cfg  {7}
}

# ==================================================================
# Domains
# ==================================================================

# The domain of a clock pin, traced back through buffers, inverters and clock gates.
proc clock_domain {iterm} {
    global domain_roots
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        dict for {domain root} $domain_roots {
            if {[$inst getName] eq $root} {
                return $domain
            }
        }
        switch -glob [[$inst getMaster] getName] {
            sg13g2_buf_* -
            sg13g2_inv_* {
                set iterm [$inst findITerm A]
            }
            sg13g2_slgcp_* -
            sg13g2_lgcp_* {
                set iterm [$inst findITerm CLK]
            }
            default {
                return ""
            }
        }
    }
    return ""
}

proc centre {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set members {core {} obs {} cfg {}}
set unknown {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
        continue
    }
    set domain [clock_domain [$inst findITerm CLK]]
    if {$domain eq ""} {
        lappend unknown [$inst getName]
        continue
    }
    lassign [centre $inst] x y
    dict lappend members $domain [list $x $y $inst]
}
if {[llength $unknown]} {
    error "scan stitch: [llength $unknown] scan flip-flops reach no domain root, such as [lindex $unknown 0]"
}

# ==================================================================
# Order by location
# ==================================================================

# A domain is cut into strips of equal count from west to east, one a chain. A chain runs south
# down the west half of its strip and back north up the east half, in bands of 20 um that
# alternate direction, so that it starts and ends near the north edge where its ports are.
proc band_order {flops direction} {
    set keyed {}
    foreach flop $flops {
        lassign $flop x y
        set band [expr {int(floor($y / 20.0))}]
        set along [expr {($band % 2) ? -$x : $x}]
        lappend keyed [list [expr {$direction * $band}] $along $flop]
    }
    set ordered {}
    foreach entry [lsort -real -index 1 $keyed] {
        lappend ordered $entry
    }
    set ordered [lsort -integer -index 0 $ordered]
    return [lmap entry $ordered {lindex $entry 2}]
}

proc chain_order {flops} {
    set by_x [lsort -real -index 0 $flops]
    set half [expr {[llength $by_x] / 2}]
    set west [lrange $by_x 0 [expr {$half - 1}]]
    set east [lrange $by_x $half end]
    return [concat [band_order $west -1] [band_order $east 1]]
}

set chains {}
dict for {domain flops} $members {
    set indexes [dict get $domain_chains $domain]
    set count   [llength $indexes]
    set by_x    [lsort -real -index 0 $flops]
    set total   [llength $by_x]
    for {set strip 0} {$strip < $count} {incr strip} {
        set first [expr {$strip * $total / $count}]
        set last  [expr {($strip + 1) * $total / $count - 1}]
        set order [chain_order [lrange $by_x $first $last]]
        dict set chains [lindex $indexes $strip] [list $domain [lmap flop $order {lindex $flop 2}]]
    }
}

# ==================================================================
# Connections
# ==================================================================

# Synchronizer stages keep their dont-touch mark, which the database honours for new connections too.
proc connect_pin {inst pin net} {
    set dont_touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    [$inst findITerm $pin] connect $net
    $inst setDoNotTouch $dont_touch
}

set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]

proc output_net {inst} {
    global block
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$block makeNewNetName]]
        connect_pin $inst Q $net
    }
    return $net
}

# A port buffer placed at the port, which legalization moves into the rows. Its name has no
# brackets: a name with plain brackets is written to SPEF escaped and is then not found there.
proc port_buffer {name input output bterm} {
    global block buffer_master
    set buffer [odb::dbInst_create $block $buffer_master $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc clamp_into_core {inst} {
    global block
    set core [$block getCoreArea]
    set location [$inst getLocation]
    set x [expr {max([$core xMin], min([lindex $location 0], [$core xMax] - 10000))}]
    set y [expr {max([$core yMin], min([lindex $location 1], [$core yMax] - 10000))}]
    $inst setLocation $x $y
}

# The RTL ties each scan output low. The tie goes, and the port's buffer takes the chain's end.
proc connect_scan_out {index net} {
    global block
    set bterm [$block findBTerm "scan_out\[$index\]"]
    set port_net [$bterm getNet]
    set driver [$port_net getFirstOutput]
    set driver_inst [$driver getInst]
    if {[string match sg13g2_tie* [[$driver_inst getMaster] getName]]} {
        odb::dbInst_destroy $driver_inst
        clamp_into_core [port_buffer scan_out_buffer_$index $net $port_net $bterm]
        return
    }
    set input [$driver_inst findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $net
    set tie [$tie_net getFirstOutput]
    if {$tie ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy [$tie getInst]
    }
    if {[llength [$tie_net getITerms]] == 0} {
        odb::dbNet_destroy $tie_net
    }
}

proc connect_scan_in {index first} {
    global block design keep_scan_buffers
    set bterm [$block findBTerm "scan_in\[$index\]"]
    set port_net [$bterm getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_in\[$index\]"]
        $bterm connect $port_net
    }
    set net [odb::dbNet_create $block [$block makeNewNetName]]
    set buffer [port_buffer scan_in_buffer_$index $port_net $net $bterm]
    clamp_into_core $buffer
    connect_pin $first SCD $net
    if {[lsearch -exact $keep_scan_buffers $design] >= 0} {
        $buffer setDoNotTouch 1
    }
}

set scan_chain_file $out_dir/scan_chains.tsv
set listing [open $scan_chain_file w]
puts $listing "chain\tdomain\tposition\tinstance"
foreach index [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $index] domain flops
    connect_scan_in $index [lindex $flops 0]
    for {set position 1} {$position < [llength $flops]} {incr position} {
        set previous [lindex $flops [expr {$position - 1}]]
        connect_pin [lindex $flops $position] SCD [output_net $previous]
    }
    connect_scan_out $index [output_net [lindex $flops end]]

    set position 0
    foreach flop $flops {
        puts $listing "$index\t$domain\t$position\t[$flop getName]"
        incr position
    }
    puts [format "scan stitch: chain %d (%s) %5d flip-flops, %s to %s" $index $domain [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $listing

# The port buffers take their supplies.
global_connect
