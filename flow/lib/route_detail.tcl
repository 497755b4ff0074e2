# ----------------------------------------------------------------------------
# route_detail.tcl    Detailed route of a globally routed block
# ----------------------------------------------------------------------------

source flow/lib/platform.tcl
source flow/lib/checks.tcl
source $::env(BLOCK_CONFIG)
set_thread_count $threads

# A block may put a stage between global and detailed routing.
set route_input [expr {[info exists ::env(ROUTE_INPUT)] ? $::env(ROUTE_INPUT) : "5_1_grt"}]
load_database $build_dir/$route_input.odb $repair_corners
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc_strict $constraints

# ----------------------------------------------------------------------------
# Entry condition
# ----------------------------------------------------------------------------

# Detailed routing takes most of the run, so it starts only from a global
# route without overflow whose setup slack is close to met.
if {![grt::have_routes]} {
  error "$route_input.odb holds no global route"
}
estimate_parasitics -global_routing
foreach corner [sta::scenes] {
  set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]
  if {$slack < $route_slack_floor} {
    error [format "setup WNS %.1f ps at %s is below the floor of %s ps for detailed routing" $slack $corner $route_slack_floor]
  }
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set_routing_layers -signal $min_layer-$max_layer -clock $clock_layers
detailed_route \
  -output_drc $build_dir/reports/5_route_drc.rpt \
  -output_maze $build_dir/reports/5_route_maze.log \
  -verbose 1

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

if {[check_antennas -report_file $build_dir/reports/5_route_antennas.rpt] > 0} {
  error "antenna violations after detailed routing"
}
if {![design_is_routed]} {
  error "nets left unrouted"
}
report_design_area

write_db $build_dir/5_route.odb
