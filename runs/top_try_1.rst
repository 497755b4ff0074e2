.. ----------------------------------------------------------------------------
.. top_try_1.rst    Development route and sign-off of the top
.. ----------------------------------------------------------------------------

=====================================================
Run top_try_1: development route and sign-off of top
=====================================================

The globally routed top of run top_grt_1 (tree scripts of commit 56d0f5d,
with a scan-hop exception that was never committed) was routed in detail,
filled, extracted and streamed to GDS with the stages of commit 472d7f1, on 6
threads, in a scratch folder. It is not the committed flow's result. It was
made to run the full sign-off and the flat timing script on a routed top
while the flow's own run was still in its tree stage, and to find what a
routed top fails.

1 Route
=======

Detailed routing took 78 minutes and ended with no router violation (8,663
violations after the first pass, 1,535 after the second). The merged GDS
holds the eight lane GDS copies and the SRAMs as empty abstracts.

2 Sign-off
==========

The full ``signoff run`` of fulmar_dpd in ``rate_a``, ``rate_b`` and ``shift``
read this top with the SDC of commit 472d7f1. The table lists the checks that
failed and their cause.

==========  =============================================================  ==================================
Check       Finding                                                        Cause and action
==========  =============================================================  ==================================
structure   s_axi_bresp[0], s_axi_rresp[0] constant, 13 AXI bits unread    Correct by the address map, listed
crossings   count register to scan_out[32] against obs_clk                 Old chains, fixed by chain 32
electrical  79 pins over 320 ps, up to 5.6 ns                              One TIEHIx1 for 90 pins, open
electrical  scan_clk meets logic without a port buffer                     Open
slack       rate_a SS setup -9.3 ps (multiplier), obs_clk scan hops        Chain 32; ECO stage not run
ir          2.02% VDD, 2.12% VSS at g_bank[1] against 2%                   Open, grid over the banks
clocks      clk_a, clk_b clock two flops directly; 26 clock pins at 96 ps  Open
==========  =============================================================  ==================================

Equivalence, RTL, gate-level simulation, LVS, DRC, routing, placement,
macros, grid, power (168 mW), corners, parasitics, SDC, constraints,
exceptions and levels passed, 23 checks in all. The record check fails
because runs/signoff.csv has no row for fulmar_dpd, which is written only
for a run of the committed flow.

3 Flat timing
=============

``make flat-timing`` on this top and the routed lane gave the figures below
(ps, late arrivals, lanes by their netlist and SPEF).

=========  =========  ========  =========  =====  ====  ==========
Session    Setup WNS  Hold WNS  Insertion  Skew   DAC   Clock slew
=========  =========  ========  =========  =====  ====  ==========
rate_a SS  -86.7      -384.7    512.0      115.6  22.9  224.6
rate_a FF  +109.0     -265.9    337.2      99.7   19.7  224.5
rate_b SS  -1,200.4   -396.6    523.9      115.6  22.9  224.6
rate_b FF  -1,006.7   -279.8    351.1      99.7   19.7  224.5
shift SS   +306.8     -663.6    954.8      752.6  22.9  439.1
shift FF   +365.0     -506.8    684.5      556.2  19.7  289.9
=========  =========  ========  =========  =====  ====  ==========

The hold misses and the rate_b setup misses are scan hops between obs_clk
and core_clk or ctl_clk registers, which rate_b times across periods of
2,666.6 and 2,666.7 ps. In shift, the divider bypass took its clock from a
late spine leaf, so ctl_clk arrived 955 ps after the pin. The spread of the
512 DAC output registers, 22.9 ps, is within its 80 ps limit.

4 Changes that followed
=======================

The obs_clk registers now form spine chain 32 alone, timed on obs_clk, the
divider bypass takes the divider's early clock, and the long ctl_clk and
scan_clk runs get relay buffers. These changes are in the committed flow and
are judged at its global route (top_grt_2), not on this top. Tie fan-out
repair and buffers for scan_mode, scan_clk, the select stage's synchronizer
clocks and the SRAM clock pins were tried in the tree stage next. Its
two-corner hold repair then inserted 5,768 hold buffers and stopped
(RSZ-0060), so these fixes are not committed. Hold repair one corner a
session is the likely cure.
