# ============================================================================
# final.tcl : timing of the ECO database, repair and final views
# ============================================================================
source flow/settings.tcl
source flow/corners.tcl
source flow/report_timing.tcl

read_db $::env(OUT_DIR)/7_5_route.odb
source flow/rc.tcl
set_thread_count $threads
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(DONT_USE)

set block   [ord::get_db_block]
set out_dir $::env(OUT_DIR)
set reports $::env(REPORTS)

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
# As in the release, the extraction is read ahead of the constraints.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/7_6_repair.spef
foreach corner {slow fast} { read_spef -corner $corner $out_dir/7_6_repair.spef }
set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW)
set_propagated_clock [all_clocks]
report_stage_timing 7_6_repair_before

# ----------------------------------------------------------------------------
# Repair of the touched paths
# ----------------------------------------------------------------------------
# The release's cells keep their masters and places, so that repair can only
# size the new cells or add buffers, and only where a path misses.
set before [dict create]
set places [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
}
set new_cells [dict create]
set near {}
set patch [open $::env(ECO_PATCH)]
while {[gets $patch line] >= 0} {
    set fields [split $line " "]
    switch -- [lindex $fields 0] {
        inst   { dict set new_cells [lindex $fields 1] 1; lappend near [lindex $fields 1] }
        stitch { lappend near [lindex $fields 2] }
    }
}
close $patch

# Fill is removed only in a 7 um window around each new cell and each flop
# that a new flop now feeds in its chain, so that repair finds rows there.
proc remove_fill_near {names} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set bins [dict create]
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        lassign [$inst getLocation] x y
        set x [expr {int(floor($x / double($dbu)))}]
        set y [expr {int(floor($y / double($dbu)))}]
        for {set bin_x [expr {$x - 3}]} {$bin_x <= $x + 3} {incr bin_x} {
            for {set bin_y [expr {$y - 3}]} {$bin_y <= $y + 3} {incr bin_y} {
                dict set bins $bin_x,$bin_y 1
            }
        }
    }
    set removed 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isFiller]} continue
        set box [$inst getBBox]
        set bin_x [expr {int(floor(([$box xMin] + [$box xMax]) / 2.0 / $dbu))}]
        set bin_y [expr {int(floor(([$box yMin] + [$box yMax]) / 2.0 / $dbu))}]
        if {[dict exists $bins $bin_x,$bin_y]} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    return $removed
}

set setup_wns [worst_slack -max -scene slow]
set hold_wns  [worst_slack -min -scene fast]
if {$setup_wns < $eco_setup_margin || $hold_wns < $eco_hold_margin} {
    set frozen {}
    foreach inst [$block getInsts] {
        if {![dict exists $new_cells [$inst getName]] && ![[$inst getMaster] isFiller]} {
            lappend frozen [$inst getName]
        }
    }
    set_dont_touch [get_cells $frozen]
    global_route -start_incremental
    puts "eco: [remove_fill_near $near] fill cells removed for repair"
    source $::env(ECO_REPAIR_HOOK)
    repair_design
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin
    unset_dont_touch [get_cells $frozen]

    # Repair shifts a few neighbours by a site or two to seat its buffers. The
    # release cells go back, and only the new cells give way.
    set restored 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $places $name] || [[$inst getMaster] isFiller]} continue
        lassign [dict get $places $name] x y orient
        lassign [$inst getLocation] now_x now_y
        if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} {
            $inst setLocation $x $y
            $inst setOrient $orient
            incr restored
        }
    }
    puts "eco: $restored release cells put back in place"

    # Cells that repair added may lie beyond the windows.
    set added_cells {}
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} { lappend added_cells [$inst getName] }
    }
    puts "eco: [remove_fill_near $added_cells] more fill cells removed"

    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && ![dict exists $new_cells $name] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    global_route -end_incremental
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -or_seed 1 \
        -output_drc $reports/7_6_repair_drc.rpt -verbose 1
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    file copy -force $reports/7_6_repair_drc.rpt $reports/6_final_drc.rpt
} else {
    puts [format "eco: no repair, setup %.1f ps and hold %.1f ps within the margins" $setup_wns $hold_wns]
    file copy -force $reports/7_5_route_drc.rpt $reports/6_final_drc.rpt
}

set added 0
set resized 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    if {![dict exists $before [$inst getName]]} {
        incr added
    } elseif {[dict get $before [$inst getName]] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
puts "eco: repair added $added cells and resized $resized"

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
write_db      $out_dir/6_final.odb
write_def     $out_dir/6_final.def
write_verilog $out_dir/6_final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/6_final.spef
foreach corner {slow fast} { read_spef -corner $corner $out_dir/6_final.spef }
report_stage_timing 6_final
report_cell_counts 6_final
report_design_area
