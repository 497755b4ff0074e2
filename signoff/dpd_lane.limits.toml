# ----------------------------------------------------------------------------
# dpd_lane.limits.toml    Lane partition sign-off limits
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 48000          # twice the planned 24,000

# The lane's share of the 3% rail budget. The top holds the other 2%.
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

# ----------------------------------------------------------------------------
# Clocks by mode
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["rate_a"]
period_ns      = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "core_clk"
modes          = ["rate_b"]
period_ns      = 1.3333
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.040]

# ----------------------------------------------------------------------------
# Throughput and latency
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_samples_per_cycle"
min    = 4.0

[[goal]]
figure = "bench_max_latency_cycles"
max    = 5

# ----------------------------------------------------------------------------
# Outline at RTL freeze
# ----------------------------------------------------------------------------

# 3,216 um2 of cells at 56% gives a lane of 42.77 x 143.64 um.
[[goal]]
figure = "die_area_um2"
max    = 6144
