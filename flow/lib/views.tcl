# ----------------------------------------------------------------------------
# views.tcl    Abstract LEF and timing models of a hardened block
# ----------------------------------------------------------------------------

source flow/lib/platform.tcl
source $::env(BLOCK_CONFIG)
set_thread_count $threads
file mkdir $view_dir

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

if {$::env(STEP) eq "lef"} {
  read_db $build_dir/6_final.odb
  write_abstract_lef -bloat_occupied_layers $view_dir/$top.lef
  exit
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# One corner a session. With several loaded, every model gets the slow
# corner's clock-to-output, which hides hold misses at the top.
set mode   $::env(MODE)
set corner $::env(CORNER)
load_database $build_dir/6_final.odb $corner

# A fold names the source clock of a mode and the clocks generated from it
# inside the block (model_folds in the block's model.tcl, where it has one).
if {[file exists flow/$top/model.tcl]} {
  source flow/$top/model.tcl
}
set fold {}
if {[info exists model_folds] && [dict exists $model_folds $mode]} {
  set fold [dict get $model_folds $mode]
}

# The model's SDC is the mode's SDC without the commands named in
# model_left_out: set_driving_cell at least, because write_timing_model
# would count the port driver into every arc. A block's model.tcl may name
# more. With a fold, the generated clocks are not defined, and every
# reference to them names the source clock, which then reaches their
# registers through the clock network.
if {![info exists model_left_out]} {
  set model_left_out {set_driving_cell}
}

proc write_model_sdc {source_sdc model_sdc fold left_out} {
  set input  [open $source_sdc]
  set output [open $model_sdc w]
  foreach line [split [read $input] "\n"] {
    set trimmed [string trim $line]
    if {[lindex [split $trimmed] 0] in $left_out} {
      continue
    }
    if {$fold ne ""} {
      set source [dict get $fold source]
      set folded [dict get $fold clocks]
      if {[regexp {^create_generated_clock\s+-name\s+(\S+)} $trimmed -> name] && $name in $folded} {
        continue
      }
      # Longest names first, so that ctl_clk_out is not read as ctl_clk.
      foreach name [lsort -command {apply {{a b} {expr {[string length $b] - [string length $a]}}}} $folded] {
        regsub -all "\\m$name\\M" $line $source line
      }
    }
    puts $output $line
  }
  close $input
  close $output
}

# The divide-by-two register passes no clock in the timer. Its gate in the
# clock path is moved from the register's output to the register's clock
# net, and the gate's delay is annotated so that each edge leaves the gate
# at the time that it did through the register: the rising edge one divider
# delay after the source clock's rising edge, and the falling edge the same
# delay after the source clock's falling edge, where the divider makes it
# one source period later. The forwarded clock's arcs are put right after
# the model is written (merge_forwarded_clock_arcs).
proc arrivals {pin} {
  set result {}
  foreach key {max_rise max_fall min_rise min_fall} {
    dict set result $key [get_property $pin arrival_$key]
  }
  return $result
}

proc bridge_divider {source_clock register_pattern gate_name} {
  set register [get_cells $register_pattern]
  set gate     [get_cells $gate_name]
  if {[llength $register] != 1 || [llength $gate] != 1} {
    error "views: divider register $register_pattern or gate $gate_name not found once"
  }
  set register_output_nets [get_nets -of_objects [get_pins -of_objects $register -filter "direction == output"]]
  set clock_net [get_nets -of_objects [get_pins -of_objects $register -filter "name == CLK"]]

  # The gate input driven through the register's output (one inverter on)
  set gate_input ""
  foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      continue
    }
    set driver_inputs [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    foreach input $driver_inputs {
      if {[lsearch -exact [get_full_name [get_nets -of_objects $input]] [get_full_name $register_output_nets]] >= 0} {
        set gate_input $pin
      }
    }
    if {[lsearch -exact [get_full_name $register_output_nets] [get_full_name $net]] >= 0} {
      set gate_input $pin
    }
  }
  if {$gate_input eq ""} {
    error "views: no input of $gate_name is driven by $register_pattern"
  }
  set gate_output [get_pins -of_objects $gate -filter "direction == output"]
  set input_name  [get_property $gate_input lib_pin_name]
  set target [arrivals $gate_output]

  disconnect_pin [get_full_name [get_nets -of_objects $gate_input]] $gate_input
  connect_pin [get_full_name $clock_net] $gate_input
  set gate_input [get_pins [get_full_name $gate]/$input_name]
  set bridged [arrivals $gate_input]

  # The gate inverts: its output falls on a rising input.
  set fall_time [sta::time_sta_ui [[sta::find_clock $source_clock] time fall]]
  foreach {side output_edge input_edge} {max fall rise max rise fall min fall rise min rise fall} {
    set delay [expr {[dict get $target ${side}_$output_edge] - [dict get $bridged ${side}_$input_edge]}]
    if {$input_edge eq "fall"} {
      set delay [expr {$delay + $fall_time}]
    }
    sta::set_assigned_delay -cell -from $gate_input -to $gate_output -$output_edge -$side $delay
    puts "views: $gate_name $side $input_edge to $output_edge annotated [format %.2f $delay] ps"
  }

  # Each edge must leave the gate at its time through the register, the
  # rising output half a source period later (a clock of even duty).
  set half_period [expr {[get_property [get_clocks $source_clock] period] / 2.0}]
  set reached [arrivals $gate_output]
  foreach key {max_rise max_fall min_rise min_fall} {
    set expected [dict get $target $key]
    if {[string match "*rise" $key]} {
      set expected [expr {$expected + $half_period}]
    }
    if {abs([dict get $reached $key] - $expected) > 0.05} {
      error "views: $gate_name $key [dict get $reached $key] ps, expected $expected ps"
    }
  }
}

# The forwarded clock is divided from the source clock's rising edges, so
# both of its edges follow a rising edge. The model gets one rising_edge arc
# whose falling half is the falling_edge arc's, which the fold relates to
# the source clock's falling edge, and the falling_edge arc is dropped.
proc group_end {text open_brace} {
  set depth 0
  set length [string length $text]
  for {set index $open_brace} {$index < $length} {incr index} {
    set char [string index $text $index]
    if {$char eq "\{"} {
      incr depth
    } elseif {$char eq "\}"} {
      incr depth -1
      if {$depth == 0} {
        return $index
      }
    }
  }
  error "views: unbalanced group"
}

proc subgroup {text name} {
  set start [string first "$name\(" $text]
  if {$start < 0} {
    error "views: no $name group"
  }
  set end [group_end $text [string first "\{" $text $start]]
  return [list $start $end]
}

proc merge_forwarded_clock_arcs {library port} {
  set file [open $library]
  set text [read $file]
  close $file
  set pin_start [string first "pin(\"$port\")" $text]
  if {$pin_start < 0} {
    error "views: no pin $port in $library"
  }
  set pin_end [group_end $text [string first "\{" $text $pin_start]]
  set pin [string range $text $pin_start $pin_end]
  set groups {}
  set search 0
  while {[set start [string first "timing()" $pin $search]] >= 0} {
    set end [group_end $pin [string first "\{" $pin $start]]
    regexp {timing_type : (\w+);} [string range $pin $start $end] -> type
    dict set groups $type [list $start $end]
    set search $end
  }
  if {[lsort [dict keys $groups]] ne {falling_edge rising_edge}} {
    error "views: $port has arcs [dict keys $groups], expected rising_edge and falling_edge"
  }
  lassign [dict get $groups rising_edge] rising_start rising_end
  lassign [dict get $groups falling_edge] falling_start falling_end
  set rising  [string range $pin $rising_start $rising_end]
  set falling [string range $pin $falling_start $falling_end]
  foreach name {fall_transition cell_fall} {
    lassign [subgroup $falling $name] start end
    set replacement [string range $falling $start $end]
    lassign [subgroup $rising $name] start end
    set rising [string replace $rising $start $end $replacement]
  }
  # The later group first, so that the earlier one's indices stand.
  if {$falling_start > $rising_start} {
    set pin [string replace $pin $falling_start $falling_end ""]
    set pin [string replace $pin $rising_start $rising_end $rising]
  } else {
    set pin [string replace $pin $rising_start $rising_end $rising]
    set pin [string replace $pin $falling_start $falling_end ""]
  }
  regsub -all {\n\s*\n} $pin "\n" pin
  foreach name {cell_rise cell_fall} {
    lassign [subgroup $pin $name] start end
    if {[regexp -- {values\("[^"]*-} [string range $pin $start $end]]} {
      error "views: $port keeps a negative $name after the merge"
    }
  }
  set text [string replace $text $pin_start $pin_end $pin]
  set file [open $library w]
  puts -nonewline $file $text
  close $file
}

set model_sdc $view_dir/${top}_$mode.sdc
write_model_sdc flow/$top/$mode.sdc $model_sdc $fold $model_left_out

set ::clock_tree_built 1
read_sdc $model_sdc
read_spef $build_dir/6_final.spef

if {$fold ne ""} {
  bridge_divider [dict get $fold source] $model_divider_register $model_divider_gate
}

set library $view_dir/${top}_${mode}_$corner.lib
write_timing_model -library_name ${top}_${mode}_$corner -cell_name $top $library
if {$fold ne ""} {
  merge_forwarded_clock_arcs $library $model_forwarded_clock
}
