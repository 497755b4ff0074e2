# ----------------------------------------------------------------------------
# reroute.tcl    Named nets routed again beside a keep-out
# ----------------------------------------------------------------------------

source flow/lib/platform.tcl
source flow/lib/checks.tcl
source flow/lib/patch.tcl
source $::env(BLOCK_CONFIG)
source flow/fulmar_dpd/reroute_nets.tcl
set_thread_count $threads

set reroute_input  $::env(REROUTE_INPUT)
set reroute_output $::env(REROUTE_OUTPUT)
set report         $build_dir/reports/${reroute_output}_drc.rpt

load_database $build_dir/$reroute_input.odb $repair_corners
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

if {[llength $reroute_nets] == 0} {
  puts "reroute: no net listed, the routed block is kept"
  file copy -force $build_dir/$reroute_input.odb $build_dir/$reroute_output.odb
  file mtime $build_dir/$reroute_output.odb [clock seconds]
  exit
}

# ----------------------------------------------------------------------------
# Listed nets and their keep-outs
# ----------------------------------------------------------------------------

set names {}
set keep_outs {}
foreach entry $reroute_nets {
  lassign $entry name layer_name x1 y1 x2 y2
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "reroute: $name is not a routed net of the block"
  }
  set layer [[ord::get_db_tech] findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "reroute: no layer $layer_name"
  }
  clear_net_wire $net
  lappend keep_outs [odb::dbObstruction_create $block $layer \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  lappend names $name
  puts "reroute: $name routed again outside $layer_name ($x1 $y1) to ($x2 $y2) um"
}

# ----------------------------------------------------------------------------
# Patch route
# ----------------------------------------------------------------------------

# Every other net is held as routed. Two router iterations suffice for a
# few short nets, and the stops on DRT-1231 of the rounds' patch routes came
# in the third.
set start [clock seconds]
set_routing_layers -signal $min_layer-$max_layer -clock $clock_layers
pin_access
set held [hold_routed_nets]
detailed_route -no_pin_access -output_drc $report -droute_end_iter 2 -verbose 1
release_held_nets $held
foreach keep_out $keep_outs {
  odb::dbObstruction_destroy $keep_out
}

set left 0
foreach nets [violation_nets $report] {
  foreach name $names {
    if {$name in $nets} {
      puts "reroute: a violation names $name: $nets"
      incr left
    }
  }
}
foreach name $names {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    error "reroute: $name left without a wire"
  }
}
if {$left > 0} {
  error "reroute: $left violations name the rerouted nets"
}
if {[check_antennas -report_file $build_dir/reports/${reroute_output}_antennas.rpt] > 0} {
  error "reroute: antenna violations after the patch"
}
global_connect
check_supplies
puts [format "reroute: %d nets routed again in %d s, %.1f um" [llength $names] [expr {[clock seconds] - $start}] \
  [wire_length [lmap name $names {$block findNet $name}]]]

write_db $build_dir/$reroute_output.odb
