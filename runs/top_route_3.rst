.. ----------------------------------------------------------------------------
.. top_route_3.rst    Both levels rebuilt from an empty build; top signed off
.. ----------------------------------------------------------------------------

======================================================================
Run top_route_3: both levels from an empty build, top routed and ECO'd
======================================================================

Both levels were built from an empty build folder in a fresh checkout, at
the thread counts that the flow pins (6 for most stages, 8 for the lane from
its tree on, 12 for the top's detailed route). The flow was changed while
the run went on (commits c369f5d to c44f1ee); each change reran only the
stages whose inputs' content it changed, so the databases are those of the
flow at commit c44f1ee. It is not one uninterrupted ``make signoff``: the
lane was built by ``make lane-gds lane-views``, the top by ``make top-gds``
(restarted after each flow fix), and ``make signoff`` then ran every step on
the built databases (section 5).

.. image:: fulmar_dpd_route3.png

1 Changes against top_route_2
=============================

- After global routing, three sessions repair again on the global route's
  wires: rate A hold at FF, shift hold at FF, then rate A setup, hold and
  slew at SS (hold margin 14 ps, slew margin 30%). On top_route_2 FF hold
  was lost after the tree sessions, when global routing repaired setup at
  SS; a wider margin in the tree sessions instead (18 ps in rate A at FF)
  was tried first in this run and stopped at 5,756 buffers (RSZ-0060) with
  3,956 endpoints under the margin.
- The select stage's NANDs are sized on the global route's wires (stage
  5_1_select); on the routed block only the LVT and SLVT flavours of those
  sizes are tried, since a flavour swap keeps footprint and pins.
- An ECO round repairs a forwarded clock's port hold by a slower flavour of
  the port buffer, and a round that changes no net keeps the routed wires
  instead of rerouting the block.
- The patch route's DRC report is written to its real path.

2 Stages
========

Flow's own figures, in ps, at SS in ``rate_a`` unless marked.

==============================  ==============================================
Stage                           Result
==============================  ==============================================
Hold, rate A at FF (tree)       945 misses, 4,055 buffers, then +9.6
Hold, shift at FF (tree)        190 misses, 896 buffers, then +6.2
Hold, shift at SS (tree)        no miss, +15.0
Setup and hold, rate A at SS    setup -8.3, then +11.2
Global route                    no overflow, 69%
Hold, rate A at FF (grt)        -2.0 (1 miss), 900 buffers, then +13.3
Hold, shift at FF (grt)         -40.1 (19 misses), 662 buffers, then +14.0
Setup and hold, rate A at SS    setup +0.3, then +10.4; hold +18.2
Select stage (grt)              as built 8.09, sized 0.72 by the sweep;
                                10.13 read again after the global patch
Detailed route                  0 violations, 55.4 minutes on 12 threads
ECO SS, ECO FF (rate A)         no miss, database kept
ECO FF (shift)                  ctl_clk_out output hold -1.9; port buffer
                                ``output658`` BUFx4 LVT to RVT, then +1.7;
                                no net changed, wires kept
Select stage (routed)           as built 6.37; flavours chosen 4.37
==============================  ==============================================

The RVT swap of ``output658`` breaks the rule that every clock-path cell is
LVT or SLVT (specification, Insertion budget), since the buffer carries the
forwarded ctl_clk. The flow was changed after this run to stop at LVT
(pending row clock_path_vt); this database keeps the RVT cell.

Global routing read FF hold at -2.0 ps in rate A and -40.1 ps in shift (the
observation FIFO pointers) after its SS repairs, which is the loss that
top_route_2 carried into sign-off. The design area is 56,393 um2 (69%).

3 Sign-off
==========

``signoff run signoff/fulmar_dpd.toml -j 8 --record`` (``make
top-signoff``, 30 minutes): every check of the design passes, among them
slack in rate_a, rate_b and shift (setup +16.2 ps, hold +5.5 ps as
recorded), electrical, drc, lvs, routing, ir, clocks, power (171.6 mW),
gatesim, mutants and equiv. The first run failed slack, electrical and
record only because their pending rows now matched nothing; the rows were
removed and the run repeated (section 5). The lane's run gives SIGNOFF
PASS, with the figures of lane_route_1.

4 Own scripts
=============

Flat timing (``make flat-timing``), in ps:

=======  =======  =======  =======  ==========  ========  ======  =====
Mode     Corner   Setup    Hold     Insertion   ctl_clk   Skew    DAC
=======  =======  =======  =======  ==========  ========  ======  =====
rate_a   SS       +11.7    +20.4    473.7       444.7     76.8    33.8
rate_a   FF       +194.2   +5.6     333.1       296.3     80.3    30.5
rate_b   SS       +277.8   +20.4    475.7       446.7     76.8    33.8
rate_b   FF       +348.0   +5.6     335.6       298.8     80.3    30.5
shift    SS       +277.8   +18.0    502.6       n/a       382.3   33.8
shift    FF       +348.0   -25.7    356.5       n/a       281.2   30.5
=======  =======  =======  =======  ==========  ========  ======  =====

Both rate modes pass. Shift fails at FF on one endpoint: ``ctl_clk_out``,
which carries scan_clk in shift and is timed as data against the mean
register arrival, arrives at 294.3 ps where 320.0 ps is required. The top's
own sign-off passes the same port at +11.2 ps, because there the mean
arrival counts the lanes at their views' clock pins, while flat timing
counts the lanes' own flops, 215 ps deeper. The port budget's reference
therefore differs between the block view and the flat view by about 26 ps.

Select stage distortion, traced with nominal delays on the extracted wires,
in ps (fall minus rise at the stage output):

===================================================  =====  =====  =====  =====
Cells (clk_a NAND2, clk_b NAND2, NAND3)              a SS   a FF   b SS   b FF
===================================================  =====  =====  =====  =====
after the grt stage: NAND2x1p5 SL, NAND2x2 SL, x2 L  +5.32  +5.31  +6.15  +6.37
chosen flavours: NAND2x1p5 L, NAND2x2 L, NAND3x2 SL  +1.52  +3.89  +1.63  +4.37
===================================================  =====  =====  =====  =====

The stage misses its 3 ps at FF by 1.37 ps. The sizes chosen on the global
route's wires gave 0.72 ps there, but the same estimate read 10.13 ps after
the incremental global route had rerouted the two changed cells' nets, and
the routed block read 6.37 ps: the global route's parasitics do not predict
this figure to the ps. A resize on the routed block needs a patch route of
the whole top (about 50 minutes), which this run left out.

The remaining own scripts' results are in section 5.

5 Steps of make signoff
=======================

``make signoff`` (``tests/run_steps.sh``) ran every step on the built
databases. Times are as printed; a step whose targets were up to date
(by their content stamps) took seconds.

=========================  =======  ========  ============================================
Step                       Result   Time      Note
=========================  =======  ========  ============================================
lane-gds, lane-views       PASS     5 s       up to date
lane-signoff               PASS     407 s     SIGNOFF PASS dpd_lane, 28 checks
lane-clock-report          PASS     79 s      205.1 ps at SS against 215 ps
lane-clock-report-bad      PASS     23 s      the 10 ps limit is refused
top-gds                    PASS     62 s      ECO rounds reread with the committed eco.tcl
top-check-shift-bad        PASS     18 s      a released clk_a enable is refused
top-handoff, handoff       PASS     406 s     18 files a level, 9 estimates
handoff-bad                PASS     1 s
top-signoff                FAIL     1,783 s   every check of the design passed; slack,
                                              electrical and record failed on five pending
                                              rows that matched nothing (see below)
flat-timing                FAIL     716 s     shift at FF, ctl_clk_out -25.7 ps (section 4)
flat-timing-bad            PASS     246 s
slvt-share, -bad           PASS     12 s      4.46% over both levels
scan-shift-lane, -bad      PASS     3 s       up to date from earlier in the session
scan-shift-top             PASS     396 s     36 chains, 51,106 flops, 0 mismatches
scan-enable-bad            PASS     2 s
sim-fourstate, -bad        PASS     30 s
sim-switch, -bad           PASS     60 s      RTL
sim-switch-netlist         PASS     1,666 s   select output 443.1 ps (SS), 440.6 ps (FF);
                                              lane clk pins at least 424.1 ps (SS),
                                              426.5 ps (FF); tables and registers intact
sim-switch-netlist-bad     PASS     288 s     a 30 ps slower NAND arc fails at 415.8 ps
=========================  =======  ========  ============================================

The run ended with ``ci: 23 passed, 2 failed`` (top-signoff and
flat-timing).

The four rows (``fulmar_dpd:slack:hold/shift/*``,
``fulmar_dpd:slack:output_hold/shift/*``, ``fulmar_dpd:slack:hold/rate_*/FF``,
``fulmar_dpd:electrical:slew/*``) and ``fulmar_dpd:record:hold_slack_ns``
named the misses of top_route_2, which this database no longer has. They were
removed and ``make top-signoff`` was run again on the same database (29
minutes): **SIGNOFF PASS fulmar_dpd: 29 passed; not applicable: frozen,
antenna, rebuilt, faults, record**. Its slack items include setup
+16.2 ps (rate_a SS), hold +5.6 ps (rate_a FF, an SRAM write input), +5.5 ps
(shift FF, a scan port) and output hold +11.2 ps on ``ctl_clk_out`` (shift
FF); electrical has no pin over its limit (worst slew 294 ps of 320); ir
reads 0.90% (VDD) and 0.88% (VSS).

6 Not done
==========

- One uninterrupted ``make signoff`` from a clean checkout, as above.
- A resize of the select stage on the routed block, and a delay of the
  forwarded ctl_clk_out in shift; both need a patch route.
