# ----------------------------------------------------------------------------
# fulmar_dpd.limits.toml    Top-level sign-off limits
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 32000          # twice the planned 16,000 of top logic

# The top's share of the 3% rail budget. The lane holds the other 1%.
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

# SRAM power estimates for the drop analysis
[power.macro_mw]
fakeregfile_128x64 = 3.0
fakeregfile_64x64  = 1.5
fakeram_256x128    = 5.0

# ----------------------------------------------------------------------------
# Clocks by mode
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk_a"
modes          = ["rate_a", "rate_b", "shift"]
period_ns      = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "clk_b"
modes          = ["rate_a", "rate_b", "shift"]
period_ns      = 1.3333
uncertainty_ns = [0.008, 0.040]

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
name           = "ctl_clk"
modes          = ["rate_a"]
period_ns      = 1.7778
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "ctl_clk"
modes          = ["rate_b"]
period_ns      = 2.6667
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name           = "ctl_clk_out"
modes          = ["rate_a"]
period_ns      = 1.7778
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "ctl_clk_out"
modes          = ["rate_b"]
period_ns      = 2.6667
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name           = "obs_clk"
modes          = ["rate_a"]
period_ns      = 1.7778
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "obs_clk"
modes          = ["rate_b"]
period_ns      = 2.6667
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.040]

# ----------------------------------------------------------------------------
# Upconverter, north
# ----------------------------------------------------------------------------

[[timing.port]]
name     = "up_data*"
modes    = ["rate_a"]
input_ns = [0.0, 0.44]

[[timing.port]]
name     = "up_data*"
modes    = ["rate_b"]
input_ns = [0.0, 0.66]

# ----------------------------------------------------------------------------
# DAC tiles, south
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "dac_data*"
modes     = ["rate_a"]
output_ns = [-0.02, 0.40]

[[timing.port]]
name      = "dac_data*"
modes     = ["rate_b"]
output_ns = [-0.02, 0.60]

# ----------------------------------------------------------------------------
# Observation, west
# ----------------------------------------------------------------------------

# The data is forwarded with obs_clk, so its budget counts from the obs_clk pin.
[[timing.port]]
name     = ["obs_data*", "obs_valid"]
modes    = ["rate_a"]
input_ns = [0.0, 0.89]
against  = "pin"

[[timing.port]]
name     = ["obs_data*", "obs_valid"]
modes    = ["rate_b"]
input_ns = [0.0, 1.33]
against  = "pin"

# ----------------------------------------------------------------------------
# Register interface, west
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "s_axi_*"
modes     = ["rate_a"]
input_ns  = [0.0, 0.80]
output_ns = [0.0, 0.80]

[[timing.port]]
name      = "s_axi_*"
modes     = ["rate_b"]
input_ns  = [0.0, 1.20]
output_ns = [0.0, 1.20]

# ----------------------------------------------------------------------------
# Every port
# ----------------------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# ----------------------------------------------------------------------------
# Throughput and latency
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_samples_per_cycle"
min    = 4.0

[[goal]]
figure = "bench_updates_per_cycle"
min    = 1.8

[[goal]]
figure = "bench_max_latency_cycles"
max    = 5

# ----------------------------------------------------------------------------
# Outline at RTL freeze
# ----------------------------------------------------------------------------

# Eight lanes at 56% utilization give a die of 446.15 x 182.52 um.
[[goal]]
figure = "die_area_um2"
max    = 81432
