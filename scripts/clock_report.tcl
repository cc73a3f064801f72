# ============================================================================
# clock_report.tcl : clock latency and skew at every corner
# ============================================================================
source flow/settings.tcl

set corners {ss tt ff}
define_corners {*}$corners
foreach corner $corners variable {SLOW_LIBS TYPICAL_LIBS FAST_LIBS} {
    foreach lib [concat $::env($variable) $macro_libs] { read_liberty -corner $corner $lib }
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source flow/rc.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
sta::worst_slack_cmd max

# Mean of early and late arrival of the rising clock edge at a pin, in ps.
proc rise_arrival {pin corner} {
    sta::redirect_string_begin
    report_arrival -scene $corner -digits 3 $pin
    set text [sta::redirect_string_end]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
    expr {($early + $late) / 2.0}
}

proc summary {name values} {
    if {![llength $values]} { return [format "%-24s %6s  no arrivals" $name 0] }
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    format "%-24s %6d %9.1f %9.1f %9.1f %9.1f" $name [llength $values] $low $mean $high [expr {$high - $low}]
}

# ----------------------------------------------------------------------------
# Register, clock gate and SRAM pins
# ----------------------------------------------------------------------------
set failures 0
set rule [string repeat = 72]
foreach corner $corners {
    puts $rule
    puts [format "%-24s %6s %9s %9s %9s %9s" "$corner: sinks" pins "min ps" "mean ps" "max ps" "skew ps"]
    puts $rule
    foreach clock {clk pclk} {
        set registers {}
        foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
            if {![regexp {^SDF} [get_property [$pin instance] ref_name]]} continue
            set arrival [rise_arrival $pin $corner]
            if {$arrival eq ""} { incr failures } else { lappend registers $arrival }
        }
        if {![llength $registers]} { incr failures }
        set gates {}
        foreach cell [get_cells -filter "ref_name =~ ICG*"] {
            set arrival [rise_arrival [get_pins [get_full_name $cell]/CLK] $corner]
            set names [lmap found [get_property [get_pins [get_full_name $cell]/CLK] clocks] { get_name $found }]
            if {$arrival ne "" && $clock in $names} { lappend gates $arrival }
        }
        puts [summary "$clock registers" $registers]
        puts [summary "$clock clock gates" $gates]
        set mean($clock) [expr {[llength $registers] ? [tcl::mathop::+ {*}$registers] / double([llength $registers]) : 0.0}]
    }
    puts $rule
    foreach cell [get_cells -filter "ref_name =~ fakeram*"] {
        set arrival [rise_arrival [get_pins [get_full_name $cell]/clk] $corner]
        if {$arrival eq ""} { incr failures; puts [format "%-44s no arrival" [get_full_name $cell]]; continue }
        puts [format "%-44s %9.1f ps, %6.1f ps before the register mean" [get_full_name $cell] $arrival \
                  [expr {$mean(clk) - $arrival}]]
    }
}
puts $rule
puts [expr {$failures ? "CLOCK REPORT FAIL ($failures pins without a clock arrival)" : "CLOCK REPORT DONE"}]
exit [expr {$failures ? 1 : 0}]
