# ----------------------------------------------------------------------------
# switch_netlist_icarus.tcl    Netlists and SDF in the form Icarus reads
# ----------------------------------------------------------------------------

# Icarus splits every SDF path at its dots, escaped or not, so it finds no
# instance with an escaped name such as \u_clock.u_select.u_nand_out. Such
# names are rewritten with underscores, in the same way in the netlists and
# in the SDF. A clash of two rewritten names stops the compile.

set kind   [lindex $argv 0]
set source [lindex $argv 1]
set target [lindex $argv 2]

set input [open $source r]

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

if {$kind eq "netlist"} {
  set output    [open $target w]
  set instances 0
  set renamed   0
  while {[gets $input line] >= 0} {

    # Fillers, taps and decaps
    if {[regexp {^\s*(FILLER|TAPCELL|DECAP)\w*_ASAP7_75t_\w+\s+\S+\s*\(\);\s*$} $line]} {
      continue
    }

    # Escaped instance names
    if {[regexp {^(\s*)(\w+)(\s+)\\(\S+)(\s.*)$} $line -> indent master gap name rest]
        && $master ni {wire input output inout reg}} {
      set line "$indent$master$gap[string map {. _ [ _ ] _ $ _} $name]$rest"
      incr renamed
    }
    if {[regexp {^\s*\w+_ASAP7_75t_\w+\s} $line]} {
      incr instances
    }
    puts $output $line
  }
  close $output
  puts "$source: $instances cells, $renamed escaped instance names rewritten"
}

# ----------------------------------------------------------------------------
# SDF
# ----------------------------------------------------------------------------

# Icarus ignores the SDF timescale and reads values in the unit of the cell
# models (ns). It takes the typical value, which write_sdf leaves empty, so
# every delay becomes the maximum of its triple in ns.
#
# Icarus also looks up each INTERCONNECT end by a linear search of its scope,
# which takes hours at this size, and cannot place one that crosses a lane
# boundary. Each wire delay is therefore added to the IOPATH delays of its
# driver output, rise to rise and fall to fall, taking the largest over the
# loads of the net. A wire driven by a port is added to the arcs from its
# load pin instead, so it is lost where that pin is a flop's data input.
# There the wire's edge is the input edge, which an inverting cell turns
# round and a flop's clock pin gives to both output edges (its rise), and
# a cell of neither kind takes the larger of the two.
#
# Icarus rejects COND conditions. An arc with an unconditional entry keeps
# that one, and an arc with conditional entries only takes their maximum.
# An arc of zero delay is left out, because the models already have it and
# Icarus cannot match one from a pin tied to a constant (SETN of the reset
# synchronizers), and a cell left without arcs is left out whole. Timing
# checks are left out, because Icarus does not run them, and so are the SRAM
# cells, whose models carry no specify paths and get their output delay
# from the wrapper.

proc maximum_ns {triple} {
  set value [lindex [split $triple :] end]
  if {$value eq ""} {
    return ""
  }
  return [expr {$value / 1000.0}]
}

proc input_wire {cell rise fall} {
  if {[regexp {^(INV|CKINV|NAND|NOR|AOI|OAI)} $cell]} {
    return [list $fall $rise]
  }
  if {[regexp {^(BUF|HB|AND|OR|AO|OA|ICG)} $cell]} {
    return [list $rise $fall]
  }
  if {[regexp {^(SDF|DFF)} $cell]} {
    return [list $rise $rise]
  }
  set larger [expr {max($rise, $fall)}]
  return [list $larger $larger]
}

proc widen {key rise fall} {
  upvar 1 wires wires
  if {[dict exists $wires $key]} {
    lassign [dict get $wires $key] old_rise old_fall
    set rise [expr {max($rise, $old_rise)}]
    set fall [expr {max($fall, $old_fall)}]
  }
  dict set wires $key [list $rise $fall]
}

# Every lane gets a file of its own, annotated in the lane's scope, because
# Icarus finds each instance by a linear search of its scope and the top has
# some 30,000 cells to search past.

if {$kind eq "sdf"} {
  set channels [dict create top [open $target.top.sdf w]]
  for {set lane 0} {$lane < 8} {incr lane} {
    dict set channels lane_$lane [open $target.lane_$lane.sdf w]
  }
  set channel  ""
  set pending  {}
  set wires      [dict create]
  set port_wires [dict create]
  set arcs       [dict create]
  set written  0
  set skip     ""
  set instance ""
  set in_wires 0
  while {[gets $input line] >= 0} {

    # Skipped blocks end at their own indent
    if {$skip ne ""} {
      if {$line eq $skip} {
        set skip ""
      }
      continue
    }

    # Header and trailer, for every file
    if {[regexp {^ \((VOLTAGE|PROCESS|TEMPERATURE) } $line]} {
      continue
    }
    if {$line eq " (TIMESCALE 1ps)"} {
      set line " (TIMESCALE 1ns)"
    }
    if {$channel eq "" || $line eq ")"} {
      if {$line ne " (CELL"} {
        foreach file [dict values $channels] {
          puts $file $line
        }
        continue
      }
    }

    # Cells, of which the design's own holds the wire delays
    if {$line eq " (CELL"} {
      gets $input type_line
      if {[regexp {\(CELLTYPE "fake\w+"\)} $type_line]} {
        set skip " )"
        continue
      }
      set in_wires [regexp {\(CELLTYPE "fulmar_dpd"\)} $type_line]
      regexp {\(CELLTYPE "(\w+)"\)} $type_line -> cell
      set channel  top
      set pending  [list $line $type_line]
      continue
    }

    set line [string map {\\. _ \\[ _ \\] _ \\$ _} $line]

    # Wire delays
    if {$in_wires} {
      if {[regexp {^\s*\(INTERCONNECT (\S+) (\S+) \(([^)]*)\)(?: \(([^)]*)\))?\)$} $line -> from to rise fall]} {
        set rise [maximum_ns $rise]
        set fall [expr {$fall eq "" ? $rise : [maximum_ns $fall]}]
        if {[string first . $from] >= 0} {
          widen $from $rise $fall
        } else {
          dict set port_wires $to [list $rise $fall]
        }
      } elseif {$line eq " )"} {
        set in_wires 0
      }
      continue
    }

    set output [dict get $channels $channel]

    # Instance, relative to its lane
    if {[regexp {^(\s*)\(INSTANCE (\S+)\)$} $line -> indent instance]} {
      set local $instance
      if {[regexp {^u_lane_(\d)\.(.*)$} $instance -> lane local]} {
        set channel lane_$lane
        set output  [dict get $channels $channel]
      }
      lappend pending "${indent}(INSTANCE $local)"
      set arcs [dict create]
      continue
    }

    if {$line eq "  (TIMINGCHECK"} {
      set skip "  )"
      continue
    }

    # Cell delays with their wires
    set conditional [regexp {^\s*\(COND } $line]
    if {$conditional} {
      gets $input line
    }

    # A single value serves both edges.
    if {[regexp {^\s*\(IOPATH (\(\w+ (\S+)\)|(\S+)) (\S+) \(([^)]*)\)( \(([^)]*)\))?\)+$} $line -> path_start edge_pin plain_pin pin rise has_fall fall]} {
      set input_pin [expr {$plain_pin ne "" ? $plain_pin : $edge_pin}]
      if {$has_fall eq ""} {
        set fall $rise
      }
      set output_wire {0 0}
      if {[dict exists $wires $instance.$pin]} {
        set output_wire [dict get $wires $instance.$pin]
      }
      set port_wire {0 0}
      if {[dict exists $port_wires $instance.$input_pin]} {
        set port_wire [input_wire $cell {*}[dict get $port_wires $instance.$input_pin]]
      }
      set values {}
      foreach triple [list $rise $fall] index {0 1} {
        set value [maximum_ns $triple]
        if {$value ne ""} {
          set value [expr {$value + [lindex $output_wire $index] + [lindex $port_wire $index]}]
        }
        lappend values $value
      }
      set arc [list $path_start $pin]
      if {!$conditional} {
        dict set arcs $arc [list 0 $values]
      } elseif {![dict exists $arcs $arc]} {
        dict set arcs $arc [list 1 $values]
      } elseif {[lindex [dict get $arcs $arc] 0]} {
        set merged {}
        foreach old [lindex [dict get $arcs $arc] 1] new $values {
          lappend merged [expr {$old eq "" ? $new : ($new eq "" ? $old : max($old, $new))}]
        }
        dict set arcs $arc [list 1 $merged]
      }
      continue
    }

    # End of a cell's delays
    if {$line eq "   )" && $instance ne ""} {
      set lines {}
      dict for {arc entry} $arcs {
        set delays {}
        set nonzero 0
        foreach value [lindex $entry 1] {
          lappend delays [expr {$value eq "" ? "()" : [format (%.6f) $value]}]
          if {$value ne "" && $value != 0.0} {
            set nonzero 1
          }
        }
        if {$nonzero} {
          lappend lines "    (IOPATH [lindex $arc 0] [lindex $arc 1] [join $delays { }])"
        }
      }
      set instance ""
      if {[llength $lines] == 0} {
        set pending {}
        set skip " )"
        continue
      }
      foreach held [concat $pending $lines] {
        puts $output $held
      }
      set pending {}
      incr written [llength $lines]
    }

    # Lines of a cell wait until it has delays to write.
    if {[llength $pending] > 0} {
      if {$line eq " )"} {
        set pending {}
      } else {
        lappend pending $line
      }
      continue
    }
    puts $output $line
  }
  foreach file [dict values $channels] {
    close $file
  }
  puts "$source: [dict size $wires] driver and [dict size $port_wires] port wire delays folded into $written cell delays"
}

close $input
