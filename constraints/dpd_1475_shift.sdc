# ============================================================================
# dpd_1475_shift.sdc : scan shift mode constraints, 1,475 MHz grade
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift holds the scan enable and the test mode high, which selects the scan
# input of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAMs have a typical view only, so they carry twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram*]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets against the mean clock arrival
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb  [at_mean_arrival pclk]

# core clock ports, with scan chains 0 to 29
set core_inputs  [get_ports {band_a_* band_b_* obs_* scan_en test_mode}]
set core_outputs [get_ports {dac_*}]
set apb_inputs   [get_ports {paddr* psel penable pwrite pwdata*}]
set apb_outputs  [get_ports {prdata* pready pslverr irq}]
for {set chain 0} {$chain < 32} {incr chain} {
    set side [expr {$chain < 30 ? "core" : "apb"}]
    lappend ${side}_inputs  [get_ports "scan_in\[$chain\]"]
    lappend ${side}_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core -max 5000 $core_inputs
set_input_delay  {*}$core -min 0    $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs

# APB, with scan chains 30 and 31
set_input_delay  {*}$apb -max 5000 $apb_inputs
set_input_delay  {*}$apb -min 0    $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0    $apb_outputs

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# Each reset enters a two-flop synchronizer, so its path is bounded by one
# core period and has no hold requirement.
set_max_delay 678 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# ----------------------------------------------------------------------------
# Crossings between clk and pclk
# ----------------------------------------------------------------------------
# Requests and acknowledges pass two-flop synchronizers and their data is held
# by the four-phase handshake, so every crossing gets one core period and no
# hold check.
set_max_delay 678 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay 678 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
