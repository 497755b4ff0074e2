# ----------------------------------------------------------------------------
# place.tcl    Port buffers, placement, scan chains and repair
# ----------------------------------------------------------------------------

source flow/fulmar_dpd/session.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl

load_top_database $build_dir/2_4_grid.odb
read_sdc_strict $constraints
set_routing_layers -signal $min_layer-$max_layer

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every data port meets a buffer before a lane pin or spine logic. The
# upconverter buffers land in the strip and the DAC buffers in the band
# under the lanes.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# buffer_ports leaves out inputs under case analysis. scan_en switches in
# shift, so it gets its buffer here.
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_L -buffer_name scan_en_buffer

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density

# Chains are stitched by location, so this waits for global placement.
scan_stitch_chains $scan_chains $scan_input $scan_output $build_dir/scan_chains.txt $scan_avoid_last $scan_first_bit

# The spine's scan inputs had no load when the ports were buffered.
for {set bit $scan_first_bit} {$bit < $scan_first_bit + $scan_chains} {incr bit} {
  insert_buffer -net "$scan_input\[$bit\]" -buffer_cell BUFx4_ASAP7_75t_L -buffer_name ${scan_input}_buffer_$bit
}

global_connect
check_constrained
check_supplies 0
check_macros
report_stage 3_1_place_global $build_dir/reports $latency_estimate
write_db $build_dir/3_1_place_global.odb

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# scan_en is held low in rate A, which hides its 4,600 loads from the
# electrical repair. It is released for that repair only.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -skip_pin_swap

report_stage 3_2_repair $build_dir/reports $latency_estimate
write_db $build_dir/3_2_repair.odb

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_constrained
check_supplies
check_macros
report_stage 3_3_place $build_dir/reports $latency_estimate
write_db $build_dir/3_3_place.odb
