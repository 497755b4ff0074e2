.. ----------------------------------------------------------------------------
.. top_grt_1.rst    Top clock tree and global route
.. ----------------------------------------------------------------------------

========================================
Run top_grt_1: top tree and global route
========================================

The placed top of commit 6a89b26 was taken through the clock tree and global
routing with the scripts of commit 56d0f5d, on 6 threads. Each corner was
timed in a session of its own in ``rate_a``, because with both corners loaded
the generated clocks mix their latencies (the flow's two-corner session read
-29.8 ps of setup at SS and -132.6 ps of hold at FF). Detailed routing was not
started, because setup was still short.

1 Clock tree
============

The lanes get a hand-placed tree of SLVT BUFx16f from a buffer beside the
select stage's output NAND at the column foot: a trunk up the column, then
halves, pairs and one tap above each lane's ``clk`` pin, each level at the
midpoint of the two below it. The eight lane pins arrive within 0.5 ps. The
spine's registers and 144 clock gates get a built tree, padded at its root
until its mean arrival matches the lane pin plus the middle of the lane's own
tree (137.7 to 172.0 ps at SS from the lane view). The builder's own padding,
up to 300 ps behind the generated core_clk (CTS-0179), and its trees on the
clk_a and clk_b pin nets were removed. The SRAM clock pins and the
``ctl_clk_out`` port buffer are taken off before the build and joined to the
nearest flop leaf after it.

2 Result
========

The table gives the figures in ps at each stage.

=========  ======  ===============  ===============  ========================  =======
Stage      Corner  Setup WNS/TNS    Hold WNS/TNS     Insertion lane/spine/ctl  Skew
=========  ======  ===============  ===============  ========================  =======
3_3_place  SS      +3.0 / 0         -11.9            ideal 420                 n/a
4_cts      SS      +10.6 / 0        -82.8 / -82.8    531.8 / 561.9 / 562.7     183.9
4_cts      FF      +202.3 / 0       -85.6 / -1,042   359.5 / 364.6 / 389.5     136.5
5_1_grt    SS      -10.1 / -12.0    +28.1 / 0        540.1 / 596.6 / 573.3     212.6
5_1_grt    FF      +184.3 / 0       +2.3 / 0         362.9 / 392.3 / 397.9     163.3
=========  ======  ===============  ===============  ========================  =======

Global route has no overflow on any layer (M2 17.0%, M3 12.8%, M4 14.1%, M5
4.5%, M6 10.6%, M7 0.08% used). The design grew from 23,538 cells (55,505 um2,
68%) at placement to 31,261 after the tree and 34,156 after global route
(56,494 um2, 70%), of which about 9,300 are hold buffers. SLVT cells are about
5%. The tree and its repair took 5 minutes, global route with repair 13.

3 Diagnosis
===========

Removing the builder's balancing also removed its balancing of the gated
branches against the register tree, so skew over lanes and spine is 212.6 ps
against the specification's 100 ps, and about 1,600 scan-hop endpoints took
hold buffers. The spine's insertion at SS, 596.6 ps, is at the 600 ps limit;
the lane's own tree (five levels, about 200 ps) sets most of the padding.
ctl_clk arrives 47 ps after core_clk at SS.

The scan chains, stitched by location, hop from obs_clk registers into
core_clk and ctl_clk scan inputs, and these hops failed hold by up to 426 ps.
The run used an exception that treats them as the other crossings (a
one-period ``set_max_delay -ignore_clock_latency`` and ``set_false_path
-hold`` to the SI pins). It is not committed, because before scan insertion it
matches no pin, and the early sign-off run then fails ``sdc`` and
``exceptions``. The cleaner cure is to stitch the spine chains per clock
domain, so that no chain crosses from obs_clk.

4 Not done
==========

Detailed routing, extraction, sign-off, flat timing, ``rate_b`` and ``shift``,
clock slew and the spread of the 512 DAC output registers.
