# ============================================================================
# pins.tcl : port pins placed by edge and span
# ============================================================================

# Bit ports of the named buses and scalars, each bus in index order.
proc port_bits {names} {
    set block [ord::get_db_block]
    set bits {}
    foreach name $names {
        set pattern [format {^%s\[[0-9]+\]$} $name]
        set found {}
        foreach bterm [$block getBTerms] {
            set port [$bterm getName]
            if {$port eq $name || [regexp $pattern $port]} { lappend found $port }
        }
        if {![llength $found]} { error "no port matches $name" }
        lappend bits {*}[lsort -dictionary $found]
    }
    return $bits
}

# Spreads the ports evenly along one edge of the die, from one coordinate to
# another in microns.
proc place_edge_pins {ports edge from to layer} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set width [expr {double([$die xMax]) / $dbu}]
    set height [expr {double([$die yMax]) / $dbu}]
    set count [llength $ports]
    set step  [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
    set index 0
    foreach port $ports {
        set along [expr {$from + $index * $step}]
        switch $edge {
            west  { set location [list 0.0 $along] }
            east  { set location [list $width $along] }
            south { set location [list $along 0.0] }
            north { set location [list $along $height] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}
