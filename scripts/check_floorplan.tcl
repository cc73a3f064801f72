# ============================================================================
# check_floorplan.tcl : placed design against the floorplan and scan targets
# ============================================================================
source flow/settings.tcl
source flow/regions.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }
read_def $::env(CHECK_DEF)
read_sdc $::env(SDC_FUNC)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

# A failing rule is open, not failed, only while signoff/pending lists it
# under its own name, behind the level's prefix of pending keys.
set prefix [expr {[info exists ::env(PENDING_PREFIX)] ? $::env(PENDING_PREFIX) : ""}]
set listed {}
if {[file exists signoff/pending]} {
    set handle [open signoff/pending]
    foreach line [split [read $handle] \n] {
        if {[regexp {^(\S+)\s} $line -> key]} { lappend listed $key }
    }
    close $handle
}

proc rule {name ok detail} {
    global failures listed prefix
    if {$ok} {
        puts [format "PASS  %-22s %s" $name $detail]
    } elseif {"$prefix$name" in $listed} {
        puts [format "OPEN  %-22s %s, listed in signoff/pending" $name $detail]
    } else {
        puts [format "FAIL  %-22s %s" $name $detail]
        incr failures
    }
}

proc microns {value} {
    global dbu
    expr {double($value) / $dbu}
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc box_of {rect} {
    list [microns [$rect xMin]] [microns [$rect yMin]] [microns [$rect xMax]] [microns [$rect yMax]]
}

set die      [box_of [$block getDieArea]]
set core_box [box_of [$block getCoreArea]]
set regions  [plan_regions $core_box]
set keepout  [dict get $regions keepout]
lassign $die die_x0 die_y0 die_x1 die_y1
lassign $core_box core_x0 core_y0 core_x1 core_y1

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
set ratio [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
rule outline_ratio [expr {abs($ratio - 1.2) <= 0.005}] [format "die %.3f x %.3f um, ratio %.4f (1.2)" \
    [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $ratio]

# Start utilization is the synthesized cell area and the macros over the core
# less the keep-out, with the cell area from the synthesis report.
set cell_area ""
set report [open $::env(SYNTH_UNITS)]
foreach line [split [read $report] \n] {
    if {[regexp {^total\s+\d+\s+\d+\s+([\d.]+)} $line -> area]} { set cell_area $area }
}
close $report
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set keepout_in_core [expr {(min($core_x1, [lindex $keepout 2]) - max($core_x0, [lindex $keepout 0])) * \
                           (min($core_y1, [lindex $keepout 3]) - max($core_y0, [lindex $keepout 1]))}]
set usable [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $keepout_in_core}]
# A speed grade keeps the frozen die of the release that it replaces, so its
# start utilization is only reported there.
set frozen_def [expr {[info exists ::env(FROZEN_DEF)] ? $::env(FROZEN_DEF) : ""}]
if {$cell_area eq ""} {
    rule start_utilization 0 "no total in $::env(SYNTH_UNITS)"
} elseif {$frozen_def ne ""} {
    set utilization [expr {($cell_area + $macro_area) / $usable}]
    puts [format "INFO  %-22s (%.1f + %.1f) / %.1f um2 = %.2f %% in the frozen die" start_utilization \
              $cell_area $macro_area $usable [expr {100.0 * $utilization}]]
} else {
    set utilization [expr {($cell_area + $macro_area) / $usable}]
    rule start_utilization [expr {abs($utilization - 0.63) <= 0.005 && $target_utilization == 0.63}] \
        [format "(%.1f + %.1f) / %.1f um2 = %.2f %% (63 %%)" $cell_area $macro_area $usable [expr {100.0 * $utilization}]]
}

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------
set size_ok [expr {abs([lindex $keepout 2] - $die_x1) < 1e-6 && [lindex $keepout 1] == $die_y0 && \
                   abs([lindex $keepout 2] - [lindex $keepout 0] - 30.0) < 1e-6 && \
                   abs([lindex $keepout 3] - [lindex $keepout 1] - 30.0) < 1e-6}]
rule keepout_box $size_ok [format "%.2f %.2f %.2f %.2f um at the southeast corner" {*}$keepout]

set covered 0
foreach blockage [$block getBlockages] {
    lassign [box_of [$blockage getBBox]] x0 y0 x1 y1
    if {$x0 <= [lindex $keepout 0] && $y0 <= [lindex $keepout 1] && $x1 >= [lindex $keepout 2] && $y1 >= [lindex $keepout 3]} {
        set covered 1
    }
}
rule keepout_placement $covered "a placement blockage covers it"

set missing {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    set found 0
    foreach obstruction [$block getObstructions] {
        set rect [$obstruction getBBox]
        if {[[$rect getTechLayer] getName] ne $layer} continue
        lassign [box_of $rect] x0 y0 x1 y1
        if {$x0 <= [lindex $keepout 0] && $y0 <= [lindex $keepout 1] && $x1 >= [lindex $keepout 2] && $y1 >= [lindex $keepout 3]} {
            set found 1
        }
    }
    if {!$found} { lappend missing $layer }
}
rule keepout_routing [expr {![llength $missing]}] [expr {[llength $missing] ? "no blockage on $missing" : "blockages on M1 to M9"}]

set rows_inside 0
foreach row [$block getRows] {
    if {[overlaps [box_of [$row getBBox]] $keepout]} { incr rows_inside }
}
rule keepout_rows [expr {!$rows_inside}] "$rows_inside rows inside"

set cells_inside 0
foreach inst [$block getInsts] {
    if {[overlaps [box_of [$inst getBBox]] $keepout]} { incr cells_inside }
}
rule keepout_cells [expr {!$cells_inside}] "$cells_inside cells inside"

set wires_inside 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[overlaps [box_of $shape] $keepout]} { incr wires_inside }
        }
    }
}
rule keepout_straps [expr {!$wires_inside}] "$wires_inside supply shapes inside"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
lassign [dict get $regions west]    west_x0 west_y0 west_x1 west_y1
lassign [dict get $regions east]    east_x0 east_y0 east_x1 east_y1
lassign [dict get $regions channel] channel_x0 channel_y0 channel_x1 channel_y1

# Edge of a pin box, or "none" where it touches no die edge.
proc pin_edge {box} {
    global die_x0 die_y0 die_x1 die_y1
    lassign $box x0 y0 x1 y1
    if {abs($x0 - $die_x0) < 1e-3} { return west }
    if {abs($x1 - $die_x1) < 1e-3} { return east }
    if {abs($y0 - $die_y0) < 1e-3} { return south }
    if {abs($y1 - $die_y1) < 1e-3} { return north }
    return none
}

set signal_pattern {^(band_|dac_|obs_|p|irq|clk|rst_n|scan_|test_mode)}
set wrong {}
set layers_bad {}
set pin_count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {![llength $pins]} { lappend wrong "$name:unplaced"; continue }
    set box [box_of [[lindex $pins 0] getBBox]]
    set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
    if {$layer ni {M2 M3 M4 M5 M6 M7}} { lappend layers_bad "$name:$layer" }
    lassign $box x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    set edge [pin_edge $box]
    incr pin_count
    if {[regexp {^band_} $name]} {
        set ok [expr {$edge eq "west" && $y >= $west_y0 && $y <= $west_y1}]
    } elseif {[regexp {^dac_} $name]} {
        set ok [expr {$edge eq "east" && $y > [lindex $keepout 3]}]
    } elseif {[regexp {^obs_} $name]} {
        set ok [expr {$edge eq "south" && $x < [lindex $keepout 0]}]
    } elseif {[regexp {^(scan_|test_mode)} $name]} {
        set ok [expr {$edge eq "north" && $x >= $channel_x0 && $x <= $channel_x1}]
    } else {
        set ok [expr {$edge eq "north" && $x >= $east_x0 && $x <= $east_x1}]
    }
    if {$ok && [overlaps $box $keepout]} { set ok 0 }
    if {!$ok} { lappend wrong [format "%s:%s@%.2f,%.2f" $name $edge $x $y] }
}
if {$frozen_def eq ""} {
    rule pin_sides [expr {![llength $wrong]}] [expr {[llength $wrong] ? "[llength $wrong] of $pin_count misplaced: [lrange $wrong 0 7]" : "$pin_count pins on their edges and spans"}]
}
rule pin_layers [expr {![llength $layers_bad]}] [expr {[llength $layers_bad] ? "off M2 to M7: [lrange $layers_bad 0 7]" : "all on M2 to M7"}]

# ----------------------------------------------------------------------------
# Frozen outline and pins
# ----------------------------------------------------------------------------
# A speed grade's die and every signal pin, with its layer and shape, equal
# those of the frozen DEF, which the grade's pins were placed from. Equal
# places keep the pin order along every edge.
if {$frozen_def ne ""} {
    set handle [open $frozen_def]
    set text [read $handle]
    close $handle
    regexp {\nDIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> fx0 fy0 fx1 fy1
    set die_now [lmap value [list [[$block getDieArea] xMin] [[$block getDieArea] yMin] [[$block getDieArea] xMax] [[$block getDieArea] yMax]] { expr {int($value)} }]
    rule frozen_outline [expr {[info exists fx1] && $die_now eq [list $fx0 $fy0 $fx1 $fy1]}] \
        [format "die %s against %s in %s" $die_now [expr {[info exists fx1] ? [list $fx0 $fy0 $fx1 $fy1] : "none"}] [file tail $frozen_def]]

    set frozen {}
    if {[regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
        foreach entry [split $section ";"] {
            if {![regexp {^\s*- (\S+) \+ NET} $entry -> name]} continue
            if {[regexp {\+ USE (POWER|GROUND)} $entry]} continue
            if {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)} $entry -> layer x0 y0 x1 y1 x y]} {
                dict set frozen [string map {\\ {}} $name] [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
            }
        }
    }
    set moved {}
    set seen 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set shape {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
        incr seen
        if {![dict exists $frozen $name] || [dict get $frozen $name] ne $shape} { lappend moved "$name:$shape" }
    }
    rule frozen_pins [expr {[dict size $frozen] && ![llength $moved] && $seen == [dict size $frozen]}] \
        [expr {[llength $moved] || $seen != [dict size $frozen] ? "$seen pins, [dict size $frozen] frozen, [llength $moved] differ: [lrange $moved 0 3]" : "$seen pins on the layer, shape and place of the frozen DEF"}]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set macros {}
set gain {}
set capture {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    if {[regexp {u_lag([0-2])_bank([01])\W+u_sram$} $name -> lag bank]} { dict set gain $lag $bank $inst }
    if {[regexp {u_mem([0-3])\W+u_sram$} $name -> index]} { dict set capture $index $inst }
}
rule macro_count [expr {[llength $macros] == 10 && [dict size $gain] == 3 && [dict size $capture] == 4}] \
    "[llength $macros] macros, [dict size $gain] lags, [dict size $capture] capture memories"

# Gain tables: bank 0 west of the channel mirrored with its pins east, bank 1
# east of it unmirrored with its pins west, lag 0 at the top, each lag in one row.
set bad {}
dict for {lag banks} $gain {
    foreach bank {0 1} {
        if {![dict exists $banks $bank]} { lappend bad "lag$lag:bank$bank:missing"; continue }
        set inst [dict get $banks $bank]
        set orient [$inst getOrient]
        lassign [box_of [$inst getBBox]] x0 y0 x1 y1
        if {$bank == 0 && ($orient ne "MY" || $x1 > $channel_x0 + 1e-3)} { lappend bad "lag$lag:bank0:$orient" }
        if {$bank == 1 && ($orient ne "R0" || $x0 < $channel_x1 - 1e-3)} { lappend bad "lag$lag:bank1:$orient" }
    }
    if {[dict exists $banks 0] && [dict exists $banks 1]} {
        set y0 [lindex [box_of [[dict get $banks 0] getBBox]] 1]
        set y1 [lindex [box_of [[dict get $banks 1] getBBox]] 1]
        if {abs($y0 - $y1) > 1e-3} { lappend bad "lag$lag:rows" }
    }
}
foreach bank {0 1} {
    set heights {}
    foreach lag {0 1 2} {
        if {[dict exists $gain $lag $bank]} { lappend heights [lindex [box_of [[dict get $gain $lag $bank] getBBox]] 1] }
    }
    if {$heights ne [lsort -real -decreasing $heights]} { lappend bad "bank$bank:lag_order" }
}
rule gain_orientation [expr {![llength $bad]}] [expr {[llength $bad] ? $bad : "bank 0 MY, bank 1 R0, pins facing the channel, lag 0 at the top"}]

# Capture: two columns of two at the southwest, the left ones mirrored, pins
# facing a shared channel. The upper pair stands one stack gap above the
# plan's 84 um region.
set bad {}
set left {}
set right {}
dict for {index inst} $capture {
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    if {$x0 < $west_x1 && $y1 <= $west_y0 + $macro_stack_gap + 1e-3} {
        if {[$inst getOrient] eq "MY"} { lappend left $x1 } elseif {[$inst getOrient] eq "R0"} { lappend right $x0 } else { lappend bad "mem$index:[$inst getOrient]" }
    } else {
        lappend bad "mem$index:outside"
    }
}
if {[llength $left] != 2 || [llength $right] != 2} { lappend bad "columns [llength $left]+[llength $right]" }
if {[llength $left] && [llength $right] && [tcl::mathfunc::max {*}$left] > [tcl::mathfunc::min {*}$right] - $capture_channel + 1e-3} {
    lappend bad "channel narrower than $capture_channel um"
}
rule capture_orientation [expr {![llength $bad]}] [expr {[llength $bad] ? $bad : "left column MY, right column R0, $capture_channel um channel"}]

# Overlap, halos and grid
set bad {}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [lindex $macros $i]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [lindex $macros $j]
        if {[overlaps [box_of [$a getBBox]] [box_of [$b getBBox]]]} { lappend bad "[$a getName]/[$b getName]" }
    }
}
rule macro_overlap [expr {![llength $bad]}] [expr {[llength $bad] ? [lrange $bad 0 3] : "none"}]

set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [box_of [$inst getBBox]]
    foreach macro $macros {
        lassign [box_of [$macro getBBox]] x0 y0 x1 y1
        set halo [list [expr {$x0 - $macro_halo + 1e-3}] [expr {$y0 - $macro_halo + 1e-3}] \
                       [expr {$x1 + $macro_halo - 1e-3}] [expr {$y1 + $macro_halo - 1e-3}]]
        if {[overlaps $cell $halo]} { incr intruders; break }
    }
}
rule macro_halo [expr {!$intruders}] "$intruders cells within $macro_halo um of a macro"

set m4 [$tech findLayer M4]
set grid [$block findTrackGrid $m4]
set track_origin [microns [lindex [$grid getGridPatternY 0] 0]]
set track_step   [microns [lindex [$grid getGridPatternY 0] 2]]
set off_track {}
set inside 1
foreach macro $macros {
    lassign [box_of [$macro getBBox]] x0 y0 x1 y1
    if {$x0 < $core_x0 - 1e-6 || $y0 < $core_y0 - 1e-6 || $x1 > $core_x1 + 1e-6 || $y1 > $core_y1 + 1e-6} { set inside 0 }
    set iterm [$macro findITerm clk]
    set centre [expr {([microns [[$iterm getBBox] yMin]] + [microns [[$iterm getBBox] yMax]]) / 2.0}]
    set phase [expr {fmod($centre - $track_origin, $track_step)}]
    if {$phase > 1e-4 && $track_step - $phase > 1e-4} { lappend off_track [$macro getName] }
}
rule macro_grid [expr {![llength $off_track] && $inside}] [expr {[llength $off_track] ? "pins off the M4 tracks: $off_track" : "inside the core, pins on the M4 tracks"}]

# ----------------------------------------------------------------------------
# Region density
# ----------------------------------------------------------------------------
# A speed grade holds every region to the architecture's 65% placed density
# after growth. Fill is no placed logic, so it is taken out of this copy of
# the design first.
if {$frozen_def ne ""} {
    source flow/report_regions.tcl
    foreach inst [$block getInsts] {
        if {[regexp {^FILLER} [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
    }
    set dense {}
    set worst 0.0
    foreach {name density} [report_region_density $regions] {
        set worst [expr {max($worst, $density)}]
        if {$density > 0.65} { lappend dense [format "%s %.1f%%" $name [expr {100.0 * $density}]] }
    }
    rule region_density [expr {![llength $dense]}] [expr {[llength $dense] ? "over 65%: $dense" : [format "every region at most 65%%, densest %.1f%%" [expr {100.0 * $worst}]]}]
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
rule signal_layers [expr {$signal_layers eq "M2-M7"}] "flow routes signals on $signal_layers (M2-M7)"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Chains hold one clock domain each, at most 600 flops, 32 chains in all.
set plain 0
foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} { incr plain }
}
rule scan_flops [expr {!$plain}] "$plain flops without scan"

set chains 0
set detail {}
foreach clock {clk pclk} {
    set flops 0
    foreach register [all_registers -clock [get_clocks $clock] -edge_triggered] {
        if {[regexp {^SDF} [get_property [get_lib_cells -of_objects $register] name]]} { incr flops }
    }
    set need [expr {int(ceil($flops / 600.0))}]
    incr chains $need
    lappend detail "$clock $flops flops need $need"
}
rule scan_chains [expr {$chains <= 32}] "[join $detail {, }]; $chains chains needed, 32 allowed"

puts [expr {$failures ? "FLOORPLAN CHECK FAIL ($failures rules)" : "FLOORPLAN CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
