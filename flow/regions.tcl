# ------------------------------------------------------------------
# regions.tcl    Row area and cell density of each floorplan region
# ------------------------------------------------------------------
# Reads the placed database and writes $build_dir/place/regions.txt.

source [file join [file dirname [info script]] flow_lib.tcl]
set out_dir $build_dir/place

read_kit_views
read_db $out_dir/$design.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==================================================================
# Regions from the SRAM columns
# ==================================================================

proc column_box {block master} {
    set x_min 1e18
    set y_min 1e18
    set x_max -1e18
    set y_max -1e18
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            set box [$inst getBBox]
            set x_min [expr {min($x_min, [$box xMin])}]
            set y_min [expr {min($y_min, [$box yMin])}]
            set x_max [expr {max($x_max, [$box xMax])}]
            set y_max [expr {max($y_max, [$box yMax])}]
        }
    }
    return [list $x_min $y_min $x_max $y_max]
}

set halo [expr {round(20.0 * $dbu)}]
lassign [column_box $block $record_master] record_x0 record_y0 record_x1 record_y1
lassign [column_box $block $bank_master]   bank_x0 bank_y0 bank_x1 bank_y1

# A point belongs to the first region whose test it passes.
proc region_of {x y} {
    global record_x1 record_y1 bank_x0 bank_y1 halo
    if {$x < $record_x1 + $halo && $y < $record_y1 + $halo} {
        return "record channels"
    }
    if {$x >= $bank_x0 - $halo && $y < $bank_y1 + $halo} {
        return "bank channels"
    }
    if {($x < $bank_x0 - $halo && $y >= $record_y1 + $halo) || ($x >= $bank_x0 - $halo && $y >= $bank_y1 + $halo)} {
        return "north band"
    }
    return "middle"
}

# ==================================================================
# Row area and cell area
# ==================================================================

set names {"north band" "middle" "record channels" "bank channels"}
foreach name $names {
    dict set row_area $name 0.0
    dict set cell_area $name 0.0
    dict set cell_count $name 0
}

# Rows are cut into pieces one site high, so each site column of a row is assigned on its own.
foreach row [$block getRows] {
    set site  [$row getSite]
    set width [$site getWidth]
    set height [$site getHeight]
    lassign [$row getOrigin] x y
    set area [expr {double($width) * $height / $dbu / $dbu}]
    for {set index 0} {$index < [$row getSiteCount]} {incr index} {
        set region [region_of [expr {$x + $index * $width}] $y]
        dict set row_area $region [expr {[dict get $row_area $region] + $area}]
    }
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    set region [region_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict set cell_area $region [expr {[dict get $cell_area $region] + $area}]
    dict incr cell_count $region
}

# ==================================================================
# Report
# ==================================================================

set channel [open $out_dir/regions.txt w]
puts $channel [format "%-16s %12s %12s %8s %8s" region "rows (um2)" "cells (um2)" cells density]
foreach name $names {
    set rows  [dict get $row_area $name]
    set cells [dict get $cell_area $name]
    puts $channel [format "%-16s %12.0f %12.0f %8d %7.1f%%" $name $rows $cells [dict get $cell_count $name] \
        [expr {$rows > 0 ? 100.0 * $cells / $rows : 0.0}]]
}
close $channel
puts [read [open $out_dir/regions.txt]]
