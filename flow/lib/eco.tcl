# ----------------------------------------------------------------------------
# eco.tcl    Timing and slew repair on the routed block
# ----------------------------------------------------------------------------

source flow/lib/platform.tcl
source flow/lib/checks.tcl
source flow/lib/report_tree.tcl
source flow/lib/patch.tcl
source $::env(BLOCK_CONFIG)
set_thread_count $threads

# A block may run more than one round, each from the last one's database.
set eco_input  [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_route"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "5_2_eco"}]

load_database $build_dir/$eco_input.odb $repair_corners
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc_strict $constraints
read_sdc_strict $repair_constraints
foreach corner $repair_corners {
  read_spef {*}[expr {[llength $repair_corners] > 1 ? [list -corner $corner] : {}}] $build_dir/$eco_input.spef
}

# ----------------------------------------------------------------------------
# Misses to repair
# ----------------------------------------------------------------------------

# Hold counts as missed under the routed margin, not only below zero, since
# this is the last repair that the block's hold gets.
set misses 0
foreach corner [sta::scenes] {
  set scene [sta::find_scene $corner]
  set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
  set hold  [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  puts [format "eco: %s setup WNS %.2f ps, hold WNS %.2f ps against a margin of %s ps" $corner $setup $hold $eco_hold_margin]
  if {$setup < 0 || $hold < $eco_hold_margin} {
    incr misses
  }
}
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco: $misses corners with a timing miss, $electrical slew or load misses"
if {$misses == 0 && $electrical == 0} {
  puts "eco: no miss, the routed block is kept"
  # The copy keeps the input's date, which is older than this stage's stamp,
  # so make would run the round again at every call. It is dated now.
  file copy -force $build_dir/$eco_input.odb $build_dir/$eco_output.odb
  file mtime $build_dir/$eco_output.odb [clock seconds]
  exit
}

# ----------------------------------------------------------------------------
# Connections before repair
# ----------------------------------------------------------------------------

# Each net's pins and their cells' places, to find the nets that repair
# touches.
# The flavours of a cell (_L, _R, _SL) share footprint and pins, so the
# signature leaves the flavour out.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    regsub {_(L|R|SL)$} [[$inst getMaster] getName] {} footprint
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]:$footprint"
  }
  return [lsort $pins]
}

set before {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set before [$net getName] [net_signature $net]
  }
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_hold $eco_hold_margin $eco_setup_margin

legalize_changed $masters

# The router keeps the old wires of a changed net unless they are removed.
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} {
    clear_net_wire $net
    incr touched
  }
}
puts "eco: $touched nets rerouted"
global_route -end_incremental

# A hold miss at an output port whose path is a forwarded clock (ctl_clk_out
# in shift) is out of repair_timing's reach, since it buffers no clock net.
# Its port buffer then takes the next slower flavour, SLVT to LVT, which
# keeps footprint and pins, while that improves the port. RVT is not used,
# since every clock-path cell is LVT or SLVT (specification, Insertion
# budget); the round of commit c44f1ee did swap such a buffer to RVT. This
# comes after the incremental global route, which drops a swapped cell's
# wires.
proc port_hold_slack {port} {
  set ends [find_timing_paths -path_delay min -to $port]
  if {[llength $ends] == 0} {
    return ""
  }
  # get_property gives the slack in the SDC's unit, ps.
  return [get_property [lindex $ends 0] slack]
}
set slower {_SL _L}
foreach port [get_ports -quiet [all_outputs]] {
  set slack [port_hold_slack $port]
  if {$slack eq "" || $slack >= 0} {
    continue
  }
  set driver {}
  set bterm [$block findBTerm [get_full_name $port]]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
  }
  if {$driver eq ""} {
    continue
  }
  set name [[$driver getMaster] getName]
  foreach {from to} $slower {
    if {[string match *$from $name]} {
      set master [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
      if {$master eq "NULL"} {
        break
      }
      $driver swapMaster $master
      set after [port_hold_slack $port]
      if {$after > $slack} {
        puts [format "eco: %s hold %.1f ps, port buffer %s takes %s, then %.1f ps" [get_full_name $port] $slack [$driver getName] [$master getName] $after]
      } else {
        $driver swapMaster [[ord::get_db] findMaster $name]
      }
      break
    }
  }
}


# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# A round that left every net's pins and places as they were (a flavour swap
# at most) keeps its wires without a patch route.
if {$touched > 0} {
  route_and_check $build_dir/reports/$eco_output
} else {
  puts "eco: no net changed, the routed wires are kept"
  # design_is_routed needs the router's state, which this session has not
  # built, so the database is read: every signal net with two or more pins
  # keeps its wire.
  set open_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      incr open_nets
    }
  }
  if {$open_nets > 0} {
    error "$open_nets nets without wires"
  }
}
report_design_area

write_db $build_dir/$eco_output.odb
