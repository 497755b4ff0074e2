# ----------------------------------------------------------------------------
# scan.tcl    Scan flop swap and chain stitching by odb
# ----------------------------------------------------------------------------

# OpenROAD's scan_replace crashes on ASAP7, so flops are swapped by hand here.
#
# SDFH has only a QN output and its next state is !D in capture and !SI in
# shift. Every stage therefore inverts in shift. A bit that enters scan_in
# arrives at scan_out inverted once per flop of the chain, so a chain of odd
# length delivers the complement. The chain file lists each chain's flops in
# shift order for the testbench that flushes them.

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

proc scan_swap_flops {scan_enable_port} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable_port] getNet]

  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan: $swapped flops swapped to SDFH"
  return $swapped
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# Net on a port or an output pin, made if the pin has none.
proc scan_net_of {block object name} {
  set net [$object getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $object connect $net
  }
  return $net
}

# Tie cell whose last load was a scan output.
proc scan_remove_idle_tie {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
}

# Orders one group of flops north to south in serpentine rows.
proc scan_order {flops} {
  set rows {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    dict lappend rows $y [list $x $flop]
  }
  set order {}
  set reverse 0
  foreach y [lsort -integer -decreasing [dict keys $rows]] {
    set row [lsort -integer -index 0 [dict get $rows $y]]
    if {$reverse} {
      set row [lreverse $row]
    }
    foreach entry $row {
      lappend order [lindex $entry 1]
    }
    set reverse [expr {!$reverse}]
  }
  return $order
}

# A chain must not end on a synchronizer's first stage, so the last flop
# that is none moves to the end.
proc scan_allowed_end {order avoid_last} {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    set candidate [lindex $order $index]
    set allowed 1
    foreach pattern $avoid_last {
      if {[string match $pattern [$candidate getName]]} {
        set allowed 0
      }
    }
    if {$allowed} {
      return [concat [lreplace $order $index $index] [list $candidate]]
    }
  }
  return $order
}

# Chains are cut from the flops sorted west to east, so chain c covers the
# c-th vertical slice of the block. Within a slice the west half runs north
# to south and the east half back north, so both scan ports sit on the
# north edge. Chain c uses bit first_bit + c of the scan ports.
#
# The flops of the clocks in own_clocks form chain 0 alone, and the others
# share the remaining chains. obs_clk is asynchronous to core_clk and its
# tree in shift is 400 ps shorter, so a hop between the two would need that
# much hold delay in shift and would be timed across unrelated periods in
# the rate modes.
proc scan_stitch_chains {chain_count input_port output_port chain_file {avoid_last {}} {first_bit 0} {own_clocks {}}} {
  set block [ord::get_db_block]

  set own {}
  if {[llength $own_clocks] > 0} {
    foreach cell [get_cells *] {
      if {![string match SDFH* [get_property $cell ref_name]]} {
        continue
      }
      set pin [get_pins -of_objects $cell -filter "name == CLK"]
      foreach clock [get_property $pin clocks] {
        if {[get_name $clock] in $own_clocks} {
          dict set own [[sta::sta_to_db_inst $cell] getName] 1
        }
      }
    }
    if {[dict size $own] == 0} {
      error "no scan flop is clocked by $own_clocks"
    }
    puts "scan: [dict size $own] flops of $own_clocks form chain 0"
  }

  set flops {}
  set own_flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      if {[dict exists $own [$inst getName]]} {
        lappend own_flops $inst
      } else {
        lappend flops [list $x $inst]
      }
    }
  }
  set flops [lsort -integer -index 0 $flops]
  set total [llength $flops]

  set orders {}
  if {[llength $own_flops] > 0} {
    lappend orders [scan_order $own_flops]
  }
  set slices [expr {$chain_count - [llength $orders]}]
  for {set slice_index 0} {$slice_index < $slices} {incr slice_index} {
    set first [expr {$slice_index * $total / $slices}]
    set last  [expr {($slice_index + 1) * $total / $slices - 1}]
    set slice [lrange $flops $first $last]
    set half  [expr {[llength $slice] / 2}]
    set west  [lmap entry [lrange $slice 0 [expr {$half - 1}]] {lindex $entry 1}]
    set east  [lmap entry [lrange $slice $half end] {lindex $entry 1}]
    lappend orders [concat [scan_order $west] [lreverse [scan_order $east]]]
  }

  set handle [open $chain_file w]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [lindex $orders $chain]

    set order [scan_allowed_end $order $avoid_last]

    set bit [expr {$first_bit + $chain}]
    set input_bterm [$block findBTerm "${input_port}\[$bit\]"]
    set previous [scan_net_of $block $input_bterm "${input_port}\[$bit\]"]
    foreach flop $order {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [scan_net_of $block [$flop findITerm QN] "[$flop getName]_scan"]
    }

    set output_bterm [$block findBTerm "${output_port}\[$bit\]"]
    set tied_net [$output_bterm getNet]
    $output_bterm disconnect
    $output_bterm connect $previous
    if {$tied_net ne "NULL"} {
      scan_remove_idle_tie $tied_net
    }

    puts $handle "chain $chain length [llength $order] input ${input_port}\[$bit\] output ${output_port}\[$bit\]"
    foreach flop $order {
      puts $handle "  [$flop getName]"
    }
    puts "scan: chain $chain has [llength $order] flops"
  }
  close $handle
}

# ----------------------------------------------------------------------------
# Order by clock leaf
# ----------------------------------------------------------------------------

# Once the tree is built, each chain is reordered so that its flops on one
# leaf net follow each other: a hop between two leaves meets their skew,
# and every hop under the hold margin on runs repeat_run_1 and hold_run_1
# joined two leaves. The leaves keep the order in which the chain first
# reached them, each flop stays in its chain, the chain's ends stay, and the
# chain file is written again from the database.

# Flop whose SI a scan net feeds, through buffers, or NULL
proc scan_next_flop {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        set found [scan_next_flop $output]
        if {$found ne "NULL"} {
          return $found
        }
      }
    }
  }
  return NULL
}

# Net that feeds a chain's first SI, past the scan input's port buffers
proc scan_chain_input {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      return $net
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set found [scan_chain_input [[$inst findITerm Y] getNet]]
      if {$found ne "NULL"} {
        return $found
      }
    }
  }
  return NULL
}

# Pin that the chain's last QN drives toward the scan output: the input of
# the first port buffer, or the port itself
proc scan_chain_output {block output_port} {
  set target [$block findBTerm $output_port]
  set net [$target getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set target [[$driver getInst] findITerm A]
    set net [$target getNet]
  }
  return $target
}

proc scan_trace_chain {block input_port} {
  set order {}
  set net [[$block findBTerm $input_port] getNet]
  while {1} {
    set flop [scan_next_flop $net]
    if {$flop eq "NULL"} {
      break
    }
    lappend order $flop
    set net [[$flop findITerm QN] getNet]
  }
  return $order
}

proc scan_order_by_leaf {chain_file avoid_last} {
  set block [ord::get_db_block]
  set handle [open $chain_file]
  set headers [lsearch -all -inline -regexp [split [read $handle] "\n"] {^chain }]
  close $handle
  set output [open $chain_file w]
  set hops_before 0
  set hops_after 0
  foreach header $headers {
    if {![regexp {^chain (\d+) length (\d+) input (\S+) output (\S+)$} $header -> chain length input_port output_port]} {
      error "scan: cannot read the chain file line $header"
    }
    set order [scan_trace_chain $block $input_port]
    if {[llength $order] != $length} {
      error "scan: chain $chain traces to [llength $order] flops, the chain file says $length"
    }

    # The chain's first and last flops keep their places, since its ports
    # are timed against them. A chain that ended on an early observation
    # flop missed the scan output's hold in shift by 64 ps before repair
    # (run hold_run_1).
    set leaves {}
    set previous ""
    foreach flop $order {
      set leaf [[[$flop findITerm CLK] getNet] getName]
      if {$previous ne "" && $leaf ne $previous} {
        incr hops_before
      }
      set previous $leaf
    }
    foreach flop [lrange $order 1 end-1] {
      dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set order [concat [lrange $order 0 0] {*}[dict values $leaves] [lrange $order end end]]

    set order [scan_allowed_end $order $avoid_last]

    # Port buffers stay, so the chain is joined behind the input's and ahead
    # of the output's.
    set previous [scan_chain_input [[$block findBTerm $input_port] getNet]]
    set output_pin [scan_chain_output $block $output_port]
    set previous_leaf ""
    foreach flop $order {
      set si [$flop findITerm SI]
      set old [$si getNet]
      $si disconnect
      $si connect $previous
      scan_remove_idle_buffers $old
      set previous [scan_net_of $block [$flop findITerm QN] "[$flop getName]_scan"]
      set leaf [[[$flop findITerm CLK] getNet] getName]
      if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
        incr hops_after
      }
      set previous_leaf $leaf
    }
    set old [$output_pin getNet]
    $output_pin disconnect
    $output_pin connect $previous
    scan_remove_idle_buffers $old

    puts $output "chain $chain length [llength $order] input $input_port output $output_port"
    foreach flop $order {
      puts $output "  [$flop getName]"
    }
  }
  close $output
  puts "scan: hops between leaves $hops_before before and $hops_after after ordering by leaf"
}

# Buffers left without a load by the new order, and their nets
proc scan_remove_idle_buffers {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    scan_remove_idle_buffers $input
  }
}
