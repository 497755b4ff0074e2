.. ----------------------------------------------------------------------------
.. repeat_run_1.rst    Release 1.1's flow again, with its hold repair read
.. ----------------------------------------------------------------------------

========================================================
Run repeat_run_1: release 1.1's flow, hold read by cause
========================================================

The flow of commit e5bd8df (release 1.1's flow, unchanged since 7ad20ab) was
run again from an empty build folder on a new machine, through ``lane-gds``,
``lane-views`` and ``top-gds``, at the thread counts that the flow pins. Its
databases were then read for the causes of hold repair, for what each stage's
hold slack loses by routing, and for the spread between the flow and
sign-off. The run also showed why the routed top does not repeat exactly.

1 Figures against run clean_run_4
=================================

The lane came out as in clean_run_4: sign-off gave SIGNOFF PASS (28 passed),
setup +11.65 ps at SS, hold +6.67 ps at FF, 12.491 mW. The top's routed
database differs slightly, as in the second run of e5bd8df that was made
before this one. The table gives the top's figures.

============================  ================  ================
Figure                        clean_run_4       repeat_run_1
============================  ================  ================
Wire length after routing     276,721 um        276,715 um
Setup, SS (sign-off)          +23.8 ps          +22.1 ps
Hold, FF (sign-off)           +0.24 ps          +0.376 ps
Hold repair cells, lane       not counted       2,652 (BUFx2)
Hold repair cells, top        about 7,200       7,226
============================  ================  ================

Only sign-off's ``slack`` group was run on the top.

2 Where the two routed tops part
================================

The first FF hold session after the tree (``4_3_hold``) was run twice from
the same ``4_2_setup.odb`` at six threads. The two outputs differ in two
cells, ``branch_pad5505`` and ``branch_pad5584``, two stacked BUFx16f clock
pad buffers at one x, which ``optimize_mirroring`` left in R0 and R180 in one
run and mirrored to MY and MX in the other:

::

    [INFO DPL-0022] HPWL after           240095.4 u     (first run)
    [INFO DPL-0022] HPWL after           240096.0 u     (second run)

Read from a database written just before the call, the mirroring gave MY
and MX six times out of six, at one thread and at six, so the choice is a
tie that the session's state breaks. From there the two routed tops part.
Commit ba30953 keeps every cell that drives a clock net out of the
mirroring. With it, four runs of the session from the same input gave the
same placement, cell for cell (HPWL 240,513.7 um). The lane's flow was
already repeatable.

3 Hold repair by cause
======================

``make top-hold-report`` (commit 82b3065) lists, for each hold session, the
endpoints under the session's margin before it and the cells that it added,
and joins them by class. The lane's tree session repairs at both corners
and writes no database ahead of its hold repair in release 1.1, so it was
run again in a scratch folder with one, from the same placement. The
following tables give the classes at FF.

Lane, after the tree (margin 10 ps):

=============  =========  ============  =======
Class          Endpoints  Worst before  Cells
=============  =========  ============  =======
Scan hop       2,024      -7.2 ps       2,124
Input port     92         -32.2 ps      18
=============  =========  ============  =======

Global routing added 406 more, 2,652 in all. All 2,024 scan hops joined two
clock leaves, and 1,817 of them were only under the margin (0 to 10 ps).

Top, rate A at FF after the tree (margin 10 ps, 4,062 cells):

===================  =========  ============  =======
Class                Endpoints  Worst before  Cells
===================  =========  ============  =======
Scan hop             1,917      -216.8 ps     2,275
SRAM input           238        -49.2 ps      813
Lane input           529        -15.0 ps      612
Input port           51         -55.6 ps      295
Clock crossing       51         -6.2 ps       53
Data path            3          +3.0 ps       6
Synchronizer         1          +7.8 ps       1
===================  =========  ============  =======

The input ports are ``obs_data``, captured 55 ps before its data can arrive
at FF, and the worst scan hop is the divider's synchronizer, clocked 300 ps
after its scan predecessor. Shift at FF after the tree added 891 cells:
``scan_en`` and the test ports (120 endpoints, -55.8 ps, 308 cells), the
synchronizers (7, -63.3 ps, 50), lane inputs (47, 59) and scan hops (62, 61),
with 402 cells on the ``scan_en`` tree that the report cannot give to one
endpoint. After global routing, at 14 ps, rate A added 1,476 cells (754 scan
hops with 1,014, of which 479 had lost nothing and sat between 10 and 14 ps,
390 lane inputs with 222, 56 clock crossings with 181) and shift 797 (96
``scan_en`` and test-port endpoints with 265).

The SRAMs were clocked with their leaf. Their worst inputs after the tree:

====================================  ==============  ===========  ============
SRAM                                  Hold at FF      Setup at SS  Output setup
====================================  ==============  ===========  ============
Delay line                            -49.2 ps        +167.9 ps    +463.9 ps
Engine banks 0 to 3                   -6.4, -5.1,     +69.8 to     +86.6 to
                                      -22.8, -16.3    +88.7 ps     +95.7 ps
Observation FIFO, read                -10.1 ps        +312.0 ps    +405.6 ps
====================================  ==============  ===========  ============

4 Loss of each stage
====================

For every endpoint under 30 ps at a stage, its FF hold slack at the stage
was compared with its slack on the routed block (``5_route`` with its SPEF),
leaving out endpoints that a later stage repaired (``hold_spread.py``). The
quantiles of the loss are given below (a negative mean is a gain).

==========================  =========  ======  ======  =======  =======
Stage to routed block       Endpoints  Mean    99%     99.9%    Max
==========================  =========  ======  ======  =======  =======
Lane, tree                  5,609      +0.1    +4.2    +7.0     +10.7
Lane, global route          5,975      +0.4    +4.3    +5.9     +7.1
Top, tree, rate A           4,135      -2.0    +6.5    +11.8    +13.2
Top, tree, shift            3,980      -1.3    +6.6    +12.5    +13.2
Top, global route, rate A   5,146      -1.0    +4.6    +8.1     +10.3
Top, global route, shift    5,054      -1.2    +4.6    +8.1     +10.3
==========================  =========  ======  ======  =======  =======

The flow's FF hold on the routed top read +0.38 ps on the worst endpoint
(the scan hop into ``u_spine.u_obs_fifo.u_read.upper_half[9]``), and
sign-off +0.376 ps; on the lane both read +6.67 ps. Flat timing of the
lanes' routed netlist under the top's global-route netlist read every
lane endpoint within 0.01 ps of the lane alone in rate A, and within
3.4 ps in shift, the largest on the lane's input ports.

5 What followed
===============

Commits ba30953 and 6609bcd fix the classes at their causes where they have
one: the chains are ordered by clock leaf after the tree, each SRAM is
clocked ahead of its leaf, hold repair takes delay cells, and the margins
are derived from the figures above (specification, Hold margins). Run
hold_run_1 is the flow with those changes.
