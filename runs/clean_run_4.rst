.. ----------------------------------------------------------------------------
.. clean_run_4.rst    make signoff from a clean checkout of 7ad20ab
.. ----------------------------------------------------------------------------

====================================================
Run clean_run_4: make signoff from a clean checkout
====================================================

``make signoff`` ran once, uninterrupted, on a fresh clone of commit 7ad20ab
with an empty build folder, on the machine of run clean_run_3, at the
thread counts that the flow pins (6 for most stages, 8 for the lane from
its tree on, 12 for the top's detailed route and ECO rounds). It built both
levels to GDS with their hand-off views, checked the block's Liberty views
against its routed netlist, ran both sign-off configurations and every own
script, and ended with ``ci: 28 passed, 0 failed``
after 14,262 s (4.0 hours; started 21:14, ended 01:17). Both levels gave **SIGNOFF PASS**, the top in ``rate_a``,
``rate_b`` and ``shift``.

.. image:: fulmar_dpd_route5.png

1 Changes against run clean_run_3
=================================

Run clean_run_3 failed sign-off's clock-pin slew limit at TT (60 ps on this
kit) at one register, 64.5 ps at ``u_spine.u_reg_axi.write_word[3]``, the
far end of the leaf net ``clknet_leaf_3_net658`` (14 registers over about
100 um from a buffer near one end). No stage of the flow read clock-pin
slew. Three commits answer it:

- a256b07 adds ``flow/lib/eco_clock.tcl``: a round that times the block at
  TT, and splits each leaf net with a register clock pin over its target.
  A BUFx16f (SLVT) at the centre of the slow pins takes the loads that lie
  nearer to it than to the net's driver. After detailed routing it runs as
  the first ECO round (``5_route`` to ``5_2_clock``, target 50 ps, a patch
  route, then extraction and a check against 60 ps that stops the flow on
  a miss). ``make top-eco-clock-bad`` is its failing case.
- 1ecd52e runs the same round on the globally routed block ahead of
  detailed routing (``5_1_select`` to ``5_1_clock``, ``PARASITICS=global``,
  target 42 ps), because a patch route after detailed routing reroutes the
  whole top (section 4). The split is made in the database: OpenROAD's
  ``insert_buffer`` stopped there with a floating-point error in the
  detailed placer.
- 7ad20ab removes the pending row of the clock slew miss, since a row that
  matches no failing item fails sign-off.

Nothing ahead of the new stage changed: the top's synthesized netlist is
the same file as run clean_run_3's, and the logs of every top stage up to
``5_1_select`` repeat that run's line for line (times, memory and folder
names aside), but for the HPWL that the two FF hold stages of the tree
print, 0.6 um apart (240,096.0 um against 240,095.4 um after legalization);
every stage figure is the same.

2 Steps and stage times
=======================

The table gives each step of ``make signoff`` with its result and time as
the run printed them.

========================  ======  ========  ==================================================
Step                      Result  Time      Note
========================  ======  ========  ==================================================
lane-gds                  PASS    1,937 s   synthesis to GDS, lane figures of run clean_run_3
lane-views                PASS    164 s     LEF and nine Liberty views
lane-signoff              PASS    374 s     SIGNOFF PASS dpd_lane, 27 passed
lane-clock-report         PASS    65 s      205.1 ps against 215 ps
lane-clock-report-bad     PASS    17 s      a 10 ps limit is refused
top-gds                   PASS    5,479 s   synthesis to GDS, detailed route 53.6 minutes
top-check-shift-bad       PASS    15 s      a released scan enable is refused
top-eco-clock-bad         PASS    20 s      8 clock pins over a 30 ps limit refused
top-handoff               PASS    286 s     block LEF, nine folded Liberty views, netlist, SPEF
handoff                   PASS    11 s      18 files a level, manifest
handoff-bad               PASS    1 s       a missing view is refused
handoff-model-check       PASS    77 s      nine views within 3 ps of the netlist
handoff-model-check-bad   PASS    1 s       a damaged view is refused
top-signoff               PASS    1,630 s   SIGNOFF PASS fulmar_dpd, 28 passed
flat-timing               PASS    725 s     six sessions pass
flat-timing-bad           PASS    249 s     slow lane root and tight slew refused
slvt-share                PASS    8 s       4.46%
slvt-share-bad            PASS    6 s       a 0.1% limit is refused
scan-shift-lane           PASS    115 s     4 chains, 5,840 flops, 0 mismatches
scan-shift-lane-bad       PASS    106 s     a broken chain is refused
scan-shift-top            PASS    402 s     36 chains, 51,106 flops, 0 mismatches
scan-enable-bad           PASS    2 s       late and early scan_en refused
sim-fourstate             PASS    8 s       no unknown control output
sim-fourstate-bad         PASS    22 s      a run without reset is refused
sim-switch                PASS    34 s      RTL, 444.4 ps
sim-switch-bad            PASS    35 s      an unbalanced select stage is refused
sim-switch-netlist        PASS    2,101 s   SS and FF, 443.7 and 444.4 ps
sim-switch-netlist-bad    PASS    372 s     a 30 ps slower NAND arc is found
========================  ======  ========  ==================================================

The top's stages took these times, read from the dates of their logs.

==============================  ========  ===========================================
Stage                           Time      Flow's figures (ps, SS in rate_a unless marked)
==============================  ========  ===========================================
Synthesis to power grid         1.5 min
Placement                       4.0 min
Clock tree and setup            2.6 min   groups as run clean_run_3
Hold, rate A at FF (tree)       1.5 min   4,062 buffers, then +9.6
Hold, shift at FF and SS        2.5 min   891 buffers, then +10.0 and +15.0
Setup, rate A at SS (tree)      1.2 min   +11.2
Global route                    4.4 min   setup +0.3, hold +8.1, no overflow
Hold, rate A and shift at FF    3.8 min   1,476 and 797 buffers, then +13.2 and +13.5
Setup, rate A at SS (grt)       1.7 min   +10.1
Select stage (grt)              7.7 min   0.77 sized
Clock-pin slew (grt), new       0.3 min   TT: 50.4, 45.2, 44.3 over 42; two nets split,
                                          then 41.1
Detailed route                  53.6 min  0 violations, 12 threads, 276,721 um
Clock-pin slew (routed), new    0.3 min   TT: worst 38.7, none over 50, database kept
ECO rounds SS, FF, shift        3.4 min   no miss in any, database kept
Select stage (routed)           0.6 min   0.96, built flavours kept
Final and GDS                   1.7 min   56,447 um2, 70%
==============================  ========  ===========================================

The grt round split ``clknet_leaf_3_net658`` (``write_word[3]`` and
``response[1]`` onto ``eco_clock_buffer_1`` at (65.6, 164.6) um) and
``branch_pad_net5484`` (``u_spine.u_obs_fifo.u_read.upper_half[9]`` onto
``eco_clock_buffer_2`` at (16.7, 149.7) um).

3 Sign-off
==========

``make lane-signoff`` gave **SIGNOFF PASS dpd_lane: 27 passed; not
applicable: lock, frozen, macros, antenna, rebuilt, levels, faults**, every
figure that of run clean_run_3 (SS setup +11.7 ps, FF hold +6.7 ps, 12.49
mW, 130,993 um of wire, IR 0.50%).

``make top-signoff`` (``signoff run signoff/fulmar_dpd.toml --record``, 27
minutes) gave **SIGNOFF PASS fulmar_dpd: 28 passed; not applicable: lock,
frozen, antenna, rebuilt, faults, record**. Its figures against run
clean_run_3:

========================  ===============  ===============
Figure                    clean_run_3      clean_run_4
========================  ===============  ===============
Setup (rate_a SS)         +23.3 ps         +23.8 ps
Hold (worst, FF)          +6.26 ps         +0.24 ps
Clock-pin slew at TT      64.5 ps (fail)   38.75 ps
Clock skew (figure)       364.9 ps         388.2 ps
Port skew (figure)        314.6 ps         314.5 ps
Power                     171.68 mW        171.70 mW
IR drop VDD / VSS         0.90% / 0.88%    0.90% / 0.88%
Wire                      276,653 um       276,721 um
Placed cells              32,929           32,931
========================  ===============  ===============

The worst hold, +0.24 ps at FF in every mode (+6.3 ps at TT, +17.6 ps at
SS), is the scan hop from ``u_spine.u_obs_fifo.u_read.upper_half[3]`` to
the SI pin of ``upper_half[9]``, the register that the grt round moved onto
its own buffer, which now takes its clock later than its neighbour. The
flow's FF ECO round read no hold miss there and so repaired nothing: its
rounds repair only below zero, and the 5 ps margin applies once a round
runs. The margin is listed under weaknesses in the README. Coverage
(98.8% / 98.6%), mutants (30 of 30, 20 of 20) and gatesim pass as before.
The record option rewrote ``runs/signoff.csv`` with this run's figures,
which is committed with this record.

4 The clock-pin slew round after routing
========================================

Before the grt round was written, the routed round was tried on run
clean_run_3's routed database (a copy, eight threads, with the first
version of the script, which used ``insert_buffer``). It found the two
pins of that run (64.5 and 58.0 ps), moved both registers onto a new
BUFx16f at (65.6, 164.6) um, and started the patch route. The router
rerouted the whole top: its first pass ended with 891 violations after
13 minutes, it stopped in its third pass on DRT-1231 (a pin of
``u_spine.u_engine.g_bank[0].u_bank.queue_step[1][14]`` without an access
point), the retry of ``flow/lib/patch.tcl`` cleared that cell's wires and
began again (1,774 violations after its first pass), and the 60-minute
time-out of the trial ended it in the retry's second pass. The round after
routing is therefore a safety net that costs about a second detailed route
and was not seen to finish; in this run it found nothing to split.
``make top-eco-clock-bad`` (the round's check against a 30 ps limit on the
routed block) failed as it must: 8 clock pins over 30 ps at TT.

5 The block's Liberty views against its netlist
===============================================

``make handoff-model-check`` (77 s) passed in all nine sessions, within
0.75 ps on input setup, 2.81 ps on output setup, 0.40 ps on input hold and
0.40 ps on ``ctl_clk_out``'s latest edge. The views put the earliest output
arrivals later than the netlist by up to 178.8 ps (SS, ``s_axi_rresp[1]``),
93.7 ps at FF, and ``ctl_clk_out``'s earliest edge by up to 36.2 ps
(reported, pending row handoff_liberty). ``make handoff-model-check-bad``
refused its damaged view.

6 Own scripts
=============

Flat timing (``make flat-timing``, six sessions) passed every mode and
corner. Figures in ps, as its summary printed them; the last column is the
largest clock slew at a clock-path pin of any kind.

======  ======  ======  =====  =========  =======  =====  ====  =====  ======
Mode    Corner  Setup   Hold   Insertion  ctl_clk  Skew   DAC   Slew   Result
======  ======  ======  =====  =========  =======  =====  ====  =====  ======
rate_a  SS      +11.7   +17.6  490.9      516.6    74.2   30.4  174.0  PASS
rate_a  FF      +199.6  +0.2   348.1      354.5    77.2   27.1  175.1  PASS
rate_b  SS      +240.8  +17.6  500.8      526.5    74.2   30.4  174.0  PASS
rate_b  FF      +350.9  +0.2   355.2      361.6    77.2   27.1  175.1  PASS
shift   SS      +289.4  +17.6  537.8      n/a      417.3  30.4  284.1  PASS
shift   FF      +350.9  +0.2   363.2      n/a      287.9  27.1  201.1  PASS
======  ======  ======  =====  =========  =======  =====  ====  =====  ======

Against run clean_run_3: hold at FF is +0.2 ps (+6.7 ps), on the path of
section 3; the ctl_clk insertion rose from 501.3 to 526.5 ps (limit 700 ps),
since the two AXI registers on ``eco_clock_buffer_1`` are now the latest
ctl_clk sinks; skew in the rate modes 74.2 ps at SS (73.4 ps; limit
100 ps). ``make flat-timing-bad`` failed as it must.

The other scripts gave the following.

=============================  ==================================================================
Script                         Result
=============================  ==================================================================
lane-clock-report              205.1 ps at SS against the lane's 215 ps share, PASS
slvt-share                     4.46% over both levels (8,420 of 188,987 cells), lane 4.15%
scan-shift-lane, -top          lane 4 chains, 5,840 flops, top 36 chains, 51,106 flops, 0 mismatches,
                               scan_en window kept
sim-fourstate                  no unknown control output after an 8.0 ns reset
sim-switch (RTL)               narrowest pulse 444.4 ps, tables and registers unchanged
sim-switch-netlist             443.7 ps (SS) and 444.4 ps (FF) at the select output, lane
                               ``clk`` pins at least 425.7 ps (SS) and 431.3 ps (FF), tables and
                               registers unchanged
failing cases                  every ``-bad`` step failed its bad input as it must
=============================  ==================================================================

``make handoff`` collected 18 files of each level with their SHA-256 into
``build/handoff`` at 7ad20ab. Its manifest names the commit as the run and
marks the tree not clean, with 0 changed and 1 untracked file: the run's
own output, ``signoff.log``, which the command that started the run wrote
into the checkout. Nine of the block's files (its Liberty views) are
marked as estimates, because the SRAMs have a typical view only.

CI (``.ci/run``, ``make test``, 13 steps) ran on a clean clone of b612ab5
(this run's ``runs/signoff.csv`` and picture on top of 7ad20ab) beside the
last steps of this run, and passed all 13.

7 Notes
=======

- The top's stages ran faster than in run clean_run_3 on the same machine
  and thread counts (``top-gds`` 5,479 s against 7,619 s; detailed route
  53.6 minutes against 76.3).
- The lane's clock report reads 58.3 ps of clock slew at SS against its own
  60 ps line; sign-off's clock-pin limit applies at TT, where the lane
  passes.
