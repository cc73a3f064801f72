# ============================================================================
# scan_swap.tcl : plain flops replaced by their scan twins
# ============================================================================
# Each DFFHQN becomes the SDFH of the same drive and threshold under the same
# name, so that the registers still pair with the RTL.

set block   [ord::get_db_block]
set db      [ord::get_db]
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} { error "scan_en has no net" }

set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $plain -> drive flavor]} continue
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_${flavor}]
    if {$twin eq "NULL"} { error "no scan twin for $plain" }

    set name   [$inst getName]
    set clock  [[$inst findITerm CLK] getNet]
    set data   [[$inst findITerm D] getNet]
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} { set output [odb::dbNet_create $block "${name}_scan_hold"] }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    [$scan findITerm CLK] connect $clock
    [$scan findITerm D]   connect $data
    [$scan findITerm QN]  connect $output
    [$scan findITerm SE]  connect $scan_en
    # SI holds the flop's own output until the chains are stitched after
    # placement, so that no scan input floats.
    [$scan findITerm SI]  connect $output
    incr swapped
}

set left 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF} $master]} { incr left }
}
puts "scan swap: $swapped flops, $left without a scan twin"
if {$left} { error "$left flops have no scan twin" }
