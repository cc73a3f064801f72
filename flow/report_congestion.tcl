# ============================================================================
# report_congestion.tcl : overflow and wire use by layer and region
# ============================================================================

# Writes, for each plan region, the length of route guides on each layer and
# the overflowing gcell edges that the congestion report places in it.
proc report_region_congestion {guide_file congestion_file regions out} {
    set layers {M2 M3 M4 M5 M6 M7}
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach {name box} $regions {
        foreach layer $layers { set length($name,$layer) 0.0 }
        set overflow($name) 0
    }

    # guides
    set guides [open $guide_file]
    while {[gets $guides line] >= 0} {
        if {[llength $line] != 5} continue
        lassign $line x0 y0 x1 y1 layer
        if {$layer ni $layers} continue
        set x0 [expr {double($x0) / $dbu}]
        set y0 [expr {double($y0) / $dbu}]
        set x1 [expr {double($x1) / $dbu}]
        set y1 [expr {double($y1) / $dbu}]
        foreach {name box} $regions {
            lassign $box rx0 ry0 rx1 ry1
            set w [expr {min($x1, $rx1) - max($x0, $rx0)}]
            set h [expr {min($y1, $ry1) - max($y0, $ry0)}]
            if {$w <= 0 || $h <= 0} continue
            set length($name,$layer) [expr {$length($name,$layer) + max($w, $h)}]
        }
    }
    close $guides

    # overflow
    if {[file exists $congestion_file]} {
        set report [open $congestion_file]
        while {[gets $report line] >= 0} {
            if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} continue
            set x [expr {($x0 + $x1) / 2.0}]
            set y [expr {($y0 + $y1) / 2.0}]
            foreach {name box} $regions {
                lassign $box rx0 ry0 rx1 ry1
                if {$x >= $rx0 && $x < $rx1 && $y >= $ry0 && $y < $ry1} { incr overflow($name) }
            }
        }
        close $report
    }

    set file [open $out w]
    set rule [string repeat = 80]
    puts $file $rule
    puts $file [format "%-9s %8s %8s %8s %8s %8s %8s %9s" region {*}[lmap layer $layers { format "%s um" $layer }] overflow]
    puts $file $rule
    foreach {name box} $regions {
        if {$name eq "keepout"} continue
        set row [format "%-9s" $name]
        foreach layer $layers { append row [format " %8.0f" $length($name,$layer)] }
        append row [format " %9d" $overflow($name)]
        puts $file $row
    }
    puts $file $rule
    close $file
    puts [read [set handle [open $out]]][close $handle]
}

# Writes the number of overflowing gcell edges and the tracks that they lack,
# from the final congestion report; no report means no overflow.
proc report_overflow {congestion_file out} {
    set edges  0
    set tracks 0
    if {[file exists $congestion_file]} {
        set report [open $congestion_file]
        while {[gets $report line] >= 0} {
            if {[regexp {congestion:(\d+)} $line -> lacking]} {
                incr edges
                incr tracks $lacking
            }
        }
        close $report
    }
    set file [open $out w]
    puts $file "overflow_edges  $edges"
    puts $file "overflow_tracks $tracks"
    close $file
    puts "global route overflow: $edges gcell edges, $tracks tracks"
}

# Returns the overflowing gcell edges of a congestion report as boxes
# {x0 y0 x1 y1} in microns.
proc overflow_boxes {congestion_file} {
    set boxes {}
    if {![file exists $congestion_file]} { return $boxes }
    set report [open $congestion_file]
    while {[gets $report line] >= 0} {
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            lappend boxes [list $x0 $y0 $x1 $y1]
        }
    }
    close $report
    return $boxes
}

# Gives each movable standard cell whose centre lies within window um of an
# overflowing gcell edge the padding of sites on each side, and returns how
# many cells it padded. A cell padded in an earlier round gets growth sites
# more, because the same padding again moves nothing.
proc pad_congested_cells {boxes window sites {growth 0}} {
    global spread_padding
    if {![info exists spread_padding]} { set spread_padding [dict create] }
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set names {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isFixed] || [regexp {^(TAPCELL|FILLER)} [$master getName]]} continue
        lassign [$inst getLocation] x y
        set cx [expr {($x + [$master getWidth] / 2.0) / $dbu}]
        set cy [expr {($y + [$master getHeight] / 2.0) / $dbu}]
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$cx > $x0 - $window && $cx < $x1 + $window && $cy > $y0 - $window && $cy < $y1 + $window} {
                lappend names [$inst getName]
                break
            }
        }
    }
    foreach name $names {
        set padding $sites
        if {[dict exists $spread_padding $name]} { set padding [expr {[dict get $spread_padding $name] + $growth}] }
        dict set spread_padding $name $padding
        set_placement_padding -instances [list $name] -left $padding -right $padding
    }
    return [llength $names]
}
