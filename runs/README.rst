.. ----------------------------------------------------------------------------
.. README.rst    Table of implementation runs
.. ----------------------------------------------------------------------------

===============
Fulmar-DPD runs
===============

Each run that decided something has a record in this folder. Timing is at SS
in ``rate_a`` (888.9 ps) with 5% derates and 27 ps uncertainty, and hold at
FF. Placement figures use an ideal clock and are marked (ideal). Figures that
rest on the typical-only SRAM models are estimates. The table lists the runs.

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
============  ==========  =======  =============  ==============  ========  =========  ========  ============  =================

Each run's record in this folder carries the run's name. The hold of
top_route_3 and clean_run_2 is the worst over the three modes, as sign-off
recorded it, and clean_run_2 is one ``make signoff`` from a clean checkout,
whose routed top its record calls top_route_4. clean_run_3 is the same on a
replaced machine at a later commit; its top fails sign-off's clock slew
limit at one pin, and its hold is the worst over the three modes too.
clean_run_4 is the same at commit 7ad20ab, whose flow splits leaf nets with
a slow clock pin; it is release 1.1, and its hold (FF, every mode) is the
worst over the three modes. The hold of top_route_1 is that of the rate modes, and
its shift hold misses by 161.9 ps.
Run views_1 wrote the Liberty views of both levels with early arcs, from
the routed databases of a build of commit e5bd8df, and ran only the top's
sign-off groups slack and corners.
Run top_try_1 routed the tree of top_grt_1 with later stages and is a
development run, not the committed flow's result. ``signoff.csv`` holds the figures of the last
recorded full sign-off run of each level.
