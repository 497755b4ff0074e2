.. ----------------------------------------------------------------------------
.. top_route_2.rst    Routed top with shift hold repaired before routing
.. ----------------------------------------------------------------------------

============================================================
Run top_route_2: routed top with shift repaired before route
============================================================

The top was rebuilt from placement with the flow of commit 95091a6 and
routed on 12 threads. Its first ECO round stopped twice on DRT-1231 and
then converged slowly (section 4), so the routed database was also taken
to a final database, GDS and a full sign-off run without its ECO rounds,
with the committed finishing scripts (``finish.tcl`` and ``extract.tcl`` on
``5_route``). The figures in sections 2 and 3 are of that database.

.. image:: fulmar_dpd_route2.png

1 Changes against top_route_1
=============================

Hold is repaired in shift as well as in rate A before routing, one mode and
corner a session: rate A at FF, shift at FF, shift at SS, then rate A at SS
with setup. ``scan_out[32]`` gets its port buffer after stitching. The
select stage's NAND3, which the tree builder had moved 70 um up the column,
is put back beside its input NANDs. The lane's insertion share is 215 ps
(specification, Insertion budget).

The table gives the flow's own figures at each stage, in ps, at SS in
``rate_a`` unless marked.

==============================  ==============================================
Stage                           Result
==============================  ==============================================
Hold, rate A at FF              945 misses, 4,055 buffers, then +9.6
Hold, shift at FF               190 misses, 896 buffers, then +6.2
Hold, shift at SS               no miss, +15.0
Hold and setup, rate A at SS    setup -8.3, then +11.2
Global route                    setup +0.3, hold +8.7, no overflow, 69%
Detailed route                  0 violations, 54.5 minutes on 12 threads
Final, extracted (no ECO)       setup +12.0, hold +11.6
==============================  ==============================================

2 Sign-off without ECO
======================

``signoff run signoff/fulmar_dpd.toml -j 8 --out build/signoff/fulmar_dpd_route2``
passed 27 checks in 32 minutes, among them drc (the deck on 171 of 855
windows), lvs, routing, ir (0.90% on VDD, 0.88% on VSS), clocks, power
(171.2 mW), gatesim, mutants and equiv. It failed record, because the
recorded figures are those of top_route_1 and this run was not recorded,
and two checks of the design:

========================  ===================================================
Check                     Miss
========================  ===================================================
slack, rate_a and rate_b  FF hold -1.8 ps, 2 endpoints (a scan hop from
                          ``u_reg_core`` into ``u_error_update``)
slack, shift              FF hold -21.4 ps, 118 endpoints (obs FIFO pointer
                          synchronizers); ``scan_out[32]`` output hold -7.6 ps
electrical                7 pins over the 320 ps slew limit at SS, worst
                          372 ps (scan hops and register outputs in
                          ``u_obs_fifo`` and ``u_align_select``)
========================  ===================================================

Shift hold at SS and TT, removal in shift and the port buffers now pass. In
top_route_1 shift hold was -161.9 ps at SS and removal -77 ps. The remaining
misses are what the three ECO rounds of the flow repair: slew at SS, rate A
hold at FF, shift hold at FF.

3 Own scripts
=============

Flat timing (``make flat-timing``) on the same databases gives the table
below, in ps.

=======  =======  =======  =======  ==========  ========  ======  =====
Mode     Corner   Setup    Hold     Insertion   ctl_clk   Skew    DAC
=======  =======  =======  =======  ==========  ========  ======  =====
rate_a   SS       +11.7    +11.6    474.3       444.3     77.2    34.7
rate_a   FF       +195.5   -1.8     332.8       294.2     80.7    31.3
rate_b   SS       +278.8   +11.6    479.5       449.4     77.2    34.7
rate_b   FF       +348.3   -1.8     337.2       298.6     80.7    31.3
shift    SS       +278.8   +11.6    507.1       n/a       383.1   34.7
shift    FF       +348.3   -22.2    358.6       n/a       281.9   31.3
=======  =======  =======  =======  ==========  ========  ======  =====

Insertion, ctl_clk, skew and DAC spread meet their limits (600, 700, 100
and 80 ps) in both rate modes; skew is not judged in shift. The scan shift
run passed on 36 chains and 51,106 flops with no mismatch, the SLVT share is
4.49% over both levels, the lane clock report passes against the 215 ps
share (205.1 ps at SS), and top-check-shift-bad refused a released clk_a
enable (``cell_16937/CLK has clocks scan_clk clk_a``).

Duty-cycle distortion of the select stage, traced with nominal delays on
the extracted wires, in ps:

=======  ======  ======  =================================================
Corner   clk_a   clk_b   Note
=======  ======  ======  =================================================
SS       4.50    3.07    top_route_1: 4.38 and 0.84
FF       5.70    4.98    top_route_1: 3.44 and 2.12
=======  ======  ======  =================================================

The switch simulation on these netlists with SDF (``make
sim-switch-netlist``) fails at SS: the narrowest low phase at the clock
select output is 440.0 ps as printed (under 440 ps; high phases 448.9 ps),
tables and registers are intact, and the lane clk pins see at least 421.0
ps. The FF case did not run after the SS failure.

Putting the NAND3 back beside its inputs removed the long wire but not the
distortion: the clk_a NAND2 still rises 17 ps slower than it falls, and the
NAND3 now drives only the root buffers, so it takes less of that back. The
stage 5_5_select sizes the three NANDs on the routed wires. It did not run in
the flow on this database (section 4), so its sweep was run alone on the
final database, with the same candidates:

================================================  ==================
Cells chosen (clk_a NAND2, clk_b NAND2, NAND3)    Worst of four (ps)
================================================  ==================
as built: NAND2x2 L, NAND2x2 L, NAND3x2 L         5.70
x1 and x2 only: NAND2x1 L, NAND2x1 L, NAND3x1 SL  4.43
all sizes: NAND2xp5 SL, NAND2xp33 L, NAND3x1 SL   1.87
================================================  ==================

Only the sizes below x1, which the flow's repair keeps out with its dont_use
list, bring the stage within 3 ps on this layout, and their patch was not
routed. On the routed database of top_route_1 the x1p5 sizes had given 0.95
ps. The lane clk pins see 19 to 23 ps of distortion, from the BUFx16f cells
of the lane tree, each of which falls 1.5 to 7 ps slower than it rises
(worst ``lane_branch_1_0``, whose input slew is 100 ps after a 31 ps wire).

4 ECO rounds
============

The first ECO round (rate A at SS) found no timing miss and 7 slew misses,
added 13 buffers and resized 5 cells, and its detailed route stopped with
DRT-1231 on the SE pin of ``u_spine.u_engine.u_pending.value[71][1]``, a
register whose scan-enable net (81 SE pins behind one BUFx24) the slew
repair had rebuffered. It is the same kind of pin as in the shift ECO of
top_route_1. The cell abuts an AO21 on its east side, and its SE pin had
one preferred access point in the routed database. With the route retry of
``flow/lib/patch.tcl``, the cell's five nets were cleared and the route ran
again. That route did not stop, but it behaved like a full route rather
than a patch: 2,098 violations after its first pass, 1,824 and 1,816 after
the next two, against 31 changed nets. The main route's first pass had shown
the same counts. During its fourth pass, with the sign-off run and flat
timing beside it, the machine ran out of memory and the kernel ended it
(17 GB). The ECO rounds of top_route_1 had routed 280 buffers in minutes, so
the incremental route of this database is the thing to find next: a route
of the unchanged database with an empty incremental global route
(``global_route -start_incremental``, ``-end_incremental``) was started to
tell the two apart.

5 Hold endpoints by class
=========================

The 1,024 FF hold misses of rate A on the tree stage of top_route_1 (the
database before hold repair, with placement parasitics) fall into these
classes.

===============================================  =====  =========  ==========
Class (launch to capture)                        Count  Mean (ps)  Worst (ps)
===============================================  =====  =========  ==========
spine registers to spine registers               516    -7.6       -178.7
registers into SRAM write inputs                 182    -28.1      -48.8
obs_data ports to the capture registers          48     -54.0      -55.6
up_data and scan_in ports to the lanes           278    -3.0       -11.0
===============================================  =====  =========  ==========

The register class does not come from clock skew: its mean skew is +6.4 ps
and no module pair averages more than 16 ps, so its misses are short paths
against the hold time and the 8 ps uncertainty. Its worst endpoint is the
one scan hop from the divider register, which is clocked early on purpose
(202 ps before its capture register). The delay-line SRAM's clock arrives 24 ps after its write
registers at FF (311.8 against 288 ps), which accounts for about half of
its 42 ps class; the rest is the macro's hold window. The port classes come
from their budgets against the mean arrival. A clock fix at the SRAM (its
clock copy fed one level higher) was not tried in this run. Hold buffers:
3,800 in top_route_1 and 4,055 + 896 in this run, most of them in the
register and SRAM classes.

6 Flow and sign-off
===================

On this database the flow's FF session reads the up_data ports into the
lanes at -6.4 ps, which sign-off passes, and both read the same -1.8 ps
scan hop; in top_route_1 the flow read -1.1 ps where sign-off read +2.6 ps.
The flow's single SPEF against sign-off's own extraction with separate
early and late loads accounts for such differences. The ECO hold margin is
now 5 ps, which covers the 3.7 ps spread seen in top_route_1.

7 Not done
==========

The ECO rounds and the select sizing stage did not finish in this run, so
the top has no GDS from the complete flow of commit 95091a6, and the
switch simulation of the sized stage is not run. The shift misses at FF,
the FF hold miss of the rate modes and the slew misses remain open.
