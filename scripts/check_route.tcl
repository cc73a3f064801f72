# ============================================================================
# check_route.tcl : routed database against the flow's gates in one mode
# ============================================================================
source flow/settings.tcl
source flow/corners.tcl

read_db $::env(CHECK_DB)
# A database before leakage recovery has no SPEF yet and is extracted here.
if {$::env(CHECK_SPEF) eq ""} {
    source flow/rc.tcl
    set spef [file rootname $::env(CHECK_REPORT)].spef
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
} else {
    set spef $::env(CHECK_SPEF)
}
foreach corner {slow fast} { read_spef -corner $corner $spef }
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
set_thread_count $threads

set block  [ord::get_db_block]
set mode   $::env(CHECK_MODE)
set result [open $::env(CHECK_REPORT) w]

proc item {key ok figure} {
    puts $::result [format "%-4s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $key $figure]
    puts [format "%-4s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $key $figure]
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Every warning of check_setup counts, and an unread line fails. Unread input
# ports, and register inputs that a set_max_delay bounds (the resets), are
# counted apart.
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops }
set listing [open $::env(CHECK_REPORT).setup w]
puts $listing $text
close $listing

proc held_endpoint {name} {
    set block [ord::get_db_block]
    if {[string first / $name] < 0} {
        set bterm [$block findBTerm $name]
        return [expr {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && ![llength [[$bterm getNet] getITerms]]}]
    }
    set slack [get_property [get_pins $name] slack_max]
    return [expr {[string is double -strict $slack] && abs($slack) < 1e6}]
}

# A spare flop's clock pin waits on its cluster's low tie until a change
# connects it to the tree, so it is counted apart, by name, dont_touch and
# tie (specification, section 19.1).
proc spare_clock {name} {
    set block [ord::get_db_block]
    if {![regexp {^(spare_[0-9]+_flop_[0-9]+)/CLK$} $name -> inst_name]} { return 0 }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || ![$inst isDoNotTouch]} { return 0 }
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^TIELO} [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

set warnings 0
set section ""
foreach line [split $text \n] {
    if {[regexp {^Warning: There (?:is|are) ([0-9]+) (.*)\.$} $line -> count what]} {
        incr warnings
        set section $what
        set counts($what) $count
        set held($what) 0
        set spares($what) 0
    } elseif {[regexp {^\s+(\S+)$} $line -> name] && $section ne ""} {
        if {[regexp {unconstrained endpoint} $section] && [held_endpoint $name]} { incr held($section) }
        if {[regexp {unclocked} $section] && [spare_clock $name]} { incr spares($section) }
    } elseif {[string trim $line] ne ""} {
        item "constraints_${mode}" 0 "unread: $line"
        incr warnings
    }
}
foreach what [lsort [array names counts]] {
    set open [expr {$counts($what) - $held($what) - $spares($what)}]
    item "constraints_${mode}" [expr {$open == 0}] "$counts($what) $what, $held($what) unread or bounded, $spares($what) spare flops on their ties"
}
if {!$warnings} { item "constraints_${mode}" 1 "check_setup clean" }

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
foreach corner {slow fast} {
    set setup [worst_slack -max -scene $corner]
    set hold  [worst_slack -min -scene $corner]
    item "slack_setup_${mode}_$corner" [expr {$setup >= 0}] [format "%.1f ps" $setup]
    item "slack_hold_${mode}_$corner"  [expr {$hold >= 0}]  [format "%.1f ps" $hold]
}
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
    > $::env(CHECK_REPORT).setup_paths
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
    > $::env(CHECK_REPORT).hold_paths

# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------
# Each cell's supply pins on VDD and VSS, and every signal net with more than
# one pin carries routed wire.
set open_supply 0
set unrouted    0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} { incr open_supply }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
item supply_pins  [expr {$open_supply == 0}] "$open_supply unconnected"
item routed_nets  [expr {$unrouted == 0}]    "$unrouted without wire"

# ----------------------------------------------------------------------------
# Router violations
# ----------------------------------------------------------------------------
set drc_report $::env(CHECK_DRC)
if {![file exists $drc_report]} {
    item route_drc 0 "no report $drc_report"
} else {
    set handle [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    item route_drc [expr {$violations == 0}] "$violations violations"
}
close $result
