# ============================================================================
# dpd_1475_func.sdc : functional mode constraints, 1,475 MHz grade
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk  -period 678   [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional operation holds the scan enable and the test mode low, which
# selects the data input of every flop and leaves the clock gates to their
# enables.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# band inputs
set band_ports [get_ports {band_a_* band_b_*}]
set_input_delay {*}$core -max 271.2 $band_ports
set_input_delay {*}$core -min 0   $band_ports

# observation input
set obs_ports [get_ports {obs_*}]
set_input_delay {*}$core -max 339.0 $obs_ports
set_input_delay {*}$core -min 0   $obs_ports

# DAC output
set dac_ports [get_ports {dac_*}]
set_output_delay {*}$core -max 305.1 $dac_ports
set_output_delay {*}$core -min 0   $dac_ports

# APB
set apb_inputs  [get_ports {paddr* psel penable pwrite pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr irq}]
set_input_delay  {*}$apb -max 4000 $apb_inputs
set_input_delay  {*}$apb -min 0    $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0    $apb_outputs

# scan and test: chains 0 to 29 shift on clk, chains 30 and 31 on pclk
set core_scan_inputs  [get_ports {scan_en test_mode}]
set core_scan_outputs {}
set apb_scan_inputs   {}
set apb_scan_outputs  {}
for {set chain 0} {$chain < 32} {incr chain} {
    set side [expr {$chain < 30 ? "core" : "apb"}]
    lappend ${side}_scan_inputs  [get_ports "scan_in\[$chain\]"]
    lappend ${side}_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core -max 339.0 $core_scan_inputs
set_input_delay  {*}$core -min 0    $core_scan_inputs
set_output_delay {*}$core -max 339.0 $core_scan_outputs
set_output_delay {*}$core -min 0    $core_scan_outputs
set_input_delay  {*}$apb  -max 5000 $apb_scan_inputs
set_input_delay  {*}$apb  -min 0    $apb_scan_inputs
set_output_delay {*}$apb  -max 5000 $apb_scan_outputs
set_output_delay {*}$apb  -min 0    $apb_scan_outputs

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
