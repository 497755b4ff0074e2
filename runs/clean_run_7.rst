.. ----------------------------------------------------------------------------
.. clean_run_7.rst    make signoff of release 1.2's second candidate
.. ----------------------------------------------------------------------------

===================================================
Run clean_run_7: make signoff of commit 31df721
===================================================

Run clean_run_7 is the ``make signoff`` of commit 31df721, from a clean clone
with an empty build folder, after run clean_run_6 was stopped. Its lane
views give each input setup and hold as tables over the pin's transition
(commit 83497c9), and the top's SS session after global routing removes no
buffer (commit dae8002). The run has not finished: this record holds the
steps that have run, and the top was in its detailed route when the record
was written.

1 Steps
=======

The lane's build started at commit 83497c9, and the clone was pulled to
213acbf before ``lane-views`` and to 31df721 before the top's first stage.
Those commits change the views' comments, the top's hold sessions and
documents, none of them an input of a lane stage before the views. The
lane's checks ran beside the top's build.

========================  ======  ========  ===============================================
Step                      Result  Time      Note
========================  ======  ========  ===============================================
lane-gds                  PASS    1,848 s   synthesis to GDS
lane-views                PASS    692 s     LEF and nine Liberty views with input tables
lane-signoff              PASS    516 s     SIGNOFF PASS dpd_lane, 27 passed
lane-clock-report         PASS    101 s     insertion 205.3 ps against the share of 215 ps
lane-clock-report-bad     PASS    26 s      a 10 ps limit is refused
scan-shift-lane           PASS    164 s     4 chains, 5,840 flops, 0 mismatches
scan-shift-lane-bad       PASS    174 s     a broken chain is refused
sim-fourstate             PASS    14 s      no unknown control output
sim-fourstate-bad         PASS    39 s      a run without reset is refused
sim-switch                PASS    58 s      narrowest core_clk pulse 444.4 ps
sim-switch-bad            PASS    55 s      an unbalanced select stage is refused
sim-poweron               PASS    25 s      128 of 128 power-ons
sim-poweron-bad           PASS    2 s       resets released before the clocks fail
top-gds                   running           in the detailed route
========================  ======  ========  ===============================================

2 Figures so far
================

The lane's sign-off gave setup +27.0 ps at SS, hold +5.16 ps at FF,
12.464 mW and 142,030 um of wire, as in runs lane_clock_1 and clean_run_6.
The top's stages gave these figures.

=================================  ==============================================
Stage                              Figures (SS in rate_a, hold at FF)
=================================  ==============================================
Synthesis                          22,330 cells
Placement                          setup -1.6 ps (ideal clocks), 14 output port
                                   buffers moved to their pins
Tree and hold                      1,888 hold cells, then +9.5 ps (shift)
Global route                       setup +2.9 ps after repair, 284 hold cells,
                                   then +7.6 ps (rate A and shift)
Timing after the hold sessions     setup +2.9 ps before repair (-44.0 ps in run
                                   clean_run_6), -8.3 ps after the session's
                                   slew repair, on ``u_lane_7/rst_n``
Select stage (grt)                 0.96 ps
Clock-pin slew (grt)               one leaf net split, then 41.5 ps at TT on
                                   the global route's wires
=================================  ==============================================

The SS session after the hold sessions now starts at +2.9 ps and repairs
three endpoints by eight flavour swaps, with no buffer removed. Its slew
repair then buffers 35 nets, and the path from ``u_commit_group_1.lane_rst_n``
to lane 7's ``rst_n`` ends at -8.3 ps on the global route's wires (481 ps
of buffered wire across the die, 37 ps of slew at the pin, 192.1 ps of
setup in the view's table). Four of the path's cells are RVT
(``cell_16976`` and three BUFx16f), which the routed SS round can swap.

3 What has not run
==================

The top's detailed route, its routed rounds, final stage and GDS, its hand-off
views, the top's sign-off, flat timing, the block views' check, the top's
scan shift, the switch simulation on the netlists and their failing cases.
