# ----------------------------------------------------------------------------
# dpd_lane.toml    Sign-off configuration of dpd_lane
# ----------------------------------------------------------------------------

include = "signoff/dpd_lane.limits.toml"
design  = "designs/dpd_lane.json"
