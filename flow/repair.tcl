# ============================================================================
# repair.tcl : hold repair with the settings' delay cells
# ============================================================================

# The kit's delay cells are barred from synthesis and setup repair. Where the
# settings name some, hold repair alone may use them, since one delay cell
# holds as long as several buffers.
proc repair_hold {margin} {
    global hold_delay_cells
    if {[llength $hold_delay_cells]} { unset_dont_use $hold_delay_cells }
    repair_timing -hold -hold_margin $margin
    if {[llength $hold_delay_cells]} { set_dont_use $hold_delay_cells }
}
