# ----------------------------------------------------------------------------
# pins.tcl    Top pins placed against the lanes and the spine
# ----------------------------------------------------------------------------

source flow/fulmar_dpd/session.tcl

read_db $build_dir/2_2_macros.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_height [expr {[$die yMax] / double($dbu)}]

set vertical_pitch    0.048
set vertical_offset   0.012
set horizontal_pitch  0.048
set horizontal_offset 0.012

proc on_track {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# Pin locations are centres, 0.1 um inside the die edge.
set north_y [expr {$die_height - 0.1}]

proc lane_pin_x {lane pin} {
  set iterm [[[ord::get_db_block] findInst $lane] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$lane has no pin $pin"
  }
  set box [$iterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ----------------------------------------------------------------------------
# Lane data and scan, north and south
# ----------------------------------------------------------------------------

# Each top pin is put straight above or below the lane pin that it feeds,
# so that the upconverter and DAC wires run without a bend.
for {set n 0} {$n < $lane_count} {incr n} {
  set lane u_lane_$n
  for {set k 0} {$k < 64} {incr k} {
    set bit [expr {64 * $n + $k}]
    set x [on_track [lane_pin_x $lane "in_data\[$k\]"] $vertical_offset $vertical_pitch]
    place_pin -pin_name "up_data\[$bit\]" -layer M5 -location [list $x $north_y] -pin_size {0.024 0.2} -force_to_die_boundary
    set x [on_track [lane_pin_x $lane "out_data\[$k\]"] $vertical_offset $vertical_pitch]
    place_pin -pin_name "dac_data\[$bit\]" -layer M5 -location [list $x 0.1] -pin_size {0.024 0.2} -force_to_die_boundary
  }
  for {set k 0} {$k < 4} {incr k} {
    set bit [expr {4 * $n + $k}]
    foreach port {scan_in scan_out} {
      set x [on_track [lane_pin_x $lane "$port\[$k\]"] $vertical_offset $vertical_pitch]
      place_pin -pin_name "$port\[$bit\]" -layer M5 -location [list $x $north_y] -pin_size {0.024 0.2} -force_to_die_boundary
    }
  }
}

# ----------------------------------------------------------------------------
# Clock inputs, south beside the keep-out
# ----------------------------------------------------------------------------

set half [expr {$lane_count / 2}]
set west_edge [expr {[[[$block findInst u_lane_[expr {$half - 1}]] getBBox] xMax] / double($dbu)}]
set east_edge [expr {[[[$block findInst u_lane_$half] getBBox] xMin] / double($dbu)}]

foreach {port x} [list \
    clk_a    [expr {$west_edge + 1.5}] \
    scan_clk [expr {$west_edge + 3.0}] \
    clk_b    [expr {$east_edge - 1.5}]] {
  place_pin -pin_name $port -layer M5 -location [list [on_track $x $vertical_offset $vertical_pitch] 0.1] -pin_size {0.024 0.2} -force_to_die_boundary
}

# ----------------------------------------------------------------------------
# West edge, within the strip
# ----------------------------------------------------------------------------

# North to south: spine scan, register interface with its forwarded clock,
# resets and rate select, and the observation port with obs_clk in the
# middle of its data.
set west_groups {
  {scan_en scan_mode scan_in[32] scan_in[33] scan_in[34] scan_in[35] scan_out[32] scan_out[33] scan_out[34] scan_out[35]}
  {s_axi_aw* s_axi_w* s_axi_b* ctl_clk_out s_axi_ar* s_axi_r*}
  {core_rst_n ctl_rst_n obs_rst_n rate_sel}
  {obs_valid obs_data[47]-obs_data[24] obs_clk obs_data[23]-obs_data[0]}
}

set west_pins {}
foreach group $west_groups {
  foreach pattern $group {
    if {[regexp {^(\w+)\[(\d+)\]-\w+\[(\d+)\]$} $pattern -> bus first last]} {
      set step [expr {$first > $last ? -1 : 1}]
      for {set k $first} {$k != $last + $step} {incr k $step} {
        lappend west_pins "$bus\[$k\]"
      }
      continue
    }
    if {[string first * $pattern] < 0} {
      lappend west_pins $pattern
      continue
    }
    set matched {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]] && [$bterm getName] ni $west_pins} {
        lappend matched [$bterm getName]
      }
    }
    lappend west_pins {*}[lsort -dictionary $matched]
  }
}

set west_spacing [expr {3 * $horizontal_pitch}]
set strip_y      [expr {[[[$block findInst u_lane_0] getBBox] yMax] / double($dbu)}]
set west_span    [expr {([llength $west_pins] - 1) * $west_spacing}]
set y [expr {($strip_y + $die_height + $west_span) / 2.0}]
foreach port $west_pins {
  place_pin -pin_name $port -layer M4 -location [list 0.1 [on_track $y $horizontal_offset $horizontal_pitch]] -pin_size {0.2 0.024} -force_to_die_boundary
  set y [expr {$y - $west_spacing}]
}

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins left unplaced: [lrange $unplaced 0 9]"
}

write_db $build_dir/2_3_pins.odb
