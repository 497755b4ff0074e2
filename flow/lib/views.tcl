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

# ----------------------------------------------------------------------------
# Liberty text
# ----------------------------------------------------------------------------

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc write_text {path text} {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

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

# Start and end of every group NAME(...) { } in the text
proc group_spans {text name} {
  set spans {}
  set search 0
  while {[regexp -start $search -indices "\\m$name\\(" $text match]} {
    set start [lindex $match 0]
    set end [group_end $text [string first "\{" $text $start]]
    lappend spans [list $start $end]
    set search $end
  }
  return $spans
}

proc table {group name} {
  lassign [subgroup $group $name] start end
  set text [string range $group $start $end]
  if {![regexp {index_1\("([^"]*)"\)} $text -> index] || ![regexp {values\("([^"]*)"\)} $text -> values]} {
    error "views: $name is not a table of one index"
  }
  return [list [split [string map {" " ""} $index] ,] [split [string map {" " ""} $values] ,]]
}

proc replace_values {group name values} {
  lassign [subgroup $group $name] start end
  set text [string range $group $start $end]
  set numbers [join [lmap value $values {format %.5f $value}] ,]
  regsub {values\("[^"]*"\)} $text "values(\"$numbers\")" text
  return [string replace $group $start $end $text]
}

# ----------------------------------------------------------------------------
# Early arcs
# ----------------------------------------------------------------------------

# write_timing_model gives each output arc the latest path through the
# block only. Each such arc gets an early twin here: the same tables less
# the gap between the latest and the earliest arrival from the related
# clock edge (or the longest and shortest path from the related input), and
# less the gap between the slews. The timer measures both on the same
# database, SPEF and constraints. The gap comes from the paths ahead of the
# port driver, so it hardly changes with the load (0.02 ps from 0 to
# 5.76 fF on the lane's scan_out[0] at SS). The latest arrival must lie
# within the range of the late arc's table, early_arc_tolerance (ps) either
# side, which catches an arrival taken from the wrong clock or edge. The
# block's session has no output load, below the first load of its tables
# (2.88 fF on most pins), where the latest arrival reads up to 5 ps low.
#
# OpenSTA keeps only the first of two timing groups that differ in nothing
# else, so the twins carry a cell mode, analysis late or early. No chip
# session selects it, and the timer then takes the earlier arc for hold and
# the later for setup.
set early_arc_tolerance 10.0

proc ps {value} {
  return [sta::time_sta_ui $value]
}

proc port_clocks {port} {
  set result {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] eq $port} {
        lappend result [get_name $clock]
      }
    }
  }
  return $result
}

# Earliest and latest arrival at a port from each clock edge, less the
# edge's time: a dict of {clock edge transition} to {earliest latest}.
proc edge_arrivals {port} {
  sta::redirect_string_begin
  report_arrival -digits 5 $port
  set text [sta::redirect_string_end]
  set result {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s*\((\S+) ([\^v])\)\s+r\s+(\S+):(\S+)\s+f\s+(\S+):(\S+)} $line -> clock edge rise_min rise_max fall_min fall_max]} {
      continue
    }
    set edge_time [ps [[sta::find_clock $clock] time [expr {$edge eq "^" ? "rise" : "fall"}]]]
    foreach {transition earliest latest} [list rise $rise_min $rise_max fall $fall_min $fall_max] {
      if {![string is double -strict $earliest] || ![string is double -strict $latest]} {
        continue
      }
      set key [list $clock $edge $transition]
      set earliest [expr {$earliest - $edge_time}]
      set latest   [expr {$latest - $edge_time}]
      if {[dict exists $result $key]} {
        lassign [dict get $result $key] known_earliest known_latest
        set earliest [expr {min($earliest, $known_earliest)}]
        set latest   [expr {max($latest, $known_latest)}]
      }
      dict set result $key [list $earliest $latest]
    }
  }
  return $result
}

# Delay of the path from an input to an output, from the input's own
# arrival, which carries the port delay
proc path_delay {from to transition side} {
  set ends [find_timing_paths -from $from -${transition}_to $to -path_delay $side -unconstrained]
  if {[llength $ends] == 0} {
    return ""
  }
  set points [get_property [lindex $ends 0] points]
  return [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
}

proc add_early_arcs {library tolerance} {
  set text [read_text $library]
  set output_ports {}
  foreach port [all_outputs] {
    dict set output_ports [get_full_name $port] $port
  }

  # Output arcs of the model
  set arcs {}
  foreach pin_span [group_spans $text pin] {
    lassign $pin_span pin_start pin_end
    set pin_text [string range $text $pin_start $pin_end]
    regexp {pin\("([^"]+)"\)} $pin_text -> name
    if {![regexp {direction : output;} $pin_text]} {
      continue
    }
    if {![dict exists $output_ports $name]} {
      error "views: no output port $name"
    }
    foreach timing_span [group_spans $pin_text timing] {
      lassign $timing_span start end
      set group [string range $pin_text $start $end]
      if {![regexp {timing_type : (\w+);} $group -> type] || ![regexp {related_pin : "([^"]+)";} $group -> related]} {
        error "views: an arc of $name has no timing_type or related_pin"
      }
      if {$type ni {rising_edge falling_edge combinational}} {
        error "views: $name has a $type arc, which gets no early twin"
      }
      lappend arcs [list $name $type $related [expr {$pin_start + $start}] [expr {$pin_start + $end}] $group]
    }
  }
  if {[llength $arcs] == 0} {
    error "views: $library has no output arcs"
  }

  # The model's delays are nominal, so the derates go. Paths from the
  # inputs are measured first. They are then cut, so that every clocked
  # arrival at an output comes from a register. The port delays, which
  # carry a reference pin, can't be unset instead.
  unset_timing_derate
  set figures {}
  foreach stage {input register} {
    if {$stage eq "register"} {
      set_false_path -from [data_inputs]
    }
    set arrivals {}
    foreach arc $arcs {
      lassign $arc name type related
      if {($type eq "combinational") != ($stage eq "input")} {
        continue
      }
      set port [dict get $output_ports $name]
      foreach transition {rise fall} {
        dict set figures $name slew $transition [list [get_property $port slew_min_$transition] [get_property $port slew_max_$transition]]
        if {$type eq "combinational"} {
          set both [lmap side {min max} {path_delay [get_ports $related] $port $transition $side}]
          if {"" ni $both} {
            dict set figures $name $type $related $transition $both
          }
          continue
        }
        if {![dict exists $arrivals $name]} {
          dict set arrivals $name [edge_arrivals $port]
        }
        set edge [expr {$type eq "rising_edge" ? "^" : "v"}]
        set found {}
        foreach clock [port_clocks $related] {
          set key [list $clock $edge $transition]
          if {[dict exists $arrivals $name $key]} {
            lappend found [dict get $arrivals $name $key]
          }
        }
        if {[llength $found] > 0} {
          set earliest [tcl::mathfunc::min {*}[lmap pair $found {lindex $pair 0}]]
          set latest   [tcl::mathfunc::max {*}[lmap pair $found {lindex $pair 1}]]
          dict set figures $name $type $related $transition [list $earliest $latest]
        }
      }
    }
  }

  # Each late arc and its early twin, from the last arc back, so that the
  # positions of the earlier ones stand.
  set largest_gap 0.0
  set kept 0
  foreach arc [lreverse $arcs] {
    lassign $arc name type related start end late
    set early $late
    foreach {table_name slew_name transition} {cell_rise rise_transition rise cell_fall fall_transition fall} {
      if {[string first "$table_name\(" $late] < 0} {
        continue
      }
      # An edge of a clock that reaches the port as a clock gives one
      # transition only, and the model's other half comes from the other
      # edge. That half keeps its late figures.
      if {![dict exists $figures $name $type $related $transition]} {
        set other [expr {$transition eq "rise" ? "fall" : "rise"}]
        if {![dict exists $figures $name $type $related $other]} {
          error "views: no arrival at $name from $related ($type)"
        }
        incr kept
        continue
      }
      lassign [dict get $figures $name $type $related $transition] earliest latest
      lassign [table $late $table_name] index written
      if {$latest < [lindex $written 0] - $tolerance || $latest > [lindex $written end] + $tolerance} {
        error "views: $name $table_name from $related ($type) is [format %.2f $latest] ps in the timer, outside\
          the model's [format %.2f [lindex $written 0]] to [format %.2f [lindex $written end]] ps"
      }
      set gap [expr {$latest - $earliest}]
      set largest_gap [expr {max($largest_gap, $gap)}]
      set early [replace_values $early $table_name [lmap value $written {expr {$value - $gap}}]]
      if {[string first "$slew_name\(" $late] >= 0} {
        lassign [dict get $figures $name slew $transition] fastest slowest
        lassign [table $late $slew_name] index written
        set early [replace_values $early $slew_name [lmap value $written {expr {$value - ($slowest - $fastest)}}]]
      }
    }
    regsub {timing_type : \w+;} $late "&\n        mode(analysis, \"late\");" late
    regsub {timing_type : \w+;} $early "&\n        mode(analysis, \"early\");" early
    set text [string replace $text $start $end "$late\n      $early"]
  }

  # The mode that tells the twins apart
  if {![regexp -indices {cell \("[^"]+"\) \{\n} $text cell_line]} {
    error "views: no cell group in $library"
  }
  set definition "    mode_definition(analysis) \{\n      mode_value(late) \{\n      \}\n      mode_value(early) \{\n      \}\n    \}\n"
  set at [lindex $cell_line 1]
  set text "[string range $text 0 $at]$definition[string range $text [expr {$at + 1}] end]"
  write_text $library $text
  puts "views: [llength $arcs] output arcs with early twins, up to [format %.2f $largest_gap] ps earlier,\
    $kept halves without an arrival"
}

# ----------------------------------------------------------------------------
# Forwarded clock
# ----------------------------------------------------------------------------

# The forwarded clock is divided from the source clock's rising edges, so
# both of its edges follow a rising edge. The model gets one rising_edge arc
# whose falling half is the falling_edge arc's, which the fold relates to
# the source clock's falling edge, and the falling_edge arc is dropped. The
# late and the early arcs are merged alike.
proc merge_forwarded_clock_arcs {library port} {
  set text [read_text $library]
  set pin_start [string first "pin(\"$port\")" $text]
  if {$pin_start < 0} {
    error "views: no pin $port in $library"
  }
  set pin_end [group_end $text [string first "\{" $text $pin_start]]
  set pin [string range $text $pin_start $pin_end]
  set groups {}
  foreach span [group_spans $pin timing] {
    set group [string range $pin {*}$span]
    regexp {timing_type : (\w+);} $group -> type
    if {![regexp {mode\(analysis, "(\w+)"\);} $group -> analysis]} {
      error "views: an arc of $port has no analysis mode"
    }
    dict set groups $analysis $type $span
  }
  if {[lsort [dict keys $groups]] ne {early late}} {
    error "views: $port has arcs of [dict keys $groups], expected early and late"
  }

  # Edits from the last position back, so that the earlier ones stand
  set edits {}
  dict for {analysis types} $groups {
    if {[lsort [dict keys $types]] ne {falling_edge rising_edge}} {
      error "views: $port has $analysis arcs [dict keys $types], expected rising_edge and falling_edge"
    }
    set rising  [string range $pin {*}[dict get $types rising_edge]]
    set falling [string range $pin {*}[dict get $types falling_edge]]
    foreach name {fall_transition cell_fall} {
      lassign [subgroup $falling $name] start end
      set replacement [string range $falling $start $end]
      lassign [subgroup $rising $name] start end
      set rising [string replace $rising $start $end $replacement]
    }
    lappend edits [list {*}[dict get $types rising_edge] $rising] [list {*}[dict get $types falling_edge] ""]
  }
  foreach edit [lsort -integer -decreasing -index 0 $edits] {
    lassign $edit start end replacement
    set pin [string replace $pin $start $end $replacement]
  }
  regsub -all {\n\s*\n} $pin "\n" pin
  foreach span [group_spans $pin timing] {
    set group [string range $pin {*}$span]
    foreach name {cell_rise cell_fall} {
      lassign [subgroup $group $name] start end
      if {[regexp -- {values\("[^"]*-} [string range $group $start $end]]} {
        error "views: $port keeps a negative $name after the merge"
      }
    }
  }
  set text [string replace $text $pin_start $pin_end $pin]
  write_text $library $text
}

# ----------------------------------------------------------------------------
# Input budget
# ----------------------------------------------------------------------------

# write_timing_model gives each input one setup and one hold value, taken
# with an ideal edge at the port and without the SDC's derates (a lane
# model written with and without derates came out identical). A parent that
# drives the pin with a slow edge, or times it with its own derates, then
# reads the block's input paths as faster than they are: in run clean_run_5
# a lane's rst_n took 750 ps of slew from the top, and the lane's first
# cells made it 21 ps later than the view said, before the derates.
#
# A block that names model_input_transition (ps) in its model.tcl gets, on
# each data input, that transition as the pin's max_transition, which the
# parent's repair and sign-off hold it to, and setup and hold tables over
# the pin's transition up to it, which the timer measures on the block with
# the mode's derates. Each value is the model's plus the change in the worst
# slack from the port to a register between the model's conditions (no
# derate, ideal edges) and the derated block with that transition at every
# data input. One setup value at the budget's transition would charge
# every pin the slowest edge's setup: on run clean_run_6's top, whose lane
# in_data pins carry 13 to 96 ps, that cost them 33 ps of setup at SS, and
# the SS repair after global routing sped them up past their FF hold
# repair (-21.4 ps after it).
# A block with one clock in the mode only, so that the worst slack from a
# port belongs to the one related pin.

# Inputs other than clock sources that reach a cell pin in the block (an
# input that reaches none, such as a lane's scan_mode, gets no budget)
proc data_inputs {} {
  set clock_sources {}
  foreach clock [all_clocks] {
    lappend clock_sources {*}[lmap source [get_property $clock sources] {get_full_name $source}]
  }
  return [lmap port [all_inputs] {
    if {[get_full_name $port] in $clock_sources} continue
    set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
    set port
  }]
}

# Worst slack from the port's rising or falling edge to a register or macro
# pin (paths to output ports left out), or "" where there is none
proc register_slack {port transition side} {
  set paths [find_timing_paths -${transition}_from $port -path_delay $side \
    -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
  foreach path $paths {
    if {![get_property [get_property $path endpoint] is_port]} {
      return [get_property $path slack]
    }
  }
  return ""
}

proc budget_inputs {library transition} {
  if {[llength [all_clocks]] != 1} {
    error "views: an input budget needs one clock in the mode, found [llength [all_clocks]]"
  }
  set text [read_text $library]
  set inputs [data_inputs]
  set input_names [lmap port $inputs {get_full_name $port}]
  set edges [list 5.0 [expr {$transition / 3.0}] [expr {2.0 * $transition / 3.0}] [expr {double($transition)}]]

  # Constraint groups of the model, by port
  set constraints {}
  foreach pin_span [group_spans $text pin] {
    lassign $pin_span pin_start pin_end
    set pin_text [string range $text $pin_start $pin_end]
    regexp {pin\("([^"]+)"\)} $pin_text -> name
    if {![regexp {direction : input;} $pin_text]} {
      continue
    }
    foreach timing_span [group_spans $pin_text timing] {
      set group [string range $pin_text {*}$timing_span]
      regexp {timing_type : (\w+);} $group -> type
      if {![regexp {^(setup|hold)_rising$} $type -> check]} {
        if {[regexp {setup|hold|recovery|removal|skew|width|period} $type]} {
          error "views: $name has a $type constraint, which the input budget does not measure"
        }
        continue
      }
      if {$name ni $input_names} {
        error "views: $name has a $type constraint but is not a data input"
      }
      dict set constraints $name $check 1
    }
  }
  if {[dict size $constraints] == 0} {
    error "views: $library has no input constraints"
  }

  # Worst slacks under the SDC's derates at each edge of the table, then
  # under the model's conditions, without derates and with ideal edges
  set slacks {}
  foreach edge [concat $edges model] {
    if {$edge eq "model"} {
      unset_timing_derate
      set_input_transition 0 $inputs
    } else {
      set_input_transition $edge $inputs
    }
    dict for {name checks} $constraints {
      foreach check [dict keys $checks] {
        set side [expr {$check eq "setup" ? "max" : "min"}]
        foreach rise_fall {rise fall} {
          set slack [register_slack [get_ports $name] $rise_fall $side]
          if {$slack eq ""} {
            error "views: no path from $name ($rise_fall) to a register at edge $edge"
          }
          dict set slacks $name $check $rise_fall $edge $slack
        }
      }
    }
  }
  set_input_transition 0 $inputs

  # The model's values plus the slack lost at each edge
  set largest [dict create setup 0.0 hold 0.0]
  foreach pin_span [lreverse [group_spans $text pin]] {
    lassign $pin_span pin_start pin_end
    set pin_text [string range $text $pin_start $pin_end]
    regexp {pin\("([^"]+)"\)} $pin_text -> name
    if {![regexp {direction : input;} $pin_text] || $name ni $input_names} {
      continue
    }
    foreach timing_span [lreverse [group_spans $pin_text timing]] {
      lassign $timing_span start end
      set group [string range $pin_text $start $end]
      regexp {timing_type : (\w+);} $group -> type
      if {![regexp {^(setup|hold)_rising$} $type -> check]} {
        continue
      }
      foreach rise_fall {rise fall} {
        lassign [subgroup $group ${rise_fall}_constraint] table_start table_end
        set table [string range $group $table_start $table_end]
        if {![regexp {\(scalar\)} $table] || ![regexp {values\("([^",]+)"\)} $table -> value]} {
          error "views: $name $type ${rise_fall}_constraint is not a scalar"
        }
        set model [dict get $slacks $name $check $rise_fall model]
        set values {}
        foreach edge $edges {
          set loss [expr {$model - [dict get $slacks $name $check $rise_fall $edge]}]
          if {$check eq "setup" && $loss < -0.5} {
            error "views: $name setup ($rise_fall) gains [format %.2f [expr {-$loss}]] ps at a $edge ps edge"
          }
          dict set largest $check [expr {max([dict get $largest $check], $loss)}]
          lappend values [format %.5f [expr {$value + $loss}]]
        }
        set table "${rise_fall}_constraint(input_budget) \{\n          values(\"[join $values {, }]\");\n        \}"
        set group [string replace $group $table_start $table_end $table]
      }
      set pin_text [string replace $pin_text $start $end $group]
    }
    regsub {direction : input;} $pin_text "&\n      max_transition : [format %.1f $transition];" pin_text
    set text [string replace $text $pin_start $pin_end $pin_text]
  }

  # The table's template, ahead of the model's own
  set at [string first "  lu_table_template(" $text]
  if {$at < 0} {
    error "views: $library has no table template"
  }
  set index [join [lmap edge $edges {format %.5f $edge}] {, }]
  set template "  lu_table_template(input_budget) \{\n    variable_1 : constrained_pin_transition;\n    index_1(\"$index\");\n  \}\n"
  set text "[string range $text 0 [expr {$at - 1}]]$template[string range $text $at end]"

  # Every data input carries the budget, with or without constraints
  set limited [regexp -all {max_transition : } $text]
  if {$limited != [llength $inputs]} {
    error "views: $limited of [llength $inputs] data inputs carry the budget's max_transition"
  }
  write_text $library $text
  puts "views: input budget [format %.1f $transition] ps on $limited inputs, setup up to\
    [format %.2f [dict get $largest setup]] ps and hold up to [format %.2f [dict get $largest hold]] ps later"
}

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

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
if {[info exists model_input_transition]} {
  budget_inputs $library $model_input_transition
}
add_early_arcs $library $early_arc_tolerance
if {$fold ne ""} {
  merge_forwarded_clock_arcs $library $model_forwarded_clock
}
