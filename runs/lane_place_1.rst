.. ----------------------------------------------------------------------------
.. lane_place_1.rst    First lane synthesis and placement
.. ----------------------------------------------------------------------------

========================================
Run lane_place_1: lane through placement
========================================

The first full-size lane (``ENTRIES`` = 128, four table copies) was taken
through synthesis, floorplan, global placement, repair and detailed placement
with ``make lane-place`` at commit 772a166, on 6 threads. Timing is at SS in
``rate_a`` with scan flops, clock gates, 5% derates and 27 ps uncertainty, and
with an ideal clock of 175 ps latency, because the tree was not built yet.

1 Size
======

The cell count of the first synthesis decides ``ENTRIES``. The lane came out
at about 71% of the planned 24,000 cells, so ``ENTRIES`` stays at 128 and the
planned size is corrected rather than padded.

===========================================  ==========
Figure                                       Value
===========================================  ==========
Cells after synthesis                        17,047
Cells without buffers and ties               15,638
Flip-flops                                   5,840
Clock gates (512 inferred and the root)      513
Cell area after synthesis                    2,790 um2
Core at 56% utilization                      40.61 x 141.48 um
===========================================  ==========

2 Timing
========

The worst path after detailed placement runs from the ``rst_n`` port, with
its 450 ps budget, through the reset fan-out to a partial-select register.
The report gives::

    Startpoint: rst_n (input port clocked by core_clk)
    Endpoint: u_column_2.partial_1[3][7]$_SDFF_PN0_
       450.0  625.0 ^ input external delay
                   19.6   slack (MET)

The next path is the index decode of a phase column into the 16:1 partial
selects (+20.1 ps). Global placement alone read -101 ps, which repair
recovered.

=============  ==========  ==========  ==========
Stage          WNS (ps)    TNS (ps)    Hold (ps)
=============  ==========  ==========  ==========
Global place   -101.3      -4,812      -7.6
Detail place   +19.6       0           -7.5
=============  ==========  ==========  ==========

Hold was not repaired at this stage. The -7.5 ps are the paths from the
``scan_in`` ports to the first flop of each chain, which the tree stage
repairs.

3 Not checked
=============

Routing, IR drop and the grid were not judged. ``signoff --early`` on the
placed lane gave PARTIAL with nothing failing.
