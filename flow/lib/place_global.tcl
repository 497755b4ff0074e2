# ----------------------------------------------------------------------------
# place_global.tcl    Timing-driven global placement and scan stitching
# ----------------------------------------------------------------------------

source flow/lib/platform.tcl
source flow/lib/scan.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source $::env(BLOCK_CONFIG)

load_database $build_dir/2_floorplan.odb
read_sdc_strict $constraints
set_routing_layers -signal $min_layer-$max_layer

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Chains are stitched by location, so this waits for global placement.
scan_stitch_chains $scan_chains $scan_input $scan_output $build_dir/scan_chains.txt $scan_avoid_last

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

global_connect
check_constrained
check_supplies 0
check_macros
report_stage 3_place_global $build_dir/reports $latency_estimate

write_db $build_dir/3_place_global.odb
