# ============================================================================
# eco.tcl : setup and hold repair on the routed database, final views
# ============================================================================
source flow/settings.tcl
source flow/corners.tcl
source flow/report_timing.tcl
source flow/repair.tcl

read_db $::env(OUT_DIR)/5_5_recover.odb
source flow/rc.tcl
set_thread_count $threads
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(DONT_USE)

set block   [ord::get_db_block]
set reports $::env(REPORTS)

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------
# Routed wires give a few paths less setup and a few port paths less hold
# than the global-route estimates that the last repair saw, so both are
# repaired once more on the extracted database. Only new and resized cells move, and only their nets
# are routed again.
# The timer reads the extraction back from SPEF ahead of the constraints, as
# sign-off does, because the port budgets take the mean clock arrival when
# the SDC is read. Read the other way round, some port paths showed 24 ps
# more hold than sign-off.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(OUT_DIR)/5_6_eco.spef
foreach corner {slow fast} { read_spef -corner $corner $::env(OUT_DIR)/5_6_eco.spef }
set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW)
set_propagated_clock [all_clocks]
report_stage_timing 5_6_eco_before

set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }

remove_fillers
global_route -start_incremental

# Where the settings ask for it, drivers over the slew, capacitance and
# fanout limits are repaired first, by sizing and buffering.
if {$eco_repair_design} {
    repair_design
}

# A few tree buffers drive long wires and leave their branch a slow slew. In
# the run grt_fence one BUFx8 drove 62 fF at 113 ps, which put a band B port
# register 42 ps after the mean arrival, beyond the port skew bound of
# 35.45 ps. Each tree buffer over the bound at SS goes one size up.
# With clock_up_rounds above 1, a buffer still over the bound after a
# round goes up again.
set upsized 0
for {set round 1} {$round <= $clock_up_rounds} {incr round} {
    set before_round $upsized
    foreach cell [get_cells clkbuf*] {
        set master [get_property $cell ref_name]
        if {![dict exists $clock_buffer_up $master]} continue
        set output [get_pins -of_objects $cell -filter "direction == output"]
        if {[get_property $output slew_max] > $clock_slew_bound} {
            replace_cell $cell [dict get $clock_buffer_up $master]
            incr upsized
        }
    }
    if {$upsized == $before_round} break
}
puts "eco: $upsized clock buffers sized up"

repair_timing -setup -setup_margin $eco_setup_margin
repair_hold $eco_hold_margin

set added   0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr added
    } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
        incr resized
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
global_route -end_incremental
puts "eco: $added cells added, $resized resized"

detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -or_seed 1 \
    -output_drc $reports/5_6_eco_drc.rpt -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
# The views are written ahead of extraction, which drops the router's
# patches from the database.
write_db      $::env(OUT_DIR)/6_final.odb
write_def     $::env(OUT_DIR)/6_final.def
write_verilog $::env(OUT_DIR)/6_final.v

set violations 0
if {[file exists $reports/5_6_eco_drc.rpt]} {
    set report [open $reports/5_6_eco_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
}
puts "eco: $violations router violations"

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(OUT_DIR)/6_final.spef
foreach corner {slow fast} { read_spef -corner $corner $::env(OUT_DIR)/6_final.spef }
report_stage_timing 6_final
report_cell_counts 6_final
report_design_area
