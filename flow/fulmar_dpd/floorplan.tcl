# ----------------------------------------------------------------------------
# floorplan.tcl    Outline, lane row, PLL keep-out and rows
# ----------------------------------------------------------------------------

source flow/fulmar_dpd/session.tcl
source flow/lib/scan.tcl

load_top_netlist $build_dir/1_synth.v
read_sdc_strict $constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The lane size is that of the placed partition, read from its abstract.
set lane_master [[ord::get_db] findMaster dpd_lane]
set lane_width  [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]

set south_top   [expr {$south_rows * $row_height}]
set lane_y      [expr {($south_rows + $lane_row_gap) * $row_height}]
set strip_y     [expr {[snap_up [expr {$lane_y + $lane_height}] $row_height] + $lane_row_gap * $row_height}]
set die_height  [snap_up [expr {$strip_y + $strip_height}] $row_height]

set lane_span   [expr {$lane_count * ($lane_width + $lane_channel) + $keepout_width}]
set die_width   [snap_up [expr {max($aspect_ratio * $die_height, $lane_span + 2 * $min_edge_margin)}] [expr {2 * $site_width}]]
set edge_margin [expr {($die_width - $lane_span) / 2.0}]

# One empty row height at the north and south edges keeps the vias of the
# outer rails inside the die.
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]]
source $platform_dir/openRoad/make_tracks.tcl

puts [format "outline %.3f x %.3f um, lane %.3f x %.3f um, edge margin %.3f um" \
  $die_width $die_height $lane_width $lane_height $edge_margin]

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------

# West lanes 0 to 3 are R0 and east lanes 4 to 7 are MY, so that the
# clock and commit pins of the two halves mirror about the keep-out.
set half [expr {$lane_count / 2}]
for {set n 0} {$n < $lane_count} {incr n} {
  if {$n < $half} {
    set x [expr {$edge_margin + $n * ($lane_width + $lane_channel)}]
    set orientation R0
  } else {
    set x [expr {$edge_margin + $n * ($lane_width + $lane_channel) + $keepout_width + $lane_channel}]
    set orientation MY
  }
  place_macro -macro_name u_lane_$n -location [list [snap $x $site_width] $lane_y] -orientation $orientation
}

set west_lane [$block findInst u_lane_[expr {$half - 1}]]
set east_lane [$block findInst u_lane_$half]
set west_edge [expr {[[$west_lane getBBox] xMax] / double($dbu)}]
set east_edge [expr {[[$east_lane getBBox] xMin] / double($dbu)}]

# ----------------------------------------------------------------------------
# PLL keep-out
# ----------------------------------------------------------------------------

set keepout_x0 [snap [expr {($west_edge + $east_edge - $keepout_width) / 2.0}] $site_width]
set keepout_x1 [expr {$keepout_x0 + $keepout_width}]
set keepout    [list $keepout_x0 0 $keepout_x1 $keepout_depth]

create_blockage -region $keepout
foreach name {M1 M2 M3 M4 M5 M6} {
  set layer [[ord::get_db_tech] findLayer $name]
  odb::dbObstruction_create $block $layer \
    [expr {round($keepout_x0 * $dbu)}] 0 \
    [expr {round($keepout_x1 * $dbu)}] [expr {round($keepout_depth * $dbu)}]
}

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

# Standard cells go only in the spine (strip and column) and in the band of
# port buffers under the lanes. Rows outside these boxes are removed.
set column_y [snap_up [expr {$keepout_depth + $row_height}] $row_height]
set spine_boxes [list \
  [list 0           0         $keepout_x0  $south_top] \
  [list $keepout_x1 0         $die_width   $south_top] \
  [list [expr {$west_edge + $macro_halo}] $column_y [expr {$east_edge - $macro_halo}] $strip_y] \
  [list 0           $strip_y  $die_width   $die_height]]

foreach row [$block getRows] {
  set box    [$row getBBox]
  set row_x0 [$box xMin]
  set row_x1 [$box xMax]
  set row_y0 [$box yMin]
  set row_y1 [$box yMax]
  set name        [$row getName]
  set orientation [$row getOrient]
  odb::dbRow_destroy $row
  set piece 0
  foreach spine_box $spine_boxes {
    lassign [lmap value $spine_box {expr {round($value * $dbu)}}] x0 y0 x1 y1
    if {$row_y0 < $y0 || $row_y1 > $y1} {
      continue
    }
    set site_dbu [$site getWidth]
    set start [expr {max($row_x0, $row_x0 + int(ceil(($x0 - $row_x0) / double($site_dbu))) * $site_dbu)}]
    set sites [expr {(min($row_x1, $x1) - $start) / $site_dbu}]
    if {$sites < 10} {
      continue
    }
    odb::dbRow_create $block ${name}_$piece $site $start $row_y0 $orientation HORIZONTAL $sites $site_dbu
    incr piece
  }
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

scan_swap_flops $scan_enable

write_db $build_dir/2_1_floorplan.odb
