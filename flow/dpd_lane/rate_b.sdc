# ----------------------------------------------------------------------------
# rate_b.sdc    dpd_lane constraints at rate B (ps, fF)
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 1333.3 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# scan_en is held low because shift runs only on scan_clk in the shift mode.
# This keeps the scan paths and the clock gates' test pins out of the core_clk timing.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# ----------------------------------------------------------------------------
# Upconverter samples
# ----------------------------------------------------------------------------

set_input_delay {*}$outside -max 750 [get_ports in_data*]
set_input_delay {*}$outside -min 0   [get_ports in_data*]

# ----------------------------------------------------------------------------
# DAC tile samples
# ----------------------------------------------------------------------------

set_output_delay {*}$outside -max 690 [get_ports out_data*]
set_output_delay {*}$outside -min -20 [get_ports out_data*]

# ----------------------------------------------------------------------------
# Spine controls and commit bus
# ----------------------------------------------------------------------------

set spine_inputs [get_ports {rst_n tbl_wr_en tbl_wr_addr* tbl_wr_data* scan_mode scan_in*}]
set_input_delay {*}$outside -max 675 $spine_inputs
set_input_delay {*}$outside -min 0   $spine_inputs

set_input_delay {*}$outside -max 525 [get_ports clk_en]
set_input_delay {*}$outside -min 0   [get_ports clk_en]

# ----------------------------------------------------------------------------
# Observed phases and scan outputs
# ----------------------------------------------------------------------------

set spine_outputs [get_ports {obs_code* obs_index* scan_out*}]
set_output_delay {*}$outside -max 675 $spine_outputs
set_output_delay {*}$outside -min -20 $spine_outputs
