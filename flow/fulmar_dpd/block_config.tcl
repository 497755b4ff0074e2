# ----------------------------------------------------------------------------
# block_config.tcl    fulmar_dpd settings for the shared routing stages
# ----------------------------------------------------------------------------

# The stages from detailed routing on are the lane's scripts in flow/lib,
# which source this file as their block configuration. Loading a database
# here also reads the lanes' and SRAMs' timing views.
source flow/fulmar_dpd/session.tcl
source flow/fulmar_dpd/config_tree.tcl

set threads          6
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}

# The generated clocks mix their latencies when both corners share a
# session, so the top is timed one corner a session wherever the figure
# decides something. CORNERS names the corners of a session.
set repair_corners   {SS FF}
if {[info exists ::env(CORNERS)]} {
  set repair_corners $::env(CORNERS)
}

# An ECO round in another mode reads that mode's SDC and lane views.
if {[info exists ::env(MODE)]} {
  set lane_mode   $::env(MODE)
  set constraints flow/fulmar_dpd/$lane_mode.sdc
}

# The lanes' views are read from their own folder also while the block's
# hand-off views are written elsewhere.
set lane_view_dir    $view_dir
if {[info exists ::env(HANDOFF_DIR)]} {
  set view_dir $::env(HANDOFF_DIR)
}

proc load_database {odb {session_corners SS}} {
  set ::corners $session_corners
  set handoff_dir $::view_dir
  set ::view_dir $::lane_view_dir
  load_top_database $odb
  set ::view_dir $handoff_dir
}

# Detailed routing starts only from a global route this close to met
set route_slack_floor -15

# ECO on the routed top
# The ECO reads the mode SDC again, since the top has no flow-only additions.
set repair_constraints $constraints
set eco_setup_margin 5

# The routed top is repaired to the specification's floor of 2 ps plus the
# spread of sign-off and flat timing against the flow, rounded up (Hold
# margins).
set eco_hold_margin  2.5

# Fillers of every flavour, since a gap takes the implant of its neighbours
set filler_masters   {}
foreach vt {L R SL} {
  lappend filler_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

