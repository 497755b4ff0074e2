# ----------------------------------------------------------------------------
# hold.tcl    Top hold repair at one corner after the tree
# ----------------------------------------------------------------------------

source flow/fulmar_dpd/session.tcl
source flow/lib/report_tree.tcl
source flow/fulmar_dpd/config_tree.tcl

# Each session repairs one mode at one corner, with the lanes' views of that
# mode. Shift times scan_en and the test ports, which rate A holds still.
set corners   $::env(CORNERS)
set hold_mode $::env(MODE)
set lane_mode $hold_mode
set constraints flow/fulmar_dpd/$hold_mode.sdc
load_top_database $build_dir/$::env(HOLD_INPUT).odb
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc_strict $constraints
estimate_parasitics -placement
set scene [sta::find_scene [lindex [sta::scenes] 0]]
puts [format "%s before repair in %s at %s: setup WNS %.1f ps, hold WNS %.1f ps, %d hold misses" $::env(HOLD_OUTPUT) $hold_mode $corners \
  [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
  [sta::endpoint_violation_count min]]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The last session, rate A at SS, also repairs setup, which the hold buffers
# of the other sessions can cost, since those do not see it.
if {$corners eq "SS" && $hold_mode eq "rate_a"} {
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
}
set session_margin $hold_margin
if {[dict exists $hold_session_margin $hold_mode:$corners]} {
  set session_margin [dict get $hold_session_margin $hold_mode:$corners]
}
puts "$::env(HOLD_OUTPUT): hold margin $session_margin ps"
# A first round can stop (RSZ-0064) with short scan hops still open, so a
# second round is run, as at global route.
repair_timing -hold -hold_margin $session_margin -setup_margin $setup_margin
repair_timing -hold -hold_margin $session_margin -setup_margin $setup_margin

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
puts [format "%s after repair in %s at %s: setup WNS %.1f ps, hold WNS %.1f ps, %d hold misses" $::env(HOLD_OUTPUT) $hold_mode $corners \
  [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
  [sta::endpoint_violation_count min]]

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

check_constrained [expr {$hold_mode eq "shift"}]
check_supplies
check_macros
if {$::env(HOLD_OUTPUT) eq "4_cts"} {
  report_tree_stage 4_cts $build_dir/reports
}

write_db $build_dir/$::env(HOLD_OUTPUT).odb
