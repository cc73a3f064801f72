# ============================================================================
# place.tcl : new cells placed beside their logic
# ============================================================================
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Target of each new cell, from the patch
set targets [dict create]
set patch [open $::env(ECO_PATCH)]
while {[gets $patch line] >= 0} {
    set fields [split $line " "]
    if {[lindex $fields 0] eq "inst"} {
        dict set targets [lindex $fields 1] [list [lindex $fields 3] [lindex $fields 4]]
    }
}
close $patch

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Fill is removed only in a 3 um window around each target, on a grid of 1 um
# bins, so that the new cells find free sites there and nowhere else.
set window 3.0
set bins [dict create]
dict for {name target} $targets {
    lassign $target x y
    for {set bin_x [expr {int(floor($x - $window / 2))}]} {$bin_x <= int(floor($x + $window / 2))} {incr bin_x} {
        for {set bin_y [expr {int(floor($y - $window / 2))}]} {$bin_y <= int(floor($y + $window / 2))} {incr bin_y} {
            dict set bins $bin_x,$bin_y 1
        }
    }
}

set fill_removed 0
foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set bin_x [expr {int(floor(([$box xMin] + [$box xMax]) / 2.0 / $dbu))}]
    set bin_y [expr {int(floor(([$box yMin] + [$box yMax]) / 2.0 / $dbu))}]
    if {[dict exists $bins $bin_x,$bin_y]} {
        odb::dbInst_destroy $inst
        incr fill_removed
    }
}
puts "eco: $fill_removed fill cells removed in [dict size $bins] bins of 1 um2"

# ----------------------------------------------------------------------------
# Legal places
# ----------------------------------------------------------------------------
# Every cell of the release is locked, so only the new cells move.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $targets [$inst getName]]} {
        lassign [dict get $targets [$inst getName]] x y
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
global_connect

set moved 0.0
dict for {name target} $targets {
    lassign $target x y
    set location [[$block findInst $name] getLocation]
    set moved [expr {max($moved, abs([lindex $location 0] / double($dbu) - $x) + abs([lindex $location 1] / double($dbu) - $y))}]
}
puts [format "eco: %d new cells placed, at most %.2f um from their targets" [dict size $targets] $moved]
