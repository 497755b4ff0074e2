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
# Clock generation cluster
# ----------------------------------------------------------------------------

# The placer sees no clock wires and would pull the select stage and the
# divider to the reset pins at the west end of the strip. They are fixed at
# the foot of the column, midway between the clk_a and clk_b pins, during
# global placement, so that their glue logic is placed next to them. The
# detailed placer legalizes them afterwards.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set half  [expr {$lane_count / 2}]
set west_edge [[[$block findInst u_lane_[expr {$half - 1}]] getBBox] xMax]
set east_edge [[[$block findInst u_lane_$half] getBBox] xMin]
set foot_x    [expr {($west_edge + $east_edge) / 2}]

set column_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] < $foot_x && [$box xMax] > $foot_x && [$box yMin] > $keepout_depth * $dbu} {
    lappend column_rows [$box yMin]
  }
}
set foot_y [tcl::mathfunc::min {*}$column_rows]

set cluster {}
foreach inst [$block getInsts] {
  foreach pattern $clock_cluster {
    if {[string match $pattern [$inst getName]]} {
      lappend cluster $inst
      break
    }
  }
}
if {[llength $cluster] == 0} {
  error "no instance matches $clock_cluster"
}

set row_start [expr {$foot_x - round($cluster_width * $dbu / 2)}]
set row_end   [expr {$row_start + round($cluster_width * $dbu)}]
set x $row_start
set y $foot_y
foreach inst $cluster {
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set x [expr {$x + [[$inst getMaster] getWidth]}]
  if {$x > $row_end} {
    set x $row_start
    set y [expr {$y + [[$inst getMaster] getHeight]}]
  }
}
puts "place: [llength $cluster] clock generation cells at the column foot"

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density

foreach inst $cluster {
  $inst setPlacementStatus PLACED
}

# Chains are stitched by location, so this waits for global placement.
scan_stitch_chains $scan_chains $scan_input $scan_output $build_dir/scan_chains.txt $scan_avoid_last $scan_first_bit \
  $scan_own_clocks

# The spine's scan inputs had no load when the ports were buffered.
for {set bit $scan_first_bit} {$bit < $scan_first_bit + $scan_chains} {incr bit} {
  insert_buffer -net "$scan_input\[$bit\]" -buffer_cell BUFx4_ASAP7_75t_L -buffer_name ${scan_input}_buffer_$bit
}

# A chain whose last register also drives logic keeps that register on its
# scan_out port after stitching. The port gets its own buffer at the edge.
set core [$block getCoreArea]
for {set bit $scan_first_bit} {$bit < $scan_first_bit + $scan_chains} {incr bit} {
  set port   [$block findBTerm "$scan_output\[$bit\]"]
  set driver [[$port getNet] getFirstOutput]
  if {[string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set box [$port getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $dbu), [$core xMax] - 2 * $dbu) / double($dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $dbu), [$core yMax] - 2 * $dbu) / double($dbu)}]
  insert_buffer -net [[$port getNet] getName] -load_pins [get_ports "$scan_output\[$bit\]"] -buffer_cell BUFx4_ASAP7_75t_L \
    -location [list $x $y] -buffer_name ${scan_output}_buffer_$bit -net_name ${scan_output}_net_$bit
  puts "place: ${scan_output}\[$bit\] gets a port buffer after [[$driver getInst] getName]"
}

# Output port buffers at their pins. The placer puts a port buffer next to
# its driver, and the wire from there to the pin then lies behind the last
# cell, where the block's Liberty view has no place for its resistance
# under the integrator's load (s_axi_rresp[1] in run clean_run_5: 131 um,
# 1.9 kOhm, its view 3.9 to 5.4 ps off the netlist). A buffer further than
# port_buffer_reach from its pin is moved beside it.
set moved 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "OUTPUT" || [$port getNet] eq "NULL"} {
    continue
  }
  set driver [[$port getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set inst [$driver getInst]
  set box  [$port getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set cell [$inst getBBox]
  set distance [expr {abs(([$cell xMin] + [$cell xMax]) / 2 - $pin_x) + abs(([$cell yMin] + [$cell yMax]) / 2 - $pin_y)}]
  if {$distance <= $port_buffer_reach * $dbu} {
    continue
  }
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($pin_y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
  $inst setLocation $x $y
  incr moved
}
puts "place: $moved output port buffers moved to their pins"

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
