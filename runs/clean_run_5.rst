.. ----------------------------------------------------------------------------
.. clean_run_5.rst    make signoff of the mended spine
.. ----------------------------------------------------------------------------

=====================================================
Run clean_run_5: make signoff of the mended spine
=====================================================

Run clean_run_5 builds both levels with the four fixes of the spine (review
rows DR22 to DR25) on release 1.2's flow, from clean clones of ``main``, and
runs the steps of ``make signoff``. The lane RTL did not change, so the lane
is that of release 1.2's flow. Every step has run. The lane signs off, and
its clock report fails. The top fails sign-off on setup (-4.07 ps at SS)
and on two exceptions of the shift SDC that match no path, and two of the
project's own checks fail (the block views against the routed netlist, and
flat timing). Section 4 gives the causes.

1 Fixes and their tests
=======================

Each fault was reproduced by a test before its fix. The table gives the
tests and their results on the RTL before the fixes (commit 8d02320) and on
the fixed RTL (commit 386af7a).

=================================  =========================================  ===================================
Test                               Before                                     After
=================================  =========================================  ===================================
``make sim-poweron``, 128 random   6 fail (``STATUS.channel`` 2 with          128 pass
power-ons with only clk_a          ``CTRL`` 0, realign 0, acc_busy after
                                   the refresh)
Top testbench ``power_on``,        12 of 400 fail (``STATUS`` 0x1c4)          400 pass
Verilator random starts
``drain_after_ctl_reset``,         drain ends on channel 6 (to rate B) and    ends on channel 0
both rate directions               5 (to rate A) with ``CTRL.channel`` 0
``drain_across_ctl_reset``         drain ends on channel 2                    ends on channel 0
``adapt_channel``                  ``CNT_RETIRE`` 2, two accumulators of the  0, none changed
                                   old table changed
``make sim-switch``, core reset    61 of 301 points under 440 ps each way,    none, narrowest 444.4 ps
at 301 points, 20 ps apart         narrowest 2.2 ps
=================================  =========================================  ===================================

The first form of the clock select fix (commit 612dc43) took core_rst_n off
the stage. The power-on run then timed out in 67 of 128 power-ons: an enable
powered up set on a still clk_b kept clk_a from being requested. Commits
289004c and 81fa2bc clear the input that ``rate_sel`` does not name during
core reset after a wait on the named clock (specification, section 4.1),
and with that the run passes. The same run found a stale ``CTRL.channel``
on the first edge of a two-edge core reset, which commit e03b2b3 mends by
clearing the two flops that carry the ctl reset into core_clk while both
resets are asserted.

The wait's clear into the other input's enable synchronizer is a crossing
from clk_a to clk_b and back. Timed as a recovery check with no common
period, it read -86 ps at placement and -125 ps after the tree (first top
attempt of this run, stopped), and core_rst_n at scan speed into the waits
-4.4 ns in shift. Commits 71aa221 and 386af7a bound both in the SDCs.

Three mutants of the top survived the new code: the core reset term of the
``CTRL`` load in ``reg_core``, a bit of the picker's last entry, and a
constant of the bank rounding. New cases (``core_reset``, ``engine``,
``table_limits``) catch them, and ``make mutants-top`` caught 30 of 30 and
20 of 20 control mutants.

2 Steps
=======

The lane was built from a clean clone of commit 612dc43 with an empty build
folder. The clone was pulled forward before each top stage began, since no
commit between 612dc43 and 62b7c3a changed a lane input. A first top build
was stopped after global routing for the recovery checks of section 1.
The second top build ran at commit 62b7c3a through detailed routing. Commit
386af7a changed only the shift SDC, which the hold sessions and the shift
round read. A clean clone of 386af7a took a copy of that build folder, and
``make`` reran every stage whose inputs' content had changed: each hold
session after the tree and after global routing wrote a database
byte-equal to the earlier one (``4_cts``, ``5_1_grt``, ``5_1_timing``,
``5_1_select`` and ``5_1_clock`` compared by MD5), so the select stage and
clock round kept their results, and the detailed route of the same
``5_1_clock.odb`` was taken from the build at 62b7c3a.

The steps that do not need the top ran on the first clone at commit
3060e61, whose later commits change only documents, the top testbench and
the top SDCs.

========================  ======  ========  ===============================================
Step                      Result  Time      Note
========================  ======  ========  ===============================================
lane-gds                  PASS    1,872 s   synthesis to GDS
lane-views                PASS    227 s     LEF and nine Liberty views
lane-signoff              PASS    712 s     SIGNOFF PASS dpd_lane
lane-clock-report         FAIL    98 s      insertion 219.9 ps against the share of 215 ps
lane-clock-report-bad     PASS    24 s      a 10 ps limit is refused
scan-shift-lane           PASS    149 s     4 chains, 0 mismatches
scan-shift-lane-bad       PASS    160 s     a broken chain is refused
sim-fourstate             PASS    14 s      no unknown control output
sim-fourstate-bad         PASS    33 s      a run without reset is refused
sim-switch                PASS    44 s      RTL with core resets, narrowest 444.4 ps
sim-switch-bad            PASS    46 s      an unbalanced select stage is refused
sim-poweron               PASS    21 s      128 of 128 power-ons
sim-poweron-bad           PASS    2 s       resets released before the clocks fail
========================  ======  ========  ===============================================

The top's steps ran on the clean clone of commit 386af7a (its later commits
change documents only). ``top-gds`` was resumed after the SS round, so its
time covers the select stage, both FF rounds, the final stage and the GDS.

========================  ======  ========  ===============================================
Step                      Result  Time      Note
========================  ======  ========  ===============================================
top-gds                   PASS    10,299 s  from the routed select stage
top-handoff               PASS    382 s     LEF and nine block views
top-check-shift-bad       PASS    23 s      a released clk_a enable in shift is refused
top-eco-clock-bad         PASS    26 s      a 30 ps clock-pin limit is refused
handoff                   PASS    14 s      both levels with a manifest
handoff-bad               PASS    2 s       a hand-off with a file missing is refused
handoff-model-check       FAIL    119 s     s_axi_rresp[1] off by 3.9 to 5.4 ps in every view
handoff-model-check-bad   PASS    2 s       a damaged view is refused
top-signoff               FAIL    2,846 s   slack and exceptions fail, 26 checks pass
flat-timing               FAIL    1,259 s   rate_a SS setup -20.7 ps, the other five pass
flat-timing-bad           PASS    430 s     its failing cases fail
slvt-share                PASS    11 s      5.15% over both levels, lane 4.69%
slvt-share-bad            PASS    12 s      a 0.1% limit is refused
scan-shift-top            PASS    704 s     36 chains, 51,108 flops, 0 mismatches
scan-enable-bad           PASS    195 s     scan_en moved late and early is refused
sim-switch-netlist        PASS    2,095 s   443.8 ps (SS) and 444.4 ps (FF), with core resets
sim-switch-netlist-bad    PASS    615 s     a slower output NAND is refused
========================  ======  ========  ===============================================

3 Figures
=========

The lane's sign-off (SIGNOFF PASS dpd_lane) gave setup +24.9 ps at SS, hold
+3.94 ps at FF in every mode, 12.457 mW, 142,058 um of wire, IR drop 0.51%
and 0 DRC. Run hold_run_1, before the kept chain ends, read +24.7 ps,
+4.30 ps and 12.461 mW.

The top's stages gave these figures.

=================================  ==============================================
Stage                              Figures (SS in rate_a, hold at FF)
=================================  ==============================================
Synthesis                          22,330 cells, 4,415 flops, 145 clock gates
Placement                          setup +0.7 ps (ideal clocks)
Tree and hold                      1,497 hold cells (rate A), 404 (shift), then
                                   +5.4 ps and +7.4 ps
Global route                       no overflow, setup +9.9 ps after repair, 126
                                   hold cells, then +7.6 ps (rate A) and +7.2 ps
                                   (shift)
Clock-pin slew (grt)               two leaf nets split, then 38.7 ps at TT
Detailed route                     86.6 min on a loaded machine, 0 violations,
                                   232,863 um
Clock-pin slew (routed)            39.5 ps at TT, none over 50 ps, kept
SS round                           setup -0.04 ps, hold +12.48 ps at SS: 13 nets
                                   changed, a patch route of 552 nets with
                                   28,582 held
Select stage (routed)              0.65 ps, built cells kept
FF round, rate A                   hold -3.17 ps: 4 hold cells, 46 nets routed
                                   in 5,224 s, 899 violations left between held
                                   wires alone
FF round, shift                    hold +0.07 ps under the 2.5 ps margin: 1 hold
                                   cell, 3 nets routed in 4,521 s
Final                              setup -4.07 ps at SS, 56,030 um2 (69%)
=================================  ==============================================

The top's sign-off (SIGNOFF FAIL fulmar_dpd, 26 checks passed) read these
figures.

=================================  ==============================================
Figure                             clean_run_5
=================================  ==============================================
Setup, rate_a SS                   -4.07 ps, one endpoint
                                   (``u_spine.u_engine.u_pending.commit_data[5]``)
Hold, FF                           +2.00 ps (rate modes), +5.56 ps (shift)
Register clock-pin slew, TT        39.5 ps, none over 60 ps
Power                              170.6 mW
IR drop                            0.89% (VDD), 0.92% (VSS)
Wire                               232,910 um
DRC                                0 (the 899 router violations between held
                                   wires are not deck violations)
Exceptions                         two of 39 match no path
=================================  ==============================================

The SS round's patch route found pin access in 1 minute, and its first
attempt's router iterations read 3,198 violations after 19 minutes, then
1,043 after about 10 more. The third iteration stopped on DRT-1231, no
access point at the SI pin of the scan flop
``u_spine.u_engine.g_bank[0].u_bank.queue_step[3][12]``, after 46 minutes
in all, and that flop's nets joined a second attempt, whose first iteration read 3,261 violations after 20
minutes. That attempt ended with 899 violations, all between held wires
alone, which the round counts and leaves for sign-off's DRC::

  patch: attempt 2 left 899 violations, 899 between held wires alone
  patch: 557 nets rerouted in 7320 s, their wire 12838.8 um before and
  12892.2 um after, block 232764.5 um before and 232817.9 um after

The routed select stage then kept the built cells (worst distortion
0.65 ps). The router's first iteration works over the whole die whatever the
patch holds, so a patch costs about what the top's detailed route does.

The hold repair cells before detailed routing number 2,027, against 7,226 in
release 1.1 and 2,052 in run hold_run_1.

4 What failed or went unchecked
===============================

- ``make lane-clock-report`` fails: the lane's insertion is 219.9 ps at SS
  against its share of 215 ps. A lane built at commit 7ad20ab (release 1.1)
  on the same machine reads 205.1 ps on the same register
  (``u_column_3.table_entry[64][1]``), with the root gate at the same place
  and the same tree levels. The ``clk`` pin's net carries 14.9 fF against
  10.4 fF and takes 33.7 ps against 24.6 ps, and each level below is 1 to
  2 ps slower, 14.8 ps in all:

  ====================  ===========  ===========
  Point (ps, SS)        7ad20ab      clean_run_5
  ====================  ===========  ===========
  ``clk`` port          24.6         33.7
  root gate             48.9         59.7
  first tree buffer     69.1         80.2
  second tree buffer    95.7         108.2
  leaf buffer           130.5        144.4
  column clock gate     164.3        178.1
  register clock pin    169.9        183.8
  ====================  ===========  ===========

  The table reads the clock path of that register's setup check from the
  ``clk`` port's edge, so it holds the early arrivals with their derate.
  The lane's clock report reads the late arrivals, 205.1 and 219.9 ps.

  The net has the same route in both (71.6 um on M5, 3.4 um on M4), so the
  extra load is coupling. The lane's tree database of this run, with a
  double-spacing rule (0.048 um on M4 and M5, 0.064 um on M6) assigned to
  the ``clk`` net and routed again, read 205.3 ps at SS after detailed
  routing in the lane's clock report (skew 25.7 ps, slew 57.8 ps). Commit
  ef1ca3c puts the rule in the lane flow (run lane_clock_1).
- The top misses setup by 4.07 ps at SS on one endpoint,
  ``u_spine.u_engine.u_pending.commit_data[5]``, which the SS round had met.
  The two FF rounds that follow it time FF only, and their hold cells slowed
  that path at SS. Commit f6b3494 adds a last SS round after them, and
  commit a431321 makes a round try plain flavour swaps before any repair
  that changes nets. On this run's ``5_5_eco`` database the last round
  swapped one cell (``cell_8998``, OA211x2 RVT to LVT) and read +7.31 ps
  with no route. Neither change has been through a full run.
- Sign-off's exceptions check fails: the shift SDC bounded an expired
  wait's clear of the other enable (``set_max_delay`` and ``set_false_path
  -hold`` from the waits to the enables), but in shift scan_mode holds both
  clears, so the path does not exist. Commit 2adfd34 takes the two lines
  out of the shift SDC. With it, sign-off's crossings, exceptions,
  constrained and sdc checks pass on this run's database (``signoff run
  --only`` those four, 13, 3, 26 and 32 items).
- ``make handoff-model-check`` fails in all nine views on one port,
  ``s_axi_rresp[1]`` (output setup +3.86 to +5.33 ps, output hold -4.29 to
  -5.39 ps, against 3 ps). Its port buffer (``output1207``) was placed by
  its driver, 132 um from the pin, so 1.9 kOhm and 23.7 fF of port net lie
  behind the last cell. The block's Liberty view puts the 5 fF load on the
  buffer and has no place for the wire's resistance. Over all 587 outputs
  the view's error follows the port net's resistance times 5 fF. Commit
  dc14efe moves every output buffer further than 10 um from its pin beside
  it after global placement. On a placement of the next build the furthest
  is 5.0 um, with the same placement slack. It has not been routed.
- Flat timing fails in rate_a at SS: setup -20.7 ps, 89 endpoints in
  ``u_lane_7``, all from the top register ``u_commit_group_1.lane_rst_n``.
  The top's reset net to lanes 4 to 7 (``net4280``, 167 um on M2 and M4,
  5.3 kOhm to lane 7, 16.1 fF at each lane pin) reaches lane 7's ``rst_n``
  with a slew of about 750 ps. The top, timed with the lane's views, reads
  +97.6 ps on the same path. The parts of the 118 ps gap are given below.

  ======================================================  ========
  Part                                                    ps
  ======================================================  ========
  Slew at the lane pin (the view's setup is one number    97.7
  for a 0 ps slew, and its pins carry no slew limit)
  The view written without the lane's 5% derates          21.2
  Clock at the lane's clk pin (the view lumps its load)   2.5
  Remainder (slew at the pin, 743 against 751 ps)         -3.1
  ======================================================  ========

  Not mended. The cures are a driver for each lane's reset at its pin, a
  port buffer on the lane's ``rst_n``, a transition limit on the lanes'
  input pins in the top's repair, and views that keep the derates. A flat
  slew check lists 81 data pins over the 320 ps library limit, among them
  commit-bus inputs of lanes 0 to 3, which the top with views does not see.
- Each routed round that changed a net cost a patch route of about a full
  detailed route: 122 minutes for 13 changed nets (SS), 87 for 8 (FF, rate
  A), 75 for 2 (FF, shift).
