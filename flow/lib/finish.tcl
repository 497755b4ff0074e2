# ----------------------------------------------------------------------------
# finish.tcl    Filler cells, final database, DEF and netlist
# ----------------------------------------------------------------------------

source flow/lib/platform.tcl
source flow/lib/checks.tcl
source $::env(BLOCK_CONFIG)
set_thread_count $threads

set final_input [expr {[info exists ::env(FINAL_INPUT)] ? $::env(FINAL_INPUT) : "5_2_eco"}]
load_database $build_dir/$final_input.odb $repair_corners

# ----------------------------------------------------------------------------
# Filler cells
# ----------------------------------------------------------------------------

# Plain fillers only. Decap cells placed after routing can break spacing to
# the M1 wires around them.
filler_placement $filler_masters
check_placement -verbose
global_connect
check_supplies

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

write_db      $build_dir/6_final.odb
write_def     $build_dir/6_final.def
write_verilog $build_dir/6_final.v
