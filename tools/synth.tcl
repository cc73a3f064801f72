# ============================================================================
# synth.tcl : gatesyn synthesis of the dpd block
# ============================================================================

set out     [lindex $argv 0]
set top     $env(SYNTH_TOP)
set threads $env(SYNTH_THREADS)
file mkdir $out

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The slow standard-cell libraries come first, since the first sets the units,
# and the SRAM views last.
read_liberty {*}$env(SYNTH_LIBS)
read_liberty {*}$env(SYNTH_MACRO_LIBS)
set_dont_use $env(SYNTH_DONT_USE)
set_thread_count $threads

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------
# Every register stays under its source name and polarity, so that the
# register-by-register checks against the RTL can pair them. Adder and
# product trees that the RTL writes out by hand are built anew for the clock.
set_design_rules -same_polarity -rebuild {adders products}
set_register_policy keep
set_keep_registers

set_keep_hierarchy {*}$env(SYNTH_KEEP)

read_rtl -top $top {*}$env(SYNTH_RTL)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
synthesize -effort high -stages $out/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
report_results            > $out/results.txt
report_cell_usage         > $out/cells_by_module.txt
report_estimate           > $out/estimate.txt
report_checks -path_count 4 > $out/paths.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat -paths $out/$top.v
