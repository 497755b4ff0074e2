# ----------------------------------------------------------------------------
# flat_clock_slew_limit.sdc    Clock-path slew limit below any tree
# ----------------------------------------------------------------------------

# No ASAP7 clock tree reaches 20 ps at every pin, so flat timing must fail
# on the clock slew.
set_max_transition -clock_path 20 [all_clocks]
