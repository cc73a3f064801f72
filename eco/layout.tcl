# ============================================================================
# layout.tcl : release 1.1 ECO on the release 1.0 routed database
# ============================================================================
source flow/settings.tcl
source flow/adjustment.tcl
source flow/report_congestion.tcl
source flow/corners.tcl

# Both routers work by slack. Without timing loaded, the detailed router
# left 18,000 to 25,000 violations on the touched nets in the channel, and
# with it none (runs/eco_clip_count.rst).
read_db $::env(START_DB)
source flow/rc.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW)
set_propagated_clock [all_clocks]
set_thread_count $threads
set_routing_layers -signal $signal_layers -clock $clock_layers

set block   [ord::get_db_block]
set out_dir $::env(OUT_DIR)
set reports $::env(REPORTS)

# The router takes the release's routing as it stands and, at the end, routes
# again only the nets that the steps below touch, with the release's layer
# adjustments.
puts "routing adjustments (layer, adjustment, strap share): [set_routing_adjustments $routing_adjustment $strap_layers $pin_layers]"
global_route -start_incremental

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
source eco/netlist.tcl
write_db $out_dir/7_1_netlist.odb

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
source eco/place.tcl
write_db $out_dir/7_2_place.odb

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
source eco/scan.tcl
write_db $out_dir/7_3_scan.odb

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------
# The touched nets are those whose pins changed. Their wires go, and the
# router routes them again from their new global routes.
set rerouted 0
set touched_file [open $reports/7_touched_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    puts $touched_file $name
    incr rerouted
}
close $touched_file
puts "eco: $rerouted nets to route again"

set congestion_report $reports/7_4_grt_congestion.rpt
file delete -force $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report
report_overflow $congestion_report $reports/7_4_grt_overflow.txt
write_db $out_dir/7_4_grt.odb

detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -or_seed 1 \
    -output_drc $reports/7_5_route_drc.rpt -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $out_dir/7_5_route.odb
