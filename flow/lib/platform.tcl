# ----------------------------------------------------------------------------
# platform.tcl    ASAP7 views, corners and wire models
# ----------------------------------------------------------------------------

set_thread_count 6

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set library_dir  $platform_dir/lib/NLDM

source $platform_dir/liberty_suppressions.tcl

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

proc read_physical_views {} {
  global platform_dir
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
}

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

# Files are named by release, because the kit's SIMPLE_RVT_FF 211120 file is
# a link to its 250407 release, and a glob reads that library twice.
set library_release {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}

# SS alone unless the stage names more corners (SS first).
proc read_timing_views {{corners SS}} {
  global library_dir library_release
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set corner_args [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt {L R SL} {
      dict for {group release} $library_release {
        read_liberty {*}$corner_args $library_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$release.lib.gz
      }
      read_liberty {*}$corner_args [glob $library_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_*.lib]
    }
  }
}

# ----------------------------------------------------------------------------
# Cell restrictions and wire models
# ----------------------------------------------------------------------------

# DFFHQx4 has no scan twin. SDF* and ICG* are placed by scripts only.
proc set_flow_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
}

# Hold repair also takes the RVT delay cells, which the *xp* bar keeps from
# every other repair. repair_timing picks the one cell with the most delay
# for its area, HB4xp67, which overshoots the few picoseconds that most
# endpoints lack. Deficits over the long cell's delay are therefore repaired
# first with it, and the rest with HB1xp67, which has a BUFx2's delay on
# four fifths of its area.
set hold_long_cell  HB4xp67_ASAP7_75t_R
set hold_short_cell HB1xp67_ASAP7_75t_R
set hold_long_delay 30

proc repair_hold {hold_margin setup_margin} {
  global hold_long_cell hold_short_cell hold_long_delay
  unset_dont_use $hold_long_cell
  repair_timing -hold -hold_margin [expr {$hold_margin - $hold_long_delay}] -setup_margin $setup_margin
  set_dont_use $hold_long_cell
  unset_dont_use $hold_short_cell
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
  set_dont_use $hold_short_cell
}

# Clock wires are estimated on M5, not the platform's 51 ohm/um average.
proc set_wire_models {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# ----------------------------------------------------------------------------
# Design loading
# ----------------------------------------------------------------------------

proc load_netlist {netlist top {corners SS}} {
  read_physical_views
  read_timing_views $corners
  read_verilog $netlist
  link_design $top
  set_flow_dont_use
  set_wire_models
}

proc load_database {odb {corners SS}} {
  read_timing_views $corners
  read_db $odb
  set_flow_dont_use
  set_wire_models
}
