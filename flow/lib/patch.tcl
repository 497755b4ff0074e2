# ----------------------------------------------------------------------------
# patch.tcl    Legalizing and routing a patch on a routed block
# ----------------------------------------------------------------------------

# Cells that a patch left alone are locked while the new and changed ones are
# legalized, so that no routed clock or signal net moves with them. masters
# maps each cell's name to its master before the patch.
proc legalize_changed {masters} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Wire length (um) of the given nets, from their routed segments
proc wire_length {nets} {
  set block [ord::get_db_block]
  set itr    [odb::dbWirePathItr]
  set path   [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
  set total 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $itr begin $wire
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $pshape]} {
        set shape [odb::dbWirePathShape_shape_get $pshape]
        if {![$shape isVia]} {
          incr total [expr {max([$shape getDX], [$shape getDY]) - min([$shape getDX], [$shape getDY])}]
        }
      }
    }
  }
  return [expr {$total / double([$block getDbUnitsPerMicron])}]
}

proc signal_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
      lappend nets $net
    }
  }
  return $nets
}

# Removes a net's routed wire, so that the router connects its pins afresh,
# and keeps its length for the round's record.
set ::patch_cleared_length 0
proc clear_net_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set ::patch_cleared_length [expr {$::patch_cleared_length + [wire_length [list $net]]}]
  odb::dbWire_destroy $wire
  return 1
}

# Removes the routed wires of every signal net on a cell and returns their
# count.
proc clear_wires {inst} {
  set cleared 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    incr cleared [clear_net_wire $net]
  }
  return $cleared
}

# The detailed router reroutes every net of a block that it is given,
# routed or not, since it takes the global route's guides afresh (a patch of
# 38 nets on the lane rewired all 19,519 others). Every routed net is
# therefore held while a patch is routed: it is made special, with a copy of
# its wiring as special wires, which the router keeps as fixed shapes, and
# its own wire and guides are set aside. The router then routes only the
# nets without wires. Pin access is found first with every net as it was,
# because the router's own pin access step stops with a segmentation fault
# when it writes access points for pins of special nets.
proc hold_routed_nets {} {
  set itr    [odb::dbWirePathItr]
  set path   [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
  set held {}
  foreach net [signal_nets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $itr begin $wire
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $pshape]} {
        set shape [odb::dbWirePathShape_shape_get $pshape]
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $special $via $x $y NONE
        } else {
          odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
      }
    }
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
        [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    $wire detach
    $net setSpecial
    lappend held [list $net $wire $guides]
  }
  return $held
}

proc release_held_nets {held} {
  foreach entry $held {
    lassign $entry net wire guides
    $net destroySWires
    $net clearSpecial
    $wire attach $net
    foreach fields $guides {
      lassign $fields layer via_layer box congested jumper connected
      set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $connected
    }
  }
}

# Violations in the router's report, each as the list of signal nets that
# it names
proc violation_nets {report} {
  set block [ord::get_db_block]
  if {![file exists $report]} {
    error "patch: the router wrote no violation report $report"
  }
  set violations {}
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      continue
    }
    set nets {}
    foreach source $sources {
      if {![regsub {^net:} $source {} name]} {
        continue
      }
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $name
      }
    }
    lappend violations $nets
  }
  close $handle
  return $violations
}

# Routes the nets without wires, holding the others, and records the round:
# nets rerouted, time, and the wire length of those nets and of the block.
# A held wire can stand where a new cell's pin needs room, which the router
# cannot mend. After a few iterations, the nets named in what is left are
# released from the hold and routed again with the patch, a few times.
set patch_route_iterations 4
set patch_route_attempts   4

proc route_patch {report} {
  global patch_route_iterations patch_route_attempts
  set open {}
  foreach net [signal_nets] {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend open $net
    }
  }
  set block_before [expr {[wire_length [signal_nets]] + $::patch_cleared_length}]
  set start [clock seconds]
  set rerouted [dict create]
  foreach net $open {
    dict set rerouted [$net getName] 1
  }
  # The router stopped on a pin without an access point (DRT-1231) of a flop
  # whose clock net the patch moved, on a held net of that flop (run
  # hold_run_1). The other nets of every cell on a patch net join the patch,
  # clock nets apart, since they keep their tree's routing.
  foreach net $open {
    foreach iterm [$net getITerms] {
      foreach other [[$iterm getInst] getITerms] {
        set other_net [$other getNet]
        if {$other_net eq "NULL" || [$other_net getSigType] in {POWER GROUND CLOCK} || [$other_net isSpecial] ||
            [dict exists $rerouted [$other_net getName]]} {
          continue
        }
        clear_net_wire $other_net
        dict set rerouted [$other_net getName] 1
      }
    }
  }
  puts "patch: [llength $open] nets changed, [dict size $rerouted] nets to route with the other nets of their cells"
  set output [file rootname $report]_route.log
  set find_access 1
  for {set attempt 1} {1} {incr attempt} {
    if {$find_access} {
      pin_access
      set find_access 0
    }
    set held [hold_routed_nets]
    puts "patch: attempt $attempt, [llength $held] routed nets held"
    # tee expands its command as a list without substitution, so the
    # command is built with its values.
    set failed [catch {tee -file $output [list detailed_route -no_pin_access -output_drc $report \
      -droute_end_iter $patch_route_iterations -verbose 1]} message]
    release_held_nets $held
    if {$failed} {
      # The router can stop on a pin without an access point (DRT-1231) on a
      # cell that the patch did not touch. That cell's nets are routed with
      # the patch, after pin access is found again.
      set handle [open $output]
      set text [read $handle]
      close $handle
      if {$attempt == $patch_route_attempts || ![regexp {Pin (\S+) does not have access point} $text -> pin]} {
        error "patch: detailed_route failed: $message"
      }
      set inst [[ord::get_db_block] findInst [file dirname $pin]]
      if {$inst eq "NULL"} {
        error "patch: DRT-1231 on $pin, whose cell is not in the block"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $rerouted [$net getName]]} {
          clear_net_wire $net
          dict set rerouted [$net getName] 1
        }
      }
      puts "patch: DRT-1231 on $pin, the nets of [$inst getName] join the patch"
      set find_access 1
      continue
    }
    # A violation that names no net of the patch lies between held wires and
    # the grid or a cell, which were clean as routed and are restored as
    # they were: the hold makes them special wires, which the router checks
    # by other rules. It is counted and left. The held nets in any other
    # violation are released.
    set named {}
    set left 0
    foreach nets [violation_nets $report] {
      set patch [lmap name $nets {expr {[dict exists $rerouted $name] ? $name : [continue]}}]
      if {[llength $patch] == 0} {
        incr left
        continue
      }
      foreach name $nets {
        dict set named $name 1
      }
    }
    set named [dict keys $named]
    puts "patch: attempt $attempt left [expr {$left + [llength $named]}] violations, $left between held wires alone"
    if {[llength $named] == 0} {
      break
    }
    if {$attempt == $patch_route_attempts} {
      error "patch: violations left after $attempt attempts on [llength $named] nets"
    }
    foreach name $named {
      set net [[ord::get_db_block] findNet $name]
      if {[dict exists $rerouted $name]} {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      } else {
        clear_net_wire $net
        dict set rerouted $name 1
      }
    }
    puts "patch: [llength $named] nets in violations released"
  }
  set routed {}
  foreach name [dict keys $rerouted] {
    set net [[ord::get_db_block] findNet $name]
    if {[$net getWire] eq "NULL"} {
      error "patch: $name left without a wire"
    }
    lappend routed $net
  }
  set block_after [wire_length [signal_nets]]
  set record [open [file rootname $report]_nets.rpt w]
  foreach name [dict keys $rerouted] {
    puts $record $name
  }
  close $record
  puts [format "patch: %d nets rerouted in %d s, their wire %.1f um before and %.1f um after, block %.1f um before and %.1f um after" \
    [llength $routed] [expr {[clock seconds] - $start}] $::patch_cleared_length [wire_length $routed] $block_before $block_after]
}

# Routes the patch and checks it: antennas, open nets and supplies.
proc route_and_check {report_prefix} {
  global min_layer max_layer clock_layers
  set_routing_layers -signal $min_layer-$max_layer -clock $clock_layers
  route_patch ${report_prefix}_drc.rpt
  if {[check_antennas -report_file ${report_prefix}_antennas.rpt] > 0} {
    error "antenna violations after the patch"
  }
  if {![design_is_routed]} {
    error "nets left unrouted"
  }
  global_connect
  check_supplies
}
