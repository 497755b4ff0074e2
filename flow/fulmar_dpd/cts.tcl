# ----------------------------------------------------------------------------
# cts.tcl    Top clock tree and setup repair
# ----------------------------------------------------------------------------

source flow/fulmar_dpd/session.tcl
source flow/lib/report_tree.tcl
source flow/lib/scan.tcl
source flow/fulmar_dpd/config_tree.tcl

load_top_database $build_dir/3_3_place.odb
read_sdc_strict $constraints
set_routing_layers -signal $min_layer-$max_layer -clock $clock_layers

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Tie cells and test ports
# ----------------------------------------------------------------------------

# Synthesis leaves one tie cell for constant pins all over the die (a
# TIEHIx1 drove 90 pins, 6 ns of slew), so each pin gets a tie of its own.
repair_tie_fanout -separation 0 $tie_high_pin
repair_tie_fanout -separation 0 $tie_low_pin

# buffer_ports leaves out inputs under case analysis, and scan_mode and
# scan_clk are constant in the rate modes. Each gets its port buffer here.
proc port_location {port} {
  set box [[[ord::get_db_block] findBTerm $port] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

foreach port {scan_mode scan_clk} {
  set port_driver($port) [get_full_name [insert_buffer -net $port -buffer_cell $port_buffer \
    -location [port_location $port] -buffer_name ${port}_buffer -net_name ${port}_buffered]]
}

# ----------------------------------------------------------------------------
# Pins held off the tree
# ----------------------------------------------------------------------------

# The tree builder would put the SRAMs on the lanes' macro tree, which is
# built short by the lanes' own insertion, and clock them well before the
# flops that they exchange data with. Their clock pins are taken off the
# tree here and joined to the register tree once it is built.
proc ungated_registers {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDFH|DFF)} $master]} {
      lappend registers [$iterm getInst]
    }
  }
  return $registers
}

set held_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $sram_clock_pins && [$iterm getNet] ne "NULL"} {
      lappend held_pins $iterm
    }
  }
}

# The port buffer of ctl_clk_out sits on the divider's output net, and the
# builder leaves a net that already has a buffer without a tree (CTS-0105).
# The buffer is held off too, and then forwards the phase of a ctl_clk leaf.
set forward_net [[$block findBTerm ctl_clk_out] getNet]
foreach iterm [$forward_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set forward_buffer [$iterm getInst]
  }
}
lappend held_pins [$forward_buffer findITerm A]

# The lanes get a hand-placed tree below, and the divider register is
# clocked straight from the select stage so that ctl_clk starts early
# enough to meet core_clk at the registers.
set lane_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dpd_lane"} {
    lappend lane_pins [$inst findITerm clk]
  }
}
set select_net [[$block findITerm $select_output_pin] getNet]
foreach inst [$block getInsts] {
  if {[string match $divider_register [$inst getName]]} {
    set divider_pin [$inst findITerm CLK]
  }
}
# In shift the divider is bypassed, and its bypass input takes the same
# early clock as the divider register, so that ctl_clk keeps its rate-mode
# arrival in shift too.
set bypass_pin [$block findITerm $divider_bypass_pin]
foreach iterm [concat $lane_pins [list $divider_pin $bypass_pin]] {
  if {[$iterm getNet] ne $select_net} {
    error "[[$iterm getInst] getName] is not on [$select_net getName]"
  }
  $iterm disconnect
}

set held {}
foreach iterm $held_pins {
  set net [$iterm getNet]
  set registers [ungated_registers $net]
  if {[llength $registers] == 0} {
    error "no ungated register is on [$net getName] beside [[$iterm getInst] getName]"
  }
  lappend held [list $iterm $registers]
  $iterm disconnect
}
puts "cts: [llength $held] clock pins held off the tree"

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The lanes, SRAMs, divider and ctl_clk_out buffer are off the net here, so
# the builder sees the spine registers and clock gates alone.
estimate_parasitics -placement
clock_tree_synthesis \
  -root_buf $cts_root_buffer \
  -buf_list $cts_buffers \
  -sink_clustering_enable \
  -repair_clock_nets

# The builder's latency balancing finds no path to most register clock pins
# behind the generated core_clk (CTS-0179) and pads the register tree by up
# to 300 ps. Its delay buffers are removed, together with the trees that
# it put on the clk_a and clk_b pin nets ahead of the select stage, and the
# branches are balanced by hand below.
set padding {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match delaybuf_* $name] || [regexp {^clkbuf_.*clk_[ab](_regs)?$} $name]} {
    lappend padding $name
  }
}
puts "cts: removing [llength $padding] padding and pin-net buffers"
if {[llength $padding] > 0} {
  remove_buffers {*}$padding
}

# ----------------------------------------------------------------------------
# Divider output stage
# ----------------------------------------------------------------------------

# The tree builder moves the divider's output NAND into the strip, 150 um
# from the divider. It is put back beside the first NAND. The divider
# register and its feedback inverter are swapped to strong SLVT cells,
# because ctl_clk starts at their outputs and would otherwise reach its
# registers 120 ps after core_clk.
set first_nand [$block findInst $divider_first_nand]
set output_nand [$block findInst [lindex [split $divider_output_pin /] 0]]
lassign [$first_nand getLocation] x y
$output_nand setLocation [expr {$x + [[$first_nand getMaster] getWidth]}] $y
set inverter [[[$first_nand findITerm A] getNet] getFirstOutput]
[$inverter getInst] swapMaster [[ord::get_db] findMaster $divider_inverter]
[$divider_pin getInst] swapMaster [[ord::get_db] findMaster $divider_master]

# The builder also moves the select stage's NAND3 70 um up the column. The
# clk_a NAND then drives that wire, and its slow rise against its fast fall
# gave 4.4 ps of duty-cycle distortion at SS (run top_route_1), against the
# 3 ps allowed. The NAND3 goes back beside the input NANDs, and the root
# buffers placed below at its output drive the wire instead.
set select_first [$block findInst $select_first_nand]
set select_nand  [$block findInst [lindex [split $select_output_pin /] 0]]
lassign [$select_first getLocation] x y
$select_nand setLocation [expr {$x + [[$select_first getMaster] getWidth]}] $y

# ----------------------------------------------------------------------------
# Held pins onto the register tree
# ----------------------------------------------------------------------------

# Each held pin joins the leaf net of the nearest register that was on its
# clock net before the build, so that it is clocked with the flops.
foreach entry $held {
  lassign $entry iterm registers
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set best_distance ""
  foreach register $registers {
    lassign [$register getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best_distance $distance
      set nearest $register
    }
  }
  set leaf [[$nearest findITerm CLK] getNet]
  $iterm connect $leaf
  puts [format "cts: %s/%s on %s, %.1f um from %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$leaf getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}] [$nearest getName]]
}

# ----------------------------------------------------------------------------
# Forwarded clock delay
# ----------------------------------------------------------------------------

# ctl_clk_out carries scan_clk in shift, where it is timed as data against
# the mean register arrival. Flat timing counts the lanes' own flops in that
# mean, which puts it about 37 ps later at FF than the block's sign-off does
# (run top_route_3), and the port missed its hold there by 29 ps with an
# LVT port buffer. A delay cell ahead of the port buffer moves the port
# edge 36 ps later at FF, which the rate modes' AXI output hold (+52 ps at
# FF) can give up.
lassign [$forward_buffer getLocation] x y
set dbu [$block getDbUnitsPerMicron]
set forward_delay [insert_buffer -buffer_cell $forward_delay_cell -load_pins [get_pins [$forward_buffer getName]/A] \
  -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
  -buffer_name ctl_clk_out_delay -net_name ctl_clk_out_delayed]
# A dont_touch cell is skipped by later global connections, so its supply
# pins are joined first.
global_connect
[sta::sta_to_db_inst $forward_delay] setDoNotTouch 1

# ----------------------------------------------------------------------------
# Lane tree
# ----------------------------------------------------------------------------

# A tap above each lane's clk pin, then pairs, halves and a trunk top in the
# strip, and a root at the column foot. Each level sits at the midpoint of
# the two below it, so the branches are equal by construction.
proc location_of {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc midpoint {first second y} {
  lassign [location_of $first] first_x
  lassign [location_of $second] second_x
  return [list [expr {($first_x + $second_x) / 2}] $y]
}

foreach iterm $lane_pins {
  $iterm connect $select_net
}

set dbu [$block getDbUnitsPerMicron]
set taps {}
foreach iterm $lane_pins {
  set lane [[$iterm getInst] getName]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {[$box yMax] / double($dbu) + $lane_tap_rise}]
  set index [string range $lane [string length u_lane_] end]
  set tap [insert_buffer -buffer_cell $lane_tree_buffer -load_pins [get_pins $lane/clk] -location [list $x $y] \
    -buffer_name lane_tap_$index -net_name lane_clock_$index]
  lappend taps [get_full_name $tap]
}
set taps [lsort -command {apply {{a b} {expr {[lindex [location_of $a] 0] < [lindex [location_of $b] 0] ? -1 : 1}}}} $taps]

set level $taps
set depth 0
while {[llength $level] > 1} {
  set next {}
  foreach {first second} $level {
    set name lane_branch_${depth}_[llength $next]
    set branch [insert_buffer -buffer_cell $lane_tree_buffer -load_pins [get_pins [list $first/A $second/A]] \
      -location [midpoint $first $second $lane_branch_y] -buffer_name $name -net_name ${name}_clock]
    lappend next [get_full_name $branch]
  }
  set level $next
  incr depth
}

lassign [location_of [lindex [split $select_output_pin /] 0]] root_x root_y
insert_buffer -buffer_cell $lane_tree_buffer -load_pins [get_pins [lindex $level 0]/A] \
  -location [list $root_x [expr {$root_y + 2}]] -buffer_name lane_root -net_name lane_root_clock
$divider_pin connect $select_net
$bypass_pin connect $select_net

# ----------------------------------------------------------------------------
# Root buffers
# ----------------------------------------------------------------------------

# The select stage's NAND3 and the divider's output NAND would otherwise
# drive the spread roots of every tree over long wires. Each gets one strong
# buffer beside it.
set divider_output_net [[$block findITerm $divider_output_pin] getNet]
foreach {net name} [list $select_net core_clk_root $divider_output_net ctl_clk_root] {
  lassign [location_of [[[$net getFirstOutput] getInst] getName]] x y
  set buffer [insert_buffer -buffer_cell $cts_root_buffer -net [$net getName] -location [list $x [expr {$y + 1}]] \
    -buffer_name $name -net_name ${name}_net]
  set root($name) [get_full_name $buffer]
}

# The enable synchronizers of the select stage hang on the clk_a and clk_b
# pin nets, whose builder trees were removed above. Each pair gets a buffer
# of its own, so that no register is clocked straight from a port.
foreach port {clk_a clk_b} {
  set registers {}
  foreach pin [get_pins -of_objects [get_nets $port] -filter "direction == input"] {
    if {[regexp {^DFF} [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend registers $pin
    }
  }
  set box [[sta::sta_to_db_inst [get_cells -of_objects [lindex $registers 0]]] getBBox]
  insert_buffer -buffer_cell $port_buffer -load_pins $registers \
    -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] \
    -buffer_name ${port}_synchronizer_clock -net_name ${port}_synchronizer_clock
}

# The clk_a and clk_b pins sit beside the PLL keep-out, 80 um of wire from
# the select stage above it, and the edge at the first NANDs took 48 ps at
# FF. A NAND turns so slow an edge into a rise 10 ps slower than its fall,
# and most of the stage's distortion came from there (run top_route_3).
# A strong buffer at each pin drives the wire, and a buffer beside the
# NAND, whose two inverters treat both edges alike, gives it a sharp edge.
dict for {port nand} $select_input_nands {
  set buffer [insert_buffer -net $port -buffer_cell $clock_pin_buffer -location [port_location $port] \
    -buffer_name ${port}_pin_buffer -net_name ${port}_pin]
  set pin_net [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet]
  $pin_net setSigType CLOCK
  $pin_net setNonDefaultRule [[$block findNet $port] getNonDefaultRule]
  set buffer [insert_buffer -load_pins [get_pins $nand/A] -buffer_cell $select_input_buffer \
    -location [location_of $nand] -buffer_name ${port}_select_buffer -net_name ${port}_select]
  [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet] setSigType CLOCK
}

# ----------------------------------------------------------------------------
# Relays on long clock nets
# ----------------------------------------------------------------------------

# The ctl_clk root drives the builder's tree root 250 um away in the west,
# and scan_clk runs 150 um from its port buffer to the obs_clk scan mux. Each load
# that far from its driver gets a buffer halfway, to keep the slew down.
proc pin_centre {object} {
  set box [$object getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc relay_far_loads {net cell distance} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set driver [lindex [$net getBTerms] 0]
  }
  lassign [pin_centre $driver] driver_x driver_y
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [pin_centre $iterm] load_x load_y
    if {abs($load_x - $driver_x) + abs($load_y - $driver_y) > $distance} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      insert_buffer -buffer_cell $cell -load_pins $pin \
        -location [list [expr {($load_x + $driver_x) / 2}] [expr {($load_y + $driver_y) / 2}]] \
        -buffer_name clock_relay -net_name clock_relay_net
      puts [format "cts: relay on %s to %s" [$net getName] [get_full_name $pin]]
    }
  }
}

relay_far_loads [[[$block findInst $root(ctl_clk_root)] findITerm Y] getNet] $cts_root_buffer $relay_distance
relay_far_loads [[[$block findInst $port_driver(scan_clk)] findITerm Y] getNet] $cts_root_buffer $relay_distance

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

# Latest rising clock arrival at a pin, in ps
proc clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set time [sta::time_sta_ui [[$paths next] arrival]]
    if {$found eq "" || $time > $found} {
      set found $time
    }
  }
  $paths finish
  return $found
}

# The path iterator needs arrivals, which a slack query computes.
proc mean_arrival {pins {offset 0}} {
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [clock_arrival $pin]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival + $offset}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

# Delays the branch whose input is load_pin by one buffer placed beside it,
# and returns the new buffer's input pin.
proc pad_branch {load_pin cell name} {
  set instance [string range $load_pin 0 [expr {[string last / $load_pin] - 1}]]
  set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $load_pin] \
    -location [location_of $instance] -buffer_name $name -net_name ${name}_net]
  return [get_full_name $buffer]/A
}

# Spine registers of core_clk, grouped by the point where their branch can
# be delayed. A register behind a clock gate is delayed at the gate's clock
# pin, the others together at their leaf net.
set register_pins {}
set control_pins {}
set gate_registers {}
set leaf_registers {}
set leaf_nets {}

# Clock gate that drives a register through buffers only, or none
proc clock_gate_above {pin} {
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  for {set level 0} {$level < 20} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {![regexp {^(BUF|CLKBUF)} $master] || [string match *_root [$inst getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![regexp {^(SDFH|DFF)} $master] || [sta::sta_to_db_inst $cell] eq [$divider_pin getInst]} {
    continue
  }
  set pin [get_pins -of_objects $cell -filter "name == CLK"]
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {"ctl_clk" in $clocks} {
    lappend control_pins $pin
    continue
  }
  if {"core_clk" ni $clocks} {
    continue
  }
  lappend register_pins $pin
  set gate [clock_gate_above $pin]
  if {$gate ne ""} {
    dict lappend gate_registers $gate $pin
  } else {
    set leaf [get_nets -of_objects $pin]
    dict lappend leaf_registers [get_full_name $leaf] $pin
    dict set leaf_nets [get_full_name $leaf] $leaf
  }
}
set lane_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == dpd_lane" *] -filter "name == clk"]
puts "cts: [llength $register_pins] core_clk registers, [dict size $gate_registers] gates, [dict size $leaf_registers] ungated leaf nets"

set ::clock_tree_built 1
read_sdc $constraints
estimate_parasitics -placement

# The lane's own insertion is taken at the middle of its earliest and latest
# register, so that the lanes' spread sits around the spine registers.
set lane_view [open $view_dir/dpd_lane_${lane_mode}_SS.lib]
set lane_text [read $lane_view]
close $lane_view
regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $lane_text -> lane_early
regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $lane_text -> lane_late
set lane_insertion [expr {($lane_early + $lane_late) / 2}]

# Mean arrival of each group, gates and leaf nets alike
proc group_arrivals {} {
  global gate_registers leaf_registers
  sta::worst_slack_cmd max
  set arrivals {}
  foreach groups [list $gate_registers $leaf_registers] {
    dict for {name pins} $groups {
      dict set arrivals $name [mean_arrival $pins]
    }
  }
  return $arrivals
}

proc latest_group {arrivals} {
  return [tcl::mathfunc::max {*}[dict values $arrivals]]
}

# The root is padded until the latest group meets the lanes, or the lanes
# until they meet the latest group.
set spine_loads {}
foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $root(core_clk_root)/Y]] -filter "direction == input"] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {![string match lane_root* [$inst getName]] && $inst ne [$divider_pin getInst]} {
    lappend spine_loads $pin
  }
}

set lane_pad  [get_full_name [get_pins -of_objects [get_cells lane_root*] -filter "direction == input"]]
set spine_pad ""
set lanes [mean_arrival $lane_clock_pins $lane_insertion]
set spine [latest_group [group_arrivals]]
set spine_first [expr {$spine < $lanes}]
for {set step 0} {$step < $max_pad_buffers} {incr step} {
  puts [format "cts: balance step %d, latest spine group %.1f ps, lane registers %.1f ps" $step $spine $lanes]
  set gap [expr {$spine_first ? $lanes - $spine : $spine - $lanes}]
  if {$gap < $pad_tolerance} {
    break
  }
  if {$spine_first} {
    if {$spine_pad eq ""} {
      set spine_pad [get_full_name [insert_buffer -buffer_cell $pad_buffer -load_pins $spine_loads \
        -location [location_of $root(core_clk_root)] -buffer_name spine_pad -net_name spine_pad_net]]/A
    } else {
      set spine_pad [pad_branch $spine_pad $pad_buffer spine_pad]
    }
  } else {
    set lane_pad [pad_branch $lane_pad $pad_buffer lane_pad]
  }
  estimate_parasitics -placement
  set lanes [mean_arrival $lane_clock_pins $lane_insertion]
  set spine [latest_group [group_arrivals]]
}

# Every earlier group is then delayed on its own branch. The builder does
# not balance gated against free branches once its own padding is removed,
# and the gated registers would otherwise arrive 50 ps early.
proc centre_of {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  return [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
}

set target [expr {$spine_first ? $spine : $lanes}]
set padded 0
for {set round 0} {$round < $branch_rounds} {incr round} {
  set arrivals [group_arrivals]
  set late 0
  dict for {name arrival} $arrivals {
    set count [expr {int(($target - $arrival) / $branch_pad_delay + 0.5)}]
    if {$target - $arrival < $pad_tolerance || $count < 1} {
      continue
    }
    incr late
    if {[dict exists $gate_registers $name]} {
      set pins [get_pins $name/CLK]
    } else {
      set pins {}
      foreach pin [get_pins -of_objects [dict get $leaf_nets $name] -filter "direction == input"] {
        if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
          lappend pins $pin
        }
      }
    }
    # The buffer next to a leaf's registers takes the leaf driver's cell, so
    # that it drives the leaf as strongly as the tree did.
    set first_cell $pad_buffer
    if {![dict exists $gate_registers $name]} {
      set driver [get_pins -of_objects [dict get $leaf_nets $name] -filter "direction == output"]
      set first_cell [get_property [get_cells -of_objects $driver] ref_name]
    }
    set location [centre_of $pins]
    set pad [get_full_name [insert_buffer -buffer_cell $first_cell -load_pins $pins -location $location \
      -buffer_name branch_pad -net_name branch_pad_net]]/A
    for {set index 1} {$index < $count} {incr index} {
      set pad [pad_branch $pad $pad_buffer branch_pad]
    }
    incr padded $count
  }
  puts [format "cts: branch round %d, %d groups delayed, %d buffers so far" $round $late $padded]
  if {$late == 0} {
    break
  }
  estimate_parasitics -placement
}
set arrivals [group_arrivals]
puts [format "cts: groups from %.1f to %.1f ps against %.1f ps" \
  [tcl::mathfunc::min {*}[dict values $arrivals]] [latest_group $arrivals] $target]

set control_pad $root(ctl_clk_root)/A
for {set step 0} {$step < $max_pad_buffers} {incr step} {
  set spine   [mean_arrival $register_pins]
  set control [mean_arrival $control_pins]
  puts [format "cts: balance step %d, spine registers %.1f ps, ctl_clk registers %.1f ps" $step $spine $control]
  if {$control > $spine - $pad_tolerance} {
    break
  }
  set control_pad [pad_branch $control_pad $pad_buffer control_pad]
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# SRAM clock buffers
# ----------------------------------------------------------------------------

# An SRAM's clock pins load a leaf like a dozen flops, 96 ps of slew at its
# registers. Each SRAM gets a copy of its leaf driver, placed at its clock
# pins and fed from the net of the tree above the leaf whose clock arrives
# closest to the SRAM's advance ahead of the leaf (specification, SRAM
# clocks), because the SRAM inputs need 50 ps of hold.
proc driver_pin {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  return [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
}

proc tree_tap {leaf_input advance} {
  sta::worst_slack_cmd max
  set target [expr {[clock_arrival [driver_pin $leaf_input]] - $advance}]
  set best $leaf_input
  set best_error [expr {abs($advance)}]
  set net $leaf_input
  for {set level 0} {$level < 6} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    set pin [driver_pin $net]
    if {$pin eq ""} {
      break
    }
    set error [expr {abs([clock_arrival $pin] - $target)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  return $best
}

set sram_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} {
    continue
  }
  set leaves {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $sram_clock_pins && [$iterm getNet] ne "NULL"} {
      dict lappend leaves [$iterm getNet] $iterm
    }
  }
  dict for {leaf clock_iterms} $leaves {
    set driver_inst [[$leaf getFirstOutput] getInst]
    foreach iterm [$driver_inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    set advance [expr {[dict exists $sram_clock_advance [$inst getName]] ? [dict get $sram_clock_advance [$inst getName]] : [dict get $sram_clock_advance default]}]
    set leaf_input $input
    set input [tree_tap $leaf_input $advance]
    set buffer [odb::dbInst_create $block [$driver_inst getMaster] sram_clock_$sram_count]
    set net [odb::dbNet_create $block sram_clock_net_$sram_count]
    $net setSigType CLOCK
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $input
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    foreach iterm $clock_iterms {
      $iterm disconnect
      $iterm connect $net
    }
    lassign [pin_centre [lindex $clock_iterms 0]] pin_x pin_y
    set dbu [$block getDbUnitsPerMicron]
    set macro_box [$inst getBBox]
    if {abs($pin_x * $dbu - [$macro_box xMin]) < abs($pin_x * $dbu - [$macro_box xMax])} {
      set x [expr {[$macro_box xMin] - [[$buffer getMaster] getWidth] - 2 * $dbu}]
    } else {
      set x [expr {[$macro_box xMax] + 2 * $dbu}]
    }
    $buffer setLocation [expr {int($x)}] [expr {int($pin_y * $dbu)}]
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s on %s beside %s, fed from %s (leaf input %s, advance %s ps)" [$inst getName] [$buffer getName] \
      [$driver_inst getName] [$input getName] [$leaf_input getName] $advance]
    incr sram_count
  }
}
estimate_parasitics -placement

# The divider's output is the source of ctl_clk, so timing repair leaves
# its loads alone, and its scan successor, now clocked 300 ps later, would
# keep its hold miss. That input gets a buffer of its own for repair to pad.
set divider_output [[$divider_pin getInst] findITerm QN]
foreach iterm [[$divider_output getNet] getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
    insert_buffer -buffer_cell $pad_buffer -load_pins [get_pins [[$iterm getInst] getName]/SI] \
      -location [location_of [[$iterm getInst] getName]] -buffer_name divider_scan_buffer -net_name divider_scan
  }
}

detailed_placement
scan_order_by_leaf $build_dir/scan_chains.txt $scan_avoid_last
write_db $build_dir/4_1_tree.odb

# ----------------------------------------------------------------------------
# Constraints on the tree
# ----------------------------------------------------------------------------

# Port budgets move to the mean register arrival once the tree exists.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc_strict $constraints
estimate_parasitics -placement
foreach corner [sta::scenes] {
  set scene [sta::find_scene $corner]
  puts [format "4_cts before repair %s: setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# scan_en and scan_mode are released for the electrical repair only, as in
# placement, so that their nets are buffered too.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports {scan_en scan_mode}]

repair_timing -setup -setup_margin $setup_margin -skip_pin_swap

# Hold is repaired one corner a session in hold.tcl, because with both
# corners loaded the divided and generated clocks mix their latencies and
# the repair chases misses that neither corner has.
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $build_dir/4_2_setup.odb
