.. ----------------------------------------------------------------------------
.. README.rst    Table of implementation runs
.. ----------------------------------------------------------------------------

===============
Fulmar-DPD runs
===============

Fulmar-DPD is built at two levels, the lane ``dpd_lane``, hardened once and
placed eight times, and the top level ``fulmar_dpd``. Each run of either level
that decided something has a record in this folder.

1 Runs
======

Timing is at SS in ``rate_a`` (888.9 ps) with 5% derates and 27 ps
uncertainty, and hold at FF. Placement figures use an ideal clock and are
marked (ideal). Figures that rest on the typical-only SRAM models are
estimates. The table lists the runs.

============  ==========  =======  =============  ==============  ========  =========  ========  ============  =================
Run           Level       Commit   Stage reached  WNS (ps)        TNS (ps)  Hold (ps)  Overflow  DRC / router  Area
============  ==========  =======  =============  ==============  ========  =========  ========  ============  =================
lane_place_1  dpd_lane    772a166  detail place   +19.6 (ideal)   0         -7.5       n/a       n/a           3,216 um2 cells
top_place_1   fulmar_dpd  6fa4815  detail place   -165.9 (ideal)  -35,587   -11.5      n/a       n/a           55,575 um2 design
top_place_2   fulmar_dpd  f0ef48c  detail place   +3.0 (ideal)    0         -11.9      n/a       n/a           55,495 um2 design
top_place_2   fulmar_dpd  6a89b26  detail place   -1.6 (ideal)    -1.9      -11.9      n/a       n/a           55,505 um2 design (again)
top_grt_1     fulmar_dpd  56d0f5d  global route   -10.1           -12.0     +2.3       0         n/a           56,494 um2 design
lane_route_1  dpd_lane    4f2c96f  GDS, sign-off  +11.7           0         +6.7       0         0 / 0         3,510 um2 cells
top_try_1     fulmar_dpd  472d7f1  GDS, sign-off  -9.3            -16.7     -384.7     0         0 / 0         56,494 um2 design
top_grt_2     fulmar_dpd  472d7f1  global route   -1.8            -5.2      +5.6       0         n/a           56,622 um2 design
top_route_1   fulmar_dpd  c5ba99f  GDS, sign-off  +6.6            0         +2.6       0         0 / 0         56,203 um2 design
clean_run_1   both        3983d6d  top route      +7.9 (grt)      0         +7.1       0         n/a           stopped at route
top_route_2   fulmar_dpd  95091a6  GDS, sign-off  +12.0 (flow)    0         -21.4      0         0 / 0         no ECO rounds
top_route_3   fulmar_dpd  c44f1ee  GDS, sign-off  +16.2           0         +5.5       0         0 / 0         56,393 um2 design
clean_run_2   both        26c4ff0  GDS, sign-off  +20.9           0         +5.7       0         0 / 0         56,447 um2 design
clean_run_3   both        e28b77e  GDS, sign-off  +23.3           0         +6.3       0         0 / 0         56,447 um2 design
clean_run_4   both        7ad20ab  GDS, sign-off  +23.8           0         +0.24      0         0 / 0         56,447 um2 design
views_1       both        d1e47c3  views, slack   +22.1           0         +0.38      n/a       n/a           56,447 um2 design
repeat_run_1  both        e5bd8df  GDS, slack     +22.1           0         +0.376     0         0 / 0         56,447 um2 design
hold_run_1    dpd_lane    12babf3  GDS, sign-off  +24.7           0         +4.30      0         0 / 0         3,325 um2 cells
hold_run_1    fulmar_dpd  12babf3  global route   +10.6           0         +7.5       0         n/a           stopped in route
clean_run_5   dpd_lane    612dc43  GDS, sign-off  +24.9           0         +3.94      0         0 / 0         3,325 um2 cells
clean_run_5   fulmar_dpd  386af7a  GDS, sign-off  -4.07           -4.07     +2.00      0         0 / 0         56,030 um2 design
lane_clock_1  dpd_lane    ef1ca3c  GDS, sign-off  +27.0           0         +5.16      0         0 / 0         3,325 um2 cells
clean_run_6   dpd_lane    9fc0579  GDS, sign-off  +27.0           0         +5.16      0         0 / 0         3,325 um2 cells
clean_run_6   fulmar_dpd  9fc0579  routed ECO      +0.62 (flow)    0         -19.61     0         0 / 0         stopped in FF round
clean_run_7   dpd_lane    31df721  GDS, sign-off  +27.0           0         +5.16      0         0 / 0         3,325 um2 cells
clean_run_7   fulmar_dpd  31df721  GDS, sign-off  +9.56           0         +1.98      0         1 / 0         one M3 corner, first pass
clean_run_7   fulmar_dpd  8873191  GDS, sign-off  +9.56           0         +1.98      0         0 / 0         56,026 um2 design
============  ==========  =======  =============  ==============  ========  =========  ========  ============  =================

Each run's record in this folder carries the run's name. The hold of
top_route_3 and clean_run_2 is the worst over the three modes, as sign-off
recorded it, and clean_run_2 is one ``make signoff`` from a clean checkout,
whose routed top its record calls top_route_4. clean_run_3 is the same on a
replaced machine at a later commit. Its top fails sign-off's clock slew limit
at one pin, and its hold is the worst over the three modes too. clean_run_4
is the same at commit 7ad20ab, whose flow splits leaf nets with a slow clock
pin. It is release 1.1, and its hold (FF, every mode) is the worst over the
three modes. The hold of top_route_1 is that of the rate modes, and its shift
hold misses by 161.9 ps. Run views_1 wrote the Liberty views of both levels
with early arcs, from the routed databases of a build of commit e5bd8df, and
ran only the top's sign-off groups slack and corners. Run repeat_run_1 built
release 1.1's flow again (commit e5bd8df) to read its hold repair by cause,
and ran only the top's sign-off group slack; its top is that of the second
run of e5bd8df, not clean_run_4's, for the reason its record gives. Run
hold_run_1 is a development run of release 1.2's hold repair, not a
``make signoff``. Run clean_run_5 is the ``make signoff`` of the mended
spine (review rows DR22 to DR25) on release 1.2's flow; its record says how
its builds were joined. Its top fails sign-off on setup and exceptions,
and flat timing and the block views' check fail. Run
lane_clock_1 builds only the lane, with double spacing on its ``clk`` pin's
net, after clean_run_5's lane missed its clock insertion share. Run
clean_run_6 is the ``make signoff`` of commit 9fc0579, stopped in the top's
first FF hold round (flow figures after routing) for the reason its record
gives. Run clean_run_7 is the ``make signoff`` of release 1.2: its first
pass, at commit 31df721, failed the top's routing and DRC checks on one M3
corner spacing, and its second pass, at commit 8873191, ran the stage that
routes that net again and every step after it. Run top_try_1 routed the tree of top_grt_1 with
later stages and is a development run, not the committed flow's result.
``signoff.csv`` holds the figures of the last recorded full sign-off run of
each level.

2 Releases
==========

Each release is the commit of a run that passed every step of ``make
signoff`` from a clean checkout with an empty build folder. The releases are
given below.

=======  =======  ===========  =================================  =========================
Release  Commit   Run          ``make signoff``                   Sign-off
=======  =======  ===========  =================================  =========================
1.0      26c4ff0  clean_run_2  25 passed, 0 failed, 4.5 hours     SIGNOFF PASS, both levels
1.1      7ad20ab  clean_run_4  28 passed, 0 failed, 4.0 hours     SIGNOFF PASS, both levels
1.2      8873191  clean_run_7  30 passed, 0 failed, two passes    SIGNOFF PASS, both levels
=======  =======  ===========  =================================  =========================

The record of a release is the record of its run, with the stage times, both
sign-off lines, the own scripts' results and the layout picture.
``signoff.csv`` holds the top's sign-off figures of release 1.2 and the
lane's of run hold_run_1.

3 History
=========

3.1 Release 1.0
---------------

Run clean_run_2 of commit 26c4ff0 passed all 25 steps of ``make signoff``
and became release 1.0. Its block Liberty views of ``rate_a`` and ``rate_b``
lack the arcs of the 1,188 pins timed against the clocks generated inside
the block, as its pending list said (row handoff_liberty). A query of its
final databases found RVT cells on the clock networks only in the tree
builder's dummy loads, 20 in the top and 10 in each lane, which end the tree
and pass no clock.

3.2 From release 1.0 to release 1.1
-----------------------------------

Commit e30c927 writes the block's Liberty views of ``rate_a`` and ``rate_b``
with the clocks generated inside the block folded onto clk_a or clk_b, and
with one arc on ``ctl_clk_out`` for both edges. Commit e28b77e adds ``make
handoff-model-check``, which holds the nine block views to the routed
netlist.

Run clean_run_3, of commit e28b77e, failed the top's sign-off on one
register clock pin (64.5 ps of slew at TT against 60 ps), at the far end of
a leaf net that spanned about 100 um. Every stage up to detailed routing had
given the figures of run clean_run_2, and the detailed route came out
slightly different from that run's. No stage of the flow read clock-pin slew
then. Commit a256b07 adds a round that reads register clock-pin slew at TT
on the routed block and splits a leaf net with a pin over 50 ps. Commit
1ecd52e runs the same round on the global route's wires before detailed
routing, where it splits a leaf net with a pin over 42 ps. Commit 7ad20ab
drops the pending row of the miss.

Run clean_run_4, of commit 7ad20ab, passed every step of ``make signoff``
and ended with ``ci: 28 passed, 0 failed`` after 4.0 hours. It became
release 1.1, and release 1.0 stays signed off. Every layout stage is stamped
by content, and the run rebuilt the lane with the sign-off figures of runs
clean_run_2 and clean_run_3, and the top with the stage figures of run
clean_run_3 up to the new stage. The grt round split two leaf nets, and the
worst register clock pin read 38.75 ps at TT. On the routed netlists the
narrowest low phase at the lane ``clk`` pins was 425.7 ps at SS and
431.3 ps at FF, against 425.8 ps and 431.4 ps in run clean_run_3. The
commits after 7ad20ab that carry the run's record (b612ab5 and e5bd8df)
change only records and documents.

3.3 Release 1.1 against release 1.0
-----------------------------------

The figures of the two release runs are compared below. Timing is at SS
with 5% OCV, hold at FF is the worst over the three modes, and the flat
figures come from the project's flat timing over both levels.

=====================================  =================================  ==================================
Figure                                 clean_run_2 (release 1.0)          clean_run_4 (release 1.1)
=====================================  =================================  ==================================
Lane sign-off                          SIGNOFF PASS, 27 checks            SIGNOFF PASS, 27 checks
Lane setup (SS), hold (FF)             +11.7 ps, +6.7 ps                  +11.7 ps, +6.7 ps
Top sign-off                           SIGNOFF PASS, 28 checks            SIGNOFF PASS, 28 checks
Top setup (SS), hold (FF)              +20.9 ps, +5.7 ps                  +23.8 ps, +0.24 ps
Register clock-pin slew (TT)           54.5 ps                            38.75 ps
Power (workload, rate_a, TT)           171.7 mW                           171.7 mW
Samples per cycle, each channel        4                                  4
Updates retired per cycle              2.000                              2.000
Lane latency                           5 cycles                           5 cycles
Lane cells, top logic cells            17,047 and 22,267                  17,047 and 22,267
Flat setup (SS), hold (FF)             +11.7 ps, +6.7 ps                  +11.7 ps, +0.2 ps
Flat insertion (SS), ctl_clk           500.4 ps, 501.5 ps                 500.8 ps, 526.5 ps
Lane share of insertion                205.1 ps                           205.1 ps
Skew over lanes and top (SS, FF)       73.7 ps, 76.8 ps                   74.2 ps, 77.2 ps
DAC output registers (SS, FF)          30.4 ps, 27.1 ps                   30.4 ps, 27.1 ps
SLVT share                             4.45%                              4.46%
IR drop, lane                          0.50%                              0.50%
IR drop, top (VDD, VSS)                0.90%, 0.88%                       0.90%, 0.88%
Clock select distortion (SS, FF)       0.96 ps, 0.46 ps                   0.96 ps, 0.46 ps
Switch, RTL                            444.4 ps                           444.4 ps
Switch, netlists (SS, FF)              443.7 ps, 444.4 ps                 443.7 ps, 444.4 ps
Lane ``clk`` pins, low phase (SS, FF)  425.8 ps, 431.1 ps                 425.7 ps, 431.3 ps
Scan shift                             36 chains, 51,106 flops, 0 misses  36 chains, 51,106 flops, 0 misses
Coverage, lines and branches           lane 100%, 100%, top 98.8%, 98.6%  lane 100%, 100%, top 98.8%, 98.6%
Mutants caught, each level             30 of 30, 20 of 20 control         30 of 30, 20 of 20 control
Block Liberty against routed block     not run, views without arcs on     nine views within 3 ps, earliest
                                       1,188 pins                         outputs up to 178.8 ps later
=====================================  =================================  ==================================

3.4 Release 1.2 against release 1.1
-----------------------------------

The figures of the two release runs are compared below, on the same terms
as above.

=====================================  ==================================  ==================================
Figure                                 clean_run_4 (release 1.1)           clean_run_7 (release 1.2)
=====================================  ==================================  ==================================
Lane sign-off                          SIGNOFF PASS, 27 checks             SIGNOFF PASS, 27 checks
Lane setup (SS), hold (FF)             +11.7 ps, +6.7 ps                   +27.0 ps, +5.16 ps
Top sign-off                           SIGNOFF PASS, 28 checks             SIGNOFF PASS, 28 checks
Top setup (SS), hold (FF)              +23.8 ps, +0.24 ps                  +9.56 ps, +1.98 ps
Register clock-pin slew (TT)           38.75 ps                            33.06 ps
Power (workload, rate_a, TT)           171.7 mW                            169.8 mW
Lane cells, top logic cells            17,047 and 22,267                   17,047 and 22,316
Top wire                               276,721 um                          233,030 um
Flat setup (SS), hold (FF)             +11.7 ps, +0.2 ps                   +11.0 ps, +2.0 ps
Flat insertion (SS), ctl_clk           500.8 ps, 526.5 ps                  500.1 ps, 463.9 ps
Lane share of insertion                205.1 ps                            205.3 ps
Skew over lanes and top (SS, FF)       74.2 ps, 77.2 ps                    57.1 ps, 57.2 ps
DAC output registers (SS, FF)          30.4 ps, 27.1 ps                    23.6 ps, 21.2 ps
SLVT share                             4.46%                               5.09%
IR drop, lane                          0.50%                               0.51%
IR drop, top (VDD, VSS)                0.90%, 0.88%                        0.91%, 1.46%
Clock select distortion (SS, FF)       0.96 ps, 0.46 ps                    0.56 ps, 0.32 ps
Switch, netlists (SS, FF)              443.7 ps, 444.4 ps                  443.9 ps, 444.4 ps
Lane ``clk`` pins, low phase (SS, FF)  425.7 ps, 431.3 ps                  429.5 ps, 433.4 ps
Scan shift                             36 chains, 51,106 flops, 0 misses   36 chains, 51,108 flops, 0 misses
Coverage, lines and branches           lane 100%, 100%, top 98.8%, 98.6%   lane 100%, 100%, top 98.8%, 98.7%
Mutants caught, each level             30 of 30, 20 of 20 control          30 of 30, 20 of 20 control
Block Liberty against routed block     nine views within 3 ps (views_1)    nine views within 3 ps
=====================================  ==================================  ==================================
