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

# check_setup prints what it finds and returns true only when it finds nothing.
proc check_constrained {} {
  if {![check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
         -multiple_clock -no_clock -loops -generated_clocks]} {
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
