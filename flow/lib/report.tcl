# ----------------------------------------------------------------------------
# report.tcl    Timing and area reports after a stage
# ----------------------------------------------------------------------------

# Clocks stay ideal before the tree, with the level's latency estimate added.
# Port delays count from the same ideal edge, so the estimate moves no port
# path.
proc report_stage {stage report_dir latency_estimate} {
  file mkdir $report_dir
  set_clock_latency $latency_estimate [all_clocks]
  estimate_parasitics -placement

  set report $report_dir/$stage.rpt
  sta::redirect_file_begin $report
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_design_area
  report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1
  report_checks -path_delay min -group_path_count 3 -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  sta::redirect_file_end
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $stage \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  report_design_area
  unset_clock_latency [all_clocks]
}
