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

# Removes the routed wires of every signal net on a cell and returns their
# count, so that the router connects the cell's pins afresh.
proc clear_wires {inst} {
  set cleared 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  return $cleared
}

# The router can stop on a pin without an access point (DRT-1231) on a cell
# beside the patch whose nets were not rerouted. The error carries only its
# number, so the router's output is kept in a file to find the pin. That
# cell's wires are removed and the route is run again, at most three times.
proc route_patch {report} {
  set block [ord::get_db_block]
  set output [file rootname $report]_route.log
  for {set attempt 1} {1} {incr attempt} {
    # tee expands its command as a list without substitution, so the
    # command is built with its values.
    if {![catch {tee -file $output [list detailed_route -output_drc $report -verbose 1]} message]} {
      return
    }
    set handle [open $output]
    set text [read $handle]
    close $handle
    if {$attempt > 3 || ![regexp {Pin (\S+) does not have access point} $text -> pin]} {
      error $message
    }
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL"} {
      error "patch: DRT-1231 on $pin, whose cell is not in the block"
    }
    puts "patch: DRT-1231 on $pin, [clear_wires $inst] wires of [$inst getName] removed, routing again"
  }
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
