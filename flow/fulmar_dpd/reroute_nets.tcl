# ----------------------------------------------------------------------------
# reroute_nets.tcl    Nets routed again after the last ECO round
# ----------------------------------------------------------------------------

# Each entry names a net and a keep-out {layer x1 y1 x2 y2} (um) that its
# new route must avoid. The patch routes of the ECO rounds hold the other
# nets as special wiring, which the router does not check for corner
# spacing against a new wire.
#
# net7427 (hold7432 to the SI pin of u_pending.value[87][8]): sign-off's
# routing and DRC checks of run clean_run_7 found its M3 jumper 8 nm from
# the corner of the M3 via enclosure of net5103 (M3.S.6, 20 nm) at
# (247.383, 181.377). The FF round's patch route had rerouted net5103
# beside the held net7427. The keep-out covers that corner.
set reroute_nets {
  {net7427 M3 247.33 181.33 247.43 181.42}
}
