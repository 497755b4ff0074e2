# ----------------------------------------------------------------------------
# session.tcl    Loading of the top with its lanes and SRAMs
# ----------------------------------------------------------------------------

source flow/lib/platform.tcl
source flow/lib/checks.tcl
source flow/fulmar_dpd/config.tcl

proc read_top_physical_views {} {
  global platform_dir sram_masters view_dir
  read_physical_views
  foreach name $sram_masters {
    read_lef $platform_dir/lef/$name.lef
  }
  read_lef $view_dir/dpd_lane.lef
}

# The SRAMs have one typical view, which serves every corner under the
# derate that the SDC gives them.
proc read_top_timing_views {} {
  global library_dir sram_masters view_dir lane_mode corners
  read_timing_views $corners
  foreach corner $corners {
    set corner_args [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach name $sram_masters {
      read_liberty {*}$corner_args $library_dir/$name.lib
    }
    read_liberty {*}$corner_args $view_dir/dpd_lane_${lane_mode}_$corner.lib
  }
}

proc load_top_netlist {netlist} {
  global top
  read_top_physical_views
  read_top_timing_views
  read_verilog $netlist
  link_design $top
  set_flow_dont_use
  set_wire_models
}

proc load_top_database {odb} {
  read_top_timing_views
  read_db $odb
  set_flow_dont_use
  set_wire_models
}

