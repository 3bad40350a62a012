# ------------------------------------------------------------------
# floorplan.tcl    Outline, SRAM columns, pins and power grid
# ------------------------------------------------------------------

source [file join [file dirname [info script]] flow_lib.tcl]
set out_dir $build_dir/floorplan
file mkdir $out_dir

read_kit_views
read_corner_libraries slow
read_verilog $build_dir/synth/$design.v
link_design $design
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] scan_swap.tcl]

# ==================================================================
# Outline
# ==================================================================

# SRAMs are found by master, and each must be the one the plan puts in its column.
proc find_macros {block master names} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            dict set found [$inst getName] $inst
        }
    }
    set macros {}
    foreach name $names {
        if {![dict exists $found $name]} {
            error "floorplan: no $master named $name (found: [dict keys $found])"
        }
        lappend macros [dict get $found $name]
    }
    if {[dict size $found] != [llength $names]} {
        error "floorplan: [dict size $found] instances of $master, expected [llength $names]"
    }
    return $macros
}

# Columns from south to north: the lower macro of each pair is mirrored so that the pin edges face.
set record_macros [find_macros $block $record_master {
    u_cap.u_fb1.u_sram u_cap.u_fb0.u_sram u_cap.u_act1.u_sram u_cap.u_act0.u_sram}]
set bank_macros [find_macros $block $bank_master {
    u_acc.u_im1.u_sram u_acc.u_re1.u_sram u_acc.u_im0.u_sram u_acc.u_re0.u_sram}]

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}

set record_master_db [[lindex $record_macros 0] getMaster]
set bank_master_db   [[lindex $bank_macros 0] getMaster]
set record_width  [expr {double([$record_master_db getWidth]) / $dbu}]
set record_height [expr {double([$record_master_db getHeight]) / $dbu}]
set bank_width    [expr {double([$bank_master_db getWidth]) / $dbu}]
set bank_height   [expr {double([$bank_master_db getHeight]) / $dbu}]

# Channel heights follow the plan's areas for the record and bank channels. Back edges of two
# pairs meet at twice the halo, which leaves no rows between them.
set halo           20.0
set record_channel 70.0
set bank_channel   150.0
set pair_gap       [expr {2 * $halo}]
set utilization    0.52
set aspect         1.3

set record_column [expr {4 * $record_height + 2 * $record_channel + $pair_gap}]
set bank_column   [expr {4 * $bank_height + 2 * $bank_channel + $pair_gap}]

# Macros and halos inside the core. A column is flush with the south edge and its own side
# edge, and each pin channel keeps its middle free of halo.
set record_blocked [expr {($record_width + $halo) * ($record_column + $halo)
                          - 2 * $record_width * ($record_channel - 2 * $halo)}]
set bank_blocked   [expr {($bank_width + $halo) * ($bank_column + $halo)
                          - 2 * $bank_width * ($bank_channel - 2 * $halo)}]
set placeable      [expr {$cell_area / $utilization}]
set core_area      [expr {$placeable + $record_blocked + $bank_blocked}]

foreach library [[ord::get_db] getLibs] {
    set site [$library findSite CoreSite]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set sized_height [expr {round(sqrt($core_area / $aspect) / $row_height) * $row_height}]
set sized_width  [expr {round($aspect * $sized_height / $site_width) * $site_width}]

# Each block's outline was fixed at its RTL freeze from the frozen netlist's scan-inserted area,
# which gave exactly the figures of frozen_cores. A later netlist keeps it, and the derivation
# above is only reported. A block without an entry takes the derived outline.
if {[dict exists $frozen_cores $design]} {
    lassign [dict get $frozen_cores $design] core_width core_height
} else {
    set core_width  $sized_width
    set core_height $sized_height
}
set core_area   [expr {$core_width * $core_height}]
puts [format "floorplan: area-sized core %.2f x %.2f um, frozen core %.2f x %.2f um" \
    $sized_width $sized_height $core_width $core_height]
set final_utilization [expr {$cell_area / ($core_area - $record_blocked - $bank_blocked)}]

if {$core_height < $record_column + $halo + 20 * $row_height} {
    error "floorplan: a core of [format %.1f $core_height] um leaves no north band above the record column"
}

set derivation [list \
    [format "standard-cell area, scan inserted   %12.1f um2" $cell_area] \
    [format "placeable area at %2.0f%%             %12.1f um2" [expr {100 * $utilization}] $placeable] \
    [format "record column %.2f x %.2f um, macros and halos in core %10.1f um2" \
        $record_width $record_column $record_blocked] \
    [format "bank column   %.2f x %.2f um, macros and halos in core %10.1f um2" \
        $bank_width $bank_column $bank_blocked] \
    [format "core %.2f x %.2f um (%.3f:1)          %12.1f um2" \
        $core_width $core_height [expr {$core_width / $core_height}] $core_area] \
    [format "utilization as defined             %12.2f %%" [expr {100 * $final_utilization}]]]
set channel [open $out_dir/outline.txt w]
puts $channel [join $derivation "\n"]
close $channel
foreach line $derivation {
    puts "outline: $line"
}

# ==================================================================
# Die, rows and tracks
# ==================================================================

# Four rows of margin round the core, on the site grid.
set margin_x   [expr {ceil(4 * $row_height / $site_width) * $site_width}]
set margin_y   [expr {4 * $row_height}]
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Tracks on the cells' grid (0.48 um across, 0.42 um along the rows) route far quicker than the
# technology's pitches, which miss the cell pins.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ==================================================================
# SRAM columns
# ==================================================================

proc place_column {macros x_left bottom height channel gap} {
    set y $bottom
    set index 0
    foreach macro $macros {
        set orientation [expr {$index % 2 == 0 ? "MX" : "R0"}]
        place_macro -macro_name [$macro getName] -location [list $x_left $y] -orientation $orientation -exact
        $macro setPlacementStatus FIRM
        set y [expr {$y + $height + ($index % 2 == 0 ? $channel : $gap)}]
        incr index
    }
}

set core_left   $margin_x
set core_bottom $margin_y
set core_right  [expr {$margin_x + $core_width}]
set core_top    [expr {$margin_y + $core_height}]
place_column $record_macros $core_left $core_bottom $record_height $record_channel $pair_gap
place_column $bank_macros [expr {$core_right - $bank_width}] $core_bottom $bank_height $bank_channel $pair_gap

cut_rows -halo_width_x $halo -halo_width_y $halo

# The record channels keep 30 um of rows between two rows of SRAM pins. Filled by the placer,
# their mouths overflow in global routing, so soft blockages keep the placer out and leave the
# rows to the tie cells, buffers and hold buffers that repairs put next to the pins. The bank
# channels keep 110 um of rows and take the MAC lanes.
proc channel_blockage {block dbu x_left x_right y_bottom y_top} {
    set blockage [odb::dbBlockage_create $block \
        [expr {round($x_left * $dbu)}] [expr {round($y_bottom * $dbu)}] \
        [expr {round($x_right * $dbu)}] [expr {round($y_top * $dbu)}]]
    $blockage setSoft
}
foreach {lower upper} $record_macros {
    set bottom [expr {double([[$lower getBBox] yMax]) / $dbu + $halo}]
    set top    [expr {double([[$upper getBBox] yMin]) / $dbu - $halo}]
    channel_blockage $block $dbu $core_left [expr {$core_left + $record_width}] $bottom $top
}

# ==================================================================
# Pins
# ==================================================================

# The stream input is on the west edge and the output on the east edge, each above its SRAM
# column. Observation pins lie between the columns on the south edge, and clocks, resets,
# register port and test pins on the north edge.
set west_low  [expr {$core_bottom + $record_column + $halo + 2 * $row_height}]
set east_low  [expr {$core_bottom + $bank_column + $halo + 2 * $row_height}]
set south_low [expr {$core_left + $record_width + $halo}]
set south_up  [expr {$core_right - $bank_width - $halo}]

# A block with a pin reference takes each pin's place from that released abstract, scaled with
# its edge and set on the nearest track (reference_pins), so that its pin order is the reference's.
if {[dict exists $pin_references $design]} {
    set reference [dict get $pin_references $design]
    set placed 0
    foreach pin [reference_pins $reference $die_width $die_height] {
        lassign $pin name layer x y width height
        if {[$block findBTerm $name] eq "NULL"} {
            error "floorplan: $reference has pin $name, which $design lacks"
        }
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
        incr placed
    }
    if {$placed != [llength [lmap bterm [$block getBTerms] {if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue; set bterm}]]} {
        error "floorplan: $reference places $placed pins of [llength [$block getBTerms]]"
    }
    puts "floorplan: $placed pins placed from $reference"
} else {
    set_io_pin_constraint -region left:$west_low-$core_top \
        -pin_names {s_axis_tdata[*] s_axis_tvalid s_axis_tready}
    set_io_pin_constraint -region right:$east_low-$core_top \
        -pin_names {m_axis_tdata[*] m_axis_tvalid m_axis_tready}
    set_io_pin_constraint -region bottom:$south_low-$south_up \
        -pin_names {obs_clk rst_obs_n obs_valid obs_lane0[*] obs_lane1[*]}
    set_io_pin_constraint -region top:* \
        -pin_names {clk_a clk_b cfg_clk scan_clk rst_core_n rst_cfg_n test_mode scan_en scan_in[*] scan_out[*]
                    cfg_req cfg_write cfg_addr[*] cfg_wdata[*] cfg_ack cfg_rdata[*] cfg_irq}
    place_pins -hor_layers Metal3 -ver_layers Metal2 -corner_avoidance [expr {2 * $margin_y}] -min_distance 2 -min_distance_in_tracks
}

# ==================================================================
# Power grid and port buffers
# ==================================================================

source [file join [file dirname [info script]] pdn.tcl]

# Every port that switches gets a buffer. Constraints are read after it, so that clocks and
# ports under case analysis are buffered too.
buffer_ports -buffer_cell sg13g2_buf_4

# The clock switch inputs take an sg13g2_buf_8 instead. Loaded by the root of the flop-side
# tree, an sg13g2_buf_4 rose about 30 ps slower than it fell at the slow corner, and that
# difference shortened the high phase of the core clock by as much.
set clock_port_buffer [[ord::get_db] findMaster sg13g2_buf_8]
foreach port {clk_a clk_b} {
    set swapped 0
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "sg13g2_buf_4"} {
            $inst swapMaster $clock_port_buffer
            incr swapped
        }
    }
    if {$swapped != 1} {
        error "floorplan: $swapped port buffers on $port, expected one"
    }
}

# ==================================================================
# Spare cells
# ==================================================================

# Only the derivative carries spare cells, for metal-only changes after its release.
if {[dict exists $spare_pitches $design]} {
    set spare_pitch [dict get $spare_pitches $design]
    source [file join [file dirname [info script]] spares.tcl]
}

# Clock switch, test muxes, root gates and synchronizer stages stay as the RTL places them.
# They are marked after the port buffers, which cannot go in front of an untouchable cell.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match u_clocking.* $name] || [regexp {\.u_stage[0-9]$} $name]} {
        $inst setDoNotTouch 1
    }
}

# ==================================================================
# Constraints and results
# ==================================================================

set_wire_models
read_modes slow
check_setup > $out_dir/check_setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.txt

write_db  $out_dir/$design.odb
write_def $out_dir/$design.def
