# ----------------------------------------------------------------------------
# cts.tcl    Clock tree, timing repair at both corners
# ----------------------------------------------------------------------------

source flow/lib/platform.tcl
source flow/lib/checks.tcl
source flow/lib/report_tree.tcl
source flow/lib/scan.tcl
source $::env(BLOCK_CONFIG)
set_thread_count $threads

load_database $build_dir/3_place.odb $repair_corners
read_sdc_strict $constraints
read_sdc_strict $repair_constraints
set_routing_layers -signal $min_layer-$max_layer -clock $clock_layers

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# The root gate drives the whole tree and each row gate drives its flops
# directly, so both are resized to faster SLVT gates of the same function.
set db [ord::get_db]
set root [$block findInst $root_gate]
if {$root eq "NULL"} {
  error "no root gate $root_gate"
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && $inst ne $root} {
    $inst swapMaster [$db findMaster $row_gate_master]
  }
}
$root swapMaster [$db findMaster $root_gate_master]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every signal port that meets more than buffers and scan flops gets a
# buffer of its own. Among them are clk_en, which feeds the root gate, and
# the scan outputs, which the chains drive straight from a flop.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  set bare {}
  set clock_net 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set clock_net 1
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[$bterm getIoType] eq "INPUT" && ![regexp {^(BUF|SDFH)} $master]} {
      lappend bare $iterm
    }
    if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal] && ![string match BUF* $master]} {
      lappend bare $iterm
    }
  }
  if {[llength $bare] == 0 || $clock_net} {
    continue
  }
  set label [regsub -all {\W} $name _]
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -buffer_cell $port_buffer -net [$net getName] \
      -buffer_name port_buffer_$label -net_name port_net_$label
  } else {
    insert_buffer -buffer_cell $port_buffer -load_pins [sta::get_port_pin [get_ports $name]] \
      -buffer_name port_buffer_$label -net_name port_net_$label
  }
  puts "cts: buffer on port $name"
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Only the root gate's net gets a tree. Its sinks are the row gates, which
# the builder clusters as macros, and the free registers, on a second tree
# whose levels it balances against the gates.
set tree_net [[[$root findITerm GCLK] getNet] getName]
estimate_parasitics -placement
clock_tree_synthesis \
  -clk_nets $tree_net \
  -root_buf $cts_root_buffer \
  -buf_list $cts_buffers \
  -sink_clustering_enable \
  -macro_clustering_size $cts_gate_cluster_size \
  -macro_clustering_max_diameter $cts_gate_cluster_diameter \
  -balance_levels

detailed_placement
scan_order_by_leaf $build_dir/scan_chains.txt $scan_avoid_last

# ----------------------------------------------------------------------------
# Constraints on the tree
# ----------------------------------------------------------------------------

# Port budgets move to the mean register arrival once the tree exists.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc_strict $constraints
read_sdc_strict $repair_constraints
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
write_db $build_dir/4_2_setup.odb
repair_hold $hold_margin $setup_margin

detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

global_connect
estimate_parasitics -placement
check_constrained
check_supplies
report_tree_stage 4_cts $build_dir/reports

write_db $build_dir/4_cts.odb
