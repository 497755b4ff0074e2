.. ----------------------------------------------------------------------------
.. top_place_1.rst    First top-level placement
.. ----------------------------------------------------------------------------

======================================
Run top_place_1: top through placement
======================================

The first top-level placement at commit 6fa4815 placed the spine, the six
macros and the eight lanes (abstract and Liberty view of the lane from its
tree stage, 175 ps insertion at SS) in a 446.1 x 182.5 um die. Timing is at SS
in ``rate_a`` with an ideal clock of 420 ps latency, 5% derates, 10% on the
typical-only macros and 27 ps uncertainty.

1 Result
========

Three RTL paths missed, and nothing else failed setup.

=====================================================  ==========
Path                                                   Slack (ps)
=====================================================  ==========
Bank read, forwarding, 24-bit add, bank write data     -165.9
Gain multiply, second stage to aligned sample          -116.5
Discard counter increment                              -30.0
=====================================================  ==========

The bank path in the report shows about 25 cells after the SRAM output,
including a chain of nine AO221 cells::

   239.8  659.8 ^ ...g_bank[1].u_bank.u_bank.u_macro/rdata_out[0]
    30.4  956.9 v cell_2042/Y (AO221x1_ASAP7_75t_SL)
    ...
    3.6 1366.5 ^ ...g_bank[1].u_bank.u_bank.u_macro/wdata_in[21]
                -134.6   slack (VIOLATED)

2 Diagnosis and fix
===================

The mapper does not see the 218 ps SRAM read at the adder's inputs, so it
trades depth for area and rebuilds the prefix adder as a carry chain, and the
half and forwarding selects sat in series ahead of it. The engine now folds
the operand select into the adder's generate and propagate terms, keeps each
prefix level as its own module through mapping and decides saturation from
the carry into bit 23 (commit e219739). The multiply's second stage had 18
levels of partial-product sum; the first stage now reduces to a carry-save
pair and the second does one prefix add (commit 14d3856). The counters carry
at most 15 bits a cycle.

=====================================================  ==========  ==========
Path, unplaced, SS                                     Before      After
=====================================================  ==========  ==========
Bank path (engine alone)                               +27.3       +171.4
Multiply stage two (in spine)                          -99.6       +251.5
Discard counter (in spine)                             -119.0      +363.4
=====================================================  ==========  ==========

Hold, -11.5 ps at FF on the FIFO macro's inputs and the lane outputs, is left
to the tree stage.
