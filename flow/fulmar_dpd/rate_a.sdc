# ----------------------------------------------------------------------------
# rate_a.sdc    fulmar_dpd constraints at rate A (ps, fF)
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Source clocks
# ----------------------------------------------------------------------------

create_clock -name clk_a   -period 888.9  [get_ports clk_a]
create_clock -name clk_b   -period 1333.3 [get_ports clk_b]
create_clock -name obs_clk -period 1777.8 [get_ports obs_clk]

set_clock_uncertainty -setup 27 [get_clocks {clk_a obs_clk}]
set_clock_uncertainty -setup 40 [get_clocks clk_b]
set_clock_uncertainty -hold  8  [get_clocks {clk_a clk_b obs_clk}]

# ----------------------------------------------------------------------------
# Clock select stage
# ----------------------------------------------------------------------------

# The enable registers of the select stage hold clk_a on and clk_b off for
# the whole of rate A. The registers have inverted outputs.
set_case_analysis 0 [get_pins {u_clock.u_select.u_enable_a.enable*/QN}]
set_case_analysis 1 [get_pins {u_clock.u_select.u_enable_b.enable*/QN}]

# scan_mode and scan_en are low in both rate modes, which turns off scan_clk
# in the select stage, the scan bypasses of the divider and the obs_clk mux,
# and the scan inputs of every flop.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The tester holds scan_clk low outside shift.
set_case_analysis 0 [get_ports scan_clk]

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------

# core_clk is a combinational copy of clk_a on the output of the select stage,
# and the master of ctl_clk, so that the divided clock's latency is traced
# through the stage alone. Each mode has exactly one clock on this pin, which
# the tree builder accepts (it stops with CTS-0114 only on two).
set select_output [get_pins u_clock.u_select.u_nand_out/Y]
create_generated_clock -name core_clk -combinational -source [get_ports clk_a] -master_clock clk_a $select_output
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ----------------------------------------------------------------------------
# ctl_clk and ctl_clk_out
# ----------------------------------------------------------------------------

# ctl_clk is core_clk divided by a toggle register and passed through the
# scan bypass mux. The clock is defined on the mux output, after the register.
set divider_output [get_pins u_clock.u_divider.u_scan_mux.merge/Y]
create_generated_clock -name ctl_clk -source $select_output -master_clock core_clk -divide_by 2 $divider_output

# The AXI master runs on the forwarded copy at the port.
create_generated_clock -name ctl_clk_out -source $divider_output -master_clock ctl_clk -divide_by 1 [get_ports ctl_clk_out]

set_clock_uncertainty -setup 27 [get_clocks {ctl_clk ctl_clk_out}]
set_clock_uncertainty -hold  8  [get_clocks {ctl_clk ctl_clk_out}]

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
set outside [at_mean_arrival core_clk]

# ----------------------------------------------------------------------------
# Upconverter and DAC tiles
# ----------------------------------------------------------------------------

set_input_delay  {*}$outside -max 440 [get_ports up_data*]
set_input_delay  {*}$outside -min 0   [get_ports up_data*]

set_output_delay {*}$outside -max 400 [get_ports dac_data*]
set_output_delay {*}$outside -min -20 [get_ports dac_data*]

# ----------------------------------------------------------------------------
# Observation port
# ----------------------------------------------------------------------------

# The data is forwarded with obs_clk, so the budget counts from the pin.
set observation [get_ports {obs_data* obs_valid}]
set_input_delay -clock obs_clk -max 890 $observation
set_input_delay -clock obs_clk -min 0   $observation

# ----------------------------------------------------------------------------
# Register interface
# ----------------------------------------------------------------------------

set axi_inputs  [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]

set_input_delay  -clock ctl_clk_out -max 800 $axi_inputs
set_input_delay  -clock ctl_clk_out -min 0   $axi_inputs
set_output_delay -clock ctl_clk_out -max 800 $axi_outputs
set_output_delay -clock ctl_clk_out -min 0   $axi_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Shift is off, but the chains are stitched through functional registers, so
# the scan ports get the budget of the data ports. Chain 32 holds the obs_clk
# registers alone and is timed on obs_clk, the others on core_clk.
set core_scan_inputs  {}
set core_scan_outputs {}
for {set bit 0} {$bit < 36} {incr bit} {
  if {$bit != 32} {
    lappend core_scan_inputs  "scan_in\[$bit\]"
    lappend core_scan_outputs "scan_out\[$bit\]"
  }
}
set_input_delay  {*}$outside -max 440 [get_ports $core_scan_inputs]
set_input_delay  {*}$outside -min 0   [get_ports $core_scan_inputs]
set_output_delay {*}$outside -max 400 [get_ports $core_scan_outputs]
set_output_delay {*}$outside -min -20 [get_ports $core_scan_outputs]

set observation_clock [at_mean_arrival obs_clk]
set_input_delay  {*}$observation_clock -max 440 [get_ports {scan_in[32]}]
set_input_delay  {*}$observation_clock -min 0   [get_ports {scan_in[32]}]
set_output_delay {*}$observation_clock -max 400 [get_ports {scan_out[32]}]
set_output_delay {*}$observation_clock -min -20 [get_ports {scan_out[32]}]

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

# The resets and rate_sel enter only through synchronizers. They get a zero
# input delay so that the timer starts a path at the port, and the bound of
# one clk_a period keeps the skew between synchronizer copies inside a cycle.
set asynchronous_inputs [get_ports {core_rst_n ctl_rst_n obs_rst_n rate_sel}]
set_input_delay 0 -clock core_clk $asynchronous_inputs
set_max_delay 888.9 -ignore_clock_latency -from $asynchronous_inputs
set_false_path -hold -from $asynchronous_inputs

# An expired wait of the select stage clears the enable synchronizer of the
# other input, whose enable has by then fallen or whose clock is still, so the
# clear is asynchronous to that clock. It is bounded like the inputs above.
set select_waits   [get_cells {u_clock.u_select.u_stall_a.stage* u_clock.u_select.u_stall_b.stage*}]
set select_enables [get_cells {u_clock.u_select.u_enable_a.stage* u_clock.u_select.u_enable_a.enable* u_clock.u_select.u_enable_b.stage* u_clock.u_select.u_enable_b.enable*}]
set_max_delay 888.9 -ignore_clock_latency -from $select_waits -to $select_enables
set_false_path -hold -from $select_waits -to $select_enables

# ----------------------------------------------------------------------------
# Observation FIFO crossings
# ----------------------------------------------------------------------------

# Gray pointers change one bit per edge. A bound of one core_clk period keeps
# the bits of a pointer within one sampling edge of each other.
set write_pointer      [get_cells u_spine.u_obs_fifo.u_capture.write_pointer_gray*]
set write_pointer_sync [get_cells u_spine.u_obs_fifo.u_read.g_write_pointer_sync*.u_sync.stage\[0\]*]
set_max_delay 888.9 -ignore_clock_latency -from $write_pointer -to $write_pointer_sync
set_false_path -hold -from $write_pointer -to $write_pointer_sync

# The read pointer returns to the write side under the same bound.
set read_pointer      [get_cells u_spine.u_obs_fifo.u_read.read_pointer_gray*]
set read_pointer_sync [get_cells u_spine.u_obs_fifo.u_capture.g_read_pointer_sync*.u_sync.stage\[0\]*]
set_max_delay 888.9 -ignore_clock_latency -from $read_pointer -to $read_pointer_sync
set_false_path -hold -from $read_pointer -to $read_pointer_sync

# The write side's reset level reaches the read side through a synchronizer
# and blocks reads. It is a level, so one core_clk period is enough.
set write_side_reset [get_cells u_spine.u_obs_fifo.u_read.u_write_side_sync.stage\[0\]*]
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks obs_clk] -to $write_side_reset
set_false_path -hold -from [get_clocks obs_clk] -to $write_side_reset
