# ============================================================================
# dpd_1475_flow.sdc : layout constraints of the 1,475 MHz grade, test ports free
# ============================================================================
source [file join [file dirname [info script]] dpd_1475_func.sdc]

# ----------------------------------------------------------------------------
# Test ports
# ----------------------------------------------------------------------------
# Layout leaves scan_en and test_mode free, so that the shift paths into the
# scan inputs of the flops get hold repair in the same runs as the functional
# paths. Setup from the enables and scan inputs and to the scan outputs is not
# repaired here, because the shift mode times it at its own 10 ns period and
# the functional mode holds them low, the scan ports through an AND with
# scan_en.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_false_path -setup -from [get_ports {scan_en test_mode scan_in*}]
set_false_path -setup -to   [get_ports scan_out*]
