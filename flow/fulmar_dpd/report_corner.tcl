# ----------------------------------------------------------------------------
# report_corner.tcl    Top timing and clock figures at one corner
# ----------------------------------------------------------------------------

# One corner a session, because with two loaded a generated clock's latency
# mixes them and the forwarded ctl_clk_out is judged wrongly.
source flow/fulmar_dpd/session.tcl
source flow/fulmar_dpd/config_tree.tcl
set stage   $::env(STAGE)
set corners $::env(CORNER)

load_top_database $build_dir/$stage.odb
set ::clock_tree_built 1
read_sdc $constraints
if {[file exists $build_dir/$stage.spef]} {
  read_spef $build_dir/$stage.spef
} elseif {[string match 5_* $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

proc clock_arrival {pin side} {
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
  return $found
}

set lane_view [open $view_dir/dpd_lane_${lane_mode}_$corners.lib]
set lane_text [read $lane_view]
close $lane_view
regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $lane_text -> lane_early
regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $lane_text -> lane_late

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

# Lane registers are the clk pin arrival plus the lane's own tree, spine
# registers are read at their clock pins. Every arrival is the late one, so
# that the skew compares registers under one derate. Early arrivals are 10%
# shorter everywhere, and the common tree cancels in any one path. The divider register is clocked
# from the select stage on purpose and is left out of the skew.
array set latest   {}
array set earliest {}
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  set name   [get_full_name $inst]
  if {$master eq "dpd_lane"} {
    set pin   [get_pins $name/clk]
    set group lane
    set late  $lane_late
    set early $lane_early
  } elseif {[regexp {^(SDFH|DFF)} $master] && ![string match $divider_register $name]} {
    set pin   [get_pins $name/CLK]
    set group [get_name [lindex [get_property $pin clocks] 0]]
    set late  0
    set early 0
  } else {
    continue
  }
  set maximum [clock_arrival $pin max]
  set minimum $maximum
  if {$maximum eq "" || $minimum eq ""} {
    continue
  }
  set maximum [expr {$maximum + $late}]
  set minimum [expr {$minimum + $early}]
  if {![info exists latest($group)] || $maximum > $latest($group)} {
    set latest($group) $maximum
  }
  if {![info exists earliest($group)] || $minimum < $earliest($group)} {
    set earliest($group) $minimum
  }
}

set core_late  [tcl::mathfunc::max $latest(lane) $latest(core_clk)]
set core_early [tcl::mathfunc::min $earliest(lane) $earliest(core_clk)]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

file mkdir $build_dir/reports
set report $build_dir/reports/${stage}_$corners.rpt
sta::redirect_file_begin $report
report_tns
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_clock_latency -include_internal_latency -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end

set figures [list \
  "setup WNS"                    $setup_wns \
  "setup TNS"                    $setup_tns \
  "hold WNS"                     $hold_wns \
  "hold TNS"                     $hold_tns \
  "insertion, lane registers"    $latest(lane) \
  "insertion, spine core_clk"    $latest(core_clk) \
  "insertion, ctl_clk"           $latest(ctl_clk) \
  "earliest core register"       $core_early \
  "skew, lanes and spine"        [expr {$core_late - $core_early}]]
set output [open $report a]
foreach {label value} $figures {
  set line [format "%s %s %-28s %8.1f ps" $stage $corners $label $value]
  puts $line
  puts $output $line
}
close $output
report_design_area
