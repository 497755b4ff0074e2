# ----------------------------------------------------------------------------
# views.tcl    Lane abstract and timing models for the top
# ----------------------------------------------------------------------------

source flow/lib/platform.tcl
source flow/fulmar_dpd/config.tcl

set step     $::env(STEP)
set lane_odb $::env(LANE_ODB)
file mkdir $view_dir

# ----------------------------------------------------------------------------
# Trial tree
# ----------------------------------------------------------------------------

# A lane placed without its tree has one clock net of some 5,900 sinks, and
# its model would carry nearly 3 ns of insertion. Such a lane gets a trial
# tree here, which is used for its views only.
if {$step eq "tree"} {
  read_timing_views SS
  read_db $lane_odb
  set_flow_dont_use
  set_wire_models
  read_sdc flow/dpd_lane/rate_a.sdc
  estimate_parasitics -placement
  clock_tree_synthesis \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -root_buf BUFx12_ASAP7_75t_L \
    -sink_clustering_enable
  write_db $::env(TREE_ODB)
  exit
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

if {$step eq "lef"} {
  read_db $lane_odb
  write_abstract_lef -bloat_occupied_layers $view_dir/dpd_lane.lef
  exit
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# One corner a session: with several loaded, every view gets the slow
# clock-to-output, which hides hold at the top.
set mode   $::env(MODE)
set corner $::env(CORNER)
read_timing_views $corner
read_db $lane_odb
set_wire_models

# The lane's own SDC without set_driving_cell, because the model would
# otherwise count the port driver into every arc.
set model_sdc $view_dir/dpd_lane_$mode.sdc
set input  [open flow/dpd_lane/$mode.sdc]
set output [open $model_sdc w]
foreach line [split [read $input] "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $output $line
  }
}
close $input
close $output

set ::clock_tree_built 1
read_sdc $model_sdc
if {[info exists ::env(LANE_SPEF)] && $::env(LANE_SPEF) ne ""} {
  read_spef $::env(LANE_SPEF)
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name dpd_lane_${mode}_$corner -cell_name dpd_lane $view_dir/dpd_lane_${mode}_$corner.lib
