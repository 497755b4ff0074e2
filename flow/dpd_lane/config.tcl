# ----------------------------------------------------------------------------
# config.tcl    dpd_lane settings by flow stage
# ----------------------------------------------------------------------------

set top              dpd_lane
set build_dir        build/dpd_lane
# A scratch copy of the stages may run in another folder.
if {[info exists ::env(LANE_BUILD_DIR)]} {
  set build_dir $::env(LANE_BUILD_DIR)
}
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

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

set threads          8
set repair_corners   {SS FF}
set view_dir         build/dpd_lane/views

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Scan enable released for repair, read after the mode's own constraints
set repair_constraints flow/dpd_lane/repair.sdc

set port_buffer      BUFx4_ASAP7_75t_R

set root_gate        u_root_gate
set root_gate_master ICGx4_ASAP7_75t_SL

# Each table row gate drives its ten flops with no buffer of its own
set row_gate_master  ICGx5_ASAP7_75t_SL

set cts_root_buffer  BUFx16f_ASAP7_75t_SL
set cts_buffers      {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set cts_gate_cluster_size     16
set cts_gate_cluster_diameter 25
set clock_layers     M4-M6

# Slew and load are repaired 20% inside the Liberty limits, because the
# extracted decode nets of some 60 loads read 10% slower than their global
# route.
set slew_margin      20
set cap_margin       20

# Setup is repaired 30 ps past zero, because the extracted lane read 34 ps
# worse than its global route on the reset fan-out. Hold is repaired after
# the tree and after global routing to the routed margin plus the 99th
# percentile of what a stage's hold slack lost by routing (specification,
# Hold margins).
set setup_margin     30
set hold_margin      7

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set layer_adjustment 0.25

# The clk pin's net runs about 75 um on M5 from the port to the root gate.
# Routed at the default spacing it met 14.9 fF against 10.4 fF with the same
# route, all of it coupling, and the lane's insertion rose by 14.8 ps to
# 219.9 ps at SS against its 215 ps share (run clean_run_5). It gets double
# spacing on the clock layers, at the default width, before global routing.
set clock_port_nets    {clk}
set clock_port_spacing {M4 0.048 M5 0.048 M6 0.064}

# Detailed routing starts only from a global route this close to met
set route_slack_floor -15

# ----------------------------------------------------------------------------
# ECO on the routed block
# ----------------------------------------------------------------------------

# The routed lane is repaired to the specification's floor of 2 ps plus the
# spread of sign-off and flat timing against the flow, rounded up (Hold
# margins).
set eco_setup_margin 5
set eco_hold_margin  2.5

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Fillers of every flavour, since a gap takes the implant of its neighbours
set filler_masters   {}
foreach vt {L R SL} {
  lappend filler_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
