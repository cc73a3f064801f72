# ============================================================================
# corners.tcl : slow and fast corners for timing and repair
# ============================================================================
# Setup is repaired at the slow corner and hold at both, so both libraries are
# read, each with the SRAMs' one typical view.
define_corners slow fast
foreach lib [concat $slow_libs $macro_libs] { read_liberty -corner slow $lib }
foreach lib [concat $fast_libs $macro_libs] { read_liberty -corner fast $lib }
