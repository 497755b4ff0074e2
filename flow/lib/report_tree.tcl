# ----------------------------------------------------------------------------
# report_tree.tcl    Stage reports with a built clock tree
# ----------------------------------------------------------------------------

# Clocks are propagated and the caller has set the parasitics. Each loaded
# corner is reported on its own line.
proc report_tree_stage {stage report_dir} {
  file mkdir $report_dir
  set report $report_dir/$stage.rpt

  sta::redirect_file_begin $report
  report_tns
  report_design_area
  foreach scene [sta::scenes] {
    puts "corner $scene"
    report_checks -path_delay max -scenes $scene -group_path_count 5 -fields {slew capacitance fanout} -digits 1
    report_checks -path_delay min -scenes $scene -group_path_count 3 -digits 1
    report_clock_latency -scenes $scene -include_internal_latency -digits 1
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  sta::redirect_file_end

  foreach scene [sta::scenes] {
    set handle [sta::find_scene $scene]
    puts [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, hold TNS %.1f ps" $stage $scene \
      [sta::time_sta_ui [sta::worst_slack_scene $handle max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $handle max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $handle min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $handle min]]]
  }
  report_design_area
}
