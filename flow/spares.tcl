# ------------------------------------------------------------------
# spares.tcl    Spare cell clusters on a regular grid
# ------------------------------------------------------------------
# Sourced by floorplan.tcl once the rows are cut, with block, dbu, spare_pitch and the core
# edges set. The list of clusters goes to $out_dir/spare_cells.tsv.

# Cluster contents, in row order, with the tie-low cell that holds each cell's inputs. The flop
# is held in reset on the register port's clock, which runs in every mode and has no insertion
# limit, so that it stays timed and constant and the core tree does not reach every cluster.
set spare_cells {
    tie0  sg13g2_tielo    {}
    nand0 sg13g2_nand2_2  {A tie0 B tie0}
    nand1 sg13g2_nand2_2  {A tie0 B tie0}
    nor0  sg13g2_nor2_2   {A tie0 B tie0}
    tie1  sg13g2_tielo    {}
    nor1  sg13g2_nor2_2   {A tie1 B tie1}
    xor0  sg13g2_xor2_1   {A tie1 B tie1}
    inv0  sg13g2_inv_2    {A tie1}
    inv1  sg13g2_inv_2    {A tie1}
    tie2  sg13g2_tielo    {}
    mux0  sg13g2_mux2_1   {A0 tie2 A1 tie2 S tie2}
    buf0  sg13g2_buf_4    {A tie2}
    flop0 sg13g2_dfrbpq_1 {D tie2 CLK clock RESET_B tie2}
}

set spare_clock [[[$block findInst u_clocking.u_cfg_test_mux.u_out] findITerm Y] getNet]

set spare_width 0
foreach {label master_name connections} $spare_cells {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no master $master_name"
    }
    dict set spare_masters $label $master
    incr spare_width [$master getWidth]
}

# ==================================================================
# Grid points
# ==================================================================

# A point takes its cluster in the row that holds it, when the whole cluster fits inside the
# row, clear of the soft blockages of the record channels. Rows are already cut round the halos.
proc spare_row {block x y width} {
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x + $width <= [$box xMax]} {
            return $row
        }
    }
    return ""
}

proc spare_blocked {block x_left y_bottom x_right y_top} {
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {$x_left < [$box xMax] && $x_right > [$box xMin] && $y_bottom < [$box yMax] && $y_top > [$box yMin]} {
            return 1
        }
    }
    return 0
}

set pitch   [expr {round($spare_pitch * $dbu)}]
set columns [expr {int(($core_right - $core_left) / $spare_pitch)}]
set rows    [expr {int(($core_top - $core_bottom) / $spare_pitch)}]
set x_first [expr {round(($core_left + ($core_right - $core_left - ($columns - 1) * $spare_pitch) / 2.0) * $dbu)}]
set y_first [expr {round(($core_bottom + ($core_top - $core_bottom - ($rows - 1) * $spare_pitch) / 2.0) * $dbu)}]

# ==================================================================
# Clusters
# ==================================================================

set clusters {}
set spare_insts {}
for {set row_index 0} {$row_index < $rows} {incr row_index} {
    for {set column_index 0} {$column_index < $columns} {incr column_index} {
        set x_centre [expr {$x_first + $column_index * $pitch}]
        set y_centre [expr {$y_first + $row_index * $pitch}]
        set row [spare_row $block [expr {$x_centre - $spare_width / 2}] $y_centre $spare_width]
        if {$row eq ""} {
            continue
        }
        set site_width [[$row getSite] getWidth]
        lassign [$row getOrigin] row_x row_y
        set height [[$row getSite] getHeight]
        set x [expr {$row_x + (($x_centre - $spare_width / 2 - $row_x) / $site_width) * $site_width}]
        if {[spare_blocked $block $x $row_y [expr {$x + $spare_width}] [expr {$row_y + $height}]]} {
            continue
        }

        set prefix [format "spare_%02d_%02d" $column_index $row_index]
        set ties [list clock $spare_clock]
        foreach {label master_name connections} $spare_cells {
            set inst [odb::dbInst_create $block [dict get $spare_masters $label] ${prefix}_$label]
            $inst setOrient [$row getOrient]
            $inst setLocation $x $row_y
            $inst setPlacementStatus FIRM
            lappend spare_insts $inst
            incr x [[$inst getMaster] getWidth]
            if {[string match tie* $label]} {
                set net [odb::dbNet_create $block ${prefix}_${label}_lo]
                [$inst findITerm L_LO] connect $net
                dict set ties $label $net
            }
            foreach {pin tie} $connections {
                [$inst findITerm $pin] connect [dict get $ties $tie]
            }
        }
        lappend clusters [list $prefix [expr {double($x_centre) / $dbu}] [expr {double($row_y) / $dbu}]]
    }
}
# Repairs must keep them, so they are marked once their supplies are connected.
global_connect
foreach inst $spare_insts {
    $inst setDoNotTouch 1
}

set spare_area 0.0
foreach {label master_name connections} $spare_cells {
    set master [dict get $spare_masters $label]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set channel [open $out_dir/spare_cells.tsv w]
puts $channel "cluster\tx_um\ty_um"
foreach cluster $clusters {
    puts $channel [join [list [lindex $cluster 0] [format %.2f [lindex $cluster 1]] [format %.2f [lindex $cluster 2]]] "\t"]
}
close $channel
puts [format "spares: %d clusters of %d cells at a %.0f um pitch, %.1f um2 of cells" \
    [llength $clusters] [expr {[llength $spare_cells] / 3}] $spare_pitch [expr {[llength $clusters] * $spare_area}]]
