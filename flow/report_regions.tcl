# ============================================================================
# report_regions.tcl : placed density of each plan region
# ============================================================================

# Prints, for each region, the standard-cell area placed in it over its free
# area (rows less macros and their halos), and returns {name density ...}.
proc report_region_density {regions} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set found {}
    puts [string repeat = 60]
    puts [format "%-10s %12s %12s %10s" region "cells um2" "rows um2" density]
    puts [string repeat = 60]
    foreach {name box} $regions {
        if {$name eq "keepout"} continue
        lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
        set row_area 0.0
        foreach row [$block getRows] {
            set rbox [$row getBBox]
            set w [expr {min($x1, [$rbox xMax]) - max($x0, [$rbox xMin])}]
            set h [expr {min($y1, [$rbox yMax]) - max($y0, [$rbox yMin])}]
            if {$w > 0 && $h > 0} { set row_area [expr {$row_area + double($w) * $h}] }
        }
        set cell_area 0.0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || ![$inst isPlaced]} continue
            lassign [$inst getLocation] x y
            set cx [expr {$x + [$master getWidth] / 2}]
            set cy [expr {$y + [$master getHeight] / 2}]
            if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
                set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
            }
        }
        set density [expr {$row_area > 0 ? $cell_area / $row_area : 0.0}]
        puts [format "%-10s %12.1f %12.1f %9.1f%%" $name [expr {$cell_area / $dbu / $dbu}] \
                  [expr {$row_area / $dbu / $dbu}] [expr {100.0 * $density}]]
        lappend found $name $density
    }
    puts [string repeat = 60]
    return $found
}
