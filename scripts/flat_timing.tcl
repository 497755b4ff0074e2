# ----------------------------------------------------------------------------
# flat_timing.tcl    Flat timing and clock figures of the chip
# ----------------------------------------------------------------------------

sta::set_thread_count 2

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set mode         [setting FLAT_MODE]
set corner       [setting FLAT_CORNER]
set top_netlist  [setting FLAT_TOP_NETLIST  build/fulmar_dpd/6_final.v]
set top_spef     [setting FLAT_TOP_SPEF     build/fulmar_dpd/6_final.spef]
set lane_netlist [setting FLAT_LANE_NETLIST build/dpd_lane/6_final.v]
set lane_spef    [setting FLAT_LANE_SPEF    build/dpd_lane/6_final.spef]
set extra_sdc    [setting FLAT_EXTRA_SDC]
set out_dir      [setting FLAT_OUT build/flat]
set development  [setting FLAT_DEVELOPMENT 0]

if {$mode ni {rate_a rate_b shift} || $corner ni {SS FF}} {
  error "flat_timing: FLAT_MODE must be rate_a, rate_b or shift and FLAT_CORNER SS or FF"
}

# The specification's limits (ps). Insertion counts from the clk_a or clk_b
# pin and binds in the rate modes only, because scan_clk replaces every
# clock in shift.
set insertion_limit     600
set ctl_insertion_limit 700
set skew_limit          100
set dac_spread_limit    80
set lane_count          8
set dac_registers       512

set session  ${mode}_$corner
set report   $out_dir/$session.rpt
set line_out $out_dir/$session.line
file mkdir $out_dir
file delete -force $report $line_out

set failures {}
proc fail {reason} {
  lappend ::failures $reason
  puts "flat_timing: FAIL $reason"
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set top_sdc  flow/fulmar_dpd/$mode.sdc
set lane_sdc flow/dpd_lane/$mode.sdc

# A development run may leave the top without parasitics (FLAT_TOP_SPEF none).
if {$top_spef eq "none"} {
  if {!$development} {
    error "flat_timing: the top has no parasitics outside a development run"
  }
  set top_spef ""
}

set inputs [list $top_netlist $lane_netlist $lane_spef $top_sdc $lane_sdc {*}$extra_sdc]
if {$top_spef ne ""} {
  lappend inputs $top_spef
}
foreach file $inputs {
  if {![file exists $file]} {
    error "flat_timing: missing $file"
  }
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Files are named by release, because SIMPLE_RVT_FF 211120 is a link to the
# 250407 release, and a glob would read that library twice.
set library_release {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}

foreach vt {L R SL} {
  dict for {group release} $library_release {
    read_liberty $library_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$release.lib.gz
  }
  read_liberty [glob $library_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_*.lib]
}

# The SRAMs have a typical view only, which the SDC derates at every corner.
set sram_masters {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128}
foreach master $sram_masters {
  read_liberty $library_dir/$master.lib
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

read_verilog $top_netlist
read_verilog $lane_netlist
link_design fulmar_dpd

# Fill, taps and decaps have no timing view. Any other unknown cell is an
# error, because the linker would time it as an open.
set unknown {}
set instances [sta::leaf_instance_iterator]
while {[$instances has_next]} {
  set instance [$instances next]
  if {[$instance liberty_cell] eq "NULL"} {
    set master [get_name [$instance cell]]
    if {![regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
      dict lappend unknown $master [get_full_name $instance]
    }
  }
}
$instances finish
dict for {master names} $unknown {
  fail "[llength $names] instances of $master have no Liberty view, first [lindex $names 0]"
}

for {set lane 0} {$lane < $lane_count} {incr lane} {
  set instance [get_cells -quiet u_lane_$lane]
  if {$instance eq "" || [get_property $instance ref_name] ne "dpd_lane"} {
    error "flat_timing: u_lane_$lane is not an instance of dpd_lane"
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Clock-path slew limits are recorded as the SDC sets them.
set clock_slew_limits {}
rename set_max_transition flat_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set values [lsearch -all -inline -regexp $args {^[0-9.]+$}]
    lappend ::clock_slew_limits [lindex $values 0]
  }
  uplevel 1 [list flat_set_max_transition {*}$args]
}

set ::clock_tree_built 1
read_sdc $top_sdc
foreach file $extra_sdc {
  read_sdc $file
}

# The lane SDC is not read here, because its clock is the top's in the flat
# view. A clock-path slew limit that it sets still holds at the lane pins.
set sdc_file [open $lane_sdc]
set line_number 0
foreach line [split [read $sdc_file] "\n"] {
  incr line_number
  if {![regexp {^\s*set_max_transition\M} $line]} {
    continue
  }
  if {[string first -clock_path $line] < 0} {
    continue
  }
  if {![regexp {\s([0-9]+(?:\.[0-9]*)?)\s} $line -> value]} {
    error "flat_timing: cannot read the limit in $lane_sdc line $line_number"
  }
  lappend clock_slew_limits $value
}
close $sdc_file

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

if {$top_spef ne ""} {
  read_spef $top_spef
}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  read_spef -path u_lane_$lane $lane_spef
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.\n?(.*)Found (\d+) partially unannotated drivers\.\n?(.*)$} $annotation \
        -> unannotated unannotated_list partial partial_list]} {
  error "flat_timing: cannot read the parasitic annotation report"
}

# Drivers without a load (dummy clock loads, ties, unused SRAM outputs and
# inputs) need no parasitics. Any other driver must be annotated in full.
proc has_load {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      return 1
    }
    set pin [sta::get_port_pin $port]
  }
  set edges [[lindex [$pin vertices] end] out_edge_iterator]
  set loaded [$edges has_next]
  $edges finish
  return $loaded
}

set bare_drivers {}
foreach name [split [string trim "$unannotated_list\n$partial_list"] "\n"] {
  set name [string trim $name]
  if {$name ne "" && [has_load $name]} {
    lappend bare_drivers $name
  }
}
if {[llength $bare_drivers]} {
  fail "[llength $bare_drivers] loaded drivers without full parasitics, first [lindex $bare_drivers 0]"
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

if {$setup_wns < 0} {
  fail [format "setup WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
}
if {$hold_wns < 0} {
  fail [format "hold WNS %.1f ps, TNS %.1f ps" $hold_wns $hold_tns]
}

sta::redirect_file_begin $report
puts "flat timing $mode $corner"
puts "top     $top_netlist [expr {$top_spef eq "" ? "without parasitics (development run)" : $top_spef}]"
puts "lanes   $lane_netlist $lane_spef, u_lane_0 to u_lane_[expr {$lane_count - 1}]"
puts "sdc     $top_sdc $extra_sdc"
puts ""
report_parasitic_annotation -report_unannotated
puts ""
report_tns -digits 1
report_wns -digits 1
report_checks -path_delay max -group_path_count 3 -digits 1 -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 3 -digits 1 -fields {slew cap fanout}
report_clock_properties
sta::redirect_file_end

# Hold slack of every endpoint under a window (ps), on request, for the
# derivation of the hold margins (specification, Hold margins)
set hold_dump [setting FLAT_HOLD_DUMP]
if {$hold_dump ne ""} {
  set window [setting FLAT_HOLD_WINDOW 30]
  set output [open $hold_dump w]
  puts $output "endpoint,endpoint_cell,startpoint,startpoint_cell,launch,capture,slack"
  foreach path [find_timing_paths -path_delay min -slack_max $window -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set row {}
    foreach pin [list [get_property $path endpoint] [get_property $path startpoint]] {
      if {[get_property $pin is_port]} {
        lappend row "port:[get_full_name $pin]" port
      } else {
        lappend row [get_full_name $pin] [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
      }
    }
    foreach clock [list [get_property $path startpoint_clock] [get_property $path endpoint_clock]] {
      lappend row [expr {$clock eq "" ? "none" : [get_property $clock name]}]
    }
    lappend row [format %.2f [get_property $path slack]]
    puts $output [join $row ,]
  }
  close $output
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# The clock edge that clocks a register, from its clock-to-output arc
proc active_edge {pin} {
  set vertex [lindex [$pin vertices] 0]
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $active
}

# {clock {early late}} in ps after the clock's source edge. An inverted
# clock counts from its falling edge.
proc clock_arrivals {pin edge} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark]} {
        continue
      }
      set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $source_edge]}]]
      if {[dict exists $found $clock $side]} {
        set time [tcl::mathfunc::$side $time [dict get $found $clock $side]]
      }
      dict set found $clock $side $time
    }
    $paths finish
  }
  return $found
}

# Arrivals at the pins where the clocks enter the chip
array set root_port {rate_a clk_a rate_b clk_b shift scan_clk}
set port_arrival {}
foreach clock [sta::all_clocks] {
  set name [get_name $clock]
  set port [expr {$name in {core_clk ctl_clk ctl_clk_out} ? $root_port($mode) : $name}]
  set port_pin [sta::get_port_pin [get_ports $port]]
  set times [clock_arrivals $port_pin rise]
  set source [dict keys $times]
  if {[llength $source] != 1} {
    error "flat_timing: no single clock arrival at port $port for $name"
  }
  dict set port_arrival $name [dict get $times $source]
}

# Register clock pins by instance. The observation FIFO has two.
set registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict lappend registers [get_full_name [$pin instance]] $pin
}

# A register that feeds a generated clock (the ctl_clk divider) is clocked
# early on purpose and is left out of the skew.
set clock_makers {}
foreach clock [sta::all_clocks] {
  if {![$clock is_generated]} {
    continue
  }
  foreach source [$clock sources] {
    foreach instance [get_fanin -to $source -startpoints_only -only_cells -flat] {
      set name [get_full_name $instance]
      if {[dict exists $registers $name]} {
        dict set clock_makers $name 1
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Clock network and slew
# ----------------------------------------------------------------------------

# Every leaf pin in a clock network is read: buffers, gates, muxes, the
# divider and the register clock pins.
set slew_worst   0.0
set slew_pin     ""
set network_pins 0
set instances [sta::leaf_instance_iterator]
while {[$instances has_next]} {
  set instance [$instances next]
  if {[$instance liberty_cell] eq "NULL"} {
    continue
  }
  set pins [$instance pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {![sta::is_clock $pin]} {
      continue
    }
    incr network_pins
    set slew [get_property $pin slew_max]
    if {$slew > $slew_worst} {
      set slew_worst $slew
      set slew_pin   [get_full_name $pin]
    }
  }
  $pins finish
}
$instances finish

set slew_limit ""
if {[llength $clock_slew_limits]} {
  set slew_limit [tcl::mathfunc::min {*}$clock_slew_limits]
}

# ----------------------------------------------------------------------------
# Pin slew against the Liberty limits
# ----------------------------------------------------------------------------

# Each level's sign-off sees one side of a lane pin: the top the pin with
# the lane view's budget, the lane the cells behind it under its own driving
# cell. Flat, every pin is held to its limit in the library.
set slew_violations [sta::max_slew_violation_count]
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 1
set slew_text [sta::redirect_string_end]
set slew_lines [regexp -all -inline -line {^\S+\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $slew_text]
if {[llength $slew_lines] != $slew_violations} {
  error "flat_timing: [llength $slew_lines] slew violations read from the report, $slew_violations counted"
}
if {$slew_violations > 0} {
  set output [open $report a]
  puts $output $slew_text
  close $output
  fail "$slew_violations pins over their slew limit, worst [lindex [split [lindex $slew_lines 0]] 0]"
}

# ----------------------------------------------------------------------------
# Register arrivals
# ----------------------------------------------------------------------------

# Extremes per clock and side: {value pin}
proc keep {variable key side time name} {
  upvar 1 $variable table
  if {[dict exists $table {*}$key]} {
    set held [lindex [dict get $table {*}$key] 0]
    if {($side eq "max" && $time <= $held) || ($side eq "min" && $time >= $held)} {
      return
    }
  }
  dict set table {*}$key [list $time $name]
}

set extremes    {}
set core_clock  [expr {$mode eq "shift" ? "scan_clk" : "core_clk"}]
set core_sinks  0
set unclocked   {}
set arrivals    {}
set timed_pins  {}
dict for {name pins} $registers {
  foreach pin $pins {
    set edge [active_edge $pin]
    if {$edge eq ""} {
      error "flat_timing: $name has no clock-to-output arc"
    }
    set pin_name [get_full_name $pin]
    set times [clock_arrivals $pin $edge]
    if {![dict size $times]} {
      lappend unclocked $pin_name
      continue
    }
    dict set arrivals $pin_name $times
    lappend timed_pins $pin
  }
}

foreach pin $timed_pins {
  set pin_name [get_full_name $pin]
  set name     [get_full_name [$pin instance]]
  set times    [dict get $arrivals $pin_name]

  # SRAM clock pins are reported apart from the flops and are no skew sinks
  set sram [expr {[get_name [[$pin instance] cell]] in $sram_masters}]
  dict for {clock side_times} $times {
    set early [dict get $side_times min]
    set late  [dict get $side_times max]
    set insertion [expr {$late - [dict get $port_arrival $clock max]}]
    if {$sram} {
      keep extremes [list sram $clock] max $insertion $pin_name
      continue
    }
    keep extremes [list insertion $clock] max $insertion $pin_name
    if {$clock eq $core_clock && ![dict exists $clock_makers $name]} {
      incr core_sinks
      keep extremes {skew late max}  max $late  $pin_name
      keep extremes {skew late min}  min $late  $pin_name
      keep extremes {skew early max} max $early $pin_name
      keep extremes {skew early min} min $early $pin_name
      set group [expr {[regexp {^(u_lane_\d+)/} $name -> lane] ? $lane : "top"}]
      keep extremes [list group $group max] max $late  $pin_name
      keep extremes [list group $group min] min $early $pin_name
    }
  }
}

if {[llength $unclocked]} {
  fail "[llength $unclocked] register clock pins without a clock arrival, first [lindex $unclocked 0]"
}

# ----------------------------------------------------------------------------
# DAC output registers
# ----------------------------------------------------------------------------

# Traced back from the dac_data ports through the lanes' out_data, so that a
# register added or lost on the way is seen.
set dac_names {}
foreach instance [get_fanin -to [get_ports dac_data*] -startpoints_only -only_cells -flat] {
  lappend dac_names [get_full_name $instance]
}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set count [llength [lsearch -all -glob $dac_names u_lane_$lane/*]]
  if {$count != $dac_registers / $lane_count} {
    fail "u_lane_$lane drives dac_data from $count registers"
  }
}
if {[llength $dac_names] != $dac_registers} {
  fail "dac_data is driven by [llength $dac_names] registers, not $dac_registers"
}

set dac_extremes {}
foreach name $dac_names {
  if {![dict exists $registers $name]} {
    fail "dac_data is driven from $name, which is no flop"
    continue
  }
  set pin_name [get_full_name [lindex [dict get $registers $name] 0]]
  if {![dict exists $arrivals $pin_name $core_clock]} {
    fail "DAC output register $name has no $core_clock arrival"
    continue
  }
  set side_times [dict get $arrivals $pin_name $core_clock]
  foreach side {min max} {
    set side_name [expr {$side eq "max" ? "late" : "early"}]
    set time [dict get $side_times $side]
    keep dac_extremes [list $side_name max] max $time $pin_name
    keep dac_extremes [list $side_name min] min $time $pin_name
  }
}

# ----------------------------------------------------------------------------
# Figures against limits
# ----------------------------------------------------------------------------

# Spread over one side of the analysis: {ps from_pin to_pin}
proc spread {table side} {
  lassign [dict get $table $side max] high high_pin
  lassign [dict get $table $side min] low low_pin
  return [list [expr {$high - $low}] $low_pin $high_pin]
}

proc wider {first second} {
  return [expr {[lindex $first 0] >= [lindex $second 0] ? $first : $second}]
}

set figures {}
proc figure {label value limit where} {
  upvar 1 figures figures
  set verdict ""
  if {$limit ne ""} {
    set verdict [expr {$value > $limit ? "OVER" : "ok"}]
  }
  lappend figures [format "%-24s %8.1f ps  %-8s %-4s %s" $label $value \
      [expr {$limit eq "" ? "-" : "< $limit"}] $verdict $where]
  if {$verdict eq "OVER"} {
    fail [format "%s %.1f ps over %s ps at %s" $label $value $limit $where]
  }
}

set rate_mode [expr {$mode ne "shift"}]
dict for {clock entry} [dict get $extremes insertion] {
  lassign $entry value pin_name
  set limit ""
  if {$rate_mode && $clock in {core_clk clk_a clk_b}} {
    set limit $insertion_limit
  } elseif {$rate_mode && $clock eq "ctl_clk"} {
    set limit $ctl_insertion_limit
  }
  figure "insertion $clock" $value $limit $pin_name
}
if {[dict exists $extremes sram]} {
  dict for {clock entry} [dict get $extremes sram] {
    lassign $entry value pin_name
    figure "SRAM insertion $clock" $value "" $pin_name
  }
}

if {!$core_sinks} {
  error "flat_timing: no register is clocked by $core_clock"
}
set skew [wider [spread [dict get $extremes skew] late] [spread [dict get $extremes skew] early]]
figure "skew $core_clock" [lindex $skew 0] [expr {$rate_mode ? $skew_limit : ""}] "[lindex $skew 1] to [lindex $skew 2]"

set dac_spread [wider [spread $dac_extremes late] [spread $dac_extremes early]]
figure "DAC output spread" [lindex $dac_spread 0] [expr {$rate_mode ? $dac_spread_limit : ""}] "[lindex $dac_spread 1] to [lindex $dac_spread 2]"

figure "clock slew" $slew_worst $slew_limit $slew_pin

# Earliest and latest core register of each level, for the diagnosis
set groups {}
dict for {group entry} [dict get $extremes group] {
  lappend groups [format "  %-9s %8.1f %8.1f ps" $group [lindex [dict get $entry min] 0] [lindex [dict get $entry max] 0]]
}

# ----------------------------------------------------------------------------
# Report and summary
# ----------------------------------------------------------------------------

set result [expr {[llength $failures] ? "FAIL" : "PASS"}]
if {$development} {
  set result "$result (development run, [expr {$top_spef eq "" ? "no top parasitics" : "top not final"}])"
}

set clock_slew_text [expr {$slew_limit eq "" ? "no limit set" : "limit $slew_limit"}]
set lines [list \
  "" \
  "flat figures $mode $corner" \
  [format "%-24s %8.1f / %.1f ps" "setup WNS / TNS" $setup_wns $setup_tns] \
  [format "%-24s %8.1f / %.1f ps" "hold WNS / TNS" $hold_wns $hold_tns] \
  [format "%-24s %8d / %d, %d with a load" "unannotated drivers" $unannotated $partial [llength $bare_drivers]] \
  [format "%-24s %8d, %d clock generator registers left out" "$core_clock sinks" $core_sinks [dict size $clock_makers]] \
  [format "%-24s %8d, clock-path slew %s" "clock network pins" $network_pins $clock_slew_text] \
  [format "%-24s %8d" "pins over slew limits" $slew_violations] \
  "clock arrival at the source pins" \
  {*}[lmap {clock times} $port_arrival {format "  %-12s %8.1f %8.1f ps" $clock [dict get $times min] [dict get $times max]}] \
  {*}$figures \
  "$core_clock arrivals, earliest and latest" \
  {*}$groups \
  "result $result" \
  {*}[lmap reason $failures {string cat "  " $reason}]]

set output [open $report a]
foreach line $lines {
  puts $line
  puts $output $line
}
close $output

set insertion [lindex [dict get $extremes insertion $core_clock] 0]
set ctl [expr {[dict exists $extremes insertion ctl_clk] ? [format %.1f [lindex [dict get $extremes insertion ctl_clk] 0]] : "-"}]
set summary [format "%-7s %-3s setup %7.1f %9.1f  hold %7.1f %9.1f  insertion %6.1f ctl %6s  skew %6.1f  dac %6.1f  slew %5.1f  over %d  %s" \
    $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $insertion $ctl \
    [lindex $skew 0] [lindex $dac_spread 0] $slew_worst $slew_violations $result]
set output [open $line_out w]
puts $output $summary
close $output
puts $summary

if {[llength $failures]} {
  exit 1
}
