.. ----------------------------------------------------------------------------
.. lane_route_1.rst    Lane from placement to GDS and sign-off
.. ----------------------------------------------------------------------------

=============================
Run lane_route_1: lane to GDS
=============================

The lane was taken from detailed placement through the clock tree, routing,
an ECO stage, fill and GDS with ``make lane-gds lane-views`` at commit
4f2c96f, on 8 threads, and signed off with the full ``signoff run
signoff/dpd_lane.toml``. Floorplan to GDS takes about 21 minutes, of which
detailed routing is 12.

.. image:: dpd_lane_route.png

1 Result
========

Every check of the full run passes except ``record``, which needs the row
that this run's ``--record`` writes into ``runs/signoff.csv``.

====================  ==========  ==========  ==========
Figure                SS          TT          FF
====================  ==========  ==========  ==========
Setup WNS, rate_a     +11.7 ps    +114.7 ps   +155.5 ps
Setup WNS, rate_b     +243.5 ps               +361.9 ps
Hold WNS, rate_a      +26.9 ps    +14.4 ps    +6.7 ps
====================  ==========  ==========  ==========

=========================================  ==================
Figure                                     Value
=========================================  ==================
TNS, every mode and corner                 0
Global route overflow                      0
Router and DRC violations                  0 and 0
Cell area, placed cells                    3,510 um2, 19,507
Utilization                                61.8%
Wire length                                131 mm
Power (workload, TT)                       12.5 mW
Static IR drop                             0.50% (limit 1%)
Mean clock latency, skew (sign-off)        174 ps, 23.8 ps
=========================================  ==================

2 Runs that decided something
=============================

The first routed run missed setup by 22 ps on the ``rst_n`` fan-out and had
47 pins over the 320 ps slew limit on extracted wires. The repair margins were
raised to 30 ps of setup and 20% of slew and load. The second run showed
9,631 router and 7,173 DRC markers, because the database was written back after
extraction, which drops the router's patches::

    fail rules/Min_Area/M2: 7011 in .../routing/violations.txt
    fail rule/V1.M2.EN.2: 6566 of 'enclosure of V1 by M2 on one side : 5nm'

Extraction now runs in a session of its own that never writes the database.
The same run found ``clk_en`` and ``scan_out`` meeting a gate or flop with no
buffer, so port buffers are now inserted before the tree. In the third run 7
pins at FF were up to 2.9 ps over the slew limit, and the ECO stage fixed them
with 6 buffers and 11 rerouted nets.

3 Clock tree
============

The tree is built on the root gate's net only, in SLVT. The root gate is an
ICGx4 and the 512 table-row gates are ICGx5, each driving its ten flops
directly, which removed 1,536 buffers and about 60 ps of skew. The project's
clock report (``make lane-clock-report``) reads, on the routed lane:

=====================  ================  ==========  ===============  ==========
Mode and corner        Insertion         Skew        DAC spread       Tree slew
=====================  ================  ==========  ===============  ==========
rate_a, rate_b at SS   178.5 to 205.1    26.6        8.9              59.3
rate_a, rate_b at FF   111.7 to 135.8    24.1        8.1              58.3
=====================  ================  ==========  ===============  ==========

All figures are in ps. The insertion at SS is over the lane's 184 ps share of
the 600 ps budget (root gate, four tree levels and the row gate), and the
report fails on it. Moving, resizing or unbuffering the root gate gained
nothing. The chip total is judged on flat timing, which is not run yet.

4 Weak points
=============

Hold at FF is +6.7 ps, where flat timing inside a block has read 4 to 6 ps
worse. ``repair.sdc``, read only by the flow, frees ``scan_en`` so that its
6,350-pin net is buffered and the shift paths get hold repair. About 2,340
hold buffers were added.
