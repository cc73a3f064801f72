# ============================================================================
# netlist.tcl : ECO netlist patch on the release 1.0 database
# ============================================================================
set block [ord::get_db_block]
set db    [ord::get_db]

proc find_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name" }
    return $net
}

proc find_inst {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    return $inst
}

proc find_pin {inst name} {
    set pin [$inst findITerm $name]
    if {$pin eq "NULL"} { error "eco: [$inst getName] has no pin $name" }
    return $pin
}

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
# Lines: net NAME, inst NAME MASTER X Y, pin INST PIN NET, rewire INST PIN
# NET, remove INST. Stitch lines are for the scan step. Every net that gains
# or loses a pin is routed again.
set created 0
set added   {}
set rewired 0
set removed 0
set touched [dict create]
set patch [open $::env(ECO_PATCH)]
while {[gets $patch line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line " "]
    set kind   [lindex $fields 0]
    switch -- $kind {
        net {
            odb::dbNet_create $block [lindex $fields 1]
        }
        inst {
            set master [$db findMaster [lindex $fields 2]]
            if {$master eq "NULL"} { error "eco: no master [lindex $fields 2]" }
            set inst [odb::dbInst_create $block $master [lindex $fields 1]]
            lappend added [lindex $fields 1]
            incr created
        }
        pin {
            set inst [find_inst $block [lindex $fields 1]]
            [find_pin $inst [lindex $fields 2]] connect [find_net $block [lindex $fields 3]]
            dict set touched [lindex $fields 3] 1
        }
        rewire {
            set pin [find_pin [find_inst $block [lindex $fields 1]] [lindex $fields 2]]
            dict set touched [[$pin getNet] getName] 1
            $pin disconnect
            $pin connect [find_net $block [lindex $fields 3]]
            dict set touched [lindex $fields 3] 1
            incr rewired
        }
        remove {
            set inst [find_inst $block [lindex $fields 1]]
            set nets {}
            foreach pin [$inst getITerms] {
                if {[$pin getNet] ne "NULL" && ![$pin isSpecial]} { lappend nets [[$pin getNet] getName] }
            }
            odb::dbInst_destroy $inst
            foreach name [lsort -unique $nets] {
                set net [find_net $block $name]
                if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                    dict unset touched $name
                    odb::dbNet_destroy $net
                } else {
                    dict set touched $name 1
                }
            }
            incr removed
        }
        stitch {
        }
        default {
            error "eco: unparsed patch line: $line"
        }
    }
}
close $patch
puts "eco: $created cells added, $rewired pins moved, $removed cells removed"

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
# The new registers become scan flops by the release's own swap, which
# touches only plain flops, and the release database has none.
source flow/scan_swap.tcl

# Every new pin must be joined and every new net driven.
set open 0
foreach name $added {
    foreach pin [[find_inst $block $name] getITerms] {
        if {[$pin isSpecial] || [[$pin getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$pin getNet] eq "NULL"} {
            puts "eco: $name/[[$pin getMTerm] getName] is open"
            incr open
        }
    }
}
if {$open} { error "eco: $open pins of new cells are open" }
