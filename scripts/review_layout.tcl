# ============================================================================
# review_layout.tcl : routed figures for the review's layout findings
# ============================================================================
source flow/settings.tcl
source flow/corners.tcl

read_db $::env(CHECK_DB)
foreach corner {slow fast} { read_spef -corner $corner $::env(CHECK_SPEF) }
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
set_thread_count $threads

set block  [ord::get_db_block]
set result [open $::env(CHECK_REPORT) w]

proc line {text} {
    puts $::result $text
    puts $text
}

# ----------------------------------------------------------------------------
# Hold at the SRAM inputs at FF
# ----------------------------------------------------------------------------
line [format "%-40s %-8s %10s %10s" macro pins hold_ps setup_ps]
set worst_hold 1e9
foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} continue
    set hold  1e9
    set setup 1e9
    set count 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [$iterm isClocked]} continue
        set mterm [[$iterm getMTerm] getName]
        if {$mterm eq "clk"} continue
        set pin [get_pins "[$inst getName]/$mterm"]
        set pin_hold  [get_property $pin slack_min]
        set pin_setup [get_property $pin slack_max]
        if {[string is double -strict $pin_hold]}  { set hold  [expr {min($hold, $pin_hold)}] }
        if {[string is double -strict $pin_setup]} { set setup [expr {min($setup, $pin_setup)}] }
        incr count
    }
    set worst_hold [expr {min($worst_hold, $hold)}]
    line [format "%-40s %-8d %10.1f %10.1f" [$inst getName] $count $hold $setup]
}
line [format "sram_input_hold_ps %.1f" $worst_hold]

# ----------------------------------------------------------------------------
# Output stage beyond bank 1
# ----------------------------------------------------------------------------
# The taps' carry-save pair crosses bank 1 into the output stage, so the
# slack of the paths that end in u_output is the figure for that crossing.
set ends [lsearch -all -inline -glob [lmap pin [all_registers -data_pins] { get_full_name $pin }] u_output.*]
set worst 1e9
foreach name $ends {
    set slack [get_property [get_pins $name] slack_max]
    if {[string is double -strict $slack]} { set worst [expr {min($worst, $slack)}] }
}
line [format "output_stage_setup_ps %.1f over %d register inputs" $worst [llength $ends]]
close $result
