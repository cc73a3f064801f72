# ============================================================================
# drt.tcl : detailed route, fill and the final database
# ============================================================================
source flow/settings.tcl
source flow/corners.tcl
source flow/report_timing.tcl

read_db $::env(OUT_DIR)/5_3_grt.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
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
# Final views
# ----------------------------------------------------------------------------
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db      $::env(OUT_DIR)/6_final.odb
write_def     $::env(OUT_DIR)/6_final.def
write_verilog $::env(OUT_DIR)/6_final.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set violations 0
if {[file exists $reports/5_4_route_drc.rpt]} {
    set report [open $reports/5_4_route_drc.rpt]
    foreach line [split [read $report] \n] {
        if {[regexp {^\s*violation type:} $line]} { incr violations }
    }
    close $report
}
puts "route: $violations router violations"

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_stage_timing 6_final
report_cell_counts 6_final
report_clock_skew
report_design_area
