# ============================================================================
# place.tcl : timing-driven global and detailed placement
# ============================================================================
source flow/settings.tcl
source flow/adjustment.tcl
source flow/regions.tcl
source flow/report_regions.tcl

foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }
read_db $::env(OUT_DIR)/3_pdn.odb
read_sdc $::env(SDC_FLOW)
source flow/rc.tcl
set_thread_count $threads
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(DONT_USE)

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $::env(REPORTS)
file mkdir $reports

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Global placement holds the east region to the units that the plan puts
# there, the output stage and observation filter B, so that the tap and IM3
# datapaths stay west of bank 1. The fence is dropped before repair, so that
# new buffers and legalization are free.
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {double($value) / $dbu} }]
set plan [plan_regions $core_box]
set fence [odb::dbRegion_create $block east_units]
$fence setRegionType EXCLUSIVE
lassign [lmap value [dict get $plan east] { expr {round($value * $dbu)} }] x0 y0 x1 y1
odb::dbBox_create $fence $x0 $y0 $x1 $y1
set fence_group [odb::dbGroup_create $fence east_units]
set fenced 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {$east_units_except ne "" && [regexp $east_units_except $name]} continue
    if {[regexp $east_units $name] || ($east_register_units ne "" && [[$inst getMaster] isSequential]
                                       && [regexp $east_register_units $name])} {
        $fence_group addInst $inst
        incr fenced
    }
}
puts "east fence: $fenced cells"

# Where the settings ask for it, global placement holds the registers of the
# table word, which drive the write data of every gain-table SRAM across the
# whole channel, inside a box of the channel, so that their wires cross it
# away from the densest band.
set word_groups {}
if {$table_word_box ne ""} {
    set word_fence [odb::dbRegion_create $block table_word]
    lassign [lmap value $table_word_box { expr {round($value * $dbu)} }] x0 y0 x1 y1
    odb::dbBox_create $word_fence $x0 $y0 $x1 $y1
    set word_group [odb::dbGroup_create $word_fence table_word]
    set held 0
    foreach inst [$block getInsts] {
        if {[regexp $table_word_cells [$inst getName]]} {
            $word_group addInst $inst
            incr held
        }
    }
    lappend word_groups $word_group $word_fence
    puts "table word fence: $held cells in $table_word_box um"
}

# Where the settings ask for it, the channel keeps its cells sparser beside
# the read-data pins of each lag, where the read buses of both banks enter it
# at the same height. Like the fence, the bands hold at global placement only.
set bands {}
if {$read_band_density > 0} {
    lassign [dict get $plan channel] channel_x0 channel_y0 channel_x1 channel_y1
    foreach inst [$block getInsts] {
        if {![regexp {u_lag([0-2])_bank0\W+u_sram$} [$inst getName] -> lag] || $lag ni $read_band_lags} continue
        set band_y0 [expr {double([[$inst getBBox] yMin]) / $dbu}]
        set band_y1 [expr {$band_y0 + $read_band_height}]
        lappend bands [create_blockage -region [list $channel_x0 $band_y0 $channel_x1 $band_y1] -max_density $read_band_density]
        puts [format "read band: %.2f to %.2f um at %d%%" $band_y0 $band_y1 $read_band_density]
    }
}

# Where the settings ask for it, the channel between the read band of lag 2
# and the foot of lag 1 keeps its cells sparser too, since the bank and
# read-back multiplexers of lag 2, the APB registers and the core control
# meet there.
if {$lower_channel_density > 0} {
    lassign [dict get $plan channel] channel_x0 channel_y0 channel_x1 channel_y1
    foreach inst [$block getInsts] {
        if {[regexp {u_lag2_bank0\W+u_sram$} [$inst getName]]} { set lag2_y0 [expr {double([[$inst getBBox] yMin]) / $dbu}] }
        if {[regexp {u_lag1_bank0\W+u_sram$} [$inst getName]]} { set lag1_y0 [expr {double([[$inst getBBox] yMin]) / $dbu}] }
    }
    set band_y0 [expr {$lag2_y0 + $read_band_height}]
    lappend bands [create_blockage -region [list $channel_x0 $band_y0 $channel_x1 $lag1_y0] -max_density $lower_channel_density]
    puts [format "lower channel band: %.2f to %.2f um at %d%%" $band_y0 $lag1_y0 $lower_channel_density]
}

# Where the settings ask for it, the capture region keeps room for the hold
# buffers that repair later puts on the capture memories' write data and the
# scan inputs beside them.
if {$capture_density > 0} {
    lappend bands [create_blockage -region [dict get $plan capture] -max_density $capture_density]
    puts [format "capture band: %s at %d%%" [dict get $plan capture] $capture_density]
}

global_placement -timing_driven -density $place_density

foreach band $bands { odb::dbBlockage_destroy $band }
foreach inst [$fence_group getInsts] { $fence_group removeInst $inst }
odb::dbGroup_destroy $fence_group
odb::dbRegion_destroy $fence
foreach {group region} $word_groups {
    foreach inst [$group getInsts] { $group removeInst $inst }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every switching port meets one buffer beside its pin, kept through repair.
# The clocks get their trees, and the scan ports their buffers when the
# chains are stitched.
set port_master [[ord::get_db] findMaster $port_buffer]
set core        [$block getCoreArea]
set port_count  0
foreach bterm [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [$block getBTerms]] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[regexp {^(clk|pclk|scan_en|scan_in|scan_out)\M} [$bterm getName]]} continue
    set net [$bterm getNet]
    set moved [lmap iterm [$net getITerms] {
        if {[$bterm getIoType] eq "INPUT" || [$iterm isOutputSignal]} { set iterm } else continue
    }]
    if {![llength $moved]} continue

    set inner [odb::dbNet_create $block "port_net_$port_count"]
    set inst  [odb::dbInst_create $block $port_master "port_buffer_$port_count"]
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $inner
    } else {
        [$inst findITerm A] connect $inner
        [$inst findITerm Y] connect $net
    }
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$port_master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$port_master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    incr port_count
}
puts "port buffers: $port_count"

# The cells are made legal before setup repair, so that repair times the
# places that they keep. Repaired on global places, setup ended at +13.7 ps,
# and the legalization after it moved cells up to 19.1 um (the tap reduction's
# cells left over the bank 1 column), which took the worst path to -209.3 ps.
estimate_parasitics -placement
repair_design
detailed_placement

# Spare clusters go in on legal places, and the legalization after setup
# repair moves the cells under them aside.
if {$spare_pitch > 0} { source flow/spares.tcl }

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/4_place_paths.txt
report_checks -path_delay min -group_path_count 5 > $reports/4_place_hold.txt

set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {double($value) / $dbu} }]
set densities [report_region_density [plan_regions $core_box]]

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set summary [open $reports/4_place_timing.txt w]
puts $summary [format "setup_wns_ps %.1f" $setup_wns]
puts $summary [format "setup_tns_ps %.1f" $setup_tns]
puts $summary [format "hold_wns_ps  %.1f" $hold_wns]
foreach {name density} $densities { puts $summary [format "density_%s %.3f" $name $density] }
close $summary
puts [format "placed: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $setup_wns $setup_tns $hold_wns]
report_design_area

write_db      $::env(OUT_DIR)/4_place.odb
write_def     $::env(OUT_DIR)/4_place.def
write_verilog $::env(OUT_DIR)/4_place.v

# ----------------------------------------------------------------------------
# Congestion estimate
# ----------------------------------------------------------------------------
# A global route after the database is written, for its overflow alone.
puts "routing adjustments (layer, adjustment, strap share): [set_routing_adjustments $routing_adjustment $strap_layers $pin_layers]"
global_route -allow_congestion -congestion_report_file $reports/4_place_congestion.rpt
