# ----------------------------------------------------------------------------
# route_global.tcl    Global route, repair and antennas
# ----------------------------------------------------------------------------

source flow/lib/platform.tcl
source flow/lib/checks.tcl
source flow/lib/report_tree.tcl
source $::env(BLOCK_CONFIG)
set_thread_count $threads

load_database $build_dir/4_cts.odb $repair_corners
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc_strict $constraints
read_sdc_strict $repair_constraints
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_routing_layers -signal $min_layer-$max_layer -clock $clock_layers
set_global_routing_layer_adjustment $min_layer-$max_layer $layer_adjustment

# Nets that a block names in clock_port_nets keep their neighbours at the
# spacing of clock_port_spacing (pairs of layer and um), at default width.
if {[info exists clock_port_nets]} {
  set block [ord::get_db_block]
  create_ndr -name clock_port_ndr -spacing $clock_port_spacing
  foreach name $clock_port_nets {
    if {[$block findNet $name] eq "NULL"} {
      error "route_global: clock port net $name not found"
    }
    assign_ndr -ndr clock_port_ndr -net $name
  }
}

pin_access
global_route -congestion_report_file $build_dir/reports/5_1_congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair on routed wires
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin $setup_margin

global_route -start_incremental
detailed_placement
global_route -end_incremental

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The ASAP7 technology LEF has no antenna rules and the kit no diode, so the
# check normally finds nothing. A violation stops the flow here.
if {[check_antennas -report_file $build_dir/reports/5_1_antennas.rpt] > 0} {
  repair_antennas -jumper_only
  if {[check_antennas -report_file $build_dir/reports/5_1_antennas.rpt] > 0} {
    error "antenna violations remain after repair"
  }
}

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

check_placement -verbose
global_connect
estimate_parasitics -global_routing
check_constrained
check_supplies
report_tree_stage 5_1_grt $build_dir/reports

write_db $build_dir/5_1_grt.odb
