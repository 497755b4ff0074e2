# ----------------------------------------------------------------------------
# shift.sdc    fulmar_dpd constraints in scan shift (ps, fF)
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name scan_clk -period 10000  [get_ports scan_clk]
create_clock -name clk_a    -period 888.9  [get_ports clk_a]
create_clock -name clk_b    -period 1333.3 [get_ports clk_b]

set_clock_uncertainty -setup 40 [get_clocks {scan_clk clk_b}]
set_clock_uncertainty -setup 27 [get_clocks clk_a]
set_clock_uncertainty -hold  8  [get_clocks {scan_clk clk_a clk_b}]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# scan_mode selects scan_clk in the select stage, bypasses the divider and
# the obs_clk mux, and holds both enable registers in their clear, which the
# timer cannot see through the asynchronous clear. Their inverted outputs are
# therefore held high. scan_en is left free, so that shift and capture paths
# are both timed.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_pins {u_clock.u_select.u_enable_a.enable*/QN}]
set_case_analysis 1 [get_pins {u_clock.u_select.u_enable_b.enable*/QN}]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have only a typical view, so they take twice the derate.
foreach master {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$master]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$master]
}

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

set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay  {*}$outside -max 4000 $scan_inputs
set_input_delay  {*}$outside -min 0    $scan_inputs
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min -20  [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Functional ports at scan speed
# ----------------------------------------------------------------------------

# In shift every register runs on scan_clk and the reset synchronizers pass
# their inputs straight through, so the resets are ordinary tester inputs.
set functional_inputs [get_ports {up_data* obs_data* obs_valid obs_clk s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready core_rst_n ctl_rst_n obs_rst_n}]
set_input_delay  {*}$outside -max 4000 $functional_inputs
set_input_delay  {*}$outside -min 0    $functional_inputs

# ctl_clk_out carries scan_clk in shift and is timed as data at the port.
set functional_outputs [get_ports {ctl_clk_out dac_data* s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_output_delay {*}$outside -max 4000 $functional_outputs
set_output_delay {*}$outside -min -20  $functional_outputs

# ----------------------------------------------------------------------------
# Rate select
# ----------------------------------------------------------------------------

# rate_sel still reaches the synchronizers of the select stage, which run on
# clk_a and clk_b. The bound of one clk_a period matches the rate modes.
set_input_delay 0 -clock clk_a [get_ports rate_sel]
set_max_delay 888.9 -ignore_clock_latency -from [get_ports rate_sel]
set_false_path -hold -from [get_ports rate_sel]

# The waits of the select stage run on clk_a and clk_b, and in shift
# scan_mode holds both enables cleared, so core_rst_n, a tester input here,
# reaches a wait that does nothing. The crossing is bounded by one scan_clk
# period, as every tester input is, and has no hold check.
set select_waits   [get_cells {u_clock.u_select.u_stall_a.stage* u_clock.u_select.u_stall_b.stage*}]
set_max_delay 10000 -ignore_clock_latency -from [get_ports core_rst_n] -to $select_waits
set_false_path -hold -from [get_ports core_rst_n] -to $select_waits

# The rate modes bound an expired wait's clear of the other enable. In shift
# scan_mode holds both clears, so that path does not exist and has no
# exception here.
