.. ----------------------------------------------------------------------------
.. clean_run_2.rst    make signoff from a clean checkout of 26c4ff0
.. ----------------------------------------------------------------------------

====================================================
Run clean_run_2: make signoff from a clean checkout
====================================================

``make signoff`` ran once, uninterrupted, on a fresh clone of commit 26c4ff0
with an empty build folder, at the thread counts that the flow pins (6 for
most stages, 8 for the lane from its tree on, 12 for the top's detailed
route). It built both levels to GDS with their hand-off views, ran both
sign-off configurations and every own script, and ended with
``ci: 25 passed, 0 failed`` after 16,069 s (4.5 hours). The top's routed database in this run is called top_route_4
below.

.. image:: fulmar_dpd_route4.png

1 Changes against top_route_3
=============================

Two misses of run top_route_3 were traced to their causes before this run.

The select stage distorted core_clk by 4.37 ps at FF. Reading the arcs of
the routed stage showed where: the edge at the input NANDs took 48 ps at FF
after 80 um of M4 and M5 from the pins beside the keep-out, and a NAND2
turned it into a rise 17.7 ps and a fall 7.3 ps long (clk_b, FF). The NAND3
then took back about 5 ps. The sizing stage on the global route had not
seen this, because a swap drops the estimated parasitics of the nets at the
swapped cell. Its candidates were read with those nets bare, which is why
its 0.72 ps became 10.13 ps once the wires were estimated again in run
top_route_3. The fixes are a BUFx16f at each clock pin, a BUFx6f beside
each input NAND, and a new estimate of the global route's wires before each
reading of the sizing stage.

``ctl_clk_out`` missed its shift-mode hold in flat timing by 25.7 ps at FF
while the block's sign-off passed it at +11.2 ps. Its budget counts from
the mean register arrival, which flat timing takes over the lanes' flops as
well, about 37 ps later at FF than the block's view. An HB4xp67 delay cell
(LVT) now sits ahead of the port buffer, about 36 ps at FF.

The table gives the select stage's distortion as the sizing stage reads it,
fall minus rise delay at the stage output in ps.

=====================================================  =====  =====  =====  =====
Reading                                                a SS   a FF   b SS   b FF
=====================================================  =====  =====  =====  =====
top_route_3, routed, flavours chosen                   +1.52  +3.89  +1.63  +4.37
global route, as built, with pin buffers               +2.98  +2.18  +0.42  +0.99
global route, sized (NAND2x1p5 L, NAND2x1 L, NAND3x2   +0.69  +0.77  -0.13  +0.24
SL, BUFx6f L), after the incremental route
top_route_4, routed, as built (kept)                   +0.96  +0.05  +0.40  -0.46
=====================================================  =====  =====  =====  =====

2 Steps and stage times
=======================

The table gives each step of ``make signoff`` with its result and time as
the run printed them.

======================  ======  =======  ==============================================
Step                    Result  Time     Note
======================  ======  =======  ==============================================
lane-gds                PASS    2,083 s  synthesis to GDS, identical to run top_route_3
lane-views              PASS    179 s    LEF and nine Liberty views
lane-signoff            PASS    455 s    SIGNOFF PASS dpd_lane, 27 passed
lane-clock-report       PASS    89 s     205.1 ps against 215 ps
lane-clock-report-bad   PASS    25 s     a 10 ps limit is refused
top-gds                 PASS    6,146 s  synthesis to GDS, detailed route 62.5 minutes
top-check-shift-bad     PASS    19 s     a released scan enable is refused
top-handoff             PASS    438 s    block LEF, nine Liberty views, netlist, SPEF
handoff                 PASS    101 s    18 files a level, manifest
handoff-bad             PASS    2 s      a missing view is refused
top-signoff             PASS    2,108 s  SIGNOFF PASS fulmar_dpd, 28 passed
flat-timing             PASS    844 s    six sessions pass
flat-timing-bad         PASS    305 s    slow lane root and tight slew refused
slvt-share              PASS    7 s      4.45%
slvt-share-bad          PASS    6 s      a 0.1% limit is refused
scan-shift-lane         PASS    134 s    4 chains, 5,840 flops, 0 mismatches
scan-shift-lane-bad     PASS    139 s    a broken chain is refused
scan-shift-top          PASS    426 s    36 chains, 51,106 flops, 0 mismatches
scan-enable-bad         PASS    2 s      late and early scan_en refused
sim-fourstate           PASS    8 s      no unknown control output
sim-fourstate-bad       PASS    25 s     a run without reset is refused
sim-switch              PASS    48 s     RTL, 444.4 ps
sim-switch-bad          PASS    45 s     an unbalanced select stage is refused
sim-switch-netlist      PASS    2,059 s  SS and FF, 443.7 and 444.4 ps
sim-switch-netlist-bad  PASS    376 s    a 30 ps slower NAND arc is found
======================  ======  =======  ==============================================

The top's stages took these times, read from the dates of their logs.

==============================  ========  ===========================================
Stage                           Time      Flow's figures (ps, SS in rate_a unless marked)
==============================  ========  ===========================================
Synthesis to power grid         1.7 min
Placement                       4.4 min
Clock tree and setup            2.9 min   groups 485.9 to 510.0 against 499.8
Hold, rate A at FF (tree)       1.5 min   952 misses, 4,062 buffers, then +9.6
Hold, shift at FF and SS        2.6 min   185 misses, 891 buffers, then +10.0 and +15.0
Setup, rate A at SS (tree)      1.3 min   -8.3, then +11.2
Global route                    5.3 min   setup +0.3, hold +8.1, no overflow, 69%
Hold, rate A and shift at FF    3.8 min   1,476 and 797 buffers, then +13.2 and +13.5
Setup, rate A at SS (grt)       1.5 min   -61.0, then +10.1
Select stage (grt)              8.0 min   2.98 as built, 0.77 sized
Detailed route                  62.5 min  0 violations, 12 threads
ECO rounds SS, FF, shift        3.9 min   no miss in any, database kept
Select stage (routed)           0.8 min   0.96, built flavours kept
Final, GDS, extraction          4.9 min   setup +20.9, hold +19.2, 56,447 um2, 70%
==============================  ========  ===========================================

3 Sign-off
==========

``make lane-signoff`` gave **SIGNOFF PASS dpd_lane: 27 passed; not
applicable: lock, frozen, macros, antenna, rebuilt, levels, faults** (SS
setup +11.7 ps, FF hold +6.7 ps, IR 0.40% VDD and 0.50% VSS), the same
figures as run top_route_3, because the lane's databases are identical.

``make top-signoff`` (``signoff run signoff/fulmar_dpd.toml --record``, 35
minutes) gave **SIGNOFF PASS fulmar_dpd: 28 passed; not applicable: lock,
frozen, antenna, rebuilt, faults, record**. It rewrote ``runs/signoff.csv``
with these figures. Selected items, as printed:

=============================  ==========================================================
Item                           Result
=============================  ==========================================================
setup/rate_a/SS                +20.9 ps, picker ``last_entry[4]`` to ``last_entry[3]``
hold, worst over modes         +5.7 ps (shift, FF), ``scan_in[33]`` to a retire counter
output_hold/rate_a/FF          +18.1 ps, ``s_axi_bvalid`` (+48.9 ps in top_route_3, before
                               the ``ctl_clk_out`` delay)
output_hold/shift/FF           +48.6 ps worst, ``scan_out[32]``; ``ctl_clk_out`` above it
electrical slew, worst         298.3 ps of 320 (FF), a scan-enable pin of the pending table
clocks, slew at clock pins     54.5 ps of 60 (TT)
ir                             0.90% VDD, 0.88% VSS, of 2%
power                          171.7 mW (workload, rate_a, TT)
drc                            pass, deck on 171 of 855 windows, markers only in the 17
                               rules that stock blocks break too
lvs, routing                   0 opens, 0 shorts, 0 router violations
mutants                        30 of 30 and 20 of 20 control caught
coverage                       98.8% lines, 98.6% branches
=============================  ==========================================================

4 Own scripts
=============

Flat timing (``make flat-timing``, six sessions, 14 minutes) passed every
mode and corner. Figures in ps, as its summary printed them.

======  ======  ======  =====  =========  =======  =====  ====  ======
Mode    Corner  Setup   Hold   Insertion  ctl_clk  Skew   DAC   Result
======  ======  ======  =====  =========  =======  =====  ====  ======
rate_a  SS      +11.7   +19.2  490.5      491.6    73.7   30.4  PASS
rate_a  FF      +200.6  +6.7   347.7      337.7    76.8   27.1  PASS
rate_b  SS      +244.1  +19.2  500.4      501.5    73.7   30.4  PASS
rate_b  FF      +350.9  +6.7   354.8      344.8    76.8   27.1  PASS
shift   SS      +289.4  +16.7  512.9      n/a      392.4  30.4  PASS
shift   FF      +350.9  +6.7   352.2      n/a      276.8  27.1  PASS
======  ======  ======  =====  =========  =======  =====  ====  ======

Shift at FF, which failed on ``ctl_clk_out`` (-25.7 ps) in run top_route_3,
now passes with +6.7 ps at its worst endpoint. Insertion rose by about 17
ps at SS against run top_route_3 (490.5 ps from 473.7 ps in rate_a), the
delay of the two pin buffers, and stays 99.6 ps inside 600 ps.
``make flat-timing-bad`` failed as it must on a lane with a slow root (DAC
spread 135.9 ps) and on a 20 ps clock slew limit.

The other scripts gave the following.

=============================  ==================================================================
Script                         Result
=============================  ==================================================================
lane-clock-report              205.1 ps at SS against the lane's 215 ps share, PASS
slvt-share                     4.45% over both levels (8,418 of 188,985 cells), lane 4.15%
scan-shift-lane, -top          lane 4 chains, 5,840 flops, top 36 chains, 51,106 flops, 0 mismatches,
                               scan_en window kept
sim-fourstate                  no unknown control output after an 8.0 ns reset
sim-switch (RTL)               narrowest pulse 444.4 ps, tables and registers unchanged
sim-switch-netlist             443.7 ps (SS) and 444.4 ps (FF) at the select output, lane
                               ``clk`` pins at least 425.8 ps (SS) and 431.1 ps (FF), tables and
                               registers unchanged
failing cases                  every ``-bad`` step failed its bad input as it must
=============================  ==================================================================

``make handoff`` collected 18 files of each level with their SHA-256 into
``build/handoff``, from a clean tree at 26c4ff0. Nine of the block's files
(its Liberty views) are marked as estimates, because the SRAMs have a
typical view only, and its GDS is marked for the empty SRAM cells.

A query of the final databases (not a committed check) counted the cells
on clock networks by flavour: the top has 5,193 LVT, 883 SLVT and 20 RVT
cells in ``rate_a``, and each lane 5,848 LVT, 608 SLVT and 10 RVT. Every
RVT cell is a dummy load of the tree builder (``clkload*``), whose output
drives nothing, so no clock passes through an RVT cell. The ``ctl_clk_out``
port buffer is LVT again.

5 Notes
=======

- Each ``make`` call reran the three ECO rounds of the top (about 1.5
  minutes), because a round that keeps the database copies it with the
  input's date, older than its stamp. The ``handoff`` step did so in this
  run. The copy is now dated when it is written (a later commit). The
  databases are the same either way.
- The log of the last ECO round was empty after the ``handoff`` step's
  rerun. Its lines are in the step's own log.
- A development build of the same commit, routed on 8 threads beside this
  run, gave the same netlist and the same extracted figures, and its flat
  timing and switch simulation were read before this run reached them.
