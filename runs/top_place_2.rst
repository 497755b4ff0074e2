.. ----------------------------------------------------------------------------
.. top_place_2.rst    Top placement with the timing fixes
.. ----------------------------------------------------------------------------

======================================
Run top_place_2: top with timing fixes
======================================

The top was rebuilt from an empty build folder with ``make top-place`` on the
RTL of commits e219739 (engine add path) and 14d3856 (multiply and counters),
then once more with the clock select and divider cells held at the column
foot (commit f0ef48c). The lane is modelled from its routed database with its
extracted parasitics. Timing is at SS in ``rate_a`` with an ideal clock of
420 ps latency, on 6 threads.

.. image:: fulmar_dpd_place.png

1 Result
========

Setup is met after detailed placement. The table gives each run.

=========================================  ========  ========  ========  ==========
Run                                        GPL WNS   WNS       TNS       Hold WNS
=========================================  ========  ========  ========  ==========
top_place_1, before the RTL fixes          -310.5    -165.9    -35,587   -11.5
top_place_2, RTL fixes                     -206.1    +1.6      0         -12.3
top_place_2, clock cluster at column foot  -52.6     +3.0      0         -11.9
top_place_2, rebuilt at 6a89b26            n/a       -1.6      -1.9      -11.9
=========================================  ========  ========  ========  ==========

All figures are in ps. The die is 446.148 x 182.520 um, the core 81,190 um2,
and the core is 68% used counting lanes and macros. The spine's standard
cells take 3,777 um2, 19% of the free spine rows.

2 Diagnosis
===========

Before the cluster was held, global placement pulled the clock select stage to
the west end of the strip, about 320 um from ``clk_a`` and 387 um from
``clk_b``. Held FIRM at the column foot during global placement and legalized
after, it sits about 64 um from ``clk_a`` and 84 um from ``clk_b``. Moving it
only after global placement left its glue cells behind and cost 127 ps.
Placement regions for the bank logic and for the cluster made global placement
diverge (GPL-0305 and GPL-0304), so none is used.

The bank read-modify-write paths now have 4 to 10 ps of wire each.

======  =========  =========
Bank    Before     After
======  =========  =========
0       -43        +63
1       -166       +75
2       -136       +96
3       -123       +86
======  =========  =========

The worst remaining paths are the pending-table picker (+3.0 and +4.8 ps,
about 17 levels) and the first multiply stage (+13.6 ps). Only 8 endpoints
have less than 10 ps. The rebuild after the command handshake of commit
6a89b26 placed the picker at -1.6 ps (TNS -1.9 ps), inside the placement
target of -45 ps but with no margin for the tree. ``top_place_2_paths.txt``
holds the worst paths of that rebuild.

3 Open
======

The 357 hold misses are the SRAM inputs' 50 ps hold at FF. They wait for the
tree stage's hold repair, which the top flow does not have yet. The picker's
margin may go once the tree and real wires are in.
