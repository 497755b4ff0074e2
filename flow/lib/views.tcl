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

# The port driver is left out, because write_timing_model would count it
# into every arc.
set model_sdc $view_dir/${top}_$mode.sdc
set input  [open flow/$top/$mode.sdc]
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
read_spef $build_dir/6_final.spef

write_timing_model -library_name ${top}_${mode}_$corner -cell_name $top $view_dir/${top}_${mode}_$corner.lib
