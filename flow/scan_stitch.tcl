# ============================================================================
# scan_stitch.tcl : scan chains stitched by placed location
# ============================================================================
source flow/settings.tcl

foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }
read_db $::env(OUT_DIR)/4_place.odb
read_sdc $::env(SDC_FLOW)
source flow/rc.tcl
set_thread_count $threads
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(DONT_USE)

set block   [ord::get_db_block]
set db      [ord::get_db]
set dbu     [$block getDbUnitsPerMicron]
set reports $::env(REPORTS)
file mkdir $reports

# ----------------------------------------------------------------------------
# Flops by clock domain
# ----------------------------------------------------------------------------
# A clock pin is traced back through clock gates and buffers to its port.
proc clock_root {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} { return "" }
        set inst  [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set domains {clk pclk}
foreach clock $domains {
    set flops($clock) {}
    set pairs($clock) {}
}

set stage_one {}
set stage_two {}
foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
    # Spare flops wait on their tie cells and join a chain only when a
    # change puts them to use.
    if {[string match spare_* [$inst getName]] && [$inst isDoNotTouch]} continue
    set clock [clock_root [[$inst findITerm CLK] getNet]]
    if {$clock ni $domains} { error "flop [$inst getName] is clocked from '$clock'" }
    set name [$inst getName]
    if {[regexp {^(.*)\.stage([12])(.*)\$_DFF} $name -> prefix stage index]} {
        if {$stage == 1} { dict set stage_one "$prefix$index" [list $clock $inst] }
        if {$stage == 2} { dict set stage_two "$prefix$index" [list $clock $inst] }
        continue
    }
    lappend flops($clock) $inst
}

# Synchronizer stages go to the start of a chain, first stage before second,
# so that no chain ends on a first stage and no shift path leaves one for
# another register.
dict for {key first} $stage_one {
    if {![dict exists $stage_two $key]} { error "synchronizer $key has no second stage" }
    lassign $first clock inst_one
    lassign [dict get $stage_two $key] clock_two inst_two
    if {$clock ne $clock_two} { error "synchronizer $key spans $clock and $clock_two" }
    lappend pairs($clock) [list $inst_one $inst_two]
}
if {[dict size $stage_two] != [dict size $stage_one]} { error "synchronizer second stages without a first stage" }

# ----------------------------------------------------------------------------
# Chain count by domain
# ----------------------------------------------------------------------------
# Chains 0 to 29 shift on clk and chains 30 and 31 on pclk, as the SDCs time
# their ports.
set chain_ports 32
set chain_limit 600
set chains(clk)  30
set chains(pclk) 2
foreach clock $domains {
    set count [expr {[llength $flops($clock)] + 2 * [llength $pairs($clock)]}]
    set longest [expr {int(ceil($count / double($chains($clock))))}]
    if {$longest > $chain_limit} { error "$clock chains of $longest flops exceed $chain_limit" }
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------
# Flops are walked up and down vertical strips about as wide as one chain's
# patch is tall, and the walk is cut into equal chains.
set die_top [[$block getDieArea] yMax]
set chain_list {}
foreach clock $domains {
    set xs {}
    set ys {}
    set placed {}
    foreach inst $flops($clock) {
        lassign [center $inst] x y
        lappend placed [list $inst $x $y]
        lappend xs $x
        lappend ys $y
    }
    set x0 [tcl::mathfunc::min {*}$xs]
    set area [expr {double([tcl::mathfunc::max {*}$xs] - $x0) * ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set strip [expr {max(1.0, sqrt($area / $chains($clock)))}]

    set keyed {}
    foreach item $placed {
        lassign $item inst x y
        set column [expr {int(($x - $x0) / $strip)}]
        set along [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $along $inst]
    }
    set walk [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }]

    set size [llength $walk]
    for {set index 0} {$index < $chains($clock)} {incr index} {
        set from [expr {$index * $size / $chains($clock)}]
        set to   [expr {($index + 1) * $size / $chains($clock) - 1}]
        set members [lrange $walk $from $to]
        # Each chain ends at the end nearer the scan ports on the north edge,
        # because only the scan output is timed at the core clock's rate.
        set head_y [lindex [center [lindex $members 0]] 1]
        set tail_y [lindex [center [lindex $members end]] 1]
        if {$head_y > $tail_y} { set members [lreverse $members] }
        lappend chain_list [list $clock $members {}]
    }
}

# Each synchronizer joins the chain of its domain whose head is nearest.
foreach clock $domains {
    foreach pair $pairs($clock) {
        lassign [center [lindex $pair 0]] px py
        set best -1
        set best_distance 0
        for {set index 0} {$index < [llength $chain_list]} {incr index} {
            lassign [lindex $chain_list $index] chain_clock members
            if {$chain_clock ne $clock} continue
            lassign [center [lindex $members 0]] hx hy
            set distance [expr {abs($hx - $px) + abs($hy - $py)}]
            if {$best < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        lassign [lindex $chain_list $best] chain_clock members heads
        lappend heads {*}$pair
        lset chain_list $best [list $chain_clock $members $heads]
    }
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# Within each domain, chains are given to port pairs from west to east by the
# x of their tails, and chain i runs from scan_in[i] to scan_out[i].
proc tail_x {chain} { lindex [center [lindex [lindex $chain 1] end]] 0 }
set ordered {}
foreach clock $domains {
    set own [lsearch -all -inline -index 0 $chain_list $clock]
    lappend ordered {*}[lsort -command {apply {{a b} {
        expr {[tail_x $a] < [tail_x $b] ? -1 : ([tail_x $a] > [tail_x $b] ? 1 : 0)}
    }}} $own]
}
set chain_list $ordered

# The tied scan outputs lose their tie cells and buffers.
set ties {}
for {set index 0} {$index < $chain_ports} {incr index} {
    set net [[$block findBTerm "scan_out\[$index\]"] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend ties [$input getNet] }
        }
        odb::dbInst_destroy $driver
    }
}
foreach net [lsort -unique $ties] {
    set loads 0
    set tie_cells {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend tie_cells [$iterm getInst] } else { incr loads }
    }
    if {$loads || [llength [$net getBTerms]]} continue
    foreach cell $tie_cells {
        if {![regexp {^TIE} [[$cell getMaster] getName]]} { error "scan output driven by [[$cell getMaster] getName]" }
        odb::dbInst_destroy $cell
    }
    odb::dbNet_destroy $net
}

set port_buffer [$db findMaster BUFx4_ASAP7_75t_R]
set core        [$block getCoreArea]
set row_top     [expr {[$core yMax] - round($row_height * $dbu)}]

proc add_buffer {name master input output x y {enable NULL}} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm A] connect $input
    if {$enable ne "NULL"} { [$inst findITerm B] connect $enable }
    [$inst findITerm Y] connect $output
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Outside shift each chain's scan input and scan output are held low by an
# AND with scan_en, as the RTL ties the outputs low. The functional mode then
# has no path from a scan input or to a scan output, and the heads and tails
# of the chains are not port registers there.
set port_gate [$db findMaster AND2x2_ASAP7_75t_R]
set enable_net [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
set summary [open $reports/5_1_scan_chains.txt w]
puts $summary [format "%-6s %-5s %6s %6s  %-50s %s" chain clock flops syncs head tail]
set lengths {}
for {set index 0} {$index < [llength $chain_list]} {incr index} {
    lassign [lindex $chain_list $index] clock members heads
    set order [concat $heads $members]

    set in_port  [$block findBTerm "scan_in\[$index\]"]
    set out_port [$block findBTerm "scan_out\[$index\]"]
    set in_x     [[$in_port getBBox] xMin]
    set out_x    [[$out_port getBBox] xMin]

    set in_net   [odb::dbNet_create $block "scan_in_net_$index"]
    set head_net [odb::dbNet_create $block "scan_head_$index"]
    add_buffer "scan_in_buffer_$index" $port_buffer [$in_port getNet] $in_net $in_x $row_top
    add_buffer "scan_in_gate_$index" $port_gate $in_net $head_net $in_x $row_top $enable_net
    set previous $head_net
    foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    set out_net [odb::dbNet_create $block "scan_out_net_$index"]
    add_buffer "scan_out_gate_$index" $port_gate $previous $out_net $out_x $row_top $enable_net
    add_buffer "scan_out_buffer_$index" $port_buffer $out_net [$out_port getNet] $out_x $row_top

    lappend lengths [llength $order]
    puts $summary [format "%-6d %-5s %6d %6d  %-50s %s" $index $clock [llength $order] [llength $heads] \
                       [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $summary
puts [format "scan: %d chains, %d to %d flops, %d synchronizer stages at chain heads" \
          [llength $chain_list] [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] \
          [expr {2 * ([llength $pairs(clk)] + [llength $pairs(pclk)])}]]

# ----------------------------------------------------------------------------
# scan_en tree
# ----------------------------------------------------------------------------
# Timing repair strings buffers and inverters along scan_en as it sees fit.
# They are taken out, and the enable gets a tree of its own, built bottom up
# from clusters of nearby pins, behind a buffer at the port.
set scan_port [$block findBTerm scan_en]
set scan_net  [$scan_port getNet]
set level     [list [list $scan_net 0]]
set repeaters {}
set sinks     {}
while {[llength $level]} {
    set next {}
    foreach item $level {
        lassign $item net parity
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB|INV|CKINV|CKBUF)} $master]} {
                lappend repeaters $inst
                set flip [expr {[regexp {^(CK)?INV} $master] ? !$parity : $parity}]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [list [$output getNet] $flip] }
                }
            } else {
                if {$parity} { error "[$inst getName] reads an inverted scan_en" }
                lappend sinks $iterm
            }
        }
    }
    set level $next
}
foreach inst $repeaters {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            $iterm disconnect
            if {![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
        }
    }
    odb::dbInst_destroy $inst
}
puts "scan_en: removed [llength $repeaters] buffers and inverters over [llength $sinks] pins"

proc pin_center {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Splits {iterm x y} items at the median of their longer side until no group
# holds more than size.
proc split_groups {items size} {
    if {[llength $items] <= $size} { return [list $items] }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$wide ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    concat [split_groups [lrange $sorted 0 $half-1] $size] [split_groups [lrange $sorted $half end] $size]
}

# Levels from the pins up: cluster size and buffer of each level. The port
# buffer drives the top level, and gates other than flops hang on it directly,
# since the clock gates' enables lie behind one more gate.
set tree_levels {
    24 BUFx8_ASAP7_75t_L
    12 BUFx12f_ASAP7_75t_L
    12 BUFx16f_ASAP7_75t_L
}
set gates {}
set flop_pins {}
foreach iterm $sinks {
    if {[[$iterm getMTerm] getName] eq "SE" && [regexp {^SDF} [[[$iterm getInst] getMaster] getName]]} {
        lappend flop_pins $iterm
    } else {
        lappend gates $iterm
    }
}
set items [lmap iterm $flop_pins { concat [list $iterm] [pin_center $iterm] }]
foreach iterm $sinks { $iterm disconnect }
set tree_count 0
set tree_depth 0
foreach {size master_name} $tree_levels {
    if {[llength $items] <= 1} break
    set master [$db findMaster $master_name]
    set next {}
    foreach group [split_groups $items $size] {
        set xs [lmap item $group { lindex $item 1 }]
        set ys [lmap item $group { lindex $item 2 }]
        set x [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]))}]
        set y [expr {round(([tcl::mathop::+ {*}$ys]) / double([llength $ys]))}]
        set net  [odb::dbNet_create $block "scan_en_tree_$tree_count"]
        set inst [odb::dbInst_create $block $master "scan_en_buffer_$tree_count"]
        [$inst findITerm Y] connect $net
        foreach item $group { [lindex $item 0] connect $net }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend next [list [$inst findITerm A] $x $y]
        incr tree_count
    }
    set items $next
    incr tree_depth
}

# The port buffer stands at the pin and drives the top of the tree.
set port_net [odb::dbNet_create $block "scan_en_port"]
set port_x   [[$scan_port getBBox] xMin]
add_buffer "scan_en_port_buffer" [$db findMaster BUFx16f_ASAP7_75t_L] $scan_net $port_net $port_x $row_top
foreach item $items { [lindex $item 0] connect $port_net }
foreach iterm $gates { $iterm connect $port_net }
incr tree_count
incr tree_depth
puts "scan_en tree: $tree_count buffers in $tree_depth levels over [llength $sinks] pins"

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# Later repairs keep to the enable's own tree and the scan port cells.
foreach net [$block getNets] {
    if {[regexp {^scan_en_(tree_[0-9]+|port)$} [$net getName]]} { $net setDoNotTouch 1 }
}
foreach inst [$block getInsts] {
    if {[regexp {^scan_(en_buffer_[0-9]+|en_port_buffer|in_buffer_[0-9]+|in_gate_[0-9]+|out_buffer_[0-9]+|out_gate_[0-9]+)$} [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

write_db      $::env(OUT_DIR)/5_1_scan.odb
write_def     $::env(OUT_DIR)/5_1_scan.def
write_verilog $::env(OUT_DIR)/5_1_scan.v
