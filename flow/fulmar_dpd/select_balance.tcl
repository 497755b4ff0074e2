# ----------------------------------------------------------------------------
# select_balance.tcl    Clock select cells sized for equal clock edges
# ----------------------------------------------------------------------------

# The distortion of the select stage depends on the sizes of its NANDs and
# of the buffers ahead of them, and on the wires at their pins. The sizes
# are chosen on the globally routed block (PARASITICS=global), where a
# change costs no detailed route, and the routed block with its extracted
# wires chooses among the flavours of those sizes, which keep the wires. The stage keeps its cells while it is within
# select_guard of its 3 ps limit.
# Both corners share this session, which is safe here because only port
# clocks are traced, up to the stage output.
source flow/lib/platform.tcl
source flow/lib/checks.tcl
source flow/lib/patch.tcl
source $::env(BLOCK_CONFIG)
set_thread_count $threads

set input  $::env(BALANCE_INPUT)
set output $::env(BALANCE_OUTPUT)
set balance_corners {SS FF}

load_database $build_dir/$input.odb $balance_corners
set block [ord::get_db_block]
set db    [ord::get_db]

set routed [expr {!([info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "global")}]
if {$routed} {
  foreach corner $balance_corners {
    read_spef -corner $corner $build_dir/$input.spef
  }
}

# Only the two source clocks are defined, with the mode SDCs' periods and
# port driver, and both pass their NANDs. The generated core_clk of the
# mode SDCs would take one corner's latency at both here. The switch
# simulation has no variation, so nominal delays are compared.
source /opt/signoff/sdc.tcl
create_clock -name clk_a -period 888.9  [get_ports clk_a]
create_clock -name clk_b -period 1333.3 [get_ports clk_b]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_a clk_b}]
set_case_analysis 0 [get_ports scan_mode]
if {!$routed} {
  estimate_parasitics -global_routing
}

# ----------------------------------------------------------------------------
# Distortion at the stage output
# ----------------------------------------------------------------------------

# Fall delay minus rise delay from each clock pin to the stage output, in
# ps, for each clock and corner. The stage has two inverting levels, so an
# output rise follows a pin rise.
# A swap drops the estimated parasitics of the nets at the swapped cell, which
# then read as bare pins, so the global route's wires are estimated again
# before each reading. The extracted wires of the routed block survive a swap.
proc stage_distortion {} {
  global select_output_pin balance_corners routed
  if {!$routed} {
    estimate_parasitics -global_routing
  }
  sta::delays_invalid
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $select_output_pin] vertices] 0]
  set rises [::clock_arrival::edges $vertex rise max]
  set falls [::clock_arrival::edges $vertex fall max]
  set found {}
  foreach clock {clk_a clk_b} {
    foreach corner $balance_corners {
      if {![dict exists $rises [list $clock $corner rise]] || ![dict exists $falls [list $clock $corner fall]]} {
        error "select_balance: $clock does not reach $select_output_pin at $corner"
      }
      set rise [dict get $rises [list $clock $corner rise]]
      set fall [dict get $falls [list $clock $corner fall]]
      dict set found $clock $corner [sta::time_sta_ui [expr {$fall - $rise}]]
    }
  }
  return $found
}

proc worst_distortion {found} {
  set worst 0.0
  dict for {clock corners} $found {
    dict for {corner value} $corners {
      set worst [expr {max($worst, abs($value))}]
    }
  }
  return $worst
}

proc describe {found} {
  set text {}
  dict for {clock corners} $found {
    dict for {corner value} $corners {
      lappend text [format "%s %s %+.2f" $clock $corner $value]
    }
  }
  return [join $text ", "]
}

# ----------------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------------

# The specification allows LVT and SLVT cells only in the stage. Each input
# NAND and the buffer ahead of it act on their own clock alone, so both
# clocks are swept together under every output NAND.
set gate_a [$block findInst u_clock.u_select.u_nand_a]
set gate_b [$block findInst u_clock.u_select.u_nand_b]
set merge  [$block findInst [lindex [split $select_output_pin /] 0]]
foreach inst [list $gate_a $gate_b $merge] {
  if {$inst eq "NULL"} {
    error "select_balance: a select stage NAND is missing"
  }
}
proc input_buffer {gate} {
  set driver [[[$gate findITerm A] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "select_balance: no buffer drives [$gate getName]/A"
  }
  return [$driver getInst]
}
set buffer_a [input_buffer $gate_a]
set buffer_b [input_buffer $gate_b]
set stage [list $gate_a $gate_b $merge $buffer_a $buffer_b]

# The stage before routing marks its choice dont_touch, which would also
# stop this stage's swaps, so the mark is lifted here and set again on what
# is written.
foreach inst $stage {
  $inst setDoNotTouch 0
}

set gate_masters  {}
set merge_masters {}
foreach vt {L SL} {
  foreach size {x1 x1p5 x2} {
    lappend gate_masters NAND2${size}_ASAP7_75t_$vt
  }
  foreach size {x1 x2} {
    lappend merge_masters NAND3${size}_ASAP7_75t_$vt
  }
}

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set built [lmap inst $stage {[$inst getMaster] getName}]

# An incremental global route drops the wires of a swapped cell, so the
# routed block runs without one.
if {!$routed} {
  global_route -start_incremental
}

set before [stage_distortion]
file mkdir $build_dir/reports
set report [open $build_dir/reports/[file tail $output]_select.rpt w]
set row_format "%-9s %-23s %-23s %-23s %-20s %-20s  %s"
puts $report [format $row_format "as built" {*}$built [describe $before]]

# LVT and SLVT flavours of a cell share its footprint and pins
proc flavours {master} {
  regsub {_(L|SL)$} $master {} base
  return [list ${base}_L ${base}_SL]
}
proc set_stage {names} {
  global stage db
  foreach inst $stage master_name $names {
    $inst swapMaster [$db findMaster $master_name]
  }
}

# On the routed block only the LVT and SLVT flavours of the built sizes are
# tried, because a new size needs a patch route, which reruns the router
# over the whole block (about 50 minutes on the top). The best flavour set
# is kept, and a stage still over its limit is reported as such.
if {$routed} {
  set best [list $built [worst_distortion $before]]
  if {[worst_distortion $before] > $select_limit - $select_guard} {
    set sets {{}}
    foreach master $built {
      set longer {}
      foreach partial $sets {
        foreach flavour [flavours $master] {
          lappend longer [concat $partial [list $flavour]]
        }
      }
      set sets $longer
    }
    foreach names $sets {
      set_stage $names
      set found [stage_distortion]
      puts $report [format $row_format flavour {*}$names [describe $found]]
      if {[worst_distortion $found] < [lindex $best 1] - 0.05} {
        set best [list $names [worst_distortion $found]]
      }
    }
  }
  set_stage [lindex $best 0]
  foreach inst $stage {
    $inst setDoNotTouch 1
  }
  set after [stage_distortion]
  puts $report [format $row_format chosen {*}[lindex $best 0] [describe $after]]
  close $report
  puts [format "select_balance: as built %s (worst %.2f ps)" [describe $before] [worst_distortion $before]]
  puts [format "select_balance: kept %s, %s (worst %.2f ps)" [join [lindex $best 0] " "] [describe $after] [worst_distortion $after]]
  if {[worst_distortion $after] > $select_limit} {
    puts [format "select_balance: MISS, the stage is %.2f ps over its %.1f ps limit" [expr {[worst_distortion $after] - $select_limit}] $select_limit]
  }
  foreach inst $stage {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"} {
        error "select_balance: net [$net getName] lost its wires"
      }
    }
  }
  write_db $build_dir/$output.odb
  exit
}

# Best input NAND and buffer flavour for each clock under each merge NAND,
# then the best merge.
set best_worst [worst_distortion $before]
set best $built
set buffer_masters [flavours [lindex $built 3]]
foreach merge_master $merge_masters {
  set best_a {}
  set best_b {}
  foreach gate_master $gate_masters {
    foreach buffer_master $buffer_masters {
      set names [list $gate_master $gate_master $merge_master $buffer_master $buffer_master]
      set_stage $names
      set found [stage_distortion]
      puts $report [format $row_format candidate {*}$names [describe $found]]
      foreach {clock slot} {clk_a best_a clk_b best_b} {
        set value [tcl::mathfunc::max {*}[lmap {corner time} [dict get $found $clock] {expr {abs($time)}}]]
        if {[llength [set $slot]] == 0 || $value < [lindex [set $slot] 2]} {
          set $slot [list $gate_master $buffer_master $value]
        }
      }
    }
  }
  set worst [tcl::mathfunc::max [lindex $best_a 2] [lindex $best_b 2]]
  if {$worst < $best_worst - 0.05} {
    set best_worst $worst
    set best [list [lindex $best_a 0] [lindex $best_b 0] $merge_master [lindex $best_a 1] [lindex $best_b 1]]
  }
}

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

# The chosen cells stay out of later repair, which would size them for delay.
set changed {}
set_stage $best
foreach inst $stage master_name $best {
  $inst setDoNotTouch 1
  if {[dict get $masters [$inst getName]] ne $master_name} {
    lappend changed $inst
  }
}
set after [stage_distortion]
puts $report [format $row_format chosen {*}$best [describe $after]]
close $report
puts [format "select_balance: as built %s (worst %.2f ps)" [describe $before] [worst_distortion $before]]
puts [format "select_balance: chosen %s, %s (worst %.2f ps)" [join $best " "] [describe $after] [worst_distortion $after]]

if {[llength $changed] == 0} {
  global_route -end_incremental
  puts "select_balance: the built cells are kept"
  write_db $build_dir/$output.odb
  exit
}

legalize_changed $masters
set cleared 0
foreach inst $changed {
  incr cleared [clear_wires $inst]
}
puts "select_balance: [llength $changed] cells changed, $cleared nets rerouted"
global_route -end_incremental

estimate_parasitics -global_routing
puts [format "select_balance: after the global patch %s (worst %.2f ps)" [describe [stage_distortion]] [worst_distortion [stage_distortion]]]
write_db $build_dir/$output.odb
