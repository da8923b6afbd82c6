# ----------------------------------------------------------------------
# region_density.tcl  cell density of the floorplan's regions
# ----------------------------------------------------------------------

if {![info exists layout_dir]} {
    source flow/common.tcl
}
if {[ord::get_db_block] eq "NULL"} {
    read_libraries slow
    read_def $::env(DEF)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Regions from the placed macros ---------------------------------------

set regions [floorplan_regions $block]

# Row area and cell area by region -------------------------------------

proc overlap {a b} {
    set width  [expr {min([lindex $a 2], [lindex $b 2]) - max([lindex $a 0], [lindex $b 0])}]
    set height [expr {min([lindex $a 3], [lindex $b 3]) - max([lindex $a 1], [lindex $b 1])}]
    return [expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}]
}

set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

if {![info exists region_report]} {
    set region_report region_density.txt
}
set report [open $layout_dir/reports/$region_report w]
set line [format "%-12s %12s %12s %9s %9s" region row_um2 cell_um2 density budget]
puts $line
puts $report $line
set total_cells 0.0
set total_rows  0.0
foreach {region boxes} $regions {
    set row_area 0.0
    foreach box $boxes {
        foreach row $rows {
            set row_area [expr {$row_area + [overlap $box $row]}]
        }
    }
    set cell_area 0.0
    foreach box $boxes {
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isFiller]} {
                continue
            }
            set cell [$inst getBBox]
            set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
            set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
            if {$x >= [lindex $box 0] && $x < [lindex $box 2] && $y >= [lindex $box 1] && $y < [lindex $box 3]} {
                set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
            }
        }
    }
    set region_rows($region)  $row_area
    set region_cells($region) $cell_area
    set total_cells [expr {$total_cells + $cell_area}]
    set total_rows  [expr {$total_rows + $row_area}]
    set line [format "%-12s %12.1f %12.1f %8.1f%% %8.1f%%" $region \
        [expr {$row_area / $dbu / $dbu}] [expr {$cell_area / $dbu / $dbu}] \
        [expr {100.0 * $cell_area / $row_area}] $planned_density($region)]
    puts $line
    puts $report $line
}
set line [format "%-12s %12.1f %12.1f %8.1f%%" all [expr {$total_rows / $dbu / $dbu}] \
    [expr {$total_cells / $dbu / $dbu}] [expr {100.0 * $total_cells / $total_rows}]]
puts $line
puts $report $line
close $report
