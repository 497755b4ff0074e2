# ----------------------------------------------------------------------------
# floorplan.tcl    dpd_lane outline, pins, columns, taps and grid
# ----------------------------------------------------------------------------

source flow/lib/platform.tcl
source flow/lib/scan.tcl
source flow/lib/checks.tcl
source flow/dpd_lane/config.tcl

load_netlist $build_dir/1_synth.v $top
read_sdc_strict $constraints

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Flops are counted at the size of their scan twin, which replaces them below.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

set site_width   0.054
set row_height   0.27
set core_area    [expr {$cell_area / $utilization}]
set core_width   [expr {ceil(sqrt($core_area / $aspect_ratio) / $site_width) * $site_width}]
set core_height  [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
set die_width    [expr {$core_width + 2 * $core_margin}]
set die_height   [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cell area %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

scan_swap_flops $scan_enable

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Column geometry
# ----------------------------------------------------------------------------

# Each phase module is fenced into its own quarter of the width, inputs at
# the north end and outputs at the south end. The placer keeps every other
# cell out of a fence, so 2.16 um channels are left between the fences for
# the write register, the root gate and the buffers of nets that cross
# columns. An SDFH flop is 1.35 um wide.
set channel     [expr {40 * $site_width}]
set fence_width [expr {floor(($core_width - 3 * $channel) / 4 / $site_width) * $site_width}]
set column_west {}
for {set column 0} {$column < 4} {incr column} {
  lappend column_west [expr {$core_margin + $column * ($fence_width + $channel)}]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Spreads pins evenly between two x positions, on M5 tracks. The location
# is the centre of a pin 0.3 um long.
proc place_pin_row {names y x_from x_to} {
  global pin_layer
  set count [llength $names]
  set step  [expr {($x_to - $x_from) / max($count, 1)}]
  set index 0
  foreach name $names {
    set x [expr {$x_from + ($index + 0.5) * $step}]
    set x [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name $name -layer $pin_layer -location [list $x $y] \
      -pin_size {0.024 0.3} -force_to_die_boundary
    incr index
  }
}

proc bus {name from to} {
  set bits {}
  for {set bit $from} {$bit <= $to} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

lassign $column_west west_0 west_1 west_2 west_3
set middle [expr {$west_2 - $channel / 2}]

# Each column's samples, observed phases and chain sit over it. The common
# controls sit at the middle, under the top's clock tap.
set north_rows [list \
  [concat [bus in_data 0 15] [bus obs_code 0 15] [bus obs_index 0 6] scan_in\[0\] scan_out\[0\]] \
    [expr {$west_0 + 0.5}] [expr {$west_0 + $fence_width - 0.5}] \
  [concat [bus in_data 16 31] scan_in\[1\] scan_out\[1\]] \
    [expr {$west_1 + 0.5}] [expr {$middle - 3.0}] \
  [concat clk clk_en rst_n tbl_wr_en [bus tbl_wr_addr 0 6] [bus tbl_wr_data 0 9] scan_en scan_mode] \
    [expr {$middle - 2.5}] [expr {$middle + 2.5}] \
  [concat [bus in_data 32 47] [bus obs_code 16 31] [bus obs_index 7 13] scan_in\[2\] scan_out\[2\]] \
    [expr {$middle + 3.0}] [expr {$west_2 + $fence_width - 0.5}] \
  [concat [bus in_data 48 63] scan_in\[3\] scan_out\[3\]] \
    [expr {$west_3 + 0.5}] [expr {$west_3 + $fence_width - 0.5}]]

foreach {names x_from x_to} $north_rows {
  place_pin_row $names [expr {$die_height - 0.15}] $x_from $x_to
}

foreach west $column_west phase {0 1 2 3} {
  place_pin_row [bus out_data [expr {16 * $phase}] [expr {16 * $phase + 15}]] 0.15 \
    [expr {$west + 0.5}] [expr {$west + $fence_width - 0.5}]
}

# ----------------------------------------------------------------------------
# Phase column fences
# ----------------------------------------------------------------------------

foreach instance $phase_columns west $column_west column {0 1 2 3} {
  set region [odb::dbRegion_create $block column_$column]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region \
    [expr {round($west * $dbu)}] [expr {round($core_margin * $dbu)}] \
    [expr {round(($west + $fence_width) * $dbu)}] [expr {round(($die_height - $core_margin) * $dbu)}]

  set group [odb::dbGroup_create $region column_$column]
  set members 0
  foreach inst [$block getInsts] {
    if {[string first "$instance." [string map {\\ {}} [$inst getName]]] == 0} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "phase column $instance has no cells"
  }
  puts "floorplan: column $column holds $members cells of $instance"
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

source flow/dpd_lane/pdn.tcl
check_supplies

write_db $build_dir/2_floorplan.odb
