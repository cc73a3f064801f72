# ============================================================================
# drt.tcl : detailed route and fill
# ============================================================================
source flow/settings.tcl
source flow/corners.tcl
source flow/report_timing.tcl

read_db $::env(OUT_DIR)/5_3_grt.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW)
set_propagated_clock [all_clocks]
source flow/rc.tcl
set_thread_count $threads
set_routing_layers -signal $signal_layers -clock $clock_layers

set block   [ord::get_db_block]
set reports $::env(REPORTS)

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -or_seed 1 \
    -output_drc $reports/5_4_route_drc.rpt -verbose 1

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_db $::env(OUT_DIR)/5_4_route.odb
write_verilog $::env(OUT_DIR)/5_4_route.v

set violations 0
if {[file exists $reports/5_4_route_drc.rpt]} {
    set report [open $reports/5_4_route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
}
puts "route: $violations router violations"
