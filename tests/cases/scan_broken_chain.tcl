# ----------------------------------------------------------------------------
# scan_broken_chain.tcl    Lane netlist with one scan chain shortened
# ----------------------------------------------------------------------------

set layout $::env(LAYOUT)
set chains $::env(CHAINS)
set output $::env(OUTPUT)
set broken_chain 2

read_db $layout
set block [ord::get_db_block]

# Flops of the chain
set handle [open $chains r]
set flops {}
set current -1
while {[gets $handle line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> current]} {
    continue
  }
  if {$current == $broken_chain} {
    lappend flops [string trim $line]
  }
}
close $handle
if {[llength $flops] < 3} {
  error "chain $broken_chain has [llength $flops] flops in $chains"
}

# The scan inputs of two neighbouring flops are exchanged. The first then
# shifts its own output, and the second takes the stage before the first,
# so the chain is one flop short.
set position [expr {[llength $flops] / 2}]
set first  [$block findInst [lindex $flops $position]]
set second [$block findInst [lindex $flops [expr {$position + 1}]]]
if {$first eq "NULL" || $second eq "NULL"} {
  error "flops $position and [expr {$position + 1}] of chain $broken_chain are not in $layout"
}

set first_pin  [$first findITerm SI]
set second_pin [$second findITerm SI]
set first_net  [$first_pin getNet]
set second_net [$second_pin getNet]
$first_pin disconnect
$second_pin disconnect
$first_pin connect $second_net
$second_pin connect $first_net
puts "scan_broken_chain: chain $broken_chain, SI of [$first getName] and [$second getName] exchanged"

write_verilog $output
