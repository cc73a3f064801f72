# ============================================================================
# regions.tcl : unit regions scaled from the plan
# ============================================================================

# Returns {name {x0 y0 x1 y1} ...} in microns, die coordinates, for a core box.
# Macro columns keep their width, and the channels between them scale.
proc plan_regions {core_box} {
    global plan_width plan_height plan_west_width plan_channel_width
    global plan_south_height plan_capture_height keepout_size
    lassign $core_box cx0 cy0 cx1 cy1
    set gain_width 33.25
    set scale_x [expr {($cx1 - $cx0) / $plan_width}]
    set scale_y [expr {($cy1 - $cy0) / $plan_height}]

    set west_x1    [expr {$cx0 + $plan_west_width * $scale_x}]
    set bank0_x1   [expr {$west_x1 + $gain_width}]
    set channel_x1 [expr {$bank0_x1 + $plan_channel_width * $scale_x}]
    set bank1_x1   [expr {$channel_x1 + $gain_width}]
    # The gain columns need three macro heights, so a short core takes the
    # difference from the south region.
    set south_y1   [expr {min($cy0 + $plan_south_height * $scale_y, $cy1 - 3 * 46.8)}]
    if {$south_y1 - $cy0 < 15.0} { error "core of [expr {$cy1 - $cy0}] um is too short for the gain columns" }
    set capture_y1 [expr {$cy0 + max($plan_capture_height * $scale_y, 2 * 42.0)}]
    set die_x1     [expr {$cx1 + $cx0}]
    set keepout_x0 [expr {$die_x1 - $keepout_size}]
    set keepout_y1 $keepout_size

    return [list \
        west    [list $cx0        $capture_y1 $west_x1    $cy1] \
        capture [list $cx0        $cy0        $west_x1    $capture_y1] \
        bank0   [list $west_x1    $south_y1   $bank0_x1   $cy1] \
        channel [list $bank0_x1   $south_y1   $channel_x1 $cy1] \
        bank1   [list $channel_x1 $south_y1   $bank1_x1   $cy1] \
        east    [list $bank1_x1   $keepout_y1 $cx1        $cy1] \
        south   [list $west_x1    $cy0        $keepout_x0 $south_y1] \
        keepout [list $keepout_x0 0.0         $die_x1     $keepout_y1]]
}
