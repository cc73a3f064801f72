# ============================================================================
# spares.tcl : spare cell clusters on a staggered grid
# ============================================================================
# Sourced by place.tcl after global placement, where spare_pitch is above 0.
# Each cluster stands at a point of a staggered grid, fixed on legal sites,
# with its inputs on its own tie cells and its outputs unconnected. The
# clusters are FIRM and dont_touch, so legalization, repair, recovery and the
# ECO stage place the logic round them and leave them as they are.

set tech        [ord::get_db_tech]
set db          [ord::get_db]
set spare_dbu   [$block getDbUnitsPerMicron]
set core        [$block getCoreArea]
set core_x0     [expr {double([$core xMin]) / $spare_dbu}]
set core_y0     [expr {double([$core yMin]) / $spare_dbu}]
set core_x1     [expr {double([$core xMax]) / $spare_dbu}]
set core_y1     [expr {double([$core yMax]) / $spare_dbu}]
set reach       $spare_reach

# ----------------------------------------------------------------------------
# Blocked areas
# ----------------------------------------------------------------------------
# SRAMs with their halo and the keep-out, in microns
set blocked {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend blocked [list [expr {double([$box xMin]) / $spare_dbu - $macro_halo}] \
                         [expr {double([$box yMin]) / $spare_dbu - $macro_halo}] \
                         [expr {double([$box xMax]) / $spare_dbu + $macro_halo}] \
                         [expr {double([$box yMax]) / $spare_dbu + $macro_halo}]]
}
set die_x1 [expr {double([[$block getDieArea] xMax]) / $spare_dbu}]
lappend blocked [list [expr {$die_x1 - $keepout_size - $macro_halo}] 0.0 $die_x1 [expr {$keepout_size + $macro_halo}]]

proc span_free {x0 y0 x1 y1} {
    global blocked core_x0 core_y0 core_x1 core_y1
    if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} { return 0 }
    foreach box $blocked {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} { return 0 }
    }
    return 1
}

# ----------------------------------------------------------------------------
# Rows and fixed cells
# ----------------------------------------------------------------------------
# Rows by their lower edge in database units, and the spans that taps and end
# caps take in each
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# ----------------------------------------------------------------------------
# Cluster contents
# ----------------------------------------------------------------------------
set members {}
foreach {kind master count} $spare_mix {
    for {set index 0} {$index < $count} {incr index} { lappend members ${kind}_$index $master }
}
lappend members tie_high $spare_tie_high tie_low $spare_tie_low

set widths {}
set cluster_width 0
foreach {name master} $members {
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} { error "spare master $master is not in the kit" }
    lappend widths [$cell getWidth]
    incr cluster_width [$cell getWidth]
}
set site_step   [expr {round($site_width * $spare_dbu)}]
set row_step    [expr {round($row_height * $spare_dbu)}]
set width_um    [expr {double($cluster_width) / $spare_dbu}]
set row_base    [expr {round($core_y0 * $spare_dbu)}]

# Whether a span of one row, in database units, is free of fixed cells,
# spares already placed, SRAMs with their halo and the keep-out
proc span_clear {x0 x1 y0} {
    global rows taken spare_dbu row_height
    set inside 0
    if {![dict exists $rows $y0]} { return 0 }
    foreach row [dict get $rows $y0] {
        if {$x0 >= [lindex $row 0] && $x1 <= [lindex $row 1]} { set inside 1 }
    }
    if {!$inside} { return 0 }
    if {[dict exists $taken $y0]} {
        foreach span [dict get $taken $y0] {
            if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} { return 0 }
        }
    }
    set y0_um [expr {double($y0) / $spare_dbu}]
    return [span_free [expr {double($x0) / $spare_dbu}] $y0_um [expr {double($x1) / $spare_dbu}] [expr {$y0_um + $row_height}]]
}

proc row_orient {y0} {
    global rows
    return [lindex [dict get $rows $y0] 0 2]
}

# Returns the places {x y orient} in database units of the cluster's cells
# for a centre near (x, y) um, or an empty list. A cluster stands in one row
# where it fits, and else stacked a cell a row at one edge, as in the channel
# between the capture memories.
proc cluster_places {x y} {
    global widths cluster_width site_step row_step row_base spare_dbu core_y0 width_um row_height
    set row_y [expr {$row_base + round(($y - $core_y0) / $row_height - 0.5) * $row_step}]
    set want  [expr {round(($x - $width_um / 2.0) * $spare_dbu)}]
    foreach shift {0 1 -1 2 -2 4 -4 8 -8 16 -16 32 -32} {
        set x0 [expr {($want / $site_step + $shift) * $site_step}]
        if {[span_clear $x0 [expr {$x0 + $cluster_width}] $row_y]} {
            set places {}
            set left $x0
            set orient [row_orient $row_y]
            foreach width $widths {
                lappend places [list $left $row_y $orient]
                incr left $width
            }
            return $places
        }
    }
    set count [llength $widths]
    set stack_x [expr {round($x * $spare_dbu) / $site_step * $site_step}]
    set stack_y [expr {$row_y - ($count / 2) * $row_step}]
    foreach shift {0 1 -1 2 -2 4 -4 8 -8 16 -16} {
        set x0 [expr {$stack_x + $shift * $site_step}]
        set places {}
        set row 0
        foreach width $widths {
            set y0 [expr {$stack_y + $row * $row_step}]
            if {![span_clear $x0 [expr {$x0 + $width}] $y0]} break
            lappend places [list $x0 $y0 [row_orient $y0]]
            incr row
        }
        if {[llength $places] == $count} { return $places }
    }
    return {}
}

proc places_centre {places} {
    global widths spare_dbu row_height
    set x0 1e12; set x1 -1e12; set y0 1e12; set y1 -1e12
    foreach place $places width $widths {
        lassign $place x y
        set x0 [expr {min($x0, $x)}]
        set x1 [expr {max($x1, $x + $width)}]
        set y0 [expr {min($y0, $y)}]
        set y1 [expr {max($y1, $y)}]
    }
    list [expr {($x0 + $x1) / 2.0 / $spare_dbu}] [expr {($y0 + $y1) / 2.0 / $spare_dbu + $row_height / 2.0}]
}

# The nearest places to (x, y) um within the search distance, with their
# centre, or an empty list
proc nearest_places {x y search} {
    global row_height
    set best {}
    set best_distance 1e9
    for {set dy 0.0} {$dy <= $search} {set dy [expr {$dy + $row_height}]} {
        for {set dx 0.0} {$dx + $dy <= $search} {set dx [expr {$dx + 0.54}]} {
            foreach {sx sy} {1 1 -1 1 1 -1 -1 -1} {
                set places [cluster_places [expr {$x + $sx * $dx}] [expr {$y + $sy * $dy}]]
                if {$places eq ""} continue
                lassign [places_centre $places] centre_x centre_y
                set distance [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
                if {$distance <= $search && $distance < $best_distance} {
                    set best [list $places $centre_x $centre_y]
                    set best_distance $distance
                }
            }
        }
        if {$best ne "" && $best_distance <= $dy} break
    }
    return $best
}

proc take_places {places} {
    global taken widths
    foreach place $places width $widths {
        lassign $place x y
        dict lappend taken $y [list $x [expr {$x + $width}]]
    }
}

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------
# Grid rows stand half a pitch apart and every second one is offset by half
# a pitch, so that the diamonds of the reach round the points tile the core.
# Points up to half a pitch outside the core are drawn in to its edge, which
# the diamonds would otherwise leave bare. A point in an SRAM, its halo or the
# keep-out moves to the nearest free place within the reach, and is left out
# where there is none or where another cluster stands within a quarter pitch.
set points {}
set half [expr {$spare_pitch / 2.0}]
set grid_x0 [expr {$core_x0 + $spare_pitch / 4.0}]
set grid_y0 [expr {$core_y0 + $spare_pitch / 4.0}]
for {set row -1} {$grid_y0 + $row * $half <= $core_y1 + $half} {incr row} {
    set y [expr {$grid_y0 + $row * $half}]
    if {$y < $core_y0 - $half} continue
    set y [expr {min(max($y, $core_y0 + $row_height / 2.0), $core_y1 - $row_height / 2.0)}]
    set offset [expr {($row % 2 != 0) * $half}]
    for {set column -1} {$grid_x0 + $offset + $column * $spare_pitch <= $core_x1 + $half} {incr column} {
        set x [expr {$grid_x0 + $offset + $column * $spare_pitch}]
        if {$x < $core_x0 - $half} continue
        set x [expr {min(max($x, $core_x0 + $width_um / 2.0), $core_x1 - $width_um / 2.0)}]
        lappend points [list $x $y]
    }
}

set clusters {}
set centres {}
set left_out 0
foreach point $points {
    lassign $point x y
    set best [nearest_places $x $y $reach]
    set crowded 0
    if {$best ne ""} {
        lassign $best places centre_x centre_y
        foreach centre $centres {
            if {abs([lindex $centre 0] - $centre_x) + abs([lindex $centre 1] - $centre_y) < $spare_pitch / 4.0} { set crowded 1 }
        }
    }
    if {$best eq "" || $crowded} {
        incr left_out
        continue
    }
    lappend clusters $places
    lappend centres [list $centre_x $centre_y]
    take_places $places
}
set grid_clusters [llength $clusters]

# ----------------------------------------------------------------------------
# Added clusters
# ----------------------------------------------------------------------------
# Cells beside an SRAM or in a narrow channel can lie beyond the reach of
# every grid cluster. Each such cell, in turn, gets a cluster at the nearest
# free place, until every placed cell is within the reach or none can be
# placed for it.
proc bucket_key {x y} {
    global spare_pitch
    list [expr {int(floor($x / $spare_pitch))}] [expr {int(floor($y / $spare_pitch))}]
}
set buckets [dict create]
foreach centre $centres { dict lappend buckets [bucket_key {*}$centre] $centre }

proc covered {x y} {
    global buckets reach
    lassign [bucket_key $x $y] bx by
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            if {![dict exists $buckets [list [expr {$bx + $dx}] [expr {$by + $dy}]]]} continue
            foreach centre [dict get $buckets [list [expr {$bx + $dx}] [expr {$by + $dy}]]] {
                if {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y) <= $reach} { return 1 }
            }
        }
    }
    return 0
}

set uncovered 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $spare_dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $spare_dbu}]
    if {[covered $x $y]} continue
    set best [nearest_places $x $y [expr {$reach / 2.0}]]
    if {$best eq ""} {
        incr uncovered
        continue
    }
    lassign $best places centre_x centre_y
    lappend clusters $places
    lappend centres [list $centre_x $centre_y]
    dict lappend buckets [bucket_key $centre_x $centre_y] [list $centre_x $centre_y]
    take_places $places
}

# ----------------------------------------------------------------------------
# Cells and ties
# ----------------------------------------------------------------------------
# The NAND gates sit on the high tie and the rest on the low one, so that
# either constant stands in every cluster for a later change.
set cells 0
set index 0
foreach places $clusters {
    set prefix spare_$index
    set high [odb::dbNet_create $block ${prefix}_high]
    set low  [odb::dbNet_create $block ${prefix}_low]
    foreach {name master} $members place $places {
        lassign $place x y orient
        set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr cells
        if {$name eq "tie_high"} {
            [$inst findITerm H] connect $high
        } elseif {$name eq "tie_low"} {
            [$inst findITerm L] connect $low
        } else {
            set net [expr {[string match nand_* $name] ? $high : $low}]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { $iterm connect $net }
            }
        }
        $inst setDoNotTouch 1
    }
    $high setDoNotTouch 1
    $low  setDoNotTouch 1
    incr index
}
global_connect
puts [format "spares: %d clusters (%d on the grid, %d grid points left out), %d cells, %d cells beyond the reach, pitch %.2f um, reach %.2f um" \
          [llength $clusters] $grid_clusters $left_out $cells $uncovered $spare_pitch $reach]
