# ============================================================================
# floorplan.tcl : outline, macros, keep-out, rows, taps and pins
# ============================================================================
source flow/settings.tcl
source flow/regions.tcl
source flow/pins.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design dpd
set_thread_count $threads

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Utilization counts cells and macros over the core less the keep-out, and the
# die is 1.2 times as wide as it is tall.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set margin      $core_margin
set ratio       $die_ratio
set needed      [expr {($cell_area + $macro_area) / $target_utilization + pow($keepout_size - $margin, 2)}]
set linear      [expr {2.0 * $margin * ($ratio + 1.0)}]
set die_height  [expr {($linear + sqrt($linear * $linear - 4.0 * $ratio * (4.0 * $margin * $margin - $needed))) / (2.0 * $ratio)}]
set core_height [expr {round(($die_height - 2.0 * $margin) / $row_height) * $row_height}]
set core_width  [expr {round(($ratio * $die_height - 2.0 * $margin) / $site_width) * $site_width}]
puts [format "outline: %.3f x %.3f um core from the synthesized area" $core_width $core_height]

# The outline was fixed at RTL freeze, and the sized one is only reported.
lassign $frozen_core_size core_width core_height
set die_width   [expr {$core_width + 2.0 * $margin}]
set die_height  [expr {$core_height + 2.0 * $margin}]
set core_box    [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set usable      [expr {$core_width * $core_height - pow($keepout_size - $margin, 2)}]

puts [format "outline: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, core %.3f x %.3f um, utilization %.2f %%" \
          $cell_area $macro_area $die_width $die_height $core_width $core_height \
          [expr {100.0 * ($cell_area + $macro_area) / $usable}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site $site
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set regions [plan_regions $core_box]
foreach {name box} $regions {
    puts [format "region %-8s %8.2f %8.2f %8.2f %8.2f" $name {*}$box]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Gain tables stand in two columns either side of the tap channel, lag 0 at the
# top, with the pins of both banks facing the channel. Capture memories stand
# in two columns of two at the southwest, pins facing their shared channel.
# Every macro sits on the M4 track pitch in y, so that its pins are on track.
proc snap_down {value step} { expr {floor($value / $step + 1e-6) * $step} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-6) * $step} }

lassign [dict get $regions bank0]   bank0_x0   bank0_y0
lassign [dict get $regions bank1]   bank1_x0
lassign [dict get $regions capture] capture_x0 capture_y0 capture_x1 capture_y1
set core_top [lindex $core_box 3]

# Stacked macros stand a gap apart, because a pin on the top edge of one is
# too close to the obstruction of the next for M4 spacing.
set gain_height 46.8
set gain_step   [snap_up [expr {$gain_height + $macro_stack_gap}] 0.048]
set lag_y(0) [snap_down [expr {$core_top - $gain_height}] 0.048]
set lag_y(1) [expr {$lag_y(0) - $gain_step}]
set lag_y(2) [expr {$lag_y(0) - 2 * $gain_step}]
set bank_x(0) [expr {$margin + [snap_down [expr {$bank0_x0 - $margin}] $site_width]}]
set bank_x(1) [expr {$margin + [snap_up [expr {$bank1_x0 - $margin}] $site_width]}]
set bank_orient(0) MY
set bank_orient(1) R0

set capture_height 42.0
set capture_width  16.72
set capture_right  [expr {$capture_x0 + $capture_width + $capture_channel}]
set capture_upper    [snap_up [expr {$capture_y0 + $capture_height + $macro_stack_gap}] 0.048]
set capture_place(0) [list $capture_x0    $capture_upper MY]
set capture_place(1) [list $capture_right $capture_upper R0]
set capture_place(2) [list $capture_x0    $capture_y0 MY]
set capture_place(3) [list $capture_right $capture_y0 R0]

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name   [$inst getName]
    if {$master eq $gain_master && [regexp {u_lag([0-2])_bank([01])\W+u_sram$} $name -> lag bank]} {
        place_macro -macro_name $name -location [list $bank_x($bank) $lag_y($lag)] \
            -orientation $bank_orient($bank) -exact
    } elseif {$master eq $capture_master && [regexp {u_mem([0-3])\W+u_sram$} $name -> index]} {
        lassign $capture_place($index) x y orient
        place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    } elseif {[[$inst getMaster] isBlock]} {
        error "macro $name ($master) has no place in the floorplan"
    }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        if {![$inst isPlaced]} { error "macro [$inst getName] was not placed" }
        $inst setPlacementStatus FIRM
    }
}

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------
# The southeast corner is left to the DAC sampling-clock PLL: no rows, cells,
# wires or pins on any layer.
set keepout [dict get $regions keepout]
lassign [lmap value $keepout { expr {round($value * $dbu)} }] kx0 ky0 kx1 ky1
create_blockage -region $keepout
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $kx0 $ky0 $kx1 $ky1
}

foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $ky1 || [$box xMax] <= $kx0} continue
    set name   [$row getName]
    set rsite  [$row getSite]
    set orient [$row getOrient]
    set x      [$box xMin]
    set y      [$box yMin]
    set step   [$rsite getWidth]
    set count  [expr {($kx0 - $x) / $step}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $rsite $x $y $orient HORIZONTAL $count $step
}

# ----------------------------------------------------------------------------
# Taps and end caps
# ----------------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# A speed grade takes every pin from the routed DEF of the release that it
# replaces, so that its macros and regions can move without moving a pin.
if {[info exists ::env(PIN_DEF)] && $::env(PIN_DEF) ne ""} {
    place_pins_from_def $::env(PIN_DEF)
} else {
    lassign [dict get $regions west]    west_x0 west_y0 west_x1 west_y1
    lassign [dict get $regions east]    east_x0 east_y0 east_x1 east_y1
    lassign [dict get $regions channel] channel_x0 channel_y0 channel_x1
    lassign [dict get $regions south]   south_x0
    set clear $pin_edge_clearance

    # band inputs on the west edge beside their combiners, band A above band B
    set west_mid [expr {($west_y0 + $west_y1) / 2.0}]
    place_edge_pins [port_bits {band_a_valid band_a_data}] west [expr {$west_mid + 1.0}] [expr {$west_y1 - $clear}] $pin_layer_horizontal
    place_edge_pins [port_bits {band_b_valid band_b_data}] west [expr {$west_y0 + $clear}] [expr {$west_mid - 1.0}] $pin_layer_horizontal

    # DAC outputs on the east edge above the keep-out
    place_edge_pins [port_bits {dac_valid dac_data}] east [expr {$east_y0 + $clear}] [expr {($east_y0 + $east_y1) / 2.0}] $pin_layer_horizontal

    # observation inputs on the south edge, west of the keep-out
    set obs_x0 [expr {($south_x0 + [lindex $keepout 0]) / 2.0}]
    place_edge_pins [port_bits {obs_valid obs_data}] south $obs_x0 [expr {[lindex $keepout 0] - $clear}] $pin_layer_vertical

    # APB, clocks and resets on the north edge over the east region
    place_edge_pins [port_bits {clk rst_n pclk presetn psel penable pwrite paddr pwdata pready pslverr irq prdata}] \
        north [expr {$east_x0 + 1.0}] [expr {$east_x1 - 1.0}] $pin_layer_vertical

    # scan ports on the north edge over the tap channel
    place_edge_pins [port_bits {scan_en test_mode scan_in scan_out}] north [expr {$channel_x0 + $clear}] [expr {$channel_x1 - $clear}] $pin_layer_vertical
}

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "port [$bterm getName] has no pin" }
}

# ----------------------------------------------------------------------------
# Scan flops and supplies
# ----------------------------------------------------------------------------
source flow/scan_swap.tcl

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

write_db  $::env(OUT_DIR)/2_floorplan.odb
write_def $::env(OUT_DIR)/2_floorplan.def
