.. ----------------------------------------------------------------------------
.. clean_run_3.rst    make signoff from a clean checkout of e28b77e
.. ----------------------------------------------------------------------------

====================================================
Run clean_run_3: make signoff from a clean checkout
====================================================

``make signoff`` ran once, uninterrupted, on a fresh clone of commit e28b77e
with an empty build folder, on a machine that had been replaced since run
clean_run_2 (nothing of the earlier build was left), at the thread counts
that the flow pins (6 for most stages, 8 for the lane from its tree on, 12
for the top's detailed route). It built both levels to GDS with their
hand-off views, checked the block's Liberty views against its routed
netlist, ran both sign-off configurations and every own script, and ended
with ``ci: 26 passed, 1 failed`` (the failed step is ``top-signoff``) after
17,656 s (4.9 hours). Every stage up to detailed
routing gave the figures of run clean_run_2. The detailed route came out
slightly different (276,653 um of wire against 276,693 um), and the top's
sign-off then failed one item, clocks, on one register clock pin. The
layout picture of run clean_run_2 stands for this run; no picture of its
own was drawn.

.. image:: fulmar_dpd_route4.png

1 Changes against run clean_run_2
=================================

The block's Liberty views of ``rate_a`` and ``rate_b`` had no arcs on the
1,188 pins timed against the clocks generated inside the block, a
self-related arc on ``ctl_clk_out`` and a clk_a latency of about 60 ps
(pending row handoff_liberty of run clean_run_2). Commit e30c927 writes them
with core_clk, ctl_clk and ``ctl_clk_out`` folded onto the mode's source
clock, the divide-by-two register bridged by its clock gate with the
register's delay annotated, and one rising-edge arc on ``ctl_clk_out``.
Commit e28b77e adds ``make handoff-model-check`` and its failing case as
steps of ``make signoff``. Nothing that the layout stages read changed.

The lane's nine views of this run are byte for byte those that the
views script of commit 3411a99 writes from the same lane database (both
written on this machine and compared with ``diff -r``), so the fold leaves
the lane alone.

2 Steps and stage times
=======================

The table gives each step of ``make signoff`` with its result and time as
the run printed them.

========================  ======  ========  ==================================================
Step                      Result  Time      Note
========================  ======  ========  ==================================================
lane-gds                  PASS    2,153 s   synthesis to GDS, lane sign-off figures of run clean_run_2
lane-views                PASS    193 s     LEF and nine Liberty views, the same bytes as the old script writes
lane-signoff              PASS    475 s     SIGNOFF PASS dpd_lane, 27 passed
lane-clock-report         PASS    92 s      205.1 ps against 215 ps
lane-clock-report-bad     PASS    27 s      a 10 ps limit is refused
top-gds                   PASS    7,619 s   synthesis to GDS, detailed route 76.3 minutes
top-check-shift-bad       PASS    20 s      a released scan enable is refused
top-handoff               PASS    422 s     block LEF, nine folded Liberty views, netlist, SPEF
handoff                   PASS    12 s      18 files a level, manifest
handoff-bad               PASS    1 s       a missing view is refused
handoff-model-check       PASS    117 s     nine views within 3 ps of the netlist
handoff-model-check-bad   PASS    1 s       a damaged view is refused
top-signoff               FAIL    1,943 s   SIGNOFF FAIL fulmar_dpd, 27 passed, clocks failed
flat-timing               PASS    757 s     six sessions pass
flat-timing-bad           PASS    312 s     slow lane root and tight slew refused
slvt-share                PASS    9 s       4.45%
slvt-share-bad            PASS    9 s       a 0.1% limit is refused
scan-shift-lane           PASS    165 s     4 chains, 5,840 flops, 0 mismatches
scan-shift-lane-bad       PASS    165 s     a broken chain is refused
scan-shift-top            PASS    505 s     36 chains, 51,106 flops, 0 mismatches
scan-enable-bad           PASS    2 s       late and early scan_en refused
sim-fourstate             PASS    8 s       no unknown control output
sim-fourstate-bad         PASS    31 s      a run without reset is refused
sim-switch                PASS    54 s      RTL, 444.4 ps
sim-switch-bad            PASS    41 s      an unbalanced select stage is refused
sim-switch-netlist        PASS    2,181 s   SS and FF, 443.7 and 444.4 ps
sim-switch-netlist-bad    PASS    342 s     a 30 ps slower NAND arc is found
========================  ======  ========  ==================================================

The top's stages took these times, read from the dates of their logs. The
stage figures are those of run clean_run_2 to the tenth of a ps; the run
took longer on this machine, detailed routing 76 minutes against 62.5.

==============================  ========  ===========================================
Stage                           Time      Flow's figures (ps, SS in rate_a unless marked)
==============================  ========  ===========================================
Synthesis to power grid         2.1 min
Placement                       6.7 min
Clock tree and setup            3.5 min   groups 485.9 to 510.0 against 499.8
Hold, rate A at FF (tree)       2.2 min   952 misses, 4,062 buffers, then +9.6
Hold, shift at FF and SS        3.7 min   185 misses, 891 buffers, then +10.0 and +15.0
Setup, rate A at SS (tree)      1.7 min   -8.3, then +11.2
Global route                    5.7 min   setup +0.3, hold +8.1, no overflow, 69%
Hold, rate A and shift at FF    5.0 min   1,476 and 797 buffers, then +13.2 and +13.5
Setup, rate A at SS (grt)       2.4 min   -61.0, then +10.1
Select stage (grt)              9.3 min   2.98 as built, 0.77 sized
Detailed route                  76.3 min  0 violations, 12 threads
ECO rounds SS, FF, shift        4.6 min   no miss in any, database kept
Select stage (routed)           0.8 min   0.96, built flavours kept
Final and GDS                   2.8 min   56,447 um2, 70%
==============================  ========  ===========================================

3 Sign-off
==========

``make lane-signoff`` gave **SIGNOFF PASS dpd_lane: 27 passed; not
applicable: lock, frozen, macros, antenna, rebuilt, levels, faults** with
the figures of run clean_run_2 (SS setup +11.7 ps, FF hold +6.7 ps, 12.49
mW, 130,993 um of wire).

``make top-signoff`` (``signoff run signoff/fulmar_dpd.toml --record``, 32
minutes) gave **SIGNOFF FAIL fulmar_dpd (not signed off): 27 passed;
failed: clocks; not applicable: lock, frozen, antenna, rebuilt, faults,
record**. The failing items, as printed:

::

  FAIL  clocks       24 of 27 items passed, 688 s
          fail slew/rate_a/TT: 64.539 ps (at most 60), u_spine.u_reg_axi.write_word[3]$_SDFFE_PN0P_/CLK; 1 of 4402 pins over
          fail slew/rate_b/TT: 64.539 ps (at most 60), u_spine.u_reg_axi.write_word[3]$_SDFFE_PN0P_/CLK; 1 of 4402 pins over
          fail slew/shift/TT: 64.539 ps (at most 60), u_spine.u_reg_axi.write_word[3]$_SDFFE_PN0P_/CLK; 1 of 4402 pins over

Its figures: setup +23.3 ps (+20.9 ps in run clean_run_2), hold +6.26 ps
(+5.73 ps), power 171.68 mW, IR drop 0.90% VDD and 0.88% VSS, wire length
276,653 um (276,693 um), coverage 98.8% lines and 98.6% branches, mutants
30 of 30 and 20 of 20. The record option rewrote ``runs/signoff.csv`` in
the run's checkout; that file is not committed from this run, and keeps the
figures of run clean_run_2, the release run.

A query of the final database (openroad, TT, with the run's SPEF; not a
committed check) found the pin at the far end of the leaf net
``clknet_leaf_3_net658``: a BUFx16f (SLVT) at x = 126 um drives 14
registers and one dummy load from x = 53 to 154 um, over 77 um of M4, 27
um of M2 and 13 um of M3 with no non-default rule (21.2 fF of wire). Its
registers see 26 to 32 ps of slew near the buffer, 58.0 ps at
``response[1]`` (x = 77 um) and 64.5 ps at ``write_word[3]`` (x = 53 um).
The flow's own timing at TT with its SPEF reads the same 64.5 ps, and
finds only these two clock pins above 45 ps. The flow's ECO rounds judge
slew against the 320 ps limit of the data pins, so they found no miss. The item is in ``signoff/pending``
(``fulmar_dpd:clocks:slew/*/TT``) with the cures to try: a clock-pin slew
check and repair in the ECO stage, and a smaller leaf cluster in the tree
stage. With that row, ``signoff run signoff/fulmar_dpd.toml --only clocks``
on the run's databases (its own output folder) printed ``SIGNOFF PARTIAL
fulmar_dpd (not signed off): 0 passed; open: clocks``, so the row names
the failing items.

4 The block's Liberty views against its netlist
===============================================

``make handoff-model-check`` (117 s, nine sessions, three corners of a mode
side by side at four threads) timed the routed block with its SPEF and the
lanes' views, and each of its nine hand-off views in a wrapper, under one
port environment, and compared every port. Every session passed. The
figures are the model's minus the netlist's at the worst port, in ps.

======  ======  ============  =============  ==========  ===========  ============
Mode    Corner  Input setup   Output setup   Input hold  ctl_clk_out  Output hold
                                                         latest       (reported)
======  ======  ============  =============  ==========  ===========  ============
rate_a  SS      -0.75         +2.61          -0.39       -0.31        +180.17
rate_a  TT      -0.41         +2.41          -0.26       -0.26        +123.53
rate_a  FF      -0.29         +2.62          +0.19       -0.22        +93.51
rate_b  SS      -0.75         +2.61          -0.39       -0.32        +179.85
rate_b  TT      -0.41         +2.40          -0.26       -0.26        +123.16
rate_b  FF      -0.29         +2.62          +0.19       -0.22        +93.00
shift   SS      -0.01         +2.71          0.00        n/a          +43.61
shift   TT      +0.01         +2.34          -0.01       n/a          +33.30
shift   FF      -0.01         +2.43          0.00        n/a          +27.70
======  ======  ============  =============  ==========  ===========  ============

Each session judged 1,903 figures within 3 ps. The output hold column is
the largest amount by which a view puts an output's earliest arrival later
than the netlist (``s_axi_rresp[1]`` in the rate modes, ``s_axi_arready``
in shift), which the check reports and does not judge; the pending row
handoff_liberty holds it. ``make handoff-model-check-bad`` failed as it
must on the damaged ``rate_a`` SS view: ``dac_data[7]`` 9.85 ps fast and no
arc on ``s_axi_rdata[5]``.

Three readings beside the run, on its databases and not part of ``make
signoff``:

- A lane view written with a late cell derate of 1.5 and an early one of
  0.5 is byte for byte the lane's hand-off view, so the views are nominal.
- A lane view written without the lane SDC's 5 fF output load is the same
  in every arc, and the lane's ``out_data[0]`` arc at 2.88 fF (276.7 ps
  rising at SS) is within 0.4 ps of the netlist's 277.1 ps at that load.
- A block view of ``rate_a`` written with the block SDC's 5 fF kept reads
  7.7 to 17.9 ps later at SS (4.0 to 8.0 ps at FF) on every output arc at
  the tables' smallest load, the load counted twice. The block's views
  leave it out, as flow/fulmar_dpd/model.tcl does; its comment, which gave
  a lane figure for this, is corrected after this run.

5 Own scripts
=============

Flat timing (``make flat-timing``, six sessions, 13 minutes) passed every
mode and corner. Figures in ps, as its summary printed them; the last
column is the largest clock slew that it reports, at a clock-path pin of
any kind (the SDC sets no clock-path slew limit).

======  ======  ======  =====  =========  =======  =====  ====  =====  ======
Mode    Corner  Setup   Hold   Insertion  ctl_clk  Skew   DAC   Slew   Result
======  ======  ======  =====  =========  =======  =====  ====  =====  ======
rate_a  SS      +11.7   +18.8  489.9      491.3    73.4   29.6  173.9  PASS
rate_a  FF      +200.3  +6.7   347.2      338.0    76.4   26.4  175.0  PASS
rate_b  SS      +247.5  +18.8  499.9      501.3    73.4   29.6  173.9  PASS
rate_b  FF      +350.9  +6.7   354.4      345.2    76.4   26.4  175.0  PASS
shift   SS      +289.4  +16.8  512.6      n/a      392.1  29.6  284.3  PASS
shift   FF      +350.9  +6.7   351.6      n/a      276.3  26.4  201.3  PASS
======  ======  ======  =====  =========  =======  =====  ====  =====  ======

The figures are within 0.8 ps of run clean_run_2's, except setup in
``rate_b`` at SS (+247.5 ps against +244.1 ps). The slew of 284.3 ps in
``shift`` at SS is at ``u_clock.u_obs_scan_mux.merge/B``, the scan_clk
input of the observation clock's scan mux, and 173.9 ps in the rate modes
at the top's ctl_clk relay buffer. ``make flat-timing-bad`` failed as it
must on a lane with a slow root and on a 20 ps clock slew limit.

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
                               ``clk`` pins at least 425.8 ps (SS) and 431.4 ps (FF), tables and
                               registers unchanged
failing cases                  every ``-bad`` step failed its bad input as it must
=============================  ==================================================================

``make handoff`` collected 18 files of each level with their SHA-256 into
``build/handoff``, from a clean tree at e28b77e (its manifest names the
commit as the run). Nine of the block's files (its Liberty views) are
marked as estimates, because the SRAMs have a typical view only.

6 Notes
=======

- CI (``make test``, 13 steps) ran on a clean clone of e28b77e on this
  machine beside the first 35 minutes of this run, and passed all 13.
- The top's stages ran up to a quarter slower than in run clean_run_2 on
  the same thread counts (``top-gds`` 7,619 s against 6,146 s), and the
  CI run above shared the machine for the lane's stages only.

