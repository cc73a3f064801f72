# ============================================================================
# grt.tcl : global route, repair on routed estimates, congestion
# ============================================================================
source flow/settings.tcl
source flow/adjustment.tcl
source flow/regions.tcl
source flow/corners.tcl
source flow/report_timing.tcl
source flow/repair.tcl
source flow/report_congestion.tcl

read_db $::env(OUT_DIR)/5_2_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW)
set_propagated_clock [all_clocks]
source flow/rc.tcl
set_thread_count $threads
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(DONT_USE)

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $::env(REPORTS)

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
puts "routing adjustments (layer, adjustment, strap share): [set_routing_adjustments $routing_adjustment $strap_layers $pin_layers]"

# Overflow does not stop the stage, so that the route check can report its
# figure and fail on it unless signoff/pending lists it (grt_overflow).
set congestion_report $reports/5_3_grt_congestion.rpt
file delete -force $congestion_report
global_route -congestion_report_file $congestion_report -allow_congestion -verbose

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Port budgets take the mean clock arrival when the SDC is read, so it is
# read again once the routes give the clock wires their load.
estimate_parasitics -global_routing
read_sdc $::env(SDC_FLOW)
set_propagated_clock [all_clocks]
report_stage_timing 5_3_grt_before

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
file delete -force $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report

# ----------------------------------------------------------------------------
# Spreading at overflowing edges
# ----------------------------------------------------------------------------
# Where the settings ask for it, the cells beside each overflowing gcell edge
# get padding, the detailed placer spreads them, and global routing reroutes
# the nets whose pins moved. A round repeats while edges overflow, and each
# round keeps the padding of the rounds before it.
for {set round 1} {$round <= $spread_rounds} {incr round} {
    set boxes [overflow_boxes $congestion_report]
    if {![llength $boxes]} break
    global_route -start_incremental
    set padded [pad_congested_cells $boxes $spread_window $spread_sites $spread_growth]
    detailed_placement
    file delete -force $congestion_report
    global_route -end_incremental -congestion_report_file $congestion_report
    puts "spreading round $round: [llength $boxes] edges before, $padded cells padded, [llength [overflow_boxes $congestion_report]] edges after"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_stage_timing 5_3_grt
report_cell_counts 5_3_grt
report_design_area

write_db     $::env(OUT_DIR)/5_3_grt.odb
write_def    $::env(OUT_DIR)/5_3_grt.def
write_guides $::env(OUT_DIR)/5_3_grt.guide

set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {double($value) / $dbu} }]
report_region_congestion $::env(OUT_DIR)/5_3_grt.guide $congestion_report \
    [plan_regions $core_box] $reports/5_3_grt_regions.txt

# The router writes its congestion report only where gcell edges overflow.
report_overflow $congestion_report $reports/5_3_grt_overflow.txt
