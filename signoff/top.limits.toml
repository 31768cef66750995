# ------------------------------------------------------------------
# top.limits.toml: specification limits of the rebalancer top
# ------------------------------------------------------------------

kind = "block"
kit  = "asap7"

# planned size, twice the top estimate of 12,000 cells
cells = 24000

# ------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ------------------------------------------------------------------
# Static IR drop
# ------------------------------------------------------------------

# The rail budget is 3% at 1.25 times peak power, so 2.4% at the peak
# workload. The top keeps 1.8% of it and each slice 0.6%.
[limits]
ir_drop_pct = 1.8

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
# Port budgets
# ------------------------------------------------------------------

# host ingress
[[timing.port]]
name     = ["host_req_*"]
modes    = ["func_on", "func_off"]
input_ns = [0.0, 0.445]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 3.0

# copy read data
[[timing.port]]
name     = ["copy_rd_*"]
modes    = ["func_on", "func_off"]
input_ns = [0.0, 0.500]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 3.0

# channel requests and copy write data
[[timing.port]]
name      = ["chan_req_*", "copy_wr_*"]
modes     = ["func_on", "func_off"]
output_ns = [0.0, 0.555]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 3.0

# register ring
[[timing.port]]
name      = ["ring_in_*", "ring_out_*"]
modes     = ["func_on", "func_off", "shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 3.0

# other ports on the core clock
[[timing.port]]
name      = ["*"]
modes     = ["func_on", "func_off"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.555]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 3.0

# scan shift
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 3.0

# ------------------------------------------------------------------
# Throughput of the sustained workload
# ------------------------------------------------------------------

[[goal]]
figure = "bench_accept_pct"
min    = 95.0

[[goal]]
figure = "bench_stripe_cycles"
max    = 160.0

# 128 beats a stripe, besides hazard stalls
[[goal]]
figure = "stripe_cycles_less_stalls"
value  = "bench_stripe_cycles - bench_stripe_stall_cycles"
max    = 128.0

# ------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ------------------------------------------------------------------

# 764 x 307 um: four slices of 177.12 um and three channels of at most
# 12 um across, two slice rows of 118.8 um and the spine up
[[goal]]
figure = "die_area_um2"
max    = 234550.0
