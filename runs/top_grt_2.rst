.. ----------------------------------------------------------------------------
.. top_grt_2.rst    Balanced top clock tree and global route
.. ----------------------------------------------------------------------------

===========================================
Run top_grt_2: balanced tree, global route
===========================================

The top was placed again, given its clock tree and routed globally with the
scripts of commit 472d7f1, on 6 threads. Each corner was timed in a session
of its own in ``rate_a`` (``make top-grt-report``), with the late arrival at
every register for insertion and skew.

.. image:: fulmar_dpd_grt.png

1 Changes against top_grt_1
===========================

The spine's tree is padded at its root only until its latest branch meets
the lanes, and every earlier branch then gets its own chain of pad buffers,
a gated branch at its clock gate and a free one at its leaf. The buffer next
to a leaf's registers takes the leaf driver's cell. The branch groups' mean
arrivals at SS went from 459 to 597 ps to 492 to 515 ps at the tree stage.
The ctl_clk root and scan_clk get relay buffers on their long runs, and the
divider's scan bypass takes the divider's early clock. The 77 obs_clk
registers form spine chain 32 alone (the other three chains hold 1,436 or
1,437 flops), and the rate SDCs time that chain's ports on obs_clk.

2 Result
========

The table gives the figures in ps after global route, against top_grt_1.

==================================  =============  =============
Figure                              top_grt_1      top_grt_2
==================================  =============  =============
Setup WNS, SS                       -10.1          -1.8
Hold WNS, SS / FF                   +28.1 / +2.3   +15.2 / +5.6
Insertion, lane registers, SS       540.1          542.0
Insertion, spine registers, SS      596.6          522.8
Insertion, ctl_clk, SS              573.3          546.7
Skew over lanes and spine, SS       212.6          59.7
Skew over lanes and spine, FF       163.3          73.4
==================================  =============  =============

Global route has no overflow. The design has 35,180 cells over 56,622 um2,
70% of the core. The two worst setup paths, -1.8 ps, run from the pending
table's picker registers (``u_engine.u_pending.u_picker.pick_entry``) into a
clock gate's enable.

3 Notes
=======

The skew of top_grt_1 used early arrivals at the earliest register and late
ones at the latest, which adds the 10% derate spread of the whole tree. Both
runs are given here with late arrivals everywhere.

In the flow's own session, with both corners loaded, the generated clocks mix
their latencies, and the tree stage reads -25 ps of setup at SS and -155 ps
of hold at FF that single-corner timing does not show. Its hold repair
therefore spends buffers on paths that are not short.

4 Not done
==========

Detailed routing, ECO, GDS, sign-off and flat timing of this top, and
``rate_b`` and ``shift`` at this stage.
