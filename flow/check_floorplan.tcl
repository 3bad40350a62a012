# ------------------------------------------------------------------
# check_floorplan.tcl    Placed design against the floorplan and scan targets
# ------------------------------------------------------------------
# CHECK_DEF names the DEF. Every finding is printed, and any one fails the run.

source [file join [file dirname [info script]] flow_lib.tcl]

set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
read_lef $kit_dir/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_lef $kit_dir/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set findings {}

proc fail {text} {
    global findings
    lappend findings $text
    puts "FAIL  $text"
}

proc pass {text} {
    puts "ok    $text"
}

# Boxes as {x_min y_min x_max y_max}, where touching edges do not overlap.
proc box_of {object} {
    set box [$object getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# ==================================================================
# Outline and utilization
# ==================================================================

set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
# Outline frozen at RTL freeze
set block_name [$block getName]
if {![dict exists $frozen_cores $block_name]} {
    fail "no frozen outline for $block_name"
} else {
    lassign [dict get $frozen_cores $block_name] frozen_width frozen_height
    if {abs($core_width - $frozen_width) > 0.005 || abs($core_height - $frozen_height) > 0.005} {
        fail [format "core %.2f x %.2f um differs from the frozen %.2f x %.2f um" \
            $core_width $core_height $frozen_width $frozen_height]
    } else {
        pass [format "core equals the frozen outline, %.2f x %.2f um" $frozen_width $frozen_height]
    }
}
if {abs($aspect - 1.3) > 0.005} {
    fail [format "core %.2f x %.2f um is %.3f:1, not 1.3:1" $core_width $core_height $aspect]
} else {
    pass [format "core %.2f x %.2f um, %.3f:1" $core_width $core_height $aspect]
}

# Rows stop at the macro halos, so their area is the core less macros and halos.
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set utilization [expr {$cell_area / $row_area}]
if {$utilization < 0.50 || $utilization > 0.60} {
    fail [format "utilization %.1f%% lies outside 50%% to 60%% (52%% at the floorplan, repairs on top)" [expr {100 * $utilization}]]
} else {
    pass [format "utilization %.1f%% of the core less macros and halos" [expr {100 * $utilization}]]
}

# ==================================================================
# SRAM columns
# ==================================================================

set halo 20.0
set record_order {u_cap.u_fb1.u_sram u_cap.u_fb0.u_sram u_cap.u_act1.u_sram u_cap.u_act0.u_sram}
set bank_order   {u_acc.u_im1.u_sram u_acc.u_re1.u_sram u_acc.u_im0.u_sram u_acc.u_re0.u_sram}

proc check_column {names edge} {
    global block core halo
    set previous ""
    set index 0
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            fail "$name is missing"
            continue
        }
        set box [$inst getBBox]
        set orientation [$inst getOrient]
        set wanted [expr {$index % 2 == 0 ? "MX" : "R0"}]
        if {$orientation ne $wanted} {
            fail "$name is $orientation, its pin edge must face its pair ($wanted)"
        }
        if {$edge eq "west" && [$box xMin] != [$core xMin]} {
            fail "$name is not flush with the core's west edge"
        }
        if {$edge eq "east" && [$box xMax] != [$core xMax]} {
            fail "$name is not flush with the core's east edge"
        }
        if {$index == 0 && [$box yMin] != [$core yMin]} {
            fail "$name is not flush with the core's south edge"
        }
        if {$previous ne ""} {
            set gap [um [expr {[$box yMin] - [[$previous getBBox] yMax]}]]
            if {$gap < 2 * $halo} {
                fail [format "%s lies %.1f um above %s, less than two halos" $name $gap [$previous getName]]
            }
        }
        if {![string match FIRM [$inst getPlacementStatus]] && ![string match FIXED [$inst getPlacementStatus]]} {
            fail "$name is not fixed in place"
        }
        set previous $inst
        incr index
    }
}
check_column $record_order west
check_column $bank_order east
if {[llength $macros] != 8} {
    fail "[llength $macros] macros, expected 8"
}

foreach macro $macros {
    set box [$macro getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "[$macro getName] leaves the core"
    }
    foreach other $macros {
        if {$other ne $macro && [overlap [box_of $macro] [box_of $other]]} {
            fail "[$macro getName] overlaps [$other getName]"
        }
    }
}

# No row and no cell within a halo of a macro.
set keepouts {}
foreach macro $macros {
    lassign [box_of $macro] x0 y0 x1 y1
    set margin [expr {round($halo * $dbu) - 1}]
    lappend keepouts [list [$macro getName] \
        [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]]
}
set intruders 0
foreach row [$block getRows] {
    foreach keepout $keepouts {
        if {[overlap [box_of $row] [lindex $keepout 1]]} {
            fail "row [$row getName] enters the halo of [lindex $keepout 0]"
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    foreach keepout $keepouts {
        if {[overlap [box_of $inst] [lindex $keepout 1]]} {
            incr intruders
            if {$intruders <= 5} {
                fail "[$inst getName] lies in the halo of [lindex $keepout 0]"
            }
        }
    }
}
if {$intruders == 0} {
    pass "SRAM columns, orientation, halos of $halo um and channels"
}

# ==================================================================
# Pins and layers
# ==================================================================

set pin_sides {
    west  {s_axis_*}
    east  {m_axis_*}
    south {obs_clk rst_obs_n obs_valid obs_lane*}
    north {clk_a clk_b cfg_clk scan_clk rst_core_n rst_cfg_n test_mode scan_en scan_in* scan_out* cfg_*}
}
set pin_layers {Metal2 Metal3 Metal4 Metal5}
set misplaced 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    set side ""
    dict for {edge patterns} $pin_sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set side $edge
            }
        }
    }
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            if {$supply} {
                if {$layer ne "TopMetal1"} {
                    fail "supply pin $name is on $layer, not on the TopMetal1 straps"
                    incr misplaced
                }
                continue
            }
            if {$layer ni $pin_layers} {
                fail "pin $name is on $layer"
                incr misplaced
            }
            set at [dict create west [expr {[$shape xMin] == [$die xMin]}] east [expr {[$shape xMax] == [$die xMax]}] \
                south [expr {[$shape yMin] == [$die yMin]}] north [expr {[$shape yMax] == [$die yMax]}]]
            if {$side eq "" || ![dict get $at $side]} {
                fail "pin $name is not on the [expr {$side eq "" ? "planned" : $side}] edge"
                incr misplaced
            }
        }
    }
}
if {$misplaced == 0} {
    pass "pins on their edges, on Metal2 to Metal5"
}

# A block with a pin reference has every pin at the reference's place, scaled with its edge.
if {[dict exists $pin_references $block_name]} {
    set reference [dict get $pin_references $block_name]
    set moved 0
    set pins [reference_pins $reference [um [$die dx]] [um [$die dy]]]
    foreach pin $pins {
        lassign $pin name layer x y
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            fail "pin $name of $reference is missing"
            incr moved
            continue
        }
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set centre_x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
        set centre_y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
        if {abs($centre_x - $x) > 0.005 || abs($centre_y - $y) > 0.005 || [[$box getTechLayer] getName] ne $layer} {
            incr moved
            if {$moved <= 5} {
                fail [format "pin %s at %.2f %.2f on %s, not at %.2f %.2f on %s as in %s" $name \
                    $centre_x $centre_y [[$box getTechLayer] getName] $x $y $layer $reference]
            }
        }
    }
    if {$moved == 0} {
        pass "[llength $pins] pins at their places in $reference, scaled with the edges"
    }
}

# Signal wires stay on Metal5 and below (the DEF's NETS section), and supply shapes stay off
# TopMetal2.
set wrong_layers 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "TopMetal2"} {
                incr wrong_layers
            }
        }
    }
}
if {$wrong_layers} {
    fail "$wrong_layers supply shapes on TopMetal2"
}
set channel [open $::env(CHECK_DEF)]
set section ""
while {[gets $channel line] >= 0} {
    if {[regexp {^(NETS|SPECIALNETS|END NETS|END SPECIALNETS)\M} $line section]} {
        continue
    }
    if {$section eq "NETS" && [regexp {\m(TopMetal1|TopMetal2)\M} $line -> layer]} {
        fail "a signal net is routed on $layer: [string trim $line]"
        incr wrong_layers
        break
    }
}
close $channel
if {$wrong_layers == 0} {
    pass "no wire on TopMetal2, signals below TopMetal1"
}

# ==================================================================
# Supplies
# ==================================================================

set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$net isSpecial]} {
                incr unconnected
                if {$unconnected <= 5} {
                    fail "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
                }
            }
        }
    }
}
foreach supply {VDD VSS} {
    if {[catch {check_power_grid -net $supply} message]} {
        fail "supply $supply: $message"
        incr unconnected
    }
}
if {$unconnected == 0} {
    pass "every supply pin on VDD or VSS, both grids in one piece"
}

# ==================================================================
# Scan chains
# ==================================================================

set domain_roots {
    u_clocking.u_core_test_mux.u_out core
    u_clocking.u_obs_test_mux.u_out  obs
    u_clocking.u_cfg_test_mux.u_out  cfg
}
set chain_domains {core core core core core core obs cfg}

proc clock_domain {iterm} {
    global domain_roots
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[dict exists $domain_roots [$inst getName]]} {
            return [dict get $domain_roots [$inst getName]]
        }
        switch -glob [[$inst getMaster] getName] {
            sg13g2_buf_* - sg13g2_inv_* { set iterm [$inst findITerm A] }
            sg13g2_slgcp_* { set iterm [$inst findITerm CLK] }
            default { return "" }
        }
    }
    return ""
}

# The scan-data pins and scan outputs that a net reaches through buffers, delay cells and
# inverter pairs. One behind an odd number of inverters counts as a fault.
proc scan_loads {net} {
    set loads {}
    set pending [list $net 0]
    while {[llength $pending]} {
        set pending [lassign $pending net inverted]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend loads [expr {$inverted ? "inverted" : [$bterm getName]}]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend loads [expr {$inverted ? "inverted" : $inst}]
            } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
                lappend pending [[$inst findITerm X] getNet] $inverted
            } elseif {[string match sg13g2_inv_* $master]} {
                lappend pending [[$inst findITerm Y] getNet] [expr {!$inverted}]
            }
        }
    }
    return $loads
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
        dict set scan_flops [$inst getName] 0
    }
}
set plain_patterns {*u_core_switch.* *u_rst_*.u_stage[0-9] *u_xrst_*.u_stage[0-9] *.u_stage1}
foreach name [dict keys $scan_flops] {
    foreach pattern $plain_patterns {
        if {[string match $pattern $name]} {
            fail "$name must stay out of the chains"
        }
    }
}

set chain_faults 0
for {set chain 0} {$chain < 8} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set wanted [lindex $chain_domains $chain]
    set loads [scan_loads [$bterm getNet]]
    set length 0
    while {1} {
        if {[llength $loads] != 1} {
            fail "chain $chain forks or breaks after $length flip-flops ([llength $loads] loads)"
            incr chain_faults
            break
        }
        set next [lindex $loads 0]
        if {$next eq "scan_out\[$chain\]"} {
            break
        }
        if {[string match scan_out* $next]} {
            fail "chain $chain ends on $next"
            incr chain_faults
            break
        }
        set name [$next getName]
        if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
            fail "chain $chain reaches $name twice or through a plain flip-flop"
            incr chain_faults
            break
        }
        dict set scan_flops $name 1
        set domain [clock_domain [$next findITerm CLK]]
        if {$domain ne $wanted} {
            fail "chain $chain ($wanted) takes $name of the $domain domain"
            incr chain_faults
        }
        set scan_enable [[$next findITerm SCE] getNet]
        incr length
        set loads [scan_loads [[$next findITerm Q] getNet]]
    }
    puts [format "      chain %d (%s): %d flip-flops" $chain $wanted $length]
}
set unchained [llength [lmap {name seen} $scan_flops {if {$seen} continue; set name}]]
if {$unchained} {
    fail "$unchained scan flip-flops are in no chain"
}

# scan_en reaches every scan flip-flop and every clock gate's test enable, not inverted.
set pending [list [[$block findBTerm scan_en] getNet] 0]
set reached {}
while {[llength $pending]} {
    set pending [lassign $pending net inverted]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SCE" && !$inverted} {
            dict set reached [$inst getName] 1
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
            lappend pending [[$inst findITerm X] getNet] $inverted
        } elseif {[string match sg13g2_inv_* $master]} {
            lappend pending [[$inst findITerm Y] getNet] [expr {!$inverted}]
        }
    }
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {([string match sg13g2_sdfrbp* $master] || $master eq "sg13g2_slgcp_1") && ![dict exists $reached [$inst getName]]} {
        incr chain_faults
        if {$chain_faults <= 5} {
            fail "[$inst getName] does not take scan_en on SCE"
        }
    }
}
if {$chain_faults == 0 && $unchained == 0} {
    pass "8 chains, one domain each, every scan flip-flop once, scan_en on every SCE"
}

# ==================================================================
# Spare cells
# ==================================================================

# A block with a spare grid has whole clusters of 13 fixed cells, and no other block has any.
set spares {}
set loose 0
foreach inst [$block getInsts] {
    if {[regexp {^(spare_[0-9]+_[0-9]+)_[a-z]+[0-9]$} [$inst getName] match cluster]} {
        dict incr spares $cluster
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            incr loose
        }
    }
}
if {[dict exists $spare_pitches $block_name]} {
    set broken [lmap {cluster count} $spares {if {$count == 13} continue; set cluster}]
    if {[dict size $spares] == 0} {
        fail "no spare cells"
    } elseif {[llength $broken] || $loose} {
        fail "spare cells: [llength $broken] clusters incomplete, $loose cells not fixed"
    } else {
        pass "[dict size $spares] spare clusters of 13 fixed cells"
    }
} elseif {[dict size $spares]} {
    fail "[dict size $spares] spare clusters in a block without a spare grid"
}

# ==================================================================
# Verdict
# ==================================================================

if {[llength $findings]} {
    puts "floorplan check FAILED: [llength $findings] findings"
    exit 1
}
puts "floorplan check passed"
