.. ----------------------------------------------------------------------------
.. hold_run_1.rst    Hold repair at its causes, both levels rebuilt
.. ----------------------------------------------------------------------------

=================================================
Run hold_run_1: hold repair at its causes
=================================================

The lane and the top were built from an empty build folder with the flow of
commits 82b3065 to 12babf3, which repair hold at its causes (specification,
SRAM clocks, Scan and Hold margins), write the block views with early arcs,
and route a patch with every other routed net held. The lane went through
its views and its sign-off run. The top went through global routing and
its clock-slew round, and its detailed route was stopped in its first
iteration, to give the machine to the forced patch route of section 4. This is a development run, not ``make signoff`` from a clean
checkout, and no release rests on it.

1 Hold repair cells
===================

The cells that hold repair added are counted in the routed databases
(``make lane-hold-count``, ``make top-hold-count``) and, for the top, per
session in ``make top-hold-report``. Run repeat_run_1 is release 1.1's flow.

===============================  ==================  ==================
Hold repair cells                repeat_run_1        hold_run_1
===============================  ==================  ==================
Lane, after the tree             2,246               148
Lane, after global routing       406                 9
Lane, routed round               0                   0
Lane, in all                     2,652 (193.3 um2)   157 (9.3 um2)
Top, rate A at FF, tree          4,062               1,470
Top, shift at FF, tree           891                 436
Top, rate A at FF, global route  1,476               18
Top, shift at FF, global route   797                 128
Top, before detailed routing     7,226 (526.8 um2)   2,052
===============================  ==================  ==================

The lane's cells are 153 HB1xp67 and 4 HB4xp67 (RVT delay cells), against
2,652 BUFx2 before. The top's routed rounds did not run, so its count stops
before detailed routing.

The classes of the top's sessions after the tree, at FF, compare as
follows (``make top-hold-report``, margin 10 ps before, 9.5 ps now):

===================  ====================  ====================
Class, rate A        repeat_run_1          hold_run_1
===================  ====================  ====================
Scan hop             1,917, -216.8, 2,275  279, -211.4, 298
SRAM input           238, -49.2, 813       48, -5.4, 65
Lane input           529, -15.0, 612       544, -32.2, 833
Input port           51, -55.6, 295        51, -64.2, 182
Clock crossing       51, -6.2, 53          74, -20.7, 83
Data path, other     4, +3.0, 7            8, -1.8, 8
===================  ====================  ====================

Each entry is endpoints, worst slack before repair (ps) and cells. The lane
inputs need more at the top now, because the lane repairs its own inputs to
7 ps against 10 ps before, and the lane views give the top the hold that
the lane left. In shift after the tree, ``scan_en`` and the test ports took
83 cells (99 endpoints) and the synchronizers 22, with 328 more on the
``scan_en`` tree that the report does not give to one endpoint.

2 Lane
======

The lane's tree session found 141 endpoints under 7 ps, 76 of them input
ports (worst -32.2 ps, on ``scan_in`` to the first flop) and 65 scan hops
(worst -5.3 ps), against 2,116 under 10 ps before. The chains cross
between clock leaves 556 times, against 4,801. ``make scan-shift-lane``
shifted all four chains (5,840 flops) with 0 mismatches.

Sign-off (``signoff run signoff/dpd_lane.toml``) passed every check but
``record``, whose figures moved by more than 2%: cell area 3,324.9 um2
against 3,510.4 um2 (fewer hold cells) and wire length 142,030 um against
130,990 um (scan wires between leaves are longer). A second run with
``--record`` on the same database gave SIGNOFF PASS (26 passed) and wrote
the lane's rows of ``runs/signoff.csv``; it ran from a worktree without the
locked files beside it, so ``lock`` was not compared there. Its figures
against release 1.1:

=======================  ================  ================
Figure                   clean_run_4       hold_run_1
=======================  ================  ================
Setup, SS                +11.7 ps          +24.7 ps
Hold, FF                 +6.7 ps           +4.30 ps
Power                    12.49 mW          12.461 mW
Cell area                3,510.4 um2       3,324.9 um2
Wire length              130,990 um        142,030 um
=======================  ================  ================

Hold at FF meets the routed margin of 2.5 ps with 1.8 ps to spare, so the
routed round repaired nothing. Power is below release 1.1's, the goal of
``signoff/dpd_lane.toml`` (12.48 mW).

3 Top before detailed routing
=============================

The top's tree ordered its chains by leaf (3,384 hops between leaves
before, 514 after) and fed the SRAM clock buffers from the levels given
below (cts log).

============================  ================================  ===========
SRAM                          Fed from                          Advance set
============================  ================================  ===========
Delay line                    ``clknet_1_0_1_core_clk_regs``    90 ps
Engine bank 0                 ``clknet_2_3_0_core_clk_regs``    50 ps
Engine bank 1                 ``clknet_2_2_0_core_clk_regs``    50 ps
============================  ================================  ===========

After the tree, setup at SS was +12.6 ps and hold at FF +1.6 ps in rate A
(``4_3_hold`` could not bring every endpoint to its margin), and after the
global route's sessions +10.6 ps and +7.5 ps. The global route's clock-slew
round read 58.4 ps at ``u_spine.u_reg_axi.write_strb[2]``, split two leaf
nets, and left one pin at 45.7 ps, over its 42 ps target and under the
routed round's 50 ps.

In shift, the spine's observation chain had come to end on an early
capture flop, and ``scan_out[32]`` missed its hold by 64.2 ps before the
global route's session and by 7.0 ps after it. Commit b53ad4b keeps each
chain's first and last flops in place; with it the same stage reads
+6.05 ps there (a scratch run of the tree and its first hold session).
That commit came after this run's tree.

4 Patch route
=============

A patch route now holds every routed net as special wiring and routes only
the nets without wires (commit 4ae0451). On the lane's routed database, a
hold round forced with an 8 ps margin rerouted 39 nets (539.3 um before,
556.0 um after; block 130,930.2 um before, 130,947.0 um after), left 10
violations that lie between held wires alone, and every other net's wire
came out byte for byte as before. The same patch without the hold rewired
all 19,519 other nets in 11 minutes, as long as a full route.

The clock-slew round was forced on release 1.1's routed top (run
repeat_run_1's ``5_route``) with a 30 ps target (``make
top-eco-clock-forced``). It split four leaf nets (eight pins over 30 ps,
38.7 ps at worst). A first attempt stopped with DRT-1231 on the SE pin of a
flop whose clock net the split had moved; commit 12babf3 routes the other
nets of such cells with the patch (88 nets with the eight changed ones).
The first attempt held 34,413 routed nets and
took 75 minutes at six threads beside the other runs, 10 of them finding
pin access. It left 875 violations, 873 of them between held wires alone
(spacing of held clock wires to the grid and to cells, mostly on M1 and
M2), and released the 2 held nets named with the patch. The second attempt
began its own iterations over the whole top and was still running when the
session had to land, so the round has still not been seen to finish on the
top. Each attempt is slow there because the router spends its iterations
on the violations between held wires, which it cannot mend: a patch
attempt would want a route of the patch nets alone (fewer iterations, or
the held wires checked as they were routed).

5 Not run
=========

The top's detailed route was stopped in its first iteration, so its routed
rounds, final stage, GDS, hand-off views, sign-off and flat timing were not
run, nor ``make signoff``, the switch simulation, the top's scan shift and
the SLVT share. The top's power goal and its routed hold are therefore not
measured, and the margins of the specification's Hold margins are not yet
confirmed on a routed top of this flow.
