# ----------------------------------------------------------------------------
# place_detail.tcl    Electrical repair and detailed placement
# ----------------------------------------------------------------------------

source flow/lib/platform.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source $::env(BLOCK_CONFIG)

load_database $build_dir/3_place_global.odb
read_sdc_strict $constraints
set_routing_layers -signal $min_layer-$max_layer

# ----------------------------------------------------------------------------
# Fences
# ----------------------------------------------------------------------------

# Fences shape global placement only. Repair buffers join no group and would
# be pushed out of the fences, so the groups are released before repair and
# legalization, which move cells by a site or two.
foreach group [[ord::get_db_block] getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design

# Repair aims 20 ps past zero, because the clock tree and routing take back
# part of the slack seen with ideal clocks and estimated wires.
repair_timing -setup -setup_margin 20

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

global_connect
check_constrained
check_supplies
check_macros
report_stage 3_place $build_dir/reports $latency_estimate

write_db $build_dir/3_place.odb
