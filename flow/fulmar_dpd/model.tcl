# ----------------------------------------------------------------------------
# model.tcl    fulmar_dpd settings of the hand-off timing models
# ----------------------------------------------------------------------------

# write_timing_model relates arcs only to clocks defined on ports. In the
# rate modes the block's registers run on clocks generated inside it
# (core_clk at the select stage, ctl_clk behind the divide-by-two register,
# and ctl_clk_out forwarded at its port), so the model's session folds them
# onto the mode's source clock. The divide-by-two register is bridged by its
# gate in the clock path, with the register's delay annotated on the gate
# (flow/lib/views.tcl). Shift has no generated clock.
set model_folds {
  rate_a {source clk_a clocks {core_clk ctl_clk ctl_clk_out}}
  rate_b {source clk_b clocks {core_clk ctl_clk ctl_clk_out}}
}
set model_divider_register {u_clock.u_divider.divided*}
set model_divider_gate     u_clock.u_divider.u_scan_mux.pass0
set model_forwarded_clock  ctl_clk_out

# Commands of the mode SDC that the model's session leaves out. The model's
# delays are nominal (a lane model written with and without a late 1.5 and
# early 0.5 cell derate came out identical), so the divider's annotation is
# taken without derates too, and the chip applies its own. The SDC's 5 fF on
# the outputs would be counted into every output arc on top of the table's
# own load: a rate_a model of this block written with it read 7.7 to 17.9
# ps later at SS (4.0 to 8.0 ps at FF) at the smallest load of the tables.
# A lane model comes out the same with or without it.
set model_left_out {set_driving_cell set_timing_derate set_load}
