.. ----------------------------------------------------------------------------
.. clean_run_6.rst    make signoff of release 1.2's first candidate
.. ----------------------------------------------------------------------------

===================================================
Run clean_run_6: make signoff of commit 9fc0579
===================================================

Run clean_run_6 is the ``make signoff`` of commit 9fc0579, from a clean clone
with an empty build folder. It is the first build with the lane's input
budget and with every flow change made after run clean_run_5. The lane passed
every step. The top was stopped in its first FF hold round, after routing,
because that round showed a fault of the lane's views (section 3), which
commit 83497c9 mends. The run did not reach the top's sign-off.

1 Steps
=======

The lane's build started at commit 32f5e54. The commits up to 9fc0579 change
no input of a lane stage before the views (the views, their settings file and
flat timing, besides documents), and the clone was pulled to 9fc0579 before
``lane-views``. The steps after ``lane-views`` ran as two groups side by
side, the lane's checks and ``top-gds``.

========================  ======  ========  ===============================================
Step                      Result  Time      Note
========================  ======  ========  ===============================================
lane-gds                  PASS    1,909 s   synthesis to GDS
lane-views                PASS    470 s     LEF and nine Liberty views with the input budget
lane-signoff              PASS    581 s     SIGNOFF PASS dpd_lane, 27 passed
lane-clock-report         PASS    102 s     insertion 205.3 ps against the share of 215 ps
lane-clock-report-bad     PASS    27 s      a 10 ps limit is refused
scan-shift-lane           PASS    175 s     4 chains, 5,840 flops, 0 mismatches
scan-shift-lane-bad       PASS    188 s     a broken chain is refused
sim-fourstate             PASS    16 s      no unknown control output
sim-fourstate-bad         PASS    39 s      a run without reset is refused
sim-switch                PASS    63 s      narrowest core_clk pulse 444.4 ps
sim-switch-bad            PASS    62 s      an unbalanced select stage is refused
sim-poweron               PASS    25 s      128 of 128 power-ons
sim-poweron-bad           PASS    2 s       resets released before the clocks fail
top-gds                   stopped           in the FF round's patch route, rate A
========================  ======  ========  ===============================================

The remaining steps of ``make signoff`` did not run.

2 Figures
=========

The lane's sign-off gave setup +27.0 ps at SS, hold +5.16 ps at FF,
12.464 mW and 142,030 um of wire, the figures of run lane_clock_1. The top's
stages gave these figures.

=================================  ==============================================
Stage                              Figures (SS in rate_a, hold at FF)
=================================  ==============================================
Synthesis                          22,330 cells
Placement                          setup -1.4 ps (ideal clocks), 14 output port
                                   buffers moved to their pins
Tree and hold                      1,947 hold cells, then +9.0 ps (shift)
Global route                       setup +8.0 ps after repair, 375 hold cells
Clock-pin slew (grt)               two leaf nets split, then 55.0 ps at TT on
                                   the global route's wires
Timing after the hold sessions     setup -44.0 ps before repair, -4.3 ps after
                                   (``u_lane_7/rst_n``)
Detailed route                     95.5 min, 0 violations, 233,282 um
Clock-pin slew (routed)            34.3 ps at TT, kept
SS round                           setup +0.62 ps, no miss, kept
Select stage (routed)              0.36 ps, built cells kept
FF round, rate A                   hold -19.61 ps at ``u_lane_2/in_data[12]``,
                                   52 endpoints, 37 hold cells, 151 nets
                                   changed; stopped in the patch route
=================================  ==============================================

3 Cause of the stop
===================

Commit 10b5178 gave each data input of the lane's views one setup value,
measured at the budget's 150 ps edge under the lane's derates, and one hold
value for an ideal edge. The lane's ``in_data`` pins carry 13 to 96 ps at the
top. Their setup was therefore charged up to 36 ps for an edge they do not
have (``in_data[12]`` at SS needs 15.5 ps of setup at a 5 ps edge and 51.5 ps
at 150 ps). The hold sessions after global routing repaired their FF hold to
the 7.5 ps margin, and the SS session that follows them, seeing these paths
near its setup limit, sped them up again. On the database after that session
the worst ``in_data`` hold at FF read -21.4 ps on the global route's wires,
and the routed FF round found -19.61 ps at 52 lane pins::

  eco: default setup WNS 215.50 ps, hold WNS -19.61 ps against a margin of 2.5 ps
      0 |       0 |       0 |            0 |    +0.0% | -19.608 | -440.219 | u_lane_2/in_data[12]
  patch: 151 nets changed, 222 nets to route with the other nets of their cells

The same single value made ``u_lane_7/rst_n`` the worst setup path at global
route (-4.39 ps, 35 ps of slew at the pin, 200.6 ps of setup in the view).

Commit 83497c9 makes the lane's input setup and hold tables over the pin's
transition (5, 50, 100 and 150 ps). On this run's routed database with its
SPEF, the worst ``in_data`` setup at SS then reads +44.8 ps against +11.7 ps,
and the worst ``in_data`` hold at FF -16.9 ps against -19.6 ps, since the
hold of a fast edge is the derated one either way. A top built on the tables
gets its ``in_data`` hold repair after global routing without an SS setup
limit close by. The run was stopped and the next ``make signoff`` started
from a clean clone of 83497c9.

4 What was not run
==================

The top's FF rounds, its final stage, its hand-off views, the top's sign-off,
flat timing, the block views' check, the top's scan shift, the switch
simulation on the netlists and their failing cases did not run in this run.
