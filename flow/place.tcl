# ============================================================================
# place.tcl : timing-driven global and detailed placement
# ============================================================================
source flow/settings.tcl
source flow/regions.tcl
source flow/report_regions.tcl

foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }
read_db $::env(OUT_DIR)/3_pdn.odb
read_sdc $::env(SDC_FUNC)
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
global_placement -timing_driven -density $place_density

estimate_parasitics -placement
repair_design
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
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -allow_congestion -congestion_report_file $reports/4_place_congestion.rpt
