# ----------------------------------------------------------------------------
# check_block_model.tcl    Port slacks of the block's netlist or its model
# ----------------------------------------------------------------------------
#
# One side of the comparison of the block's hand-off Liberty with the netlist
# that it was written from (scripts/check_block_model.py compares the sides).
# Both sides get the same port environment: a zero input delay on every data
# input and a zero output delay on every data output against the port clock
# of the mode, ideal input edges and 5 fF loads.
#
#   SIDE=netlist  openroad, with BLOCK_CONFIG: the routed block with its SPEF
#                 and the lanes' views, under the mode's SDC without its port
#                 delays, port environment and the asynchronous inputs'
#                 exceptions.
#   SIDE=model    sta: the Liberty model in a wrapper with the same ports,
#                 under the mode's port clocks, uncertainties and port case
#                 analysis; the forwarded clock is defined on the model's pin.
#
# Writes one row a port: port, direction, worst setup slack and worst hold
# slack (ps), and for the forwarded clock one row an edge: its latest and
# earliest arrival at the port.

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "check_block_model: $name is not set"
  }
  return $::env($name)
}

set side   [setting SIDE]
set mode   [setting MODE]
set corner [setting CORNER]
set out    [setting OUT]
set sdc    flow/fulmar_dpd/$mode.sdc

if {$side ni {netlist model} || $mode ni {rate_a rate_b shift} || $corner ni {SS TT FF}} {
  error "check_block_model: SIDE, MODE or CORNER out of range"
}

# The clock that a data port is timed against in each mode, and the ports
# left out: clocks, ports held by case analysis, and the asynchronous inputs,
# which the SDC bounds by exceptions of their own.
set port_clock [dict get {rate_a clk_a rate_b clk_b shift scan_clk} $mode]
set obs_ports  {obs_data* obs_valid scan_in[32] scan_out[32]}
set left_out   {clk_a clk_b obs_clk scan_clk scan_mode core_rst_n ctl_rst_n obs_rst_n rate_sel ctl_clk_out}
if {$mode ne "shift"} {
  lappend left_out scan_en
}
set forwarded_clock [expr {$mode eq "shift" ? "" : "ctl_clk_out"}]

proc sdc_lines {file} {
  set input [open $file]
  set lines [split [read $input] "\n"]
  close $input
  return $lines
}

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

if {$side eq "netlist"} {
  source flow/lib/platform.tcl
  source $::env(BLOCK_CONFIG)
  set_thread_count 4
  load_database $build_dir/6_final.odb $corner
  set scratch_sdc $out.sdc
  set output [open $scratch_sdc w]
  foreach line [sdc_lines $sdc] {
    set trimmed [string trim $line]
    if {[regexp {^(set_input_delay|set_output_delay|set_driving_cell|set_load)\M} $trimmed]} {
      continue
    }
    if {[string match {*$asynchronous_inputs*} $trimmed] || [string match {*get_ports rate_sel*} $trimmed]} {
      continue
    }
    # write_timing_model writes nominal delays, so the netlist is timed
    # without the on-chip-variation derates.
    if {[regexp {^set_timing_derate\M} $trimmed]} {
      continue
    }
    puts $output $line
  }
  close $output
  set ::clock_tree_built 1
  read_sdc $scratch_sdc
  read_spef $build_dir/6_final.spef
  # The forwarded clock is measured as ctl_clk's arrival at its port.
  if {$forwarded_clock ne ""} {
    delete_generated_clock [get_clocks $forwarded_clock]
  }
} else {
  set model [setting MODEL]
  read_liberty $model
  # A wrapper with the block's ports, one instance of the model
  set ports {}
  foreach port [get_lib_pins fulmar_dpd/*] {
    lappend ports [get_name $port]
  }
  set wrapper $out.v
  set output [open $wrapper w]
  set ports_text [exec sed -n {/^module fulmar_dpd (/,/^ wire /p} [setting NETLIST]]
  set declarations {}
  set names {}
  foreach line [split $ports_text "\n"] {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend names $name
    }
  }
  puts $output "module fulmar_dpd_wrapper ([join $names {, }]);"
  puts $output [join $declarations "\n"]
  set connections {}
  foreach name $names {
    lappend connections ".$name\($name\)"
  }
  puts $output "  fulmar_dpd u_block ([join $connections {, }]);"
  puts $output "endmodule"
  close $output
  read_verilog $wrapper
  link_design fulmar_dpd_wrapper

  # Port clocks, their uncertainties and the case analysis on ports
  set clocks {}
  foreach line [sdc_lines $sdc] {
    set trimmed [string trim $line]
    if {[regexp {^create_clock -name (\S+)} $trimmed -> name]} {
      eval $trimmed
      lappend clocks $name
    }
  }
  foreach line [sdc_lines $sdc] {
    set trimmed [string trim $line]
    if {[regexp {^set_clock_uncertainty .*get_clocks \{?([^\]\}]*)\}?\]} $trimmed -> names]} {
      set known 1
      foreach name $names {
        if {$name ni $clocks} {
          set known 0
        }
      }
      if {$known} {
        eval $trimmed
      }
    }
    if {[regexp {^set_case_analysis \S+ \[get_ports} $trimmed]} {
      eval $trimmed
    }
  }
  if {$forwarded_clock ne ""} {
    create_generated_clock -name $forwarded_clock -source [get_ports $port_clock] -divide_by 2 \
      [get_pins u_block/$forwarded_clock]
  }
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Uniform port environment
# ----------------------------------------------------------------------------

proc data_ports {direction} {
  global left_out
  set result {}
  foreach port [get_ports * -filter "direction == $direction"] {
    set name [get_name $port]
    set skip 0
    foreach pattern $left_out {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {!$skip} {
      lappend result $port
    }
  }
  return $result
}

proc port_clock_of {name} {
  global mode port_clock obs_ports
  if {$mode ne "shift"} {
    foreach pattern $obs_ports {
      if {[string match $pattern $name]} {
        return obs_clk
      }
    }
  }
  return $port_clock
}

set inputs  [data_ports input]
set outputs [data_ports output]
# The model's setup and hold arcs are scalars, written for ideal edges at
# the data and clock pins, so every input gets an ideal edge here.
set_input_transition 0 [all_inputs]
set_load 5 [all_outputs]
foreach port $inputs {
  set_input_delay 0 -clock [port_clock_of [get_name $port]] $port
}
foreach port $outputs {
  set_output_delay 0 -clock [port_clock_of [get_name $port]] $port
}

# ----------------------------------------------------------------------------
# Slacks
# ----------------------------------------------------------------------------

proc slack_text {value} {
  if {$value eq "" || abs($value) > 1e20} {
    return none
  }
  return [format %.2f $value]
}

# A port of the block whose net reaches no cell pin has no path; the timer
# reads a zero slack on it. The wrapper joins every port to the model.
proc unconnected {port} {
  global side
  if {$side ne "netlist"} {
    return 0
  }
  set terminal [[ord::get_db_block] findBTerm [get_name $port]]
  if {$terminal eq "NULL"} {
    error "check_block_model: no terminal [get_name $port]"
  }
  set net [$terminal getNet]
  return [expr {$net eq "NULL" || [llength [$net getITerms]] == 0}]
}

set rows {}
foreach port [concat $inputs $outputs] {
  set name [get_name $port]
  set kind [get_property $port direction]
  if {[unconnected $port]} {
    lappend rows "$name,$kind,none,none"
  } else {
    lappend rows "$name,$kind,[slack_text [get_property $port slack_max]],[slack_text [get_property $port slack_min]]"
  }
}
if {$forwarded_clock ne ""} {
  # The port's pin of the top instance carries the arrival.
  set pin [sta::find_pin $forwarded_clock]
  if {$pin eq "NULL" || $pin eq ""} {
    error "check_block_model: no pin for port $forwarded_clock"
  }
  foreach edge {rise fall} {
    lappend rows "$forwarded_clock:$edge,clock,[slack_text [get_property $pin arrival_max_$edge]],[slack_text [get_property $pin arrival_min_$edge]]"
  }
}
set output [open $out w]
puts $output "port,kind,max,min"
puts $output [join $rows "\n"]
close $output
puts "check_block_model: $side $mode $corner, [llength $rows] rows in $out"
