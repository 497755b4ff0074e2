.. ----------------------------------------------------------------------------
.. lane_clock_1.rst    The lane's clk pin net with double spacing
.. ----------------------------------------------------------------------------

===============================================
Run lane_clock_1: double spacing on the lane clk
===============================================

Run lane_clock_1 builds the lane of commit ef1ca3c, whose global route
stage gives the ``clk`` pin's net a non-default rule of double spacing
(0.048 um on M4 and M5, 0.064 um on M6, default widths), and runs the lane
steps of ``make signoff`` on it. Only the lane was built. The top has not
been built on this lane.

1 Cause
=======

In run clean_run_5 the lane's clock insertion read 219.9 ps at SS against
the lane's share of 215 ps (specification, Insertion budget), and
``make lane-clock-report`` failed. The net from the ``clk`` pin to the root
gate had the same route as at release 1.1 (71.6 um on M5, 3.4 um on M4)
and carried 14.9 fF against 10.4 fF, all of it coupling to neighbours on
M5. Its slower slew added 1 to 2 ps at each level of the tree, 14.8 ps in
all.

2 Steps
=======

The build folder was a copy of run clean_run_5's lane. Every stage from
the floorplan on was rerun, since the lane's settings file changed; the
floorplan, placement and tree wrote databases byte-equal to clean_run_5's
(``3_place`` and ``4_cts`` compared by MD5), so the rule is the only
change from global routing on.

========================  ======  ========  ==============================================
Step                      Result  Time      Note
========================  ======  ========  ==============================================
lane-gds                  PASS    2,547 s   floorplan to GDS, with another top run beside it
lane-views                PASS    333 s     LEF and nine Liberty views
lane-signoff              PASS    752 s     SIGNOFF PASS dpd_lane, 27 passed
lane-clock-report         PASS    118 s     insertion 205.3 ps at SS against 215 ps
lane-clock-report-bad     PASS    32 s      a 10 ps limit is refused
========================  ======  ========  ==============================================

3 Figures
=========

=============================  =====================  =====================
Figure                         clean_run_5            lane_clock_1
=============================  =====================  =====================
``clk`` net in the SPEF        13.48 fF               8.29 fF
Insertion, SS (both rates)     219.9 ps               205.3 ps
Insertion, FF                  not read here          136.5 ps
Skew, SS                       26.1 ps                25.7 ps
Register clock-pin slew, SS    55.2 ps                57.8 ps
Setup, SS                      +24.9 ps               +27.0 ps
Hold, FF                       +3.94 ps               +5.16 ps
Power                          12.457 mW              12.464 mW
Wire                           142,058 um             142,030 um
IR drop                        0.51%                  0.51% (VSS), 0.41% (VDD)
DRC                            0                      0
=============================  =====================  =====================

The ``clk`` net's figures are the SPEF's totals of the net (wire and
coupling, no pins). The global route read the same insertion with and
without the rule (222.7 ps against 222.5 ps at SS), because its estimate
has no coupling; only the routed lane shows the gain.

4 Open
======

The top reads the lane through its views, whose clock latency this run
lowers by about 15 ps at SS. The top has not been built on them, so its
tree, hold repair and sign-off on this lane are not measured.
