# ----------------------------------------------------------------------------
# fulmar_dpd.toml    Sign-off configuration of fulmar_dpd
# ----------------------------------------------------------------------------

include = "signoff/fulmar_dpd.limits.toml"
design  = "designs/fulmar_dpd.json"

[files]
synth = "build/fulmar_dpd/1_synth.v"
odb   = "build/fulmar_dpd/6_final.odb"
gds   = "build/fulmar_dpd/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "rate_a"
sdc  = ["flow/fulmar_dpd/rate_a.sdc"]

[[mode]]
name = "rate_b"
sdc  = ["flow/fulmar_dpd/rate_b.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/fulmar_dpd/shift.sdc"]

# ----------------------------------------------------------------------------
# Lanes and SRAMs
# ----------------------------------------------------------------------------

# One lib a corner serves every mode, so the lane's shift views stand for
# all three. The rate views hold scan_en low by case analysis and carry no
# arc on it, so shift would leave the top's scan_en paths into the lanes
# untimed. write_timing_model takes no period, port delay or exception into
# an arc, and the lane's shift and rate A views differ only in scan_en's
# setup and hold, which the rate modes turn off with their own case
# analysis. They are the lane's hand-off views once it is routed, and before
# that models of its latest database, written one corner a session from its
# constraints without the port driver.
[[macro]]
name = "dpd_lane"
gds  = "build/dpd_lane/6_final.gds"
lef  = "build/fulmar_dpd/views/dpd_lane.lef"
lib  = { slow = "build/fulmar_dpd/views/dpd_lane_shift_SS.lib", typical = "build/fulmar_dpd/views/dpd_lane_shift_TT.lib", fast = "build/fulmar_dpd/views/dpd_lane_shift_FF.lib" }

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_spine.u_obs_fifo.u_capture.write_pointer_gray*", "u_spine.u_obs_fifo.u_read.read_pointer_gray*"]
reason = "Gray-coded FIFO pointers, one bit changes per write or read"

[[crossing]]
scheme = "synchroniser"
from   = ["rate_sel"]
reason = "band-plan controller pin, synchronized into clk_a and clk_b by the select stage"

[[crossing]]
scheme = "synchroniser"
from   = ["u_clock.u_resets.u_obs_sync.stage*", "u_clock.u_resets.u_core_obs_sync.stage*"]
reason = "the write side's reset level blocks FIFO reads until both sides are out of reset"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ctl_rst_n", "obs_rst_n"]
modes  = ["rate_a", "rate_b"]
reason = "each reaches only reset synchronizers, which assert at once and release on their own clock, and two-flop synchronizers on core_clk (the divider hold and the core side's view of the ctl reset)"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "ctl_rst_n", "obs_rst_n"]
modes  = ["shift"]
reason = "scan_mode passes each reset straight to its registers, so that the tester controls it"

# ----------------------------------------------------------------------------
# Unused register interface bits
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "registers are 32-bit words, so the two low address bits select nothing"

[[allow]]
what   = "unread_input"
names  = ["s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[3]"]
reason = "no writable field reaches bits 31 to 24, which ignore writes by the address map"

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY (00) or SLVERR (10) only, so bit 0 of each response stays low"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "spine flops are swapped to SDFH at the floorplan and stitched into four chains after global placement"

# ----------------------------------------------------------------------------
# Scan port budgets
# ----------------------------------------------------------------------------

# In the rate modes the scan ports carry the budgets of the data ports.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["rate_a"]
input_ns  = [0.0, 0.44]
output_ns = [-0.02, 0.40]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["rate_b"]
input_ns  = [0.0, 0.66]
output_ns = [-0.02, 0.60]

# In shift every port is timed against scan_clk with 40% of its period.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [-0.02, 4.0]

# ----------------------------------------------------------------------------
# Goals of release 1.2
# ----------------------------------------------------------------------------

# Power below release 1.1's 171.70 mW, with the same workload (specification,
# Hold margins). The other goal of the release, hold repair cells at half of
# release 1.1's 7,226 or fewer, has no figure in sign-off: the run record
# counts them from the routed database.
[[goal]]
figure = "power_mw"
max    = 171.6
