# ----------------------------------------------------------------------------
# check_floorplan.tcl    Floorplan and scan rules on a placed level
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set layout $::env(LAYOUT)
if {![file exists $layout]} {
  error "no layout at $layout"
}

# A DEF is read against the kit's LEFs.
if {[file extension $layout] eq ".def"} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_def $layout
} else {
  read_db $layout
}

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set dbu    [$block getDbUnitsPerMicron]
set design [$block getName]

# The level's flow settings are held to the rules too.
source flow/$design/config.tcl

set failures 0
proc verdict {passed name detail} {
  global failures
  if {$passed} {
    puts "PASS  $name  $detail"
  } else {
    puts "FAIL  $name  $detail"
    incr failures
  }
}

proc microns {value} {
  global dbu
  return [format %.2f [expr {double($value) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Rules by level
# ----------------------------------------------------------------------------

# Pin edges follow the Fulmar-DPD architecture, sections 2 and 4. Patterns
# are tried in order and the first match gives the edge.
switch $design {
  dpd_lane {
    set pin_edges {
      out_data*  south
      *          north
    }
    set top_layer      M6
    set chains         {0 1 2 3}
    set target         0.56
    set keep_out       {}
    set lane_orients   {}
  }
  fulmar_dpd {
    set pin_edges {
      clk_a           south
      clk_b           south
      scan_clk        south
      dac_data*       south
      up_data*        north
      scan_in\[3[2-5]\]  west
      scan_out\[3[2-5]\] west
      scan_*          north
      *               west
    }
    set top_layer      M7
    set chains         {}
    for {set chain 0} {$chain < 36} {incr chain} {
      lappend chains $chain
    }
    set target         {}
    set keep_out       {60 40}
    set lane_orients   {u_lane_0 R0 u_lane_1 R0 u_lane_2 R0 u_lane_3 R0
                        u_lane_4 MY u_lane_5 MY u_lane_6 MY u_lane_7 MY}
  }
  default {
    error "no floorplan rules for $design"
  }
}

set die   [$block getDieArea]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

verdict [expr {$max_layer eq $top_layer}] settings/top_layer "flow routes to $max_layer, rule $top_layer"
if {$target ne ""} {
  verdict [expr {abs($utilization - $target) < 1e-6}] settings/utilization \
    [format "outline sized at %.0f%%, rule %.0f%%" [expr {$utilization * 100}] [expr {$target * 100}]]
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

if {$target ne ""} {
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore]} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set used [expr {$cell_area / $core_area}]
  # Scan, taps and placement repair add to the 56% of the synthesized netlist.
  verdict [expr {$used >= $target - 0.02 && $used <= $target + 0.10}] utilization \
    [format "%.1f%% of the core, allowed %.0f%% to %.0f%%" [expr {$used * 100}] [expr {($target - 0.02) * 100}] [expr {($target + 0.10) * 100}]]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc pin_edge {box} {
  global die
  set distances [list \
    south [expr {[$box yMin] - [$die yMin]}] \
    north [expr {[$die yMax] - [$box yMax]}] \
    west  [expr {[$box xMin] - [$die xMin]}] \
    east  [expr {[$die xMax] - [$box xMax]}]]
  set best {}
  set nearest {}
  foreach {edge distance} $distances {
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set best $edge
    }
  }
  return [list $best $nearest]
}

set misplaced {}
set high {}
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [string map {\\ {}} [$bterm getName]]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend unplaced $name
    continue
  }
  foreach {pattern edge} $pin_edges {
    if {[string match $pattern $name]} {
      break
    }
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      lassign [pin_edge $box] side distance
      if {$side ne $edge || $distance > 0} {
        lappend misplaced "$name ($side)"
      }
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > [[$tech findLayer $top_layer] getRoutingLevel]} {
        lappend high "$name ([$layer getName])"
      }
    }
  }
}
verdict [expr {[llength $unplaced] == 0}] pins/placed "[llength $unplaced] unplaced [lrange $unplaced 0 4]"
verdict [expr {[llength $misplaced] == 0}] pins/sides "[llength $misplaced] off their edge [lrange $misplaced 0 4]"
verdict [expr {[llength $high] == 0}] pins/layers "[llength $high] above $top_layer [lrange $high 0 4]"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set over {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      lappend over [$net getName]
      break
    }
  }
}
verdict [expr {[llength $over] == 0}] routing/layers "[llength $over] signal nets above $top_layer [lrange $over 0 4]"

# ----------------------------------------------------------------------------
# Macros and keep-out
# ----------------------------------------------------------------------------

set bad_orient {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set orient [$inst getOrient]
  if {[dict exists $lane_orients $name]} {
    set allowed [dict get $lane_orients $name]
  } else {
    set allowed {R0 R180 MX MY}
  }
  if {$orient ni $allowed} {
    lappend bad_orient "$name $orient"
  }
}
verdict [expr {[llength $bad_orient] == 0}] macros/orientation "[llength $bad_orient] wrong [lrange $bad_orient 0 4]"

if {$keep_out ne ""} {
  lassign $keep_out width depth
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set x_from [expr {$middle - $width * $dbu / 2}]
  set x_to   [expr {$middle + $width * $dbu / 2}]
  set y_from [$die yMin]
  set y_to   [expr {[$die yMin] + $depth * $dbu}]
  set inside {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] < $x_to && [$box xMax] > $x_from && [$box yMin] < $y_to && [$box yMax] > $y_from} {
      lappend inside [$inst getName]
    }
  }
  verdict [expr {[llength $inside] == 0}] keep_out/cells "[llength $inside] cells in the PLL keep-out [lrange $inside 0 4]"

  set covered {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$box xMin] <= $x_from && [$box xMax] >= $x_to &&
        [$box yMin] <= $y_from && [$box yMax] >= $y_to} {
      lappend covered [$layer getName]
    }
  }
  set missing {}
  foreach layer {M1 M2 M3 M4 M5 M6} {
    if {$layer ni $covered} {
      lappend missing $layer
    }
  }
  verdict [expr {[llength $missing] == 0}] keep_out/routing "layers without a routing blockage: $missing"

  set blocked 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $x_from && [$box xMax] >= $x_to && [$box yMin] <= $y_from && [$box yMax] >= $y_to} {
      set blocked 1
    }
  }
  verdict $blocked keep_out/placement "hard placement blockage over [microns [expr {$x_to - $x_from}]] x [microns [expr {$y_to - $y_from}]] um"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Scan flops, and the lanes' scan inputs at the top, reached from a net
# through buffers only.
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    if {[dict exists $seen [$current getId]]} {
      continue
    }
    dict set seen [$current getId] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found $iterm
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend found $iterm
      } elseif {[string match BUF* $master] || [string match HB* $master]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found $bterm
      }
    }
  }
  return $found
}

# Flops with an asynchronous reset have no scan twin in the kit and are
# counted apart.
set scan_flops 0
set plain_flops 0
set reset_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[regexp {^DFF[HL]Q} $master]} {
    incr plain_flops
  } elseif {[string match DFFASR* $master]} {
    incr reset_flops
  }
}
verdict [expr {$plain_flops == 0}] scan/flops \
  "$scan_flops scan flops, $plain_flops without scan, $reset_flops with asynchronous reset"

set stitched 0
foreach chain $chains {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output_name "scan_out\[$chain\]"
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    verdict 0 scan/chain_$chain "scan_in\[$chain\] drives nothing"
    continue
  }
  set net [$input getNet]
  set length 0
  set status ""
  while {$status eq ""} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set status "branches to [llength $loads] scan loads after $length flops"
      break
    }
    set load [lindex $loads 0]
    if {[string match "*BTerm*" $load]} {
      set name [string map {\\ {}} [$load getName]]
      set status [expr {$name eq $output_name ? "ok" : "ends on $name"}]
      break
    }
    set inst [$load getInst]
    if {[[$inst getMaster] isBlock]} {
      set pin [[$load getMTerm] getName]
      set out_pin [string map {scan_in scan_out} $pin]
      set next [$inst findITerm $out_pin]
    } else {
      incr length
      set next [$inst findITerm QN]
    }
    if {$next eq "NULL" || [$next getNet] eq "NULL" || $length > $scan_flops} {
      set status "stops at [$inst getName] after $length flops"
      break
    }
    set net [$next getNet]
  }
  verdict [expr {$status eq "ok"}] scan/chain_$chain "$length flops, [expr {$status eq {ok} ? {scan_in to scan_out} : $status}]"
  incr stitched $length
}
verdict [expr {$stitched == $scan_flops}] scan/coverage "$stitched of $scan_flops scan flops on the chains"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures > 0} {
  puts "check_floorplan: $failures rules failed on $layout"
  exit 1
}
puts "check_floorplan: every rule passed on $layout"
