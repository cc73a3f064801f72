# ============================================================================
# recover.tcl : threshold swap by slack on the routed database
# ============================================================================
source flow/settings.tcl
source flow/report_timing.tcl

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# The typical corner is read for the leakage figures.
define_corners slow fast typical
foreach lib [concat $slow_libs $macro_libs]           { read_liberty -corner slow    $lib }
foreach lib [concat $fast_libs $macro_libs]           { read_liberty -corner fast    $lib }
foreach lib [concat $::env(TYPICAL_LIBS) $macro_libs] { read_liberty -corner typical $lib }

read_db $::env(OUT_DIR)/5_4_route.odb
source flow/rc.tcl
set_thread_count $threads

set reports $::env(REPORTS)

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# The timer sees the extraction only through SPEF. The swaps keep every wire,
# so it holds for the final database too.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(OUT_DIR)/5_4_route.spef
read_spef  $::env(OUT_DIR)/5_4_route.spef

# The constraints follow the parasitics, as in sign-off, because the port
# budgets take the mean clock arrival when the SDC is read.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
proc vt_counts {} {
    array set count {SL 0 L 0 R 0}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
        if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavor]} { incr count($flavor) }
    }
    return [list $count(SL) $count(L) $count(R)]
}

# timing, leakage and threshold figures of a stage, as a dict
proc stage_figures {stage} {
    set reports $::env(REPORTS)
    set figures {}
    foreach scene {slow typical fast} corner {SS TT FF} {
        dict set figures setup_$corner [worst_slack -max -scene $scene]
        dict set figures hold_$corner  [worst_slack -min -scene $scene]
        report_power -scene $scene -digits 5 > $reports/${stage}_power_$corner.txt
        set power [open $reports/${stage}_power_$corner.txt]
        set text [read $power]
        close $power
        if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)} $text -> total] ||
            ![regexp -line {^Macro\s+\S+\s+\S+\s+(\S+)} $text -> macro]} {
            error "no leakage in $reports/${stage}_power_$corner.txt"
        }
        dict set figures leakage_$corner [expr {$total * 1e3}]
        dict set figures cell_leakage_$corner [expr {($total - $macro) * 1e3}]
    }
    dict set figures setup_tns_SS [total_negative_slack -max -scene slow]
    lassign [vt_counts] slvt lvt rvt
    dict set figures SLVT $slvt
    dict set figures LVT $lvt
    dict set figures RVT $rvt
    file copy -force $reports/${stage}_power_TT.txt $reports/${stage}_power.txt
    return $figures
}

# before recovery
report_stage_timing 5_4_route
set before [stage_figures 5_4_route]

# ----------------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------------
# Clock cells, clock gates, synchronizer flops, SRAMs, fill, taps, decaps and
# dont_touch cells (the scan_en tree) keep their threshold. A register's own
# clock pin does not put it on the clock network.
set synchronizer {^u_reset_\w+\.stage\d|_sync\.stage\d}

set candidates {}
array set excluded {clock 0 synchronizer 0 dont_touch 0}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![regexp {^(.+_ASAP7_75t_)(SL|L)$} $master -> base flavor]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    set name [get_full_name $cell]

    set on_clock [expr {[get_property $cell is_clock_gate] || [get_property $cell is_memory]}]
    foreach pin [get_pins -of_objects $cell] {
        if {[llength [get_property $pin clocks]] && ![get_property $pin is_register_clock]} { set on_clock 1 }
    }
    if {$on_clock} {
        incr excluded(clock)
        continue
    }
    if {[regexp $synchronizer $name]} {
        incr excluded(synchronizer)
        continue
    }
    if {[[sta::sta_to_db_inst $cell] isDoNotTouch]} {
        incr excluded(dont_touch)
        continue
    }

    lappend candidates $name
    set sta_cell($name)     $cell
    set cell_base($name)    $base
    set cell_flavor($name)  $flavor
    set first_flavor($name) $flavor
}
set candidates [lsort $candidates]
puts [format "recover: %d candidates, kept as they are: %d clock, %d synchronizer, %d dont_touch" \
          [llength $candidates] $excluded(clock) $excluded(synchronizer) $excluded(dont_touch)]

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------
# The slack of a cell is the worst setup slack at any of its pins, which
# covers every path through it.
proc cell_slack {name} {
    set worst 1e30
    foreach pin [get_pins -of_objects $::sta_cell($name)] {
        set slack [get_property $pin slack_max]
        if {$slack < $worst} { set worst $slack }
    }
    return $worst
}

proc raise_vt {name} {
    set flavor [expr {$::cell_flavor($name) eq "SL" ? "L" : "R"}]
    replace_cell $::sta_cell($name) $::cell_base($name)$flavor
    set ::cell_flavor($name) $flavor
}

proc lower_vt {name} {
    set flavor [expr {$::cell_flavor($name) eq "R" ? "L" : "SL"}]
    replace_cell $::sta_cell($name) $::cell_base($name)$flavor
    set ::cell_flavor($name) $flavor
}

# ----------------------------------------------------------------------------
# Guards
# ----------------------------------------------------------------------------
# Every changed cell keeps a setup slack of at least the guard at SS. Setup at
# SS gets worse nowhere else, and hold at every corner stays above the worst
# that it had before.
set guard      15.0
set batch_size 2000
set passes     2
set setup_wns  [dict get $before setup_SS]
set setup_tns  [dict get $before setup_tns_SS]
set hold_floor [expr {min([dict get $before hold_FF], [dict get $before hold_TT], [dict get $before hold_SS])}]

proc timing_holds {} {
    expr {[worst_slack -max -scene slow] >= $::setup_wns - 0.01 &&
          [total_negative_slack -max -scene slow] >= $::setup_tns - 0.01 &&
          [worst_slack -min -scene fast] >= $::hold_floor - 0.01 &&
          [worst_slack -min -scene typical] >= $::hold_floor - 0.01 &&
          [worst_slack -min -scene slow] >= $::hold_floor - 0.01}
}

# Cells that break the guard go back, and are not tried again. Trying each
# of them again alone kept 30,068 swaps against 23,357 (standard-cell leakage
# at TT 0.097 against 0.120 mW, 1.6% of the total with the SRAMs), but took
# 31 minutes against 6 at 8 threads. A batch that fails the timing check is
# undone and tried again in quarters, down to single cells.
proc try_batch {names} {
    # whole batch
    foreach name $names {
        set flavor_before($name) $::cell_flavor($name)
        raise_vt $name
    }

    # late cells one at a time
    set late {}
    foreach name $names {
        if {[cell_slack $name] < $::guard} { lappend late $name }
    }
    foreach name $late { lower_vt $name }
    set rejected $late

    if {[timing_holds]} {
        foreach name $rejected { set ::refused($name) 1 }
        return [expr {[llength $names] - [llength $rejected]}]
    }

    # undo, then quarters
    foreach name $names {
        if {$::cell_flavor($name) ne $flavor_before($name)} { lower_vt $name }
    }
    if {[llength $names] == 1} {
        set ::refused([lindex $names 0]) 1
        return 0
    }
    set kept 0
    set quarter [expr {([llength $names] + 3) / 4}]
    for {set first 0} {$first < [llength $names]} {incr first $quarter} {
        incr kept [try_batch [lrange $names $first [expr {$first + $quarter - 1}]]]
    }
    return $kept
}

# A slower cell also slows the worst slew at the cells that it drives, and
# with it the paths through their other inputs, which can run through cells
# changed earlier. Those cells go back one step until every changed cell
# keeps the guard.
proc sweep_changed {} {
    set reverted 0
    while 1 {
        set low {}
        foreach name $::candidates {
            if {$::cell_flavor($name) ne $::first_flavor($name) && [cell_slack $name] < $::guard} {
                lappend low $name
            }
        }
        if {![llength $low]} break
        foreach name $low {
            lower_vt $name
            set ::refused($name) 1
        }
        incr reverted [llength $low]
    }
    return $reverted
}

# ----------------------------------------------------------------------------
# Recovery
# ----------------------------------------------------------------------------
# one step a pass, most slack first
set started [clock milliseconds]
for {set pass 1} {$pass <= $passes} {incr pass} {
    set ranked {}
    foreach name $candidates {
        if {$cell_flavor($name) eq "R" || [info exists refused($name)]} continue
        set slack [cell_slack $name]
        if {$slack >= $guard} {
            lappend ranked [list $name $slack]
        } else {
            set refused($name) 1
        }
    }
    set ranked [lsort -real -decreasing -index 1 $ranked]

    # batches
    set kept_in_pass 0
    for {set first 0} {$first < [llength $ranked]} {incr first $batch_size} {
        set batch [lmap item [lrange $ranked $first [expr {$first + $batch_size - 1}]] { lindex $item 0 }]
        set kept [try_batch $batch]
        set reverted [sweep_changed]
        incr kept_in_pass [expr {$kept - $reverted}]
        puts [format "recover: pass %d, %4d of %4d kept, %3d earlier back, setup WNS %6.1f TNS %9.1f, hold WNS FF %5.1f SS %5.1f, %3d s" \
                  $pass $kept [llength $batch] $reverted \
                  [worst_slack -max -scene slow] [total_negative_slack -max -scene slow] \
                  [worst_slack -min -scene fast] [worst_slack -min -scene slow] \
                  [expr {([clock milliseconds] - $started) / 1000}]]
    }
    if {$kept_in_pass <= 0} break
}

# swap counts
array set moves {SL,L 0 SL,R 0 L,R 0}
foreach name $candidates {
    if {$cell_flavor($name) ne $first_flavor($name)} { incr moves($first_flavor($name),$cell_flavor($name)) }
}
puts [format "recover: %d cells SLVT to LVT, %d SLVT to RVT, %d LVT to RVT" $moves(SL,L) $moves(SL,R) $moves(L,R)]

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
write_db      $::env(OUT_DIR)/5_5_recover.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_stage_timing 5_5_recover
report_cell_counts 5_5_recover
report_clock_skew
report_design_area
set after [stage_figures 5_5_recover]

# summary table
set cells_before [expr {[dict get $before SLVT] + [dict get $before LVT] + [dict get $before RVT]}]
set cells_after  [expr {[dict get $after SLVT] + [dict get $after LVT] + [dict get $after RVT]}]
set summary [open $reports/5_5_recover_summary.txt w]
puts $summary "# Leakage recovery of the dpd block: threshold mix, leakage and slack before"
puts $summary "# and after. Cells are the placed standard cells without taps, fill and"
puts $summary "# decaps. Totals with the SRAMs are estimates, since the SRAM view is"
puts $summary "# typical only and gives its typical leakage at every corner."
puts $summary [format "%-40s %16s %16s" figure before after]
foreach key {SLVT LVT RVT} label {"SLVT cells" "LVT cells" "RVT cells"} {
    set old [dict get $before $key]
    set new [dict get $after $key]
    puts $summary [format "%-40s %8d (%4.1f%%) %8d (%4.1f%%)" $label \
                       $old [expr {100.0 * $old / $cells_before}] $new [expr {100.0 * $new / $cells_after}]]
}
puts $summary [format "%-40s %16d %16d" "standard cells" $cells_before $cells_after]
foreach corner {SS TT FF} {
    puts $summary [format "%-40s %16.5f %16.5f" "leakage at $corner, std cells (mW)" \
                       [dict get $before cell_leakage_$corner] [dict get $after cell_leakage_$corner]]
    puts $summary [format "%-40s %16.4f %16.4f" "leakage at $corner, with SRAMs (mW, estimate)" \
                       [dict get $before leakage_$corner] [dict get $after leakage_$corner]]
}
foreach corner {SS TT FF} {
    puts $summary [format "%-40s %16.1f %16.1f" "setup WNS at $corner (ps)" \
                       [dict get $before setup_$corner] [dict get $after setup_$corner]]
}
puts $summary [format "%-40s %16.1f %16.1f" "setup TNS at SS (ps)" [dict get $before setup_tns_SS] [dict get $after setup_tns_SS]]
foreach corner {SS TT FF} {
    puts $summary [format "%-40s %16.1f %16.1f" "hold WNS at $corner (ps)" \
                       [dict get $before hold_$corner] [dict get $after hold_$corner]]
}
puts $summary [format "%-40s %16.1f" "setup guard at SS (ps)" $guard]
puts $summary [format "%-40s %16d" "passes" $passes]
close $summary
