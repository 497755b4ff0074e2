# ----------------------------------------------------------------------------
# clock_report.tcl    Lane clock insertion, skew and slew check
# ----------------------------------------------------------------------------

source flow/lib/platform.tcl
set_thread_count 1

set layout  [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : "build/dpd_lane/6_final.odb"}]
set spef    [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "build/dpd_lane/6_final.spef"}]
set mode    $::env(MODE)
set corner  $::env(CORNER)
set results [expr {[info exists ::env(RESULTS)] ? $::env(RESULTS) : ""}]

# Lane share of the insertion budget (root gate and tree, with the 5% late
# derate), the specification's skew limit, its spread of the DAC output
# registers, and the kit's clock-pin slew bar.
array set limit {insertion 215 skew 100 output_spread 80 slew 60}
if {[info exists ::env(CLOCK_LIMITS)]} {
  array set limit $::env(CLOCK_LIMITS)
}

foreach file [list $layout $spef flow/dpd_lane/$mode.sdc] {
  if {![file exists $file]} {
    error "missing $file"
  }
}

load_database $layout $corner
set ::clock_tree_built 1
read_sdc flow/dpd_lane/$mode.sdc
read_spef $spef

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Latest (max) or earliest (min) rising arrival at a pin, in ps.
proc rise_arrival {pin side} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set time [sta::time_sta_ui [[$paths next] arrival]]
    if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
      set found $time
    }
  }
  $paths finish
  if {$found eq ""} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $found
}

# Arrivals are searched with the slack
report_worst_slack -max
report_worst_slack -min

set clock_pin  [sta::get_port_pin [get_ports clk]]
set pin_late   [rise_arrival $clock_pin max]
set pin_early  [rise_arrival $clock_pin min]

set output_registers {}
foreach inst [get_fanin -to [get_ports out_data*] -startpoints_only -only_cells] {
  lappend output_registers [get_full_name $inst]
}
if {[llength $output_registers] != 64} {
  error "out_data is driven by [llength $output_registers] registers, not 64"
}

set late {}
set early {}
set output_late {}
foreach pin [sta::all_registers -clock_pins] {
  set inst [$pin instance]
  if {[string match ICG* [get_name [$inst cell]]]} {
    continue
  }
  set time [rise_arrival $pin max]
  lappend late  [expr {$time - $pin_late}]
  lappend early [expr {[rise_arrival $pin min] - $pin_early}]
  if {[get_full_name $inst] in $output_registers} {
    lappend output_late $time
  }
}
set late        [lsort -real $late]
set early       [lsort -real $early]
set output_late [lsort -real $output_late]

# ----------------------------------------------------------------------------
# Clock network slew
# ----------------------------------------------------------------------------

# The network is traced from the clk pin through buffers, inverters and
# clock gates to the register clock pins. The slew on the clk pin's own net
# is set by the driver outside the lane, the SDC's driving cell here, so it
# is printed but not held to the limit.
set block [ord::get_db_block]
set port_net [[$block findBTerm clk] getNet]
set nets [list $port_net]
set network_pins {}
set port_slew 0.0
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$net eq $port_net} {
      set port_slew [expr {max($port_slew, [get_property $pin slew_max])}]
    } else {
      lappend network_pins $pin
    }
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|ICG)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}
set slew 0.0
set slew_pin ""
foreach pin $network_pins {
  set value [get_property $pin slew_max]
  if {$value > $slew} {
    set slew $value
    set slew_pin [get_full_name $pin]
  }
}

# ----------------------------------------------------------------------------
# Figures against limits
# ----------------------------------------------------------------------------

set figures [list \
  insertion     [lindex $late end] \
  skew          [expr {[lindex $late end] - [lindex $late 0]}] \
  output_spread [expr {[lindex $output_late end] - [lindex $output_late 0]}] \
  slew          $slew]

puts [format "clock_report %s %s: %d registers, %d clock network pins" $mode $corner [llength $late] [llength $network_pins]]
puts [format "  insertion from clk, late   %6.1f to %6.1f ps" [lindex $late 0] [lindex $late end]]
puts [format "  insertion from clk, early  %6.1f to %6.1f ps" [lindex $early 0] [lindex $early end]]
puts [format "  slowest clock pin          %s" $slew_pin]
puts [format "  slew on the clk pin's net  %6.1f ps" $port_slew]

set over 0
foreach {name value} $figures {
  set verdict [expr {$value > $limit($name) ? "OVER" : "ok"}]
  if {$verdict eq "OVER"} {
    incr over
  }
  puts [format "  %-14s %7.1f ps  limit %7.1f ps  %s" $name $value $limit($name) $verdict]
  if {$results ne ""} {
    set handle [open $results a]
    puts $handle [format "%s\t%s\t%s\t%.1f\t%.1f\t%s" $mode $corner $name $value $limit($name) $verdict]
    close $handle
  }
}

if {$over > 0} {
  error "clock_report: $over figures over their limits in $mode at $corner"
}
