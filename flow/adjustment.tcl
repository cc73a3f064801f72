# ============================================================================
# adjustment.tcl : global routing capacity adjustment by layer
# ============================================================================

# Global routing keeps a share of each layer's tracks free for detailed
# routing ($routing_adjustment). The global router already takes out the
# tracks under the power straps, so on the strap layers the straps count
# towards that share: a layer whose straps take g of its tracks is cut by
# 1 - (1 - share) / (1 - g) more, and keeps the same share of all its tracks
# free. M2 to M4 keep the whole share, since it stands for the ways into the
# cells' and the SRAMs' pins, which the straps do not give.
proc strap_track_share {layer_name} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set layer [$tech findLayer $layer_name]
    set pitch   [$layer getPitch]
    set width   [$layer getWidth]
    set spacing [$layer getSpacing]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set die [$block getDieArea]
    if {$horizontal} {
        set span  [expr {[$die dx]}]
        set tracks [expr {double([$die dy]) / $pitch}]
    } else {
        set span  [expr {[$die dy]}]
        set tracks [expr {double([$die dx]) / $pitch}]
    }
    # Track length lost: each strap takes every track whose wire would come
    # within the layer's spacing of it.
    set lost 0.0
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] ne $layer || [$box isVia]} continue
                if {$horizontal} {
                    set across [$box getDY]; set along [$box getDX]
                } else {
                    set across [$box getDX]; set along [$box getDY]
                }
                if {$along <= $across} continue
                set lost [expr {$lost + ($across + 2.0 * $spacing + $width) / $pitch * $along}]
            }
        }
    }
    expr {$lost / ($tracks * $span)}
}

# Sets the adjustment of each signal layer and returns {layer adjustment share ...}.
proc set_routing_adjustments {share strap_layers other_layers} {
    set result {}
    foreach layer $other_layers {
        set_global_routing_layer_adjustment $layer $share
        lappend result $layer $share 0.0
    }
    foreach layer $strap_layers {
        set taken [strap_track_share $layer]
        set adjustment [expr {max(0.0, 1.0 - (1.0 - $share) / (1.0 - $taken))}]
        set_global_routing_layer_adjustment $layer $adjustment
        lappend result $layer [format %.3f $adjustment] [format %.3f $taken]
    }
    return $result
}
