# ----------------------------------------------------------------------------
# write_sdf.tcl    Flat SDF of the top and its lanes
# ----------------------------------------------------------------------------

set corner       $::env(SDF_CORNER)
set top_netlist  $::env(SDF_TOP_NETLIST)
set top_spef     $::env(SDF_TOP_SPEF)
set lane_netlist $::env(SDF_LANE_NETLIST)
set lane_spef    $::env(SDF_LANE_SPEF)
set sdf          $::env(SDF_OUTPUT)

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

# Files are named by release, because the kit's SIMPLE_RVT_FF 211120 file is
# a link to its 250407 release.
set library_dir     $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set library_release {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}

foreach vt {L R SL} {
  dict for {group release} $library_release {
    read_liberty $library_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$release.lib.gz
  }
  read_liberty [glob $library_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_*.lib]
}

# The SRAMs have a typical view only, which serves both corners.
foreach name {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128} {
  read_liberty $library_dir/$name.lib
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

read_verilog $lane_netlist
read_verilog $top_netlist
link_design fulmar_dpd

# Without the top's SPEF the top nets carry pin loads only.
if {$top_spef ne ""} {
  read_spef $top_spef
}
for {set lane 0} {$lane < 8} {incr lane} {
  read_spef -path u_lane_$lane $lane_spef
}

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

# The mode constraints are left out, because their case analysis would drop
# the arcs of the clock that each mode turns off.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Delays
# ----------------------------------------------------------------------------

report_parasitic_annotation
write_sdf -divider . -digits 4 -no_timestamp $sdf
