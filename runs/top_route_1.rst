.. ----------------------------------------------------------------------------
.. top_route_1.rst    First routed top of the committed flow
.. ----------------------------------------------------------------------------

=====================================
Run top_route_1: routed top, sign-off
=====================================

The top was taken from its grid to GDS and hand-off views with the
committed flow of commit c5ba99f (``make top-gds top-handoff``) and signed off in every mode
(``signoff run signoff/fulmar_dpd.toml --record``). Flat timing, the switch
simulation on SDF-annotated netlists, the scan shift run and the SLVT share
ran on the same databases. Detailed routing and the ECO rounds ran on 12
threads, every other stage on 6.

.. image:: fulmar_dpd_route.png

1 Changes against top_grt_2
===========================

Hold is no longer repaired with both corners in one session. The tree
stage ends with setup repair, hold is repaired in an FF session and then in
an SS session, and global routing repairs at SS only. With both corners
loaded, the generated clocks mix their latencies, and the repair chased
2,877 misses and stopped at 5,768 buffers (RSZ-0060). One corner at a time
it found 786 at FF and none left at SS.

Every constant pin gets its own tie cell, scan_mode and scan_clk get port
buffers, and the clk_a and clk_b synchronizer flops get a buffer each.
Every SRAM is clocked by a copy of its leaf driver, fed from that driver's
input and placed at its clock pins. A buffer on the leaf had clocked the
alignment SRAM 170 ps late. The SRAMs have their own M5 straps at a pitch
of 1.08 um, which gives 8 pairs over a register file in place of one or two.

2 Result
========

The table gives the figures of each stage in ps, at SS in ``rate_a`` unless
marked.

==============================  ==============================================
Stage                           Result
==============================  ==============================================
Hold repair, FF session         786 misses, 3,800 hold buffers, then +9.4
Hold repair, SS session         no miss, setup +10.4, hold +10.3
Global route                    setup +7.9, hold +7.1, no overflow, 69%
Detailed route                  0 violations, about 55 minutes
Extracted, after route          setup +7.0, hold +4.2
ECO at SS                       no miss, database kept
ECO at FF                       276 hold misses, 280 buffers, 0 violations
==============================  ==============================================

The sign-off run took 30 minutes and passed 27 checks, among them drc (0
violations), lvs, routing (0 router violations), ir (0.90% on VDD and VSS,
was 2.12%), clocks (clock pin slew at most 45.9 ps against 60 ps), power
(171.1 mW), mutants and gatesim. Setup at SS in ``rate_a`` is +6.6 ps and
hold at FF +2.6 ps. It failed slack in ``shift`` only (hold -161.9 ps at SS
on the observation FIFO's pointer synchronizers, and removal -77 ps on the
core reset synchronizer) and electrical on the unbuffered ``scan_out[32]``.

3 Own scripts
=============

Flat timing (``make flat-timing``) read the routed top and lanes with their
SPEF. Its summary is given in the table below, and ``top_route_1_flat.txt``
and ``top_route_1_flat_paths.txt`` keep its figures and worst paths.

=======  =======  =======  =======  ==========  ========  ======  =====
Mode     Corner   Setup    Hold     Insertion   ctl_clk   Skew    DAC
=======  =======  =======  =======  ==========  ========  ======  =====
rate_a   SS       +6.6     +4.5     484.4       450.7     65.3    34.2
rate_a   FF       +217.8   +2.6     331.5       307.3     73.5    30.3
rate_b   SS       +279.4   +4.5     485.4       451.6     65.3    34.2
rate_b   FF       +348.5   +2.6     332.8       308.6     73.5    30.3
shift    SS       +279.4   -161.9   524.9       n/a       346.4   34.2
shift    FF       +348.5   -121.2   365.0       n/a       247.1   30.3
=======  =======  =======  =======  ==========  ========  ======  =====

Times are in ps. Skew is judged in the rate modes only, where every figure
is within its limit (insertion 600 ps, ctl_clk 700 ps, skew 100 ps, DAC
outputs 80 ps).

The switch simulation on the SDF-annotated netlists passed: the narrowest
low phase at the clock select output is 440.1 ps at SS and 441.0 ps at FF
(at least 440 ps), the lane clk pins see at least 428.5 ps, and every table
entry and register is unchanged. The scan shift run passed on 36 chains
and 51,106 flops. The SLVT share is 4.50% over both levels.

4 Not done
==========

Shift hold is not repaired. The flow repairs with the rate A constraints
only, and shift moves every register onto scan_clk, where the obs_clk and
core_clk trees differ by up to 350 ps. An ECO round in ``shift`` at SS and
FF, which also buffered ``scan_out[32]``, found 139 hold misses and placed
396 buffers, but its detailed route stopped three times with DRT-1231 on
the SE pin of ``u_spine.u_engine.u_pending.value[75][2]``: as written,
with the wires of the nets beside new cells removed, and with new cells
padded by two sites and no electrical repair. That round is not in the
flow, and the GDS and hand-off views come from the rate A ECO rounds.

The flow's own single-corner report reads one hold miss of -1.1 ps at FF
in ``rate_a`` on the final database, where sign-off reads +2.6 ps.
