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
proc count_misses {} {
  global eco_hold_margin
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
  return $misses
}
set misses [count_misses]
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

# Setup is first repaired by flavour swaps alone (RVT to LVT to SLVT), which
# keep every net's pins and places, so that a round that they end needs no
# patch route. repair_timing's own swaps remove the swapped cells' wires,
# and a swap inside the incremental global route loses them at its end, so
# the swaps here are plain master swaps, one cell of the worst path a step.
# Hold cells keep their flavour, since a faster one would undo their repair
# at FF, which this round does not see.
# On run clean_run_5's routed top, two swaps took a miss of 0.04 ps to
# +14.4 ps, where the full repair changed 13 nets and patch-routed 557 in
# 122 minutes.
proc faster_flavour {name} {
  foreach {from to} {_R _L _L _SL} {
    if {[string match *$from $name]} {
      return [string range $name 0 end-[string length $from]]$to
    }
  }
  return ""
}

proc endpoint_setup {endpoint} {
  return [get_property [lindex [find_timing_paths -path_delay max -to $endpoint] 0] slack]
}

proc swap_for_setup {steps} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set swaps 0
  for {set step 0} {$step < $steps} {incr step} {
    set path [lindex [find_timing_paths -path_delay max -sort_by_slack] 0]
    if {$path eq "" || [get_property $path slack] >= 0} {
      break
    }
    # A swap invalidates the path's points, so its cells are listed first.
    set endpoint [get_full_name [get_property $path endpoint]]
    set best_slack [get_property $path slack]
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell ne "" && [get_property $pin direction] eq "output"} {
        lappend cells [get_full_name $cell]
      }
    }
    set target [get_pins -quiet $endpoint]
    if {$target eq ""} {
      set target [get_ports $endpoint]
    }
    set best {}
    foreach name $cells {
      set inst [$block findInst $name]
      set master [$inst getMaster]
      set faster [faster_flavour [$master getName]]
      if {$faster eq "" || [$master isSequential] || [regexp {^(ICG|DHL|DLL|HB)} [$master getName]]} {
        continue
      }
      $inst swapMaster [$db findMaster $faster]
      set slack [endpoint_setup $target]
      $inst swapMaster $master
      if {$slack > $best_slack} {
        set best_slack $slack
        set best [list $inst $faster]
      }
    }
    if {$best eq ""} {
      break
    }
    lassign $best inst faster
    puts [format "eco: %s takes %s, setup at %s then %.2f ps" [$inst getName] $faster $endpoint $best_slack]
    $inst swapMaster [$db findMaster $faster]
    incr swaps
  }
  return $swaps
}

if {$electrical == 0} {
  set swaps [swap_for_setup 40]
  set misses [count_misses]
  puts "eco: $swaps flavour swaps, then $misses corners with a timing miss"
}

# Slew and load are repaired only where they break the Liberty limits. On
# the routed wires the placement margins would change nets for no miss: run
# clean_run_5's SS round buffered two nets within the 20% margin, which
# alone made it patch-route the top.
set touched 0
if {$misses > 0 || $electrical > 0} {
  global_route -start_incremental
  if {$electrical > 0} {
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  }
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_hold $eco_hold_margin $eco_setup_margin

  legalize_changed $masters

  # The router keeps the old wires of a changed net unless they are removed.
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
}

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

# A round that left every net's pins and places as they were (flavour swaps
# at most) keeps its wires without a patch route. design_is_routed needs the
# router's state, which this session has not built, so the database is
# read: every signal net with two or more pins must keep its wire. A swap
# before the repair window can lose its wires in the window's global route,
# and those nets are then routed as a patch.
proc open_nets {} {
  set open 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      incr open
    }
  }
  return $open
}
set open [open_nets]
if {$touched > 0 || $open > 0} {
  puts "eco: $touched nets changed, $open nets without wires"
  route_and_check $build_dir/reports/$eco_output
} else {
  puts "eco: no net changed, the routed wires are kept"
}
report_design_area

write_db $build_dir/$eco_output.odb
