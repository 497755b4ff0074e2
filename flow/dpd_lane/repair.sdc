# ----------------------------------------------------------------------------
# repair.sdc    dpd_lane scan enable released for repair (ps)
# ----------------------------------------------------------------------------

# Read after rate_a.sdc by the flow alone. scan_en is freed so that repair
# buffers its net of some 6,350 pins and fixes hold on the shift paths, which
# the shift mode times on the same tree.

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

unset_case_analysis [get_ports scan_en]

set_input_delay {*}[at_mean_arrival core_clk] -max 450 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -min 0   [get_ports scan_en]

# scan_en changes only in shift, where it has 6 ns of the 10 ns scan_clk
# period. Seven core_clk periods less the 450 ps input delay leave 5,772 ps
# for its buffer tree, inside those 6 ns, and the hold check stays on the
# launch edge. The scan shift bench asserts both sides at the ports.
set_multicycle_path -setup 7 -from [get_ports scan_en]
set_multicycle_path -hold  6 -from [get_ports scan_en]
