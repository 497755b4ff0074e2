# ----------------------------------------------------------------------------
# config.tcl    fulmar_dpd settings by flow stage
# ----------------------------------------------------------------------------

set top              fulmar_dpd
set build_dir        build/fulmar_dpd
# A scratch copy of the stages may run in another folder.
if {[info exists ::env(TOP_BUILD_DIR)]} {
  set build_dir $::env(TOP_BUILD_DIR)
}
set view_dir         $build_dir/views
set constraints      flow/fulmar_dpd/rate_a.sdc
set corners          {SS FF}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

set sram_masters     {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128}
set lane_mode        rate_a

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set lane_count       8
set lane_channel     5.0
set keepout_width    60.0
set keepout_depth    40.0
set strip_height     35.0
set aspect_ratio     2.4
set min_edge_margin  2.0
set south_rows       10
set lane_row_gap     2
set tap_distance     25
set macro_halo       1.0
set register_gap     6.0
set error_gap        12.0
set fifo_x           10.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density    0.55
set min_layer        M2
set max_layer        M7

# Clock generation cells held at the foot of the column, in rows this wide
set clock_cluster    {u_clock.u_select.* u_clock.u_divider.*}
set cluster_width    20.0

# Output port buffers further from their pin than this (um) are moved to it
set port_buffer_reach 10.0

# Reports before the tree take the planned insertion at SS as ideal latency.
set latency_estimate 420

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_enable      scan_en
set scan_input       scan_in
set scan_output      scan_out
set scan_chains      4
set scan_first_bit   32
set scan_avoid_last  {*_sync*stage\[0\]*}
set scan_own_clocks {obs_clk}
