# dpd.limits.toml: Emory-DPD specification limits

kind = "block"
kit  = "asap7"

# Planned size is about 84,000 placed cells. The ceiling is twice that,
# because synthesis settings alone move the count by half.
cells = 168000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256 = 6.0
macro_mw.fakeram_256x64  = 2.0

[timing]
max_delay_ns = 0.709

# Clocks by mode
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.709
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

# Throughput
[[goal]]
figure = "bench_composite_msps"
min    = 1228.8

# Outline fixed at RTL freeze: die 212.868 x 177.390 um (1.2:1), sized for
# 63% starting utilization over the core less the keep-out.
[[goal]]
figure = "die_area_um2"
max    = 37761
