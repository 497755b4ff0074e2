# ----------------------------------------------------------------------------
# eco_clock.tcl    Clock-pin slew at TT on the routed block, and its repair
# ----------------------------------------------------------------------------

# Sign-off holds every register clock pin to a slew limit at TT (60 ps on
# this kit), which no repair of the flow looks at: repair_design leaves
# clock nets alone, and the tree is built on estimated wires. Run
# clean_run_3 failed on one pin (64.5 ps) at the far end of a leaf net whose
# 14 registers spanned about 100 um from a driver near one end, with the
# same detailed route that read 54.5 ps on another machine. This round
# reads the block's wires at TT, and splits each leaf net with a pin over
# the target: a buffer at the centre of the slow pins takes the loads that
# lie nearer to it than to the net's driver.
#
# It runs twice. On the globally routed block (PARASITICS=global), ahead of
# detailed routing, it splits the nets at a lower target, since a split
# there costs no detailed route. On the routed block, with its extracted
# wires, it splits what is still over the target and routes the patch; the
# router then reroutes the whole block (about as long as the first route on
# run clean_run_3's database), so this round is the safety net. The timing
# rounds after it see the new buffers.
source flow/lib/platform.tcl
source flow/lib/checks.tcl
source flow/lib/patch.tcl
source $::env(BLOCK_CONFIG)
set_thread_count $threads

# Sign-off's limit on register clock-pin slew at TT on this kit (ps), and the
# target at which a leaf net is split. The flow's TT timing with its own
# SPEF read the same 64.5 ps as sign-off on run clean_run_3; the 10 ps
# between target and limit are kept for the reroute of a split net, which
# is checked again against the limit. The settings stand here, not in the
# block's configuration, whose hash every stage from the tree on carries.
set clock_pin_slew_limit  60
set clock_pin_slew_target 50
set clock_split_buffer    BUFx16f_ASAP7_75t_SL

# On the global route's wires, the worst pin of run clean_run_3 read
# 50.4 ps, and 64.5 ps once routed and extracted, as the router took that
# net onto M2 to M4 where the estimate has M5; no other pin read more than
# 44.3 ps estimated or 32.9 ps extracted. The target there leaves those
# 14 ps and 4 ps more under the limit.
set global_slew_target    42
set global [expr {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "global"}]
if {$global} {
  set clock_pin_slew_target $global_slew_target
}

# A forced case sets a lower target, so that the round splits nets and
# routes its patch on a block that has no pin over the usual one.
if {[info exists ::env(ECO_CLOCK_TARGET)]} {
  set clock_pin_slew_target $::env(ECO_CLOCK_TARGET)
}

set eco_input  $::env(ECO_INPUT)
set eco_output $::env(ECO_OUTPUT)

if {$repair_corners ne "TT"} {
  error "eco_clock: the clock-pin slew limit is a TT limit, and this session loads $repair_corners"
}
load_database $build_dir/$eco_input.odb TT
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc_strict $constraints
if {$global} {
  estimate_parasitics -global_routing
} else {
  read_spef $build_dir/$eco_input.spef
}

# ----------------------------------------------------------------------------
# Clock-pin slew
# ----------------------------------------------------------------------------

# The larger of the rise and fall slews at a pin, in ps (the SDC's unit).
proc pin_slew {pin} {
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]} {
    error "eco_clock: no slew at [get_full_name $pin]"
  }
  return [expr {max($rise, $fall)}]
}

# Register and macro clock pins whose slew is over the limit, as a list of
# {pin slew}, worst first. The count of pins read is kept in ::clock_pins.
proc slow_clock_pins {limit} {
  set pins [all_registers -clock_pins]
  set ::clock_pins [llength $pins]
  if {$::clock_pins == 0} {
    error "eco_clock: no register clock pins found"
  }
  set slow {}
  set ::worst_clock_slew 0
  set ::worst_clock_pin ""
  foreach pin $pins {
    set slew [pin_slew $pin]
    if {$slew > $::worst_clock_slew} {
      set ::worst_clock_slew $slew
      set ::worst_clock_pin [get_full_name $pin]
    }
    if {$slew > $limit} {
      lappend slow [list $pin $slew]
    }
  }
  return [lsort -real -decreasing -index 1 $slow]
}

set slow [slow_clock_pins $clock_pin_slew_target]
puts [format "eco_clock: %d clock pins at TT, worst %.1f ps at %s, %d over the target of %.0f ps" \
  $::clock_pins $::worst_clock_slew $::worst_clock_pin [llength $slow] $clock_pin_slew_target]
foreach item $slow {
  puts [format "eco_clock:   %.1f ps at %s" [lindex $item 1] [get_full_name [lindex $item 0]]]
}

# The failing case of the check (make top-eco-clock-bad) reads the input
# against a limit of its own, and repairs nothing.
if {[info exists ::env(ECO_CLOCK_CHECK_LIMIT)]} {
  set slow [slow_clock_pins $::env(ECO_CLOCK_CHECK_LIMIT)]
  if {[llength $slow] > 0} {
    error "eco_clock: [llength $slow] clock pins over $::env(ECO_CLOCK_CHECK_LIMIT) ps at TT"
  }
  puts "eco_clock: no clock pin over $::env(ECO_CLOCK_CHECK_LIMIT) ps at TT"
  exit
}

if {[llength $slow] == 0} {
  puts "eco_clock: no pin over the target, the routed block is kept"
  # Dated now, as in eco.tcl, so that make sees the copy as newer than its
  # stamp.
  file copy -force $build_dir/$eco_input.odb $build_dir/$eco_output.odb
  file mtime $build_dir/$eco_output.odb [clock seconds]
  exit
}

# ----------------------------------------------------------------------------
# Split of each slow leaf net
# ----------------------------------------------------------------------------

# Centre of a timer pin's cell, in database units
proc pin_centre {pin} {
  set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Slow pins grouped by their net. Names are only printed: instance names
# hold brackets, which get_pins would read as a pattern.
set slow_nets [dict create]
foreach item $slow {
  set pin [lindex $item 0]
  dict lappend slow_nets [get_full_name [get_nets -of_objects $pin]] $pin
}

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set dbu [$block getDbUnitsPerMicron]
set split_master [[ord::get_db] findMaster $clock_split_buffer]
if {$split_master eq "NULL"} {
  error "eco_clock: no master $clock_split_buffer"
}
set split_input  A
set split_output Y

global_route -start_incremental
set split 0
set rerouted {}
dict for {net_name slow_pins} $slow_nets {
  set net [get_nets -of_objects [lindex $slow_pins 0]]
  set db_net [sta::sta_to_db_net $net]
  if {[llength [$db_net getBTerms]] > 0} {
    error "eco_clock: $net_name reaches a port and is not split"
  }
  set drivers [get_pins -of_objects $net -filter "direction == output"]
  set loads   [get_pins -of_objects $net -filter "direction == input"]
  if {[llength $drivers] != 1} {
    error "eco_clock: $net_name has [llength $drivers] driving pins"
  }
  # Centre of the slow pins
  set sx 0
  set sy 0
  foreach pin $slow_pins {
    set at [pin_centre $pin]
    incr sx [lindex $at 0]
    incr sy [lindex $at 1]
  }
  set centre [list [expr {$sx / [llength $slow_pins]}] [expr {$sy / [llength $slow_pins]}]]
  set source [pin_centre [lindex $drivers 0]]
  set moved {}
  foreach pin $loads {
    set at [pin_centre $pin]
    if {[distance $at $centre] < [distance $at $source]} {
      lappend moved $pin
    }
  }
  if {[llength $moved] == [llength $loads]} {
    error "eco_clock: every load of $net_name lies nearer the slow pins than its driver; a split would only move the driver"
  }
  # Names of an earlier round (the one on the global route) are skipped.
  incr split
  while {[$block findInst eco_clock_buffer_$split] ne "NULL" || [$block findNet eco_clock_net_$split] ne "NULL"} {
    incr split
  }
  set x [expr {double([lindex $centre 0]) / $dbu}]
  set y [expr {double([lindex $centre 1]) / $dbu}]
  # The split is made in the database, whose changes the timer follows.
  # (insert_buffer stopped with a floating-point error in the detailed
  # placer on the globally routed block.)
  set buffer [odb::dbInst_create $block $split_master eco_clock_buffer_$split]
  if {$buffer eq "NULL"} {
    error "eco_clock: no cell eco_clock_buffer_$split could be made"
  }
  $buffer setLocation [lindex $centre 0] [lindex $centre 1]
  $buffer setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block eco_clock_net_$split]
  [$buffer findITerm $split_input] connect $db_net
  [$buffer findITerm $split_output] connect $new_net
  foreach pin $moved {
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect $new_net
  }
  $new_net setSigType CLOCK
  puts [format "eco_clock: %s split, %d of %d loads onto %s (%s) at (%.1f, %.1f) um, net %s" $net_name \
    [llength $moved] [llength $loads] [$buffer getName] $clock_split_buffer $x $y [$new_net getName]]
  foreach pin $moved {
    puts "eco_clock:   moved [get_full_name $pin]"
  }
  lappend rerouted $db_net $new_net
}

legalize_changed $masters
global_connect

# The router keeps the old wires of a changed net unless they are removed.
foreach net $rerouted {
  clear_net_wire $net
}
global_route -end_incremental
if {$global} {
  # No wires yet: the incremental global route has given the new nets their
  # guides, and the estimate reads them.
  report_design_area
  write_db $build_dir/$eco_output.odb
  estimate_parasitics -global_routing
  set slow [slow_clock_pins $clock_pin_slew_target]
  puts [format "eco_clock: after the split, worst %.1f ps at %s on the global route, %d pins over %.0f ps" \
    $::worst_clock_slew $::worst_clock_pin [llength $slow] $clock_pin_slew_target]
  exit
}

route_and_check $build_dir/reports/$eco_output
report_design_area
write_db $build_dir/$eco_output.odb

# ----------------------------------------------------------------------------
# Check on the new wires
# ----------------------------------------------------------------------------

# Extraction drops the router's patches, so it comes after the database is
# written; the next stage extracts the written database again.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file rootname $build_dir/$eco_output.odb]_check.spef
write_spef $spef
read_spef $spef
file delete $spef
set slow [slow_clock_pins $clock_pin_slew_limit]
puts [format "eco_clock: after the split, worst %.1f ps at %s, %d pins over the sign-off limit of %.0f ps" \
  $::worst_clock_slew $::worst_clock_pin [llength $slow] $clock_pin_slew_limit]
if {[llength $slow] > 0} {
  file delete $build_dir/$eco_output.odb
  error "eco_clock: [llength $slow] clock pins stay over $clock_pin_slew_limit ps at TT"
}
