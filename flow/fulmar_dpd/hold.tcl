# ----------------------------------------------------------------------------
# hold.tcl    Top hold repair at one corner after the tree
# ----------------------------------------------------------------------------

source flow/fulmar_dpd/session.tcl
source flow/lib/report_tree.tcl
source flow/fulmar_dpd/config_tree.tcl

# Each session repairs one mode at one corner, with the lanes' views of that
# mode. Shift times scan_en and the test ports, which rate A holds still.
set corners   $::env(CORNERS)
set hold_mode $::env(MODE)
set lane_mode $hold_mode
set constraints flow/fulmar_dpd/$hold_mode.sdc
# After global routing (PARASITICS=global) a session is timed on the global
# route's wires and reroutes what it changes.
set after_grt [expr {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "global"}]
set parasitics [expr {$after_grt ? "-global_routing" : "-placement"}]
if {$after_grt} {
  set hold_margin $grt_hold_margin
}
load_top_database $build_dir/$::env(HOLD_INPUT).odb
set ::clock_tree_built 1
estimate_parasitics $parasitics
read_sdc_strict $constraints
estimate_parasitics $parasitics
set scene [sta::find_scene [lindex [sta::scenes] 0]]
puts [format "%s before repair in %s at %s: setup WNS %.1f ps, hold WNS %.1f ps, %d hold misses" $::env(HOLD_OUTPUT) $hold_mode $corners \
  [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
  [sta::endpoint_violation_count min]]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

if {$after_grt} {
  global_route -start_incremental
}
# The last session, rate A at SS, also repairs setup, which the hold buffers
# of the other sessions can cost, since those do not see it. It removes no
# buffer, since it does not see their hold either: in run clean_run_6 it
# removed 151 buffers at global route, and the lanes' input hold in shift
# went from -2.2 to -44.1 ps at FF.
if {$corners eq "SS" && $hold_mode eq "rate_a"} {
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffer_removal
}
puts "$::env(HOLD_OUTPUT): hold margin $hold_margin ps"
# A first round can stop (RSZ-0064) with short scan hops still open, so a
# second round is run, as at global route.
repair_hold $hold_margin $setup_margin
repair_hold $hold_margin $setup_margin
# The last session after global routing repairs slew once more, since hold
# buffers drive wires of their own.
if {$after_grt && $corners eq "SS" && $hold_mode eq "rate_a"} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_design -slew_margin $grt_slew_margin -cap_margin $cap_margin
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

detailed_placement
if {$after_grt} {
  global_route -end_incremental
} else {
  # Mirroring broke a tie between two stacked clock pad buffers one way or
  # the other from one run to the next (R0 or MY, 0.6 um of HPWL), and the
  # routed top came out different. Clock cells keep their orientation.
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {$output ne "" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK" &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  optimize_mirroring
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_connect
estimate_parasitics $parasitics
puts [format "%s after repair in %s at %s: setup WNS %.1f ps, hold WNS %.1f ps, %d hold misses" $::env(HOLD_OUTPUT) $hold_mode $corners \
  [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
  [sta::endpoint_violation_count min]]

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

check_constrained [expr {$hold_mode eq "shift"}]
check_supplies
check_macros
if {$::env(HOLD_OUTPUT) eq "4_cts"} {
  report_tree_stage 4_cts $build_dir/reports
}

write_db $build_dir/$::env(HOLD_OUTPUT).odb
