# ============================================================================
# settings_2_2.tcl : repair margin of release 2.2
# ============================================================================
# Read after settings_1475.tcl and settings_2_1.tcl, whose settings release
# 2.2 keeps.

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The ECO repairs with scan_en and test_mode free, where the func mode holds
# them at 0, and in run fix_first the func mode read 3.9 ps less setup on the
# widened IM3 coefficient product (-0.4 ps against +3.5 ps). A 10 ps margin
# covers that difference.
set eco_setup_margin   10
