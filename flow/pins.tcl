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

# Places every signal pin with the layer and shape that a routed DEF gives it,
# so that a later layout keeps the pins of an earlier release whatever its
# regions are.
proc place_pins_from_def {path} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set handle [open $path]
    set text [read $handle]
    close $handle
    if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} { error "no PINS section in $path" }

    set placed 0
    foreach entry [split $section ";"] {
        if {![regexp {^\s*- (\S+) \+ NET} $entry -> name]} continue
        if {[regexp {\+ USE (POWER|GROUND)} $entry]} continue
        set name [string map {\\ {}} $name]
        if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x0 y0 x1 y1]} {
            error "pin $name in $path has no shape"
        }
        if {![regexp {\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) N ;?} "$entry;" -> status x y]} {
            error "pin $name in $path is not placed facing north"
        }
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { error "port $name of $path is not in the design" }
        foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] \
            [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
        $bpin setPlacementStatus FIRM
        incr placed
    }
    puts "pins: $placed placed from $path"
}
