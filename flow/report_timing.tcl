# ============================================================================
# report_timing.tcl : slack summary and paths of a stage
# ============================================================================

# Writes REPORTS/STAGE_timing.txt with setup and hold at each corner, the worst
# paths beside it, and prints one line a corner.
proc report_stage_timing {stage} {
    set reports $::env(REPORTS)
    set summary [open $reports/${stage}_timing.txt w]
    foreach corner {slow fast} {
        set setup_wns [worst_slack -max -scene $corner]
        set setup_tns [total_negative_slack -max -scene $corner]
        set hold_wns  [worst_slack -min -scene $corner]
        set hold_tns  [total_negative_slack -min -scene $corner]
        puts $summary [format "%-5s setup_wns_ps %9.1f" $corner $setup_wns]
        puts $summary [format "%-5s setup_tns_ps %9.1f" $corner $setup_tns]
        puts $summary [format "%-5s hold_wns_ps  %9.1f" $corner $hold_wns]
        puts $summary [format "%-5s hold_tns_ps  %9.1f" $corner $hold_tns]
        puts [format "%s %-5s setup WNS %7.1f ps, TNS %9.1f ps, hold WNS %7.1f ps, TNS %8.1f ps" \
                  $stage $corner $setup_wns $setup_tns $hold_wns $hold_tns]
    }

    close $summary
    report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
        -fields {slew capacitance fanout} > $reports/${stage}_paths.txt
    report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
        > $reports/${stage}_hold.txt
}

# Cell, buffer and clock buffer counts, fill, taps and macros aside.
proc report_cell_counts {stage} {
    set cells 0
    set buffers 0
    set clock_buffers 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        incr cells
        if {[regexp {^(BUF|HB)} [$master getName]]} {
            incr buffers
            if {[regexp {^clk} [$inst getName]]} { incr clock_buffers }
        }
    }
    puts [format "%s cells %d, buffers %d, clock buffers %d" $stage $cells $buffers $clock_buffers]
}
