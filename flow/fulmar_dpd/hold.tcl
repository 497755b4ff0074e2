# ----------------------------------------------------------------------------
# hold.tcl    Top hold repair at one corner after the tree
# ----------------------------------------------------------------------------

source flow/fulmar_dpd/session.tcl
source flow/lib/report_tree.tcl
source flow/fulmar_dpd/config_tree.tcl

set corners $::env(CORNERS)
load_top_database $build_dir/$::env(HOLD_INPUT).odb
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc_strict $constraints
estimate_parasitics -placement
set scene [sta::find_scene [lindex [sta::scenes] 0]]
puts [format "%s before repair at %s: setup WNS %.1f ps, hold WNS %.1f ps, %d hold misses" $::env(HOLD_OUTPUT) $corners \
  [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
  [sta::endpoint_violation_count min]]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The slow session also repairs setup, which the fast session's hold
# buffers can cost, since that session does not see the slow corner.
if {$corners eq "SS"} {
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
}
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
puts [format "%s after repair at %s: setup WNS %.1f ps, hold WNS %.1f ps, %d hold misses" $::env(HOLD_OUTPUT) $corners \
  [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
  [sta::endpoint_violation_count min]]

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

check_constrained
check_supplies
check_macros
if {$::env(HOLD_OUTPUT) eq "4_cts"} {
  report_tree_stage 4_cts $build_dir/reports
}

write_db $build_dir/$::env(HOLD_OUTPUT).odb
