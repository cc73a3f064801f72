# dpd_1475.limits.toml: Emory-DPD specification limits, 1,475 MHz speed grade

kind = "block"
kit  = "asap7"

# Planned size is about 84,000 placed cells, as for the 1.41 GHz grade. The
# ceiling is twice that, because synthesis settings alone move the count by half.
cells = 168000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# SRAM budgets of the 1.41 GHz grade scaled by the access rate, 1,474.56 / 1,228.8
[power]
macro_mw.fakeram7_64x256 = 7.2
macro_mw.fakeram_256x64  = 2.4

[timing]
max_delay_ns = 0.678

# Clocks by mode
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.678
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name           = ["pclk"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.021]

# Functional ports by interface
[[timing.port]]
name      = ["band_*"]
modes     = ["func"]
input_pct = [0, 40]

[[timing.port]]
name       = ["dac_*"]
modes      = ["func"]
output_pct = [0, 45]

[[timing.port]]
name      = ["obs_*"]
modes     = ["func"]
input_pct = [0, 50]

[[timing.port]]
name      = ["p*", "irq"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name       = ["scan_*", "test_mode"]
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]
optional   = true

# Scan shift
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 50]
output_pct = [0, 50]

# Drivers and loads
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Rate at the DAC port in the full-rate workload, 4 x 368.64 MS/s
[[goal]]
figure = "bench_full_rate_msps"
min    = 1474.56

# Throughput of the mixed-pace workload, as for the 1.41 GHz grade
[[goal]]
figure = "bench_composite_msps"
min    = 1228.8

# Outline of the 1.41 GHz grade, kept: die 212.868 x 177.390 um
[[goal]]
figure = "die_area_um2"
max    = 37761
