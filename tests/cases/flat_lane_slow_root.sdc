# ----------------------------------------------------------------------------
# flat_lane_slow_root.sdc    One lane clocked late at its root gate
# ----------------------------------------------------------------------------

# Lane 5's root gate is slowed by a derate of 6, which puts its registers
# well over 100 ps after the other lanes. Flat timing must then fail on the
# DAC output spread.
set slow_gate [get_cells u_lane_5/u_root_gate]
set_timing_derate -early 6.0 -cell_delay $slow_gate
set_timing_derate -late  6.0 -cell_delay $slow_gate
