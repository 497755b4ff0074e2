# ----------------------------------------------------------------------------
# flat_pin_slew_limit.sdc    Pin slew limit below what the design drives
# ----------------------------------------------------------------------------

# No net of the chip switches in 10 ps, so flat timing must fail on the pin
# slew check.
set_max_transition 10 [current_design]
