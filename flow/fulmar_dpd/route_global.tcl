# ----------------------------------------------------------------------------
# route_global.tcl    Top global route and repair at one corner
# ----------------------------------------------------------------------------

source flow/fulmar_dpd/session.tcl
source flow/fulmar_dpd/config_tree.tcl
source flow/lib/report_tree.tcl

# One corner a session, as in hold.tcl. The fast corner's hold is left to
# the routed ECO.
set corners $::env(CORNERS)
load_top_database $build_dir/4_cts.odb
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc_strict $constraints

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The keep-out's routing blockages on M1 to M6 come with the floorplan, so
# only M7 crosses it.
set_routing_layers -signal $min_layer-$max_layer -clock $clock_layers
set_global_routing_layer_adjustment $min_layer-$max_layer $layer_adjustment

pin_access
global_route -congestion_report_file $build_dir/reports/5_1_congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair on routed wires
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
foreach corner [sta::scenes] {
  set scene [sta::find_scene $corner]
  puts [format "5_1_grt before repair %s: setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}

global_route -start_incremental
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
# The first hold repair can stop (RSZ-0064) with short scan hops still
# open, so a second round is run.
repair_hold $hold_margin $setup_margin
repair_hold $hold_margin $setup_margin
detailed_placement
global_route -end_incremental

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

check_placement -verbose
global_connect
estimate_parasitics -global_routing
check_constrained
check_supplies
check_macros
report_tree_stage 5_1_grt $build_dir/reports

write_db $build_dir/5_1_grt.odb
