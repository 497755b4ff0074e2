# ----------------------------------------------------------------------------
# checks.tcl    Stage checks that stop the flow
# ----------------------------------------------------------------------------

# Each check raises an error, so that openroad exits non-zero and make stops.

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Reads an SDC and fails on any object query that matched nothing.
proc read_sdc_strict {file} {
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::strict_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set found [::strict_COMMAND {*}$args]
      if {[llength $found] == 0} {
        lappend ::strict_misses "COMMAND $args"
      }
      return $found
    }]
  }
  set ::strict_misses {}

  set status [catch {read_sdc $file} message]
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command {}
    rename ::strict_$command ::$command
  }
  if {$status} {
    error $message
  }
  if {[llength $::strict_misses] > 0} {
    error "constraints in $file match nothing: [join $::strict_misses {; }]"
  }
}

# Every finding of check_setup fails, except an output port that carries a
# generated clock (ctl_clk_out). Such a port has no output delay, and
# sign-off accepts it as the reference of its port budgets.
#
# With single_clock_pins set, the check of registers with several clocks is
# replaced by a count of the clocks at each register clock pin. In shift,
# check_setup names every register behind the clock select stage, although
# case analysis leaves scan_clk alone at each of them.
proc check_constrained {{single_clock_pins 0}} {
  if {$single_clock_pins} {
    set several 0
    foreach pin [all_registers -clock_pins] {
      if {[llength [get_property $pin clocks]] > 1} {
        puts "check_setup: [get_full_name $pin] has clocks [lmap clock [get_property $pin clocks] {get_full_name $clock}]"
        incr several
      }
    }
    if {$several > 0} {
      error "$several register clock pins have more than one clock"
    }
  }

  set outputs [lmap port [all_outputs] {get_full_name $port}]
  set forwarded {}
  foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} {
      continue
    }
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] in $outputs} {
        lappend forwarded [get_full_name $source]
      }
    }
  }

  set findings 0
  foreach finding [sta::check_timing_cmd 1 1 [expr {!$single_clock_pins}] 1 1 1 1] {
    set objects {}
    foreach object [lrange $finding 1 end] {
      if {$object ni $forwarded} {
        lappend objects $object
      }
    }
    if {[llength $finding] > 1 && [llength $objects] == 0} {
      continue
    }
    puts "check_setup: [lindex $finding 0]"
    foreach object $objects {
      puts "  $object"
    }
    incr findings
  }
  if {[llength $forwarded] > 0} {
    puts "check_setup: forwarded clocks on [join $forwarded {, }] need no output delay"
  }
  if {$findings > 0} {
    error "check_setup found unconstrained, unclocked or looped objects"
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# The grid itself is traced only once cells sit legally on their rails.
proc check_supplies {{trace_grid 1}} {
  set block [ord::get_db_block]
  set floating {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $floating] > 0} {
    error "[llength $floating] supply pins unconnected, first [lrange $floating 0 9]"
  }
  foreach net [$block getNets] {
    if {$trace_grid && [$net getSigType] in {POWER GROUND}} {
      check_power_grid -net [$net getName]
    }
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc check_macros {{orientations {R0 R180 MX MY}}} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set grid  [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      error "macro $name is not fixed"
    }
    if {[$inst getOrient] ni $orientations} {
      error "macro $name has orientation [$inst getOrient]"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      error "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macros $name and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
  puts "checks: [llength $macros] macros legal"
}
