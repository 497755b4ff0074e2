# ----------------------------------------------------------------------------
# shift_enable_released.sdc    Shift case with the clk_a enable released
# ----------------------------------------------------------------------------

# clk_a then passes the clock select stage beside scan_clk.
unset_case_analysis [get_pins {u_clock.u_select.u_enable_a.enable*/QN}]
