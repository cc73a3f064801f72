# ============================================================================
# cts.tcl : clock trees, SRAM clock taps and timing repair
# ============================================================================
source flow/settings.tcl
source flow/corners.tcl
source flow/report_timing.tcl
source flow/repair.tcl

read_db $::env(OUT_DIR)/5_1_scan.odb
read_sdc $::env(SDC_FLOW)
source flow/rc.tcl
set_thread_count $threads
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(DONT_USE)
set_wire_rc -clock -layer $clock_wire_layer

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $::env(REPORTS)

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM clock taps
# ----------------------------------------------------------------------------
# Mean of early and late arrival of a rising clock edge at a pin, in ps.
proc rise_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

# Register clock pins of a clock, clock gates and macros aside.
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
        if {[regexp {^SDF} [get_property [$pin instance] ref_name]]} { lappend pins $pin }
    }
    return $pins
}

set register_pins [register_clock_pins clk]
proc register_mean {pins scene} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [rise_arrival $pin $scene]}] }
    expr {$sum / [llength $pins]}
}

# The tree builder balances the SRAM clock pins with the registers. Each is
# moved up to the input net of the buffer that drives it, once or twice, until
# it arrives at least the early margin less a third before the registers'
# mean at the slow corner. The early clock covers the SRAM input hold.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend srams $inst }
}
set moves 0
foreach step {1 2} {
    set register_mean(slow) [register_mean $register_pins slow]
    foreach inst $srams {
        set pin  [$inst findITerm clk]
        set early [expr {$register_mean(slow) - [rise_arrival [get_pins "[$inst getName]/clk"] slow]}]
        if {$early >= $sram_clock_early * 2 / 3} continue
        set driver NULL
        foreach iterm [[$pin getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
        set upper [[$driver findITerm A] getNet]
        $pin disconnect
        $pin connect $upper
        incr moves
    }
    estimate_parasitics -placement
}
foreach scene {slow fast} { set register_mean($scene) [register_mean $register_pins $scene] }
puts [format "clk registers: mean arrival %.1f ps slow, %.1f ps fast; %d SRAM clock moves" \
          $register_mean(slow) $register_mean(fast) $moves]

puts [string repeat = 72]
puts [format "%-36s %8s %8s %10s %10s" "SRAM clock pin" "slow ps" "fast ps" "early slow" "early fast"]
puts [string repeat = 72]
foreach inst $srams {
    set pin  [get_pins "[$inst getName]/clk"]
    set slow [rise_arrival $pin slow]
    set fast [rise_arrival $pin fast]
    puts [format "%-36s %8.1f %8.1f %10.1f %10.1f" [$inst getName] $slow $fast \
              [expr {$register_mean(slow) - $slow}] [expr {$register_mean(fast) - $fast}]]
}
puts [string repeat = 72]

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------
# Port budgets count from the mean clock arrival, which the SDC can take only
# once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage_timing 5_2_cts_tree

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement

check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_stage_timing 5_2_cts
report_cell_counts 5_2_cts
report_clock_skew
report_clock_latency
report_design_area

write_db      $::env(OUT_DIR)/5_2_cts.odb
write_def     $::env(OUT_DIR)/5_2_cts.def
write_sdc     $::env(OUT_DIR)/5_2_cts.sdc
