# ----------------------------------------------------------------------------
# dpd_lane.toml    Sign-off configuration of dpd_lane
# ----------------------------------------------------------------------------

include = "signoff/dpd_lane.limits.toml"
design  = "designs/dpd_lane.json"

[files]
synth = "build/dpd_lane/1_synth.v"
odb   = "build/dpd_lane/6_final.odb"
gds   = "build/dpd_lane/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "rate_a"
sdc  = ["flow/dpd_lane/rate_a.sdc"]

[[mode]]
name = "rate_b"
sdc  = ["flow/dpd_lane/rate_b.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/dpd_lane/shift.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to SDFH after the floorplan and stitched into four chains after global placement"

# The lane's clock control is its root gate alone, whose test enable is
# scan_en. scan_mode belongs to the scan interface that every lane shares.
[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "scan_mode is part of the lane's scan interface but no lane logic needs it"

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The lane's budgets are the top's pin budgets plus the top's own wiring
# between its pins and the lane in the north strip.

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name     = "in_data*"
modes    = ["rate_a"]
input_ns = [0.0, 0.50]

[[timing.port]]
name     = "in_data*"
modes    = ["rate_b"]
input_ns = [0.0, 0.75]

[[timing.port]]
name      = "out_data*"
modes     = ["rate_a"]
output_ns = [-0.02, 0.46]

[[timing.port]]
name      = "out_data*"
modes     = ["rate_b"]
output_ns = [-0.02, 0.69]

[[timing.port]]
name     = ["rst_n", "tbl_wr_*", "scan_mode", "scan_in*"]
modes    = ["rate_a"]
input_ns = [0.0, 0.45]

[[timing.port]]
name     = ["rst_n", "tbl_wr_*", "scan_mode", "scan_in*"]
modes    = ["rate_b"]
input_ns = [0.0, 0.675]

[[timing.port]]
name     = "clk_en"
modes    = ["rate_a"]
input_ns = [0.0, 0.35]

[[timing.port]]
name     = "clk_en"
modes    = ["rate_b"]
input_ns = [0.0, 0.525]

[[timing.port]]
name      = ["obs_code*", "obs_index*", "scan_out*"]
modes     = ["rate_a"]
output_ns = [-0.02, 0.45]

[[timing.port]]
name      = ["obs_code*", "obs_index*", "scan_out*"]
modes     = ["rate_b"]
output_ns = [-0.02, 0.675]

[[timing.port]]
name      = ["clk_en", "rst_n", "in_data*", "tbl_wr_*", "scan_en", "scan_mode", "scan_in*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]

[[timing.port]]
name      = ["out_data*", "obs_code*", "obs_index*", "scan_out*"]
modes     = ["shift"]
output_ns = [-0.02, 4.0]

# ----------------------------------------------------------------------------
# Goals of release 1.2
# ----------------------------------------------------------------------------

# Power below release 1.1's 12.49 mW, with the same workload (specification,
# Hold margins). The other goal of the release, hold repair cells at half of
# release 1.1's 2,652 or fewer, has no figure in sign-off: the run record
# counts them from the routed database.
[[goal]]
figure = "power_mw"
max    = 12.48
