# ------------------------------------------------------------------
# slice.limits.toml: specification limits of the channel slice
# ------------------------------------------------------------------

kind = "block"
kit  = "asap7"

# planned size, twice the slice estimate of 23,000 cells
cells = 46000

# ------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# ------------------------------------------------------------------
# Static IR drop
# ------------------------------------------------------------------

# The rail budget is 3% at 1.25 times peak power, so 2.4% at the peak
# workload. The slice keeps 0.6% of it and the top 1.8%.
[limits]
ir_drop_pct = 0.6

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_128x64 = 2.5

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[timing]
max_delay_ns = 1.111

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = "clk"
modes          = ["func_on", "func_off"]
period_ns      = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func_on", "func_off", "shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.033]

# ------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ------------------------------------------------------------------

# 177.12 x 118.8 um: the frozen slice at 53% utilization and 1.5:1
[[goal]]
figure = "die_area_um2"
max    = 21042.0
