# ============================================================================
# scan.tcl : new scan flops stitched into the chains
# ============================================================================
# Each new flop goes just ahead of the chain flop named in the patch, the
# nearest of its own clock, and takes that flop's scan enable net.
set block [ord::get_db_block]

set stitched 0
set patch [open $::env(ECO_PATCH)]
while {[gets $patch line] >= 0} {
    set fields [split $line " "]
    if {[lindex $fields 0] ne "stitch"} continue
    set flop   [find_inst $block [lindex $fields 1]]
    set before [find_inst $block [lindex $fields 2]]

    set scan_net   [[find_pin $before SI] getNet]
    set enable_net [[find_pin $before SE] getNet]
    set output_net [[find_pin $flop QN] getNet]

    # The scan enable tree is kept from repair, so its net is opened for the
    # new load and kept again.
    foreach {pin net} [list SI $scan_net SE $enable_net] {
        set old [[find_pin $flop $pin] getNet]
        if {$old ne "NULL"} { dict set touched [$old getName] 1 }
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        [find_pin $flop $pin] disconnect
        [find_pin $flop $pin] connect $net
        $net setDoNotTouch $kept
        dict set touched [$net getName] 1
    }
    [find_pin $before SI] disconnect
    [find_pin $before SI] connect $output_net
    dict set touched [$output_net getName] 1
    incr stitched
}
close $patch
puts "eco: $stitched flops stitched"
