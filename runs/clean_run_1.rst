.. ----------------------------------------------------------------------------
.. clean_run_1.rst    make signoff from a clean checkout, stopped at route
.. ----------------------------------------------------------------------------

===================================================
Run clean_run_1: make signoff from a clean checkout
===================================================

``make signoff`` was started on a fresh clone of commit 3983d6d with an empty
build folder, at the thread counts that the flow pins (6 for most stages, 8
for the lane from its tree on, 12 for the top's detailed route). The lane
steps ran to the end, and the top reached its detailed route. The run was
then paused for 17 minutes and stopped, because its flow was by then
replaced (commit 8fafc1c and later) and the machine was needed for the
top's new route. It is therefore not the closing run that sign-off needs.

1 Steps and stage times
=======================

The table gives each step's result and time as printed by the run, and for
the top the stage times read from its logs.

==============================  =======  ========  ===================================================
Step or stage                   Result   Time      Note
==============================  =======  ========  ===================================================
lane-gds                        PASS     2,095 s   synthesis to GDS, detailed route 15 min, ECO 11 min
lane-views                      PASS     181 s     LEF and nine Liberty views
lane-signoff                    PASS     416 s     SIGNOFF PASS
lane-clock-report               FAIL     71 s      205.1 ps against the 184 ps share of that commit
lane-clock-report-bad           PASS     19 s      the 10 ps limit is refused
top synthesis                   done     29 s
top floorplan to grid           done     63 s
top placement                   done     275 s
top clock tree and setup        done     188 s
top hold, FF and SS             done     176 s
top global route                done     295 s     setup +7.9 ps, hold +7.1 ps
top detailed route              stopped            about 3 minutes in
==============================  =======  ========  ===================================================

The lane-clock-report miss is the one that the specification's new split of
the insertion budget (215 ps for the lane) closed in commit 5586a60.

2 Reproduction
==============

Every file compared with the working build of runs lane_route_1 and
top_route_1 came out identical: the lane's netlist, its final DEF and
netlist, its LEF and Liberty views, and the top's synthesized netlist. The
top's hold repair placed the same 3,800 buffers, and its global route gave
the same +7.9 ps setup and +7.1 ps hold as run top_route_1. At a fixed thread
count the flow therefore rebuilds its results from the committed files.

3 Not run
=========

The top's detailed route and everything after it (ECO rounds, GDS,
hand-off views, the top's sign-off run, flat timing, the scan, four-state
and switch simulations and their failing cases) did not run in this clean
run.
