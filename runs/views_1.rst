.. ----------------------------------------------------------------------------
.. views_1.rst    Early arcs in the Liberty views of both levels
.. ----------------------------------------------------------------------------

==================================================
Run views_1: early arcs in the Liberty views
==================================================

Run views_1 wrote the Liberty views of both levels again with the flow of
commit d1e47c3, from the routed lane and top of a build of commit e5bd8df
(``make lane-gds lane-views top-gds``). The top's SPEF was extracted for
it with the flow's own rule. It ran the lane views, the block's hand-off
views, ``make handoff-model-check`` and its failing case, and the top's
sign-off groups ``slack`` and ``corners``. The same steps with the views
of commit e5bd8df on the same databases give the figures before the
change.

1 Cause
=======

``write_timing_model`` gives each output arc the delay of the latest path
alone, so the earliest output times of a view were the latest ones. The
block's views put the earliest arrival at its outputs up to 182 ps later
than its netlist (row ``handoff_liberty`` of the pending list), and the
lanes' views did the same at the top's sign-off.

A second timing group for the same pins and type does not carry the early
figure. On a two-register netlist, OpenSTA 3.1 read only the first of two
such groups, for both analyses and in either order, without a message. With
a different ``when``, ``sdf_cond`` or ``mode`` the second group is kept, and
the timer takes the smaller delay for hold and the larger for setup.

2 Fix
=====

``flow/lib/views.tcl`` writes an early twin of each output arc in the same
session: the late tables less the gap between the latest and the earliest
arrival at the port from the same clock edge (``report_arrival``), and the
slew tables less the gap between the slews, without derates and with the
paths from the inputs cut. The twins carry the cell mode ``analysis``,
``late`` or ``early``. The gap changed by 0.014 ps on the lane's
``scan_out[0]`` between 0 and 5.76 fF (SS, SPEF read after each load). The
lane's late arcs are unchanged, group for group. The block's move by 0.074
ps at most, on two ``scan_out`` arcs that a lane output drives, where the
lane now has two arcs.

An edge of a clock that reaches a port as a clock makes one transition
there. ``ctl_clk_out`` therefore has one half of each arc from the other
edge, which keeps its late figures (two halves a view, which the merge of
the forwarded clock's arcs drops in the rate modes).

``make handoff-model-check`` now holds output hold and the forwarded
clock's earliest arrival to the netlist within 3 ps, and its failing case
also delays the early arcs of ``dac_data[12]`` by 10 ps.

3 Results
=========

The lane's views, timed in a wrapper at 5 fF on every output, against the
lane's netlist and SPEF at the same load, no derate (worst over 114
outputs, model minus netlist, ps):

======  ======  ================  ================  ===========
Mode    Corner  Earliest, before  Earliest, after   Latest
======  ======  ================  ================  ===========
rate_a  SS      +21.38            -2.15             -2.17
rate_a  TT      +15.00            -1.91             -1.91
rate_a  FF      +12.33            -2.10             -2.10
shift   SS      +21.38            -2.15             -2.17
shift   FF      +12.33            -2.10             -2.10
======  ======  ================  ================  ===========

The block's check, worst difference of each kind (ps). The late figures
agree before and after within 0.01 ps.

======  ======  ==============  ==============  ===========  ===========  ===========
Mode    Corner  Output hold     Output hold     ctl_clk_out  ctl_clk_out  Output
                before          after           earliest,    earliest,    setup
                                                before       after
======  ======  ==============  ==============  ===========  ===========  ===========
rate_a  SS      +181.96         -2.87           +36.67       -0.95        +2.70
rate_a  TT      +125.55         -2.61           +27.96       -0.58        +2.53
rate_a  FF      +95.84          -2.76           +23.03       -0.48        +2.77
rate_b  SS      +181.65         -2.86           +36.36       -0.95        +2.70
rate_b  TT      +125.19         -2.61           +27.61       -0.59        +2.52
rate_b  FF      +95.33          -2.76           +22.52       -0.48        +2.77
shift   SS      +43.57          -2.83           n/a          n/a          +2.81
shift   TT      +33.13          -2.50           n/a          n/a          +2.47
shift   FF      +27.47          -2.55           n/a          n/a          +2.58
======  ======  ==============  ==============  ===========  ===========  ===========

All nine views pass the new check, and the old views fail it in every
session. The old check passes both. The failing case printed:

.. code-block:: text

   block_model: rate_a SS damaged: dac_data[12] min: model 546.49 ps, netlist 536.79 ps
   block_model: rate_a SS damaged: dac_data[7] max: model 261.49 ps, netlist 271.34 ps
   block_model: rate_a SS damaged: s_axi_rdata[5] max: missing arc (netlist 162.20 ps)
   handoff-model-check-bad: the check refused the damaged model as expected

The old check does not name ``dac_data[12]``.

The top's sign-off (``--only slack,corners``) passed with the lanes' new
shift views in every mode, as ``signoff/fulmar_dpd.toml`` now names them,
and with the lanes' old rate A views:

==================================  ===============  ===============
Figure                              Before           After
==================================  ===============  ===============
Setup, rate_a SS                    +22.1 ps         +22.1 ps
Hold, worst (FF, spine)             +0.38 ps         +0.38 ps
Hold from a lane output, FF         +63.0 ps         +54.7 ps
Output hold, shift SS               +102.0 ps        +98.9 ps
scan_en into the lanes, shift       not timed        +1,421 ps setup (SS), +130.9 ps hold (FF)
==================================  ===============  ===============

4 Not run
=========

``make signoff`` did not run, nor the lane's sign-off, flat timing or
``make handoff``. The top's layout and sign-off groups other than slack and
corners come from the build of commit e5bd8df and were not run on these
views. The lane's views have no check of their own in make: the table
above comes from a session written for this run. The output hold of the
block's check lies 0.13 ps inside its 3 ps bound at SS, since the early
arcs take the late arcs' load dependence, which reads 2.5 to 2.9 ps early
at 5 fF.
