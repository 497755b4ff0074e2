.. ----------------------------------------------------------------------------
.. clean_run_7.rst    make signoff of release 1.2's second candidate
.. ----------------------------------------------------------------------------

===================================================
Run clean_run_7: make signoff of release 1.2
===================================================

Run clean_run_7 is the ``make signoff`` of release 1.2's flow from a clean
clone with an empty build folder, after run clean_run_6 was stopped. Its lane
views give each input setup and hold as tables over the pin's transition
(commit 83497c9), and the top's SS session after global routing removes no
buffer (commit dae8002). The first pass, at commit 31df721, ended with one
M3 corner spacing violation in the top's sign-off. Commit 8873191 adds a
stage that routes the named net again, and the second pass ran every step
after it. With it both levels gave SIGNOFF PASS, the top in rate_a,
rate_b and shift, and every own script and failing case passed. Commit
8873191 is release 1.2.

1 Steps
=======

The lane's build started at commit 83497c9, and the clone was pulled to
213acbf before ``lane-views`` and to 31df721 before the top's first stage.
Those commits change the views' comments, the top's hold sessions and
documents, none of them an input of a lane stage before the views. The
lane's checks ran beside the top's build.

========================  ======  ========  ===============================================
Step                      Result  Time      Note
========================  ======  ========  ===============================================
lane-gds                  PASS    1,848 s   synthesis to GDS
lane-views                PASS    692 s     LEF and nine Liberty views with input tables
lane-signoff              PASS    516 s     SIGNOFF PASS dpd_lane, 27 passed
lane-clock-report         PASS    101 s     insertion 205.3 ps against the share of 215 ps
lane-clock-report-bad     PASS    26 s      a 10 ps limit is refused
scan-shift-lane           PASS    164 s     4 chains, 5,840 flops, 0 mismatches
scan-shift-lane-bad       PASS    174 s     a broken chain is refused
sim-fourstate             PASS    14 s      no unknown control output
sim-fourstate-bad         PASS    39 s      a run without reset is refused
sim-switch                PASS    58 s      narrowest core_clk pulse 444.4 ps
sim-switch-bad            PASS    55 s      an unbalanced select stage is refused
sim-poweron               PASS    25 s      128 of 128 power-ons
sim-poweron-bad           PASS    2 s       resets released before the clocks fail
========================  ======  ========  ===============================================

The top's build was stopped in its detailed route at the end of one
session and resumed in the same clone from that stage, whose input
(``5_1_clock.odb``) it kept. The first pass ran the top's steps at commit
31df721. Its checks were started side by side as soon as ``top-gds``
passed, and five of them (``top-handoff``, both flat timing steps and both
netlist switch steps) stopped at once, since the final SPEF is made after
``top-gds`` and a second ``make`` raced the first on a stage stamp. The
views were then made by ``handoff``, and both flat timing steps were run
again and passed. The netlist switch steps were run again and stopped when
the sign-off result below called for a new stage. ``make signoff`` runs its
steps in order and has no such race.

========================  ======  ========  ===============================================
Step (first pass)         Result  Time      Note
========================  ======  ========  ===============================================
top-gds                   PASS    12,789 s  from the detailed route
top-signoff               FAIL    1,637 s   routing and drc fail on one M3 corner spacing
flat-timing               PASS    740 s     all six sessions, run again
flat-timing-bad           PASS    374 s     its three failing cases fail, run again
handoff                   PASS    347 s     both levels with a manifest, views written
handoff-bad               PASS    1 s       a hand-off with a file missing is refused
handoff-model-check       PASS    95 s      nine views within 3 ps
handoff-model-check-bad   PASS    1 s       a damaged view is refused
slvt-share                PASS    6 s       5.09% over both levels, lane 4.68%
slvt-share-bad            PASS    6 s       a 0.1% limit is refused
top-check-shift-bad       PASS    15 s      a released clk_a enable in shift is refused
top-eco-clock-bad         PASS    18 s      a 30 ps clock-pin limit is refused
scan-shift-top            PASS    400 s     36 chains, 0 mismatches
scan-enable-bad           PASS    1 s       scan_en moved late and early is refused
========================  ======  ========  ===============================================

The clone was then pulled to commit 8873191, whose only flow change is the
new stage ``5_7_reroute`` after the last SS round. Every stage before it
kept its stamp, and ``make`` ran the new stage and every step after it.

========================  ======  ========  ===============================================
Step (second pass)        Result  Time      Note
========================  ======  ========  ===============================================
top-gds                   PASS    1,799 s   reroute stage, final stage and GDS
top-handoff               PASS    276 s     LEF and nine block views
handoff                   PASS    12 s      both levels with a manifest (run 8873191, clean)
handoff-bad               PASS    1 s       a hand-off with a file missing is refused
handoff-model-check       PASS    78 s      nine views within 3 ps
handoff-model-check-bad   PASS    1 s       a damaged view is refused
top-signoff               PASS    1,490 s   SIGNOFF PASS fulmar_dpd, 28 passed
flat-timing               PASS    636 s     all six sessions, no pin over its slew limit
flat-timing-bad           PASS    340 s     its three failing cases fail
slvt-share                PASS    6 s       5.09% over both levels, lane 4.68%
slvt-share-bad            PASS    6 s       a 0.1% limit is refused
top-check-shift-bad       PASS    13 s      a released clk_a enable in shift is refused
top-eco-clock-bad         PASS    17 s      a 30 ps clock-pin limit is refused
scan-shift-top            PASS    6 s       36 chains, 51,108 flops, 0 mismatches
scan-enable-bad           PASS    2 s       scan_en moved late and early is refused
sim-switch-netlist        PASS    1,700 s   443.9 ps (SS) and 444.4 ps (FF), with core resets
sim-switch-netlist-bad    PASS    188 s     a slower output NAND is refused
========================  ======  ========  ===============================================

The second pass's final netlist was byte-equal to the first pass's (the
scan step's copy was kept), so the scan shift bench was not compiled again,
and its run took seconds.

2 Figures
=========

The lane's sign-off gave setup +27.0 ps at SS, hold +5.16 ps at FF,
12.464 mW and 142,030 um of wire, as in runs lane_clock_1 and clean_run_6.
The lane's views hold each of 89 data inputs to a 150 ps budget, with setup
up to 88.34 ps and hold up to 12.71 ps later at the budget than for an ideal
edge. The top's stages gave these figures.

=================================  ==============================================
Stage                              Figures (SS in rate_a, hold at FF)
=================================  ==============================================
Synthesis                          22,330 cells
Placement                          setup -1.6 ps (ideal clocks), 14 output port
                                   buffers moved to their pins
Tree and hold                      1,888 hold cells, then +9.5 ps (shift)
Global route                       setup +2.9 ps after repair, 284 hold cells,
                                   then +7.6 ps (rate A and shift)
Timing after the hold sessions     setup +2.9 ps before repair (-44.0 ps in run
                                   clean_run_6), -8.3 ps after the session's
                                   slew repair, on ``u_lane_7/rst_n``
Select stage (grt)                 0.96 ps
Clock-pin slew (grt)               one leaf net split, then 41.5 ps at TT on
                                   the global route's wires
Detailed route                     74.3 min, 0 violations, 233,031 um
Clock-pin slew (routed)            33.1 ps at TT, none over 50 ps, kept
SS round                           setup -6.81 ps on ``u_lane_7/rst_n``: one
                                   flavour swap (``place4567`` to
                                   BUFx3_ASAP7_75t_SL), +9.59 ps, no route
Select stage (routed)              0.56 ps, built cells kept
FF round, rate A                   hold -1.17 ps on a scan hop into
                                   ``u_count_retire.upper_full``: 1 hold
                                   cell, 126 nets routed in 7,764 s
FF round, shift                    hold +5.11 ps, kept
Last SS round                      setup +9.56 ps, kept
Reroute stage                      ``net7427`` routed again (2.4 um) in 1,685 s,
                                   876 violations between held wires and the
                                   keep-out alone
Final                              56,026 um2 (69%), 233,030 um
=================================  ==============================================

The FF round's patch route stopped three times on DRT-1231, a pin without
an access point on an untouched scan flop (``u_pending.value[68][4]/SI``,
``u_pending.value[87][4]/SE`` and ``g_bank[2].u_bank.queue_step[2][1]/SI``),
and each time that flop's nets joined the next attempt. The fourth and
last attempt ended with 874 violations, all between held wires alone::

  patch: attempt 4 left 874 violations, 874 between held wires alone
  patch: 126 nets rerouted in 7764 s, their wire 2079.3 um before and
  2207.8 um after, block 232819.1 um before and 232947.7 um after

The top's sign-off of the second pass (SIGNOFF PASS fulmar_dpd, 28
checks passed) read these figures.

=================================  ==============================================
Figure                             clean_run_7
=================================  ==============================================
Setup, rate_a SS                   +9.56 ps
Hold, FF                           +1.98 ps (rate modes), +5.11 ps (shift)
Register clock-pin slew, TT        33.06 ps
Power                              169.8 mW (goal at most 171.6 mW)
IR drop                            0.91% (VDD), 1.46% (VSS)
Wire                               233,030 um
Coverage, lines and branches       98.8%, 98.7%
Mutants                            30 of 30, 20 of 20 control
DRC, routing                       pass
=================================  ==============================================

The worst hold, +1.98 ps, is on ``u_spine.u_reg_core.event_pulse[8]`` from
``u_spine.u_reg_file.clear_error_sum`` (ctl_clk to core_clk), which flat
timing read at +2.0 ps. The FF round's own session had repaired every
endpoint to at least 2.64 ps. Flat timing read setup +11.0 ps at SS
(rate_a), insertion 500.1 ps (rate_b, SS) with ctl_clk at 463.9 ps, skew
57.1 ps at SS and 57.2 ps at FF, a DAC output spread of 23.6 ps at SS, and
no pin over its Liberty slew limit. The block views' check read every
input within 0.64 ps, output setup within 0.80 ps, output hold within
1.46 ps and ``ctl_clk_out``'s edges within 1.01 ps.

The lane inputs' slew, the cause of run clean_run_5's flat miss, stays in
the views' budget: the top's sign-off holds each lane data pin to 150 ps,
and the SS round's one swap took the path from
``u_commit_group_1.lane_rst_n`` to lane 7's ``rst_n`` from -6.81 ps to
+9.59 ps in the flow's session with the views' tables.

3 The corner spacing violation
==============================

The first pass's top sign-off failed two checks on the same spot::

  FAIL  routing      4 of 5 items passed
        fail rules/Corner_Spacing/M3: 1 ... net5103 and net7427 at 247.383 181.377 um
  FAIL  drc          3 of 4 items passed
        fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm'
        at (247.38, 181.38) in fulmar_dpd; stock blocks have none

``net5103`` is a scan enable branch of ``u_pending``'s flops, driven by
``load_slew5107``, and ``net7427`` joins the hold cell ``hold7432`` to the
SI pin of ``u_pending.value[87][8]``. The FF round's third DRT-1231 brought
the nets of ``u_pending.value[87][4]`` into the patch, ``net5103`` among
them, while ``net7427`` stayed held. The new route put the M3 enclosure of
a VIA34 on ``net5103`` (247.345 to 247.385 um, up to 181.373 um) 8 nm below
the corner of ``net7427``'s M3 jumper (from 247.387 um, 181.381 um). The
router checks a held net as special wiring and reported nothing there. The
nearest entry of the patch's report, 1.0 um away, is one of the 874 between
held wires.

Commit 8873191 adds the stage ``5_7_reroute`` (``flow/fulmar_dpd/reroute.tcl``),
which takes the last round's database, removes the wire of each net listed
in ``flow/fulmar_dpd/reroute_nets.tcl``, puts an M3 keep-out over the corner
(247.33 to 247.43 um, 181.33 to 181.42 um), and routes the net with every
other net held. The stage fails if a violation in the router's report names
a rerouted net.

4 Port budgets in the routed rounds and in flat timing
======================================================

The port budgets count from the register that ``at_mean_arrival`` picks
when the SDC is read (integration notes, section 5.1). Sign-off reads the
SDC after its parasitics, and so do the top's hold sessions. The routed ECO
rounds (``flow/lib/eco.tcl``) and flat timing (``scripts/flat_timing.tcl``)
read the SDC first, so their pick rests on timing without wires. On this
run's ``5_1_hold_shift`` database with global-route parasitics, in shift at
FF, ``scan_out[32]`` reads as follows.

======================================================  ===========
Session                                                 Hold (ps)
======================================================  ===========
Top with the lane views, parasitics before the SDC      +7.6
Top with the lane views, SDC before the parasitics      -22.8
Flat, SDC before the parasitics (as the script does)    -20.7
Flat, parasitics before the SDC                         -10.3
======================================================  ===========

Flat timing counts the lanes' registers in the mean as well (design
review, DR18). The routed shift round, which reads the SDC first, met the
port (+5.11 ps over every endpoint), and flat timing passed in shift.
Neither script was changed in this run.

5 What failed or went unchecked
===============================

- The hold margin at FF is +1.98 ps in sign-off, under the 2 ps floor from
  which the specification derives the routed margin (section 8.4). The
  flow's FF round read at least 2.64 ps on every endpoint, so the spread
  between the flow and sign-off on this endpoint is about 0.66 ps, against
  the 0.004 ps measured on release 1.1. Its cause has not been found.
- The reroute stage's list names a net of this layout only (section 3).
- The routed rounds and flat timing read the SDC before the parasitics
  (section 4). Not changed.
- The FF round's patch route needed all four of its attempts.
- The first pass's checks were started side by side, and five stopped at
  once (section 1). Every step of the second pass ran in the order that
  ``make signoff`` gives, but for its checks, which ran side by side after
  ``top-handoff``.
