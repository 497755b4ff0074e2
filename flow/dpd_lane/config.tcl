# ----------------------------------------------------------------------------
# config.tcl    dpd_lane settings by flow stage
# ----------------------------------------------------------------------------

set top              dpd_lane
set build_dir        build/dpd_lane
set constraints      flow/dpd_lane/rate_a.sdc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set utilization      0.56
set core_margin      1.08
set tap_distance     25
set pin_layer        M5
set phase_columns    {u_column_0 u_column_1 u_column_2 u_column_3}

# Height over width of the planned 41 x 143 um lane
set aspect_ratio     3.49

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density    0.70
set min_layer        M2
set max_layer        M6

# Root gate and lane tree of the clock budget (35 + 140 ps)
set latency_estimate 175

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_enable      scan_en
set scan_input       scan_in
set scan_output      scan_out
set scan_chains      4
set scan_avoid_last  {}
