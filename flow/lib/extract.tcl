# ----------------------------------------------------------------------------
# extract.tcl    Extracted parasitics and timing of a routed stage
# ----------------------------------------------------------------------------

source flow/lib/platform.tcl
source flow/lib/checks.tcl
source flow/lib/report_tree.tcl
source $::env(BLOCK_CONFIG)
set_thread_count $threads

# Extraction drops the router's patches, so this session never writes the
# database back.
set stage $::env(STAGE)
load_database $build_dir/$stage.odb $repair_corners

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage.spef

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# The SPEF is read after the SDC, whose port loads it would otherwise miss.
set ::clock_tree_built 1
read_sdc_strict $constraints
foreach corner $repair_corners {
  read_spef {*}[expr {[llength $repair_corners] > 1 ? [list -corner $corner] : {}}] $build_dir/$stage.spef
}
report_tree_stage ${stage}_extracted $build_dir/reports
