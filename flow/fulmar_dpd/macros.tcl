# ----------------------------------------------------------------------------
# macros.tcl    SRAM placement in the spine, rows and taps
# ----------------------------------------------------------------------------

source flow/fulmar_dpd/session.tcl

read_db $build_dir/2_1_floorplan.odb

set block [ord::get_db_block]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc micron {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [micron [$master getWidth]] [micron [$master getHeight]]]
}

# ----------------------------------------------------------------------------
# Column geometry
# ----------------------------------------------------------------------------

set half       [expr {$lane_count / 2}]
set west_lane  [[$block findInst u_lane_[expr {$half - 1}]] getBBox]
set east_lane  [[$block findInst u_lane_$half] getBBox]
set column_x0  [expr {[micron [$west_lane xMax]] + $macro_halo}]
set column_x1  [expr {[micron [$east_lane xMin]] - $macro_halo}]
set row_height [micron [[[lindex [$block getRows] 0] getSite] getHeight]]
set strip_y    [expr {[micron [$west_lane yMax]] + $lane_row_gap * $row_height}]
set die_top    [micron [[$block getDieArea] yMax]]

# The register interface sits between the macros and the strip, near the
# clock root, and the clock generation cluster under them.
set macro_top [expr {$strip_y - $register_gap}]

lassign [master_size fakeram_256x128]    ram_width  ram_height
lassign [master_size fakeregfile_128x64] bank_width bank_height
set fifo_height [lindex [master_size fakeregfile_64x64] 1]

# ----------------------------------------------------------------------------
# Delay line and accumulator banks
# ----------------------------------------------------------------------------

# West to east: the delay RAM with its pins east toward the error logic,
# then banks 0 and 1 (pins east) and banks 2 and 3 (pins west) facing
# each other across the update engine.
set delay_ram [instances_of fakeram_256x128]
set banks     [instances_of fakeregfile_128x64]
if {[llength $delay_ram] != 1 || [llength $banks] != 4} {
  error "expected one fakeram_256x128 and four fakeregfile_128x64, found [llength $delay_ram] and [llength $banks]"
}

set ram_x [expr {$column_x0 + $macro_halo}]
place_macro -macro_name $delay_ram -location [list $ram_x [expr {$macro_top - $ram_height}]] -orientation MY

set west_bank_x [expr {$ram_x + $ram_width + $error_gap}]
set east_bank_x [expr {$column_x1 - $macro_halo - $bank_width}]
set stack_y     [list [expr {$macro_top - $bank_height}] [expr {$macro_top - 2 * $bank_height - $macro_halo}]]

foreach bank $banks index {0 1 2 3} {
  set y [lindex $stack_y [expr {$index % 2}]]
  if {$index < 2} {
    place_macro -macro_name $bank -location [list $west_bank_x $y] -orientation MY
  } else {
    place_macro -macro_name $bank -location [list $east_bank_x $y] -orientation R0
  }
}

# ----------------------------------------------------------------------------
# Observation FIFO
# ----------------------------------------------------------------------------

# Pins face west toward the capture registers and the observation pins, so
# that the obs_clk side stays short. Read data crosses the macro on M5.
set fifo [instances_of fakeregfile_64x64]
if {[llength $fifo] != 1} {
  error "expected one fakeregfile_64x64, found [llength $fifo]"
}
set fifo_y [expr {$strip_y + ($die_top - $strip_y - $fifo_height) / 2.0}]
place_macro -macro_name $fifo -location [list $fifo_x $fifo_y] -orientation R0

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

tapcell \
  -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

check_macros
write_db $build_dir/2_2_macros.odb
