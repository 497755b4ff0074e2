# ----------------------------------------------------------------------------
# shift.sdc    dpd_lane constraints in scan shift (ps, fF)
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# scan_clk
# ----------------------------------------------------------------------------

create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks scan_clk]
set_clock_uncertainty -hold  8  [get_clocks scan_clk]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# scan_en is left free here, so that both the shift and the capture paths are timed.
set scan_inputs [get_ports {scan_en scan_mode scan_in*}]
set_input_delay {*}$outside -max 4000 $scan_inputs
set_input_delay {*}$outside -min 0    $scan_inputs

set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min -20  [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Functional ports at scan speed
# ----------------------------------------------------------------------------

set functional_inputs [get_ports {clk_en rst_n in_data* tbl_wr_en tbl_wr_addr* tbl_wr_data*}]
set_input_delay {*}$outside -max 4000 $functional_inputs
set_input_delay {*}$outside -min 0    $functional_inputs

set functional_outputs [get_ports {out_data* obs_code* obs_index*}]
set_output_delay {*}$outside -max 4000 $functional_outputs
set_output_delay {*}$outside -min -20  $functional_outputs
