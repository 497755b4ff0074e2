.. ----------------------------------------------------------------------------
.. spec.rst    Fulmar-DPD design specification
.. ----------------------------------------------------------------------------

=========================
Fulmar-DPD specification
=========================

Fulmar-DPD is the dynamic DAC linearizer of an eight-transmitter RF-sampling
transceiver, built in ASAP7 for 1.125 GHz (rate A) and 750 MHz (rate B). Every
channel has its own lane partition, which corrects four samples per cycle with
a table indexed by the current and the previous sample. A top spine observes
one channel at a time through the observation receiver, aligns the observed
samples with the codes that were sent, and adapts that channel's table through
an update engine of 24-bit accumulators. This document refines the Fulmar-DPD
architecture into the design that is built. What is seen at the ports and
registers, and the outcome of every conflict, is given in the Fulmar-DPD
interface, and its rules are not repeated here.

---------------------------------------------------------------------------
1 Overview
---------------------------------------------------------------------------

1.1 Levels and modes
====================

The design has two levels. The lane is hardened once and placed eight times.
The names below are fixed, because the sign-off limits use them.

==================  ===================================================================
Item                Name
==================  ===================================================================
Top level           ``fulmar_dpd``
Lane partition      ``dpd_lane``, instances ``u_lane_0`` to ``u_lane_7``
Modes               ``rate_a`` (main), ``rate_b``, ``shift``
Top SDC clocks      clk_a, clk_b, core_clk, ctl_clk, ctl_clk_out, obs_clk, scan_clk
Lane SDC clocks     core_clk on port clk (rate_a, rate_b), scan_clk on port clk (shift)
Sizing parameter    ``ENTRIES``, entries per table, 128 (section 10)
==================  ===================================================================

1.2 Data flow
=============

Samples enter each lane on the north edge from the upconverter and leave it on
the south edge to the DAC tile, without a spine register on either side. Each
lane also sends phases 0 and 2 of every cycle, with their table indices, north
to the spine. The spine selects the adapted channel's phases, stores them in a
delay line, and pairs each observed sample read from the observation FIFO with
the code that produced it. The error of each pair becomes an update of one
accumulator, and the rounded accumulator returns to the lane on the commit
bus. The units of the spine are listed below in the order of this flow.

=====================  ===========================================================  ==================
Unit                   Contents                                                     Clock
=====================  ===========================================================  ==================
Clock generation       Clock select stage, ctl_clk divider, scan clock muxes,       clk_a, clk_b
                       reset synchronizers
Observation capture    Capture registers, FIFO write side, fakeregfile_64x64        obs_clk, core_clk
Observation select     8:1 select of obs_code and obs_index, in two stages          core_clk
Delay alignment        fakeram_256x128 delay line, epoch, fill counter, realign     core_clk
Gain and error         Two 12 x 16 multiplies, error, step shift                    core_clk
Update engine          Four fakeregfile_128x64 banks, queues, pending table         core_clk
Commit distribution    Group registers, lane clock enables and lane resets          core_clk
Register interface     AXI4-Lite slave, registers, counters                         ctl_clk
=====================  ===========================================================  ==================

---------------------------------------------------------------------------
2 Lane
---------------------------------------------------------------------------

2.1 Pipeline
============

The lane is four identical phase columns side by side, each running from the
north pins to the south pins. A column holds its own copy of the table, 128
entries of 10 bits in flip-flops, and its own index decode, so that no select
net crosses to another column. Each column passes the top two bits of its
sample to the next column for the previous bin. Phase 0 takes those of phase 3
from a two-bit register, which holds them for one cycle. The stages are given
below.

=======  ================  ==============================================================
Edge     Stage             Logic before the register
=======  ================  ==============================================================
n        Input register    None, in_data straight from the pins
n+1      Partial select    Index from the input register, eight 16:1 selects of 10 bits
n+2      Final select      8:1 select by the three top index bits
n+3      Add               17-bit add of sample and sign-extended entry, saturation
n+4      Output register   None, out_data straight to the pins
=======  ================  ==============================================================

The partial select register also carries the sample, its index and the group
number, and the index and sample at this stage are the observed outputs
(``obs_code`` and ``obs_index``). The five stages give the 5-cycle latency,
which is the specification's limit.

2.2 Table writes
================

The commit bus arrives at the lane write register, the first register behind
the ``tbl_wr_*`` pins. At the next edge all four copies are written from that
register through one 128-way decode per column. A write therefore reaches the
copies one edge before the partial select can read them, and the copies never
differ after that edge. The resulting timing, with the sample that first sees
a new value, is given in Fulmar-DPD interface, section 3.3. Table flip-flops
have no reset, because every reset must keep the tables.

2.3 Root gate
=============

The lane clock enters through a clock gate wrapper (an ICG cell), which is the
first cell after the ``clk`` pin. Its enable is ``clk_en`` and its test enable
is ``scan_en``. The spine holds ``clk_en`` high while core reset is active and
while a commit to the lane is in flight, so that a disabled lane still takes
its reset and every table write.

2.4 Size
========

The lane was planned at 24,000 cells. The first synthesis of this
repository's flow maps it as given below.

==============================  ============
Figure                          Lane
==============================  ============
Cells                           17,047
Cells without buffers and ties  15,638
Flip-flops                      5,840
Clock gates                     513
Cell area                       2,790 um2
Cell area with scan flip-flops  3,216 um2
==============================  ============

The table copies take 5,120 of the flip-flops (4 x 128 x 10), and the write
register and the pipeline the other 720. Synthesis gates the clock of each
table entry with its write enable, which gives 512 clock gates (four copies of
128 entries), and the root gate is the 513th. The table flip-flops and the
partial selects set the lane area, and both scale with ``ENTRIES``. The sizing
that follows from these figures is in section 10.

---------------------------------------------------------------------------
3 Spine
---------------------------------------------------------------------------

3.1 Observation capture and FIFO
================================

The observation word is registered on obs_clk at the west pins and written
into the 64 x 64 register file, 48 bits used. The pointers are Gray coded and
cross to the other clock through two-flop synchronizers. The write side runs
on obs_clk and the read side on core_clk, which reads one word every second
cycle. The observation receiver is clocked from the same reference as the DAC,
so obs_clk equals core_clk / 2 in frequency and the two rates match exactly.

The read side restarts at a synchronized level of 8 words and then watches the
level within 2 to 14 words. With equal rates, the level moves only with the
synchronizer delay, about one word either way, so the window leaves a margin of
five words on each side. A level outside the window means that the rates differ
or that a clock stopped, and the FIFO is flushed. Reads are made only at a
level of 2 or more, so the read side never reads an empty FIFO. A flush moves
the read pointer up one word per cycle until it meets the write pointer, so
that the Gray code seen by the write side changes by one bit at a time. The
64-word depth is that of the smallest register file macro. Only about 16 words
are used.

Each FIFO reset (obs_rst_n and core_rst_n) is synchronized into both clocks,
and each clears both pointers and both synchronizer copies. Reads stay blocked
while either side is in reset.

3.2 Observation select
======================

The selected channel's ``obs_code`` and ``obs_index`` pass through a 4:1
select near each group of four lanes and then a 2:1 select in the column, one
register stage each. These two stages are the register stages across the
strip (section 8.1). After core reset or a change of channel the selected codes
are marked invalid until the lane and both select stages hold samples of the
present channel.

3.3 Delay alignment
===================

The delay line is the single-port 256 x 128 SRAM. Each 64-bit half word holds
one core cycle of references. A word holds two cycles, and it is written on odd
cycles and read on even cycles, so that one port serves both. The fields of a
half word are given below.

=========  ==============================
Bits       Field
=========  ==============================
[15:0]     Code, slot 0 (phase 0)
[22:16]    Index, slot 0
[38:23]    Code, slot 1 (phase 2)
[45:39]    Index, slot 1
[46]       Valid
[50:47]    Epoch
[63:51]    Written as zero, not read
=========  ==============================

The delay D of the current rate (``DELAY_A`` or ``DELAY_B``) is counted in
observed samples, which are half a core cycle apart. Bits D[9:2] select the
word, D[1] adds one cycle by taking the half word of the previous cycle, and
D[0] pairs each observed sample with the code one sample earlier by holding the
previous half. The line holds 512 cycles, so D covers 0 to 1023 samples. One
delay register per rate is kept, because the loop delay in cycles differs
between the rates.

At D = 0 a half word leaves the line four cycles after it entered, and the
reference register adds one more cycle. An observed sample that reaches the
error stage is therefore paired with the code that entered the delay line
D + 10 samples before it. The delay found by the sweep is the loop delay plus
this fixed offset, which software need not know.

The SRAM has no reset, so a reference is trusted only if it is younger than a
fill counter outside the SRAM. The 4-bit epoch is written with every half word
and compared when it is read, and it advances on a change of channel, of rate
or of delay, and on a FIFO flush. The advance is registered, so it takes
effect one cycle after its cause, and references and pairs in flight at that
edge are marked stale. Core reset and every epoch advance clear the fill
counter, so the epoch cannot wrap onto old data. A reference older than the
counter, without its valid bit, or of another epoch is stale, and its pair is
discarded.

3.4 Realign block
=================

A FIFO flush, a rate change, core reset and observation reset each move the
observed stream against the references by a whole number of samples, because
the FIFO restarts at a level that can differ by a word. The delay that matched
before is then wrong. Updates are therefore blocked from any of these events
until software has written the DELAY register of the current rate, normally
after a new delay search with ``ERR_SUM`` and ``PAIR_COUNT``.

3.5 Gain and error
==================

Each of the two observed samples of a cycle has its own multiply, 12-bit signed
by 16-bit unsigned, in two register stages. The first stage forms the twelve
partial products and reduces them, with a constant row for the sign, to a
carry-save pair in five levels of 3:2 compression. The second adds the pair in
a 28-bit parallel prefix adder, scales by 2\ :sup:`-10` and saturates to 16
bits. The reference pipeline
is matched to the multiply. The error against the reference code and the step
shift follow in one more stage, and the pair is then offered to the engine or
discarded. The magnitude for ``ERR_SUM`` is taken from the opposite difference
rather than by negating the error, to keep one carry chain in the cycle.

The epoch advance that follows a change of channel comes one cycle after the
engine's channel changes. No update is offered in the cycle of the change
itself, so that no pair of the old channel reaches the new table. Offers also
stop while the channel request differs from the engine's channel, which
covers the cycle between a ``CTRL`` write and the start of its drain.

3.6 Update engine
=================

The engine keeps a 24-bit accumulator for every entry of all eight tables in
four 128 x 64 banks. Two accumulators share a word, and the bank bit mask
writes one half without touching the other. Because only the selected table is
adapted, the two halves of a word are never written by the same update.

The engine pipeline is given below for one update that finds its bank free,
with E the edge of the bank read.

======  ================================================================
Edge    Register loaded
======  ================================================================
E-1     Arrival register, the two updates of the error stage
E       Bank stage register after slot arbitration, SRAM read issued
E+1     Bank write, last-write register and result register
E+2     Pending table value and flag after rounding, or commit register
        for a direct commit
E+3     Picker output register
E+4     Commit register for a picked entry
======  ================================================================

Each bank has a conflict queue of depth 4 and retires one read-modify-write per
cycle. The two updates of a cycle go to different banks three times in four on
random codes. At depth 4 the banks retire about 2.0 updates per cycle on random
codes, against the specification's limit of 1.8, and the sustained workload of
the top-level testbench measures 2.000. The read starts at edge E,
the data arrives 218 ps after E, and the forwarding mux and the 24-bit
saturating add complete before the write at edge E+1. A last-write register
holds the word, the half and the value written at the previous edge. It feeds
the add only when word and half both match, because a read at the edge of a
write returns the old word and the other half belongs to another table. The
match is compared one cycle early and registered, so the cycle after the SRAM
read holds only an AND-OR select ahead of the adder. The operand select is
folded into the bit generate and propagate terms, so one AND-OR level follows
the read. Each of the five Kogge-Stone levels is a module kept through logic
mapping, because the mapper does not see the 218 ps read delay at its inputs
and otherwise builds a slower carry chain. Saturation is decided by the carry
into bit 23.

Every result of the selected table writes the pending table, 128 entries of
the rounded accumulator (bits 23:14, rounded and saturated) with a flag each. A
round-robin picker sends one flagged entry per cycle to the selected lane. Host
writes and clears of the selected table go through the bank slots, so they
pass through the pending table and replace any older pending value. Host
writes and clears of other tables and the refresh after core reset are direct
commits, which carry their own lane and take the commit bus ahead of the
picker.

A drain waits for a running host command, then empties the queues and the
bank pipelines, then the pending flags and the picker's output register, before
the engine's channel changes. It runs on a change of channel and on a change
of rate. While it runs the channel request follows ``CTRL.channel``, and the
engine takes ``CTRL.channel`` at the end on the same edge as the request, so a
drain ends on the value that ``CTRL.channel`` then holds, also after a ctl
reset inside the drain. When core reset ends, the engine reads all 1,024
accumulators in turn and sends each as a direct commit, which restores any
commit lost in flight when the reset arrived. Core reset does not touch the
accumulators. An update in the write stage at the edge where core reset is
first seen is still written, because the SRAM write enable comes from the
stage register, and updates still queued are lost without being counted.

3.7 Commit distribution
=======================

The commit bus ({valid, lane, entry, value}, 21 bits) is registered once in the
strip near each group of four lanes and again in each lane's write register.
The lane clock enables are registered next to the group registers. An enable is
high for a lane whose ``LANE_EN`` bit is set, for every lane during core reset,
and for the target lane of a commit in the group register or the lane write
register. The registered enable is computed one stage ahead, from the engine's
commit register and the group register, because an enable computed from the
group register and the lane write register would still be low in the cycle in
which the lane write register must take the commit. Each group also holds one
register for the ``rst_n`` of its four lanes, so the lanes leave core reset one
cycle after the spine.

3.8 Register interface
======================

The AXI4-Lite slave and the registers run on ctl_clk and are placed at the top
of the column near the clock root. Control values and write events cross to
core_clk, and status and counters cross back, as synchronous paths within one
core period. A write event lasts one ctl_clk cycle, which is two core cycles,
and the core side takes its rising edge as a one-cycle pulse. The fields of
``CTRL`` (``adapt_en``, ``step`` and the channel request) are loaded together
on that pulse, and the other control registers are copied in every core
cycle. Until the ctl reset has acted, the core side takes the control
registers at their reset values and no write event (section 5). The slave
registers the address and data when it sees the valid signals, and raises its
ready one cycle later, so the register file decodes from flip-flops. The
ready and valid outputs are gated by the ctl reset, which is asserted
asynchronously, because ctl_clk stops while core and ctl reset are both
asserted and the flip-flops behind these outputs are not cleared before the
first edge.

The counters are core-domain registers, so ctl reset does not clear them. Each
counter is split into a low part and a high part whose carry is registered, so
its register view is the count of the previous core cycle. On the ctl side,
the busy flag of ``ACC_CMD`` counts the start event itself as busy, because the
flag from the core side arrives one ctl_clk cycle after the start.

---------------------------------------------------------------------------
4 Clocking
---------------------------------------------------------------------------

4.1 Clock select stage
======================

A single clock select stage chooses among clk_a, clk_b and scan_clk, and its
output is the source of core_clk. Each input is gated by a two-input NAND with
its own enable, and a three-input NAND combines the three. Every path through
the stage has two inverting levels, so the rise and fall delays match, which an
AND-OR mux cannot achieve. The stage, the pin buffers before it and the
divider use LVT or SLVT cells.

The enables of clk_a and clk_b form a handshake. Each is requested through a
two-flop synchronizer on its own clock, and the enable flop after it is
clocked on the falling edge, so the enable changes only while its clock is
low. clk_a is requested only while rate_sel is 0 and the clk_b enable is low,
and clk_b only while rate_sel is 1 and the clk_a enable is low, which makes the
switch glitch-free. The synchronized rate (``rate_b`` in the core domain) is
the clk_b enable sampled by one flop on core_clk, which is safe because that
enable changes only while core_clk is stopped or on a falling edge of clk_b.

The synchronizer and enable flops have an asynchronous clear. An input whose
clock is still keeps its enable, and so holds off the other input's request,
until it is cleared. At power-up the clock that ``rate_sel`` does
not name may be still with its enable set, so during core reset that input is
cleared, but only after a wait on the named clock. The wait is a reset
synchronizer of seven stages on clk_a, which clears the clk_b input when
``rate_sel`` names clk_a, or of four stages on clk_b, which clears the clk_a
input when ``rate_sel`` names clk_b. It is held in reset while core_rst_n is
high or ``rate_sel`` names the other input, so it expires after six to seven
clk_a periods (5.3 to 6.2 ns) or three to four clk_b periods (4.0 to 5.3 ns)
of core reset.

The wait keeps core reset from cutting a pulse. A running enable falls
within 3.5 periods of its own clock after ``rate_sel`` stops naming it: two
edges of its synchronizer, one more for a metastable first stage, and half a
period to the falling edge. The shortest wait is longer, because six clk_a
periods are 4.0 clk_b periods and three clk_b periods are 4.5 clk_a periods.
A core reset that overlaps a rate change therefore clears only an enable that
has already fallen, and core_clk keeps running through core reset for the
synchronous resets. ``scan_mode`` enables scan_clk directly, without a
handshake, because it is static during test, and it clears the clk_a and
clk_b enables at once.

A rate A high phase is 444.4 ps, and the specification's limit is no pulse
under 440 ps. The stage and the pin buffers are allowed 3 ps of duty-cycle
distortion from the pins to the stage output at SS and at FF, which leaves 1.4
ps of margin. The switch simulation measures the pulses at the stage output on
the SDF-annotated netlist.

The distortion depends on the edges at the stage as much as on its cells.
The clk_a and clk_b pins sit beside the PLL keep-out, about 80 um of M4 and
M5 from the stage above it, and that wire slows the edge at the input NANDs
to about 48 ps at FF. A NAND2 with one input held high switches at a
threshold well away from mid-supply, so such an edge gives it a rise about
10 ps slower than its fall. Each pin therefore has a strong buffer (BUFx16f)
at the port to drive the wire, and a second buffer (BUFx6f) beside the input
NAND, whose two inverters treat both edges alike, so that the NANDs see
sharp edges. The NAND3 stays beside the input NANDs after the clock tree is
built.

The NANDs are sized, and the flavour of the buffer beside each input NAND
chosen, on the globally routed top, with the global route's wires estimated
again after every swap. Each size of the NAND3 (x1 and x2, LVT and SLVT) is
tried with each size of the input NANDs (x1 to x2) and each flavour of
their buffers, timed at SS and FF, and the set with the least distortion on
both clocks is kept. On the routed top only the LVT and SLVT flavours of the
chosen cells are tried again with the extracted wires, because a flavour
swap keeps the footprint and the wires. The pin buffers keep their size.

4.2 Switch sequence
===================

A rate switch runs in these steps:

1. ``rate_sel`` changes, within the rules of the Fulmar-DPD interface,
   section 2.
2. The running clock's synchronizer sees the change, and its enable falls at
   its next falling edge, so core_clk stays low after a complete high phase.
3. The other clock's synchronizer sees that enable low, and its enable rises at
   its own falling edge, so the first high phase is complete.
4. core_clk is low between steps 2 and 3, for a few cycles of each clock, and
   ctl_clk and ctl_clk_out hold their level.
5. In the core domain the synchronized rate changes, which starts a drain,
   flushes the FIFO, advances the epoch and sets the realign block.

Nothing is reset by the switch. Tables, accumulators, registers and counters
keep their values, and the ctl_clk divider keeps its phase.

The handshake limits how often ``rate_sel`` can change. Step 2 ends within two
and a half periods of the old clock (two rising edges through the synchronizer
and one falling edge), and step 3 within two and a half periods of the new
one. Both ways this comes to 2.5 x (888.9 + 1333.3) ps = 5.56 ns. If
``rate_sel`` changes again before step 3 ends, a request can still be moving
through one synchronizer while the other input is requested, and both enables
can then be high together. The interface therefore sets a minimum of 6.0 ns
between changes, which covers the 5.56 ns and the delays of the flops and
gates in the stage.

At power-up with the other clock still and its enable set, core_clk starts
once the wait has cleared that input. The wait ends at the seventh clk_a edge
or the fourth clk_b edge of the named clock. Two more edges pass the request
through the synchronizer, the enable rises at the falling edge after them,
and core_clk rises half a period later, nine clk_a or six clk_b periods after
the first edge of the named clock. One period more for a metastable first
stage gives the ten clk_a or seven clk_b periods (8.9 or 9.3 ns) of the
interface, section 7.2.

The interface also forbids a change of ``rate_sel`` while core_rst_n is low,
because no simulation covers a change inside a core reset.

4.3 ctl_clk and ctl_clk_out
===========================

ctl_clk is core_clk divided by 2 in a toggle flop at the foot of the column, so
its duty cycle is 50% and each of its rising edges falls on a core_clk rising
edge. The toggle flop is held at 1 while core reset and ctl reset are both
asserted, as seen through two-flop synchronizers on core_clk, so ctl_clk and
ctl_clk_out then stop high. A reset of one domain alone leaves ctl_clk running.
The hold ends with a full low phase, and the first reset after power-up during
which core_clk runs starts the divider from a known phase. Paths between
ctl_clk and core_clk are timed in both directions at one core period, with no
exception. ctl_clk is also forwarded to the ``ctl_clk_out`` port on the west
edge for the AXI master, and the AXI ports are timed against that port. The
master therefore sees the block's own ctl_clk phase, and it stops with the
block during a rate switch.

The port branch leaves a ctl_clk leaf through a delay cell (HB4xp67, LVT)
and the port buffer, so ctl_clk_out leaves the block about 36 ps (FF) to 73
ps (SS) after the leaf. In ``shift`` the port carries scan_clk and is timed
as data against the mean register arrival, with a hold budget of -20 ps.
Flat timing counts the lanes' own flops in that mean, which puts it about 37
ps later at FF than the block's view does, so without the delay the port
would miss its hold in flat timing. The rate modes give the delay up from
the AXI output hold, which counts from ctl_clk_out.

4.4 obs_clk and scan_clk
========================

obs_clk enters on the west edge beside the observation pins and drives only
the capture registers and the FIFO write side, through a short tree next to
the FIFO macro. The observation inputs are timed against the obs_clk pin, so
a short obs_clk insertion keeps the hold fix small. In ``shift``, scan_clk
reaches core registers through the clock select stage, obs_clk registers
through a scan clock mux and ctl_clk registers with the divider bypassed by a
second scan clock mux. Both muxes are two-input NAND-NAND structures selected
by ``scan_mode``, like the clock select stage.

4.5 Insertion budget
====================

Every register is on one core_clk tree after the clock select stage, in both
modes. The trunk rises up the column to the strip and splits into a balanced
H-tree with a tap above each lane's ``clk`` pin. The spine's own registers hang
on branches balanced to the lane's internal insertion, which the lane Liberty
view gives. Every clock-path cell is LVT or SLVT.

The budget from the clk_a or clk_b pin to the farthest lane register is derived
below for LVT and SLVT cells at SS, with the 5% late derate.

==========================================  ===========  ===============
Segment                                     SS (ps)      With derate
==========================================  ===========  ===============
Pin to the clock select stage               30           31.5
Clock select stage, two NAND levels         45           47.3
Column trunk and strip H-tree, 300 um       170          178.5
Lane root gate                              35           36.8
Lane tree, 5,840 sinks over 141 um          140          147.0
Total                                       420          441
==========================================  ===========  ===============

This leaves 159 ps against the specification's limit of 600 ps.

The routed design came out above both estimates, so the split between the
two levels is set from the measured path. The top's share runs from the clk_a
or clk_b pin to a lane's ``clk`` pin, and the lane's share from its ``clk``
pin to its registers, root gate included, both late with the derate at SS.
The following table gives the shares and the figures of run clean_run_2
(flat timing and the lane clock report). The top's figure is the flat
insertion less the lane's.

==========================================  ===========  ===============
Share, late with derate at SS               Budget (ps)  Measured (ps)
==========================================  ===========  ===============
Pin to the lane ``clk`` pin (top)           385          295.3
Lane ``clk`` pin to its registers (lane)    215          205.1
Pin to the farthest lane register (flat)    600          500.4
==========================================  ===========  ===============

The lane's 5,840 sinks need about 21 ps more than the 184 ps of the two lane
rows of the estimate, and the top's trunk and pin buffers more than its
three rows. The path remains 99.6 ps inside the limit. The lane's clock report
holds the lane to 215 ps, and flat timing holds the whole path to 600 ps.

With RVT clock cells the same path came to 595 ps, and 625 ps with the derate, which is
why no RVT cell is used on a clock path. ctl_clk adds the divider, about 70 ps.
Its registers are balanced to the core registers that they exchange data with,
so their insertion is also about 441 ps, against a limit of 700 ps. Skew is
held within 100 ps over lanes and top, and the 512 DAC output registers within
80 ps, in both rate modes. The project's insertion and skew scripts measure
these on flat timing at SS and FF.

4.6 SRAM clocks
===============

Every SRAM input needs 50 ps of hold at every corner, and the registers that
feed an SRAM sit on leaves of the register tree. Each SRAM therefore gets a
clock buffer of its own, placed at its clock pins, and fed from the net of
the tree above its leaf whose clock arrives closest to a set advance ahead of
the leaf. The advance is set per SRAM from the hold that its inputs lacked at
FF and the setup that they had at SS on run repeat_run_1, where the SRAMs
were clocked with their leaf. The following table gives the figures and the
advance.

====================================  ===========  ===========  ===========
SRAM                                  Hold at FF   Setup at SS  Advance at
                                      (ps)         (ps)         SS (ps)
====================================  ===========  ===========  ===========
Delay line (fakeram_256x128)          -49.2        167.9        90
Engine banks (fakeregfile_128x64)     -5.1 to      69.8 to      50
                                      -22.8        88.7
Observation FIFO read port            -10.1        312.0        50
====================================  ===========  ===========  ===========

The figures are the worst input of each SRAM after the tree, before hold
repair, with its typical-only model under the SDC's derate. The advance
comes in steps of one tree level, so the one reached is the level closest
to it.

---------------------------------------------------------------------------
5 Resets
---------------------------------------------------------------------------

There is one reset input for each domain. Each is asserted asynchronously into
its synchronizers and released through them, two flops in each clock that it
serves, apart from the clock select stage's wait (section 4.1). Functional
registers use synchronous reset, because the ASAP7 scan flip-flops have no
asynchronous reset. The synchronizers of each reset are listed below.

============  ====================================================================
Reset         Synchronized into
============  ====================================================================
core_rst_n    core_clk (core logic and FIFO read side), obs_clk (FIFO write side),
              core_clk again for the ctl_clk divider hold, clk_a or clk_b for the
              clock select stage's wait (section 4.1)
ctl_rst_n     ctl_clk (register interface), core_clk for the ctl_clk divider hold,
              core_clk from the ctl_clk synchronizer for the core side's view of
              the registers
obs_rst_n     obs_clk (capture and FIFO write side), core_clk (FIFO read side)
============  ====================================================================

The two synchronizers of the divider hold have no reset of their own and
assert and release on core_clk, so the divider flop never sees an asynchronous
change. The lanes take their ``rst_n`` from one more register in each commit
group, so they leave core reset one core cycle after the spine. Core reset
also loads the engine's channel from ``CTRL.channel``, on the same edge as
the channel request, because the pending table is empty after the reset and
no drain is needed.

If the divider flop and both hold synchronizers power up holding the divider,
ctl_clk has no rising edge during the whole power-on reset, and the ctl
registers, whose resets are synchronous, keep their power-on contents until
after the release. The core side therefore passes the output of the ctl
reset synchronizer through two more flops on core_clk, and while that reads
asserted it holds its view of every control register at the reset value and
ignores every write event (Fulmar-DPD interface, section 7.1). The two flops
are cleared while core reset and ctl reset are both asserted, so that their
own power-on state cannot open the view early.

The minimum length of every reset is 8.0 ns, three obs_clk periods at rate B,
as derived in Fulmar-DPD interface, section 7.2. In ``shift`` the reset
synchronizers pass the pin straight through, so that scan patterns control the
resets.

---------------------------------------------------------------------------
6 Scan
---------------------------------------------------------------------------

Each lane has four scan chains and the spine four more, 36 in all, on
``scan_in`` and ``scan_out``. The flow replaces every flip-flop with an ASAP7
SDFH scan flip-flop, which has only the inverting output QN. Each cell in a
chain therefore inverts the shifted data, and a chain of odd length delivers
its pattern inverted. The scan shift simulation accounts for the inversion
per chain. With 5,840 flip-flops, a lane chain holds about 1,460 cells, which
is 14.6 us per load at 10 ns. The chains are cut from the placed flip-flops
in vertical slices, so each lane chain covers about one phase column, and both
ends of every chain are at the north edge. The flow writes the shift order of
each chain to a chain file for the scan shift simulation.

Once the clock tree is built, each chain is reordered so that the flops on
one leaf of the tree follow each other. Every chain keeps its flops and its
ports, and the leaves keep the order in which the placed chain first reached
them. A hop between two leaves meets their skew in hold, and on run
repeat_run_1 every scan hop under the hold margin joined two leaves. The
flow writes the chain file again after the reordering.

---------------------------------------------------------------------------
7 Floorplan
---------------------------------------------------------------------------

7.1 Arrangement
===============

The die is a rectangle of about 2.4:1. The lanes sit in a row along the south
edge, each facing its DAC tile, lanes 0 to 3 west and lanes 4 to 7 east of the
PLL keep-out. The keep-out is 60 um wide and 40 um deep at the middle of the
south edge, with a hard placement blockage and routing blockages on M1 to M6.
West lanes are placed R0 and east lanes MY, so that their clock and commit
pins mirror about the middle.

The spine is a T. Its bar is a strip along the north edge over the full width,
and its stem is the column above the keep-out between lanes 3 and 4. M7 is
vertical and the top routes no higher, so the top cannot cross a lane from east
to west. All east-west top wiring (commit bus, observed phases, register
outputs and the clock trunk) therefore runs in the strip. The channel between
lanes, and beside the keep-out, is 5 um, within the specification's limit of
10 um.

7.2 Macros and pins
===================

The macros sit where their data flows. Their sizes and places are given below.

===================  ==============  ======================================================
Macro                Size (um)       Place
===================  ==============  ======================================================
fakeram_256x128      16.72 x 84.0    Column, west side, pins facing the engine
fakeregfile_128x64   8.36 x 33.6     Column, east side in two stacks of two, pins facing
                                     the engine
fakeregfile_64x64    8.36 x 28.0     West end of the strip, next to the observation pins
===================  ==============  ======================================================

The engine logic lies between the delay line and the banks, between the
observation select above and the commit bus. The clock generation cluster is at
the foot of the column, just north of the keep-out and about 80 um of wire from
the clock pins,
and the register interface is at the top of the column. The 35 um strip is set
by the 28 um FIFO macro and the west pins.

The pins of the top level are placed by edge as given below.

======  ===================================================================  ======
Edge    Pins                                                                 Count
======  ===================================================================  ======
North   up_data above each lane, lane scan_in and scan_out above each lane   576
South   dac_data below each lane, clk_a, clk_b and scan_clk beside the       515
        keep-out
West    obs_data, obs_valid, obs_clk, resets, rate_sel, AXI, ctl_clk_out,    179
        spine scan chains, scan_en, scan_mode
======  ===================================================================  ======

About 480 nets cross the strip east to west at its busiest cut, against about
1,276 horizontal tracks on M4 and M6 in its 35 um height.

7.3 Outline
===========

The lane core is set by its utilization, and the die by the lane row and the
aspect ratio. With w and h the lane core width and height, A the lane cell area
(scan flip-flops counted), r the lane core ring, s the strip height, m the
height of the port buffer band and row gaps, and e the edge margin:

* w x h = A / 0.56,
* W = 8 (w + 2r) + 8 x 5 + 60 + 2e,
* H = h + 2r + s + m,
* W = 2.4 H.

The terms and their values are given below.

=====  ===========================================================  ========
Term   Meaning                                                      Value
=====  ===========================================================  ========
A      Lane cell area, estimate                                     3,300 um2
r      Lane core ring                                               1.08 um
s      Strip height                                                 35 um
m      Port buffer band (10 rows) and two row gaps above and below  3.78 um
e      Edge margin, east and west, at least                         2 um
=====  ===========================================================  ========

Without the ring and the band (r = 0, m = 2 um, e = 2.5 um), the equations
give a lane of about 41 x 143 um and a die of about 433 x 180 um. With the
ring and the band they give a lane core of 40.6 x 145.0 um and a die of
446 x 186 um. The flow keeps the lane core at a height to width of 3.49, the
shape of the planned lane, and sizes it from the cell area after scan
insertion. The lane row is then the wider constraint, and the die is as wide
as the lanes, channels and keep-out make it.

The measured figures below come from the first placement of the lane and the
first floorplan of the top in this repository's flow. The die of 2.44:1 is
within the specification's ratio of about 2.4:1. The RTL was frozen at commit
6a89b26 with the lane's area unchanged, so these figures are the frozen
outline, and the die area of 81,431 um2 (446.15 x 182.52 um) is the die area
target. After routing, the lane's cells (buffers, tree and hold repair
included) cover 3,510 um2 of the 5,745 um2 core, 61%.

==========================  ==================  ====================
Figure                      Estimate            Measured
==========================  ==================  ====================
Lane cell area              3,300 um2           3,216 um2
Lane utilization            0.56                0.56
Lane core                   40.6 x 145.0 um     40.61 x 141.48 um
Lane outline                42.8 x 147.2 um     42.77 x 143.64 um
Die                         446 x 186 um        446.15 x 182.52 um
Aspect ratio                2.40                2.44
==========================  ==================  ====================

7.4 Power grid and IR drop
==========================

Lanes route signals up to M6 and bring their supply out as M6 straps. The top
routes up to M7. Its M7 straps cross the lanes and join their M6 straps, and M5
straps over the macros join their M4 supply pins. No strap below M7 crosses
the keep-out.

The static IR-drop limit is 3% of 0.63 V per rail, 18.9 mV. Drops of the two
levels add, because a lane cell sees the top grid's drop at its M6 straps plus
its own. The limit is split as 1% (6.3 mV) for the lane and 2% (12.6 mV) for
the top. The lane grid is short, because M7 straps reach every lane at their
own pitch, while the top grid carries the current of all eight lanes and of the
macros. The macro estimates are 3 mW for each 128 x 64 bank, 1.5 mW for the
64 x 64 FIFO and 5 mW for the 256 x 128 delay line, 18.5 mW in all. Of this,
17 mW (27 mA) is drawn in the column, so the column gets the densest M5 and
M7 straps.

---------------------------------------------------------------------------
8 Timing budgets
---------------------------------------------------------------------------

8.1 Binding paths
=================

At rate A a core cycle is 888.9 ps, and setup uncertainty is 27 ps. The paths
planned to bind are listed below with how each fits the cycle.

======================================  =====================================================
Path                                    Design
======================================  =====================================================
Lane read mux                           Two registered levels (16:1, then 8:1), with the
                                        index decode replicated in every column
Engine add                              One cycle after a registered SRAM read (section 8.2)
12 x 16 multiply                        Two register stages
Commit bus and observed phases          One register stage in each half of the strip
ctl_clk to core_clk, both ways          One core period, no exception
======================================  =====================================================

8.2 Engine add
==============

The engine add must fit in the cycle between the bank read at edge E and the
write at E+1. The SRAM model has a single typical view, so its read time
carries a 10% derate for SS in place of the 5% late derate. The budget is
derived below.

==================================================  ===========
Item                                                ps
==================================================  ===========
Core cycle, rate A                                  888.9
Setup uncertainty                                   -27.0
SRAM read, 218 ps x 1.10                            -239.8
SRAM write setup, estimate                          -50.0
Left for forwarding mux, 24-bit add and wiring      572.1
==================================================  ===========

The forwarding mux is a 2:1 select whose control comes from registers, and the
24-bit add with saturation is about ten gate levels. Both are estimated well
under 572 ps in LVT at SS. These figures rest on the typical-only SRAM model,
so they remain estimates after routing too.

8.3 Lane port budgets
=====================

The lane is signed off alone, so the top's budgets are divided at the lane
pins. ``in_data`` gets the upconverter's 440 ps plus 60 ps for the wiring
through the strip to the lane's north pins, and ``out_data`` the DAC tile's
400 ps plus 60 ps from the south pins through the port buffer band. The
spine-driven inputs (``tbl_wr_*``, ``rst_n``) and the observed outputs
(``obs_code``, ``obs_index``) get about half the cycle, because each crosses
half the strip between a spine register and the lane. ``clk_en`` gets 100 ps
less, because it meets the root gate at the lane's clock pin, ahead of the
lane's own tree of about 140 ps. At rate B every budget is the rate A value
scaled by the period ratio of 1.5, so each side keeps the same share of the
cycle. The budgets are given below.

========================  ===========  ===========  ===========
Port                      Rate A (ps)  Rate B (ps)  Hold (ps)
========================  ===========  ===========  ===========
in_data (input delay)     500          750          0
out_data (output delay)   460          690          -20
tbl_wr_*, rst_n           450          675          0
clk_en                    350          525          0
obs_code, obs_index       450          675          -20
========================  ===========  ===========  ===========

The output hold of -20 ps comes from the 20 ps hold of the DAC tiles.

The top times the lanes from their Liberty views. The lane's views carry
an input budget of 150 ps as the maximum transition of every data pin, and
the top's repair and sign-off hold each lane pin to it. Clock pins and
inputs that reach no cell (``scan_mode``) have no budget. The setup and
hold of each input are tables over the pin's transition at 5, 50, 100 and
150 ps, measured under the lane's 5% derates with that transition at every
data input. The budget is set at 150 ps, a little under half the library's
320 ps limit, because the loss inside the lane grows with the edge: on the
lane of run clean_run_5 at SS, the first cells behind ``rst_n`` read some
28 ps later at 150 ps than with an ideal edge, and some 47 ps later at
320 ps. Flat timing over both levels holds every pin to the slew limit of
its library cell, which covers an edge at a lane pin that neither level
sees alone.

8.4 Hold margins
================

Hold is repaired three times on each level: after the clock tree, after
global routing, and on the routed block. The routed repair is the last
change to the database, and it repairs every endpoint to the routed margin.
That margin is the specification's floor of 2 ps plus the largest spread
measured between the flow's FF hold on the routed block and the hold that
sign-off and flat timing read on the same endpoints. The earlier repairs add
to it the loss of their stage, the 99th percentile of what an endpoint's FF
hold slack lost between that stage and the routed block, on the endpoints
that no later stage repaired. The remaining endpoints, about one in a
hundred, are left to the routed repair. Each margin is rounded up to the
next half picosecond. The hold uncertainty of the SDC (8 ps) is part of
every slack and is not counted again. The following table gives the
derivation.

==========================================  ===========  ===========
Figure (ps)                                 Lane         Top
==========================================  ===========  ===========
Floor, sign-off and flat timing             2.0          2.0
Flow against sign-off, worst endpoint       0.00         0.004
Flow against flat timing                    0.01         0.04
Routed margin                               2.5          2.5
Loss after the tree, 99th percentile        4.2          6.6
Tree margin                                 7.0          9.5
Loss after global routing, 99th percentile  4.3          4.6
Global route margin                         7.0          7.5
==========================================  ===========  ===========

The losses are those of run repeat_run_1 at FF, over 5,609 lane and 4,135
top endpoints after the tree and 5,975 and 5,146 after global routing. On
that run the lane's flow and sign-off both read +6.67 ps on its worst
endpoint, and the top's +0.38 and +0.376 ps. Flat timing read every lane
endpoint within 0.01 ps of the lane alone in rate A (46,624 endpoints), and
the top's worst endpoint 0.04 ps below its sign-off on run clean_run_4.
The lane repairs one margin after both stages.

Release 1.2 has two goals against release 1.1, with the same workload:
hold repair cells at each level at half of release 1.1's count or fewer
(2,652 in the lane, 7,226 in the top), and power below release 1.1's
(12.49 mW for the lane, 171.70 mW for the top). The power goals stand in
the sign-off configurations. Sign-off has no figure for repair cells, so
the run record counts them from the routed database.

---------------------------------------------------------------------------
9 Cell mix
---------------------------------------------------------------------------

SLVT cells are limited to 35% of all cells, the specification's limit. Every
clock-path cell is LVT or SLVT, but clock cells are under 2% of the cells.
Logic is mapped to RVT and LVT first, and SLVT is used only where a binding
path fails without it. The project's own script counts the SLVT share over the
placed cells of both levels.

---------------------------------------------------------------------------
10 Sizing
---------------------------------------------------------------------------

``ENTRIES`` is 128. The table index needs a power of two (32 current bins
times 2 to the number of previous-bin bits), and the four banks hold at most
128 entries a table, so 64 is the only other value, with one previous-bin bit
and a 6-bit index. 64 was to be chosen only if the first synthesis put the lane
far over its estimate. The figures of the first synthesis and placement runs
of this repository's flow are given below.

=====================  ============  ==========================================
Figure                 Estimate      First synthesis
=====================  ============  ==========================================
Lane cells             24,000        17,047
Lane cell area         3,300 um2     2,790 um2, 3,216 um2 with scan flip-flops
Spine cells            16,000        about 24,800
ENTRIES                128           128
=====================  ============  ==========================================

The lane is about 29% below its estimate, so ``ENTRIES`` stays 128. 64 would
halve the table and take the lane further from its estimate. The planned lane
size is corrected to about 17,000 cells, and the lane is not padded. The
spine maps to about 24,800 cells, and the update engine synthesized by itself
takes about 13,700 of them, most of which are the pending table with its
decode, its 128:1 read and the picker. The spine is above its plan of 16,000
cells and within the specification's cell limit of 32,000 for the top. The
frozen RTL synthesizes to 22,267 top cells in sign-off's count (run
top_route_3).

---------------------------------------------------------------------------
11 Protocol models
---------------------------------------------------------------------------

11.1 Scope and results
======================

The commit path and the engine pipeline were checked in Murphi before their
RTL was written, at the smallest size at which requests collide. ``make model``
runs both with Rumur outside CI, compiles the generated C with -O2 -mcx16, and
fails on an error report or a run longer than five minutes. The models and
their results are given below.

================  ====================================================  =========  ===========
Model             Size                                                  States     Time
================  ====================================================  =========  ===========
commit.m          2 tables and lanes, 2 entries, 4 copies, value age    959,968    about 2 min
                  0 to 2
engine.m          1 bank, 2 words of 2 halves, queue depth 4,           474,175    about 2.5 min
                  accumulators modulo 3
================  ====================================================  =========  ===========

Both models report no error. The commit model covers the accumulator results
of the selected table, the pending table and flags, the picker, direct
commits, the group register, the lane write register and the four copies, with
host writes, clears, a drain, core reset and the refresh. The engine model
covers one bank cycle by cycle, with its conflict queue, the host slot, both
update slots, the last-write register and forwarding on both halves of a word.
The properties checked are given below.

==========  ========================================================  ========================================================
Property    commit.m                                                  engine.m
==========  ========================================================  ========================================================
Ownership   A commit carries the lane of its table, and pending       The other half of a word is never disturbed, and the
            entries belong to the selected table                      pending table follows the selected half
Data        The four copies of a lane table are always equal, and     Every written accumulator equals the reference taken
            when quiet every lane holds the rounded accumulators      in bank service order
Order       An older value never replaces a newer one at a lane       Every accepted update is retired exactly once
Clocking    A commit never meets a gated lane clock                   None
Deadlock    Quiet within 16 edges after the inputs stop               Queue and stages empty within 6 edges after the
                                                                      arrivals stop
==========  ========================================================  ========================================================

Deadlock freedom is checked in bounded form, as an invariant on the number of
edges since the inputs stopped. Rumur's liveness check gave the same result on
the commit model but took about 10 minutes, over the five-minute limit.

``make model-faults`` builds each model again with one planted fault and fails
unless the checker reports an error. Each fault is caught, as given below.

=====================  ========  ===========================================  ==============================================
Fault switch           Model     Fault                                        Error reported
=====================  ========  ===========================================  ==============================================
CLEAR_SELECTED_DIRECT  commit.m  Clear of the selected table sent as direct   An older value replaced a newer one in a lane
                                 commits                                      table
CLOCK_ENABLE_LATE      commit.m  Lane clock enable computed from the group    A commit reached a lane with its clock gated
                                 and lane write registers only
FORWARD_WORD_ONLY      engine.m  Forwarding on a match of the word only       A bank result differs from the sum of the
                                                                              retired updates
FORWARD_NEVER          engine.m  No forwarding                                A bank result differs from the sum of the
                                                                              retired updates
=====================  ========  ===========================================  ==============================================

11.2 What the models leave out
==============================

The commit model represents a value by its age, the number of accumulator
writes to its entry since it was produced, saturating at 2. Rounding and
saturation are therefore not modelled. The engine is reduced to results of the
selected table at any edge while updates are queued, and its bank pipeline is
left to the engine model. The drain of a rate change is the drain of a channel
change without the change, and is not modelled apart. A ``CTRL`` write, of the
channel or of ``LANE_EN``, is taken only at an edge without a host command
start, and only the last lane has a ``LANE_EN`` bit that can change, to keep
the state count down. The group register has no reset in the model, which is
the worse case.

The engine model has one bank for all four, because the banks share nothing
but the arrivals of a cycle, and the model offers that bank every pattern of
host access, slot 0 and slot 1. Updates go to the selected half only, while
the host reads and writes either half. Accumulators are counted modulo 3 with
a delta of 1, so a lost, repeated or stale update changes the value.
Saturation is not modelled. The top-level testbench covers rounding and
saturation instead, because it checks every lane against the rounded
accumulators and drives entries into saturation at both ends
(``fulmar_dpd_tb +test=engine``).

11.3 Counterexamples and tests
==============================

Each planted fault gives a counterexample, and each counterexample became a
case of the top-level testbench. They are given below.

====  ====================================================  ==============================================
Case  Failing sequence                                      Test
====  ====================================================  ==============================================
C1    Table 2 is selected and entry 37 is pending with 40.  ``fulmar_dpd_tb +test=engine``, which clears
      The host clears table 2. Sent as direct commits, the  the selected table while most entries are
      zero for entry 37 reaches lane 2 first, and the       pending and checks entry 37 and the
      picker then sends the stale 40, so lane 2 ends at 40  accumulators
      with the accumulator at 0.
C2    ``LANE_EN[1]`` is 0 and a commit to lane 1 is in the  ``fulmar_dpd_tb +test=tables``, which writes
      group register. An enable computed from the group     and clears tables of a lane whose root gate is
      register or the lane write register is still low in   off and checks the lane afterwards. A core
      that cycle, so the lane write register misses the     reset with a lane disabled, checked after the
      commit.                                               refresh, is not yet covered.
C3    An update of word w, half 0, is written at edge E,    ``fulmar_dpd_tb +test=engine``, with host
      and a request for word w, half 1, reads at E. With a  writes of the other half of the words being
      match on the word only it takes the half-0 value.     updated and a host read while the bank queue
      This is seen with a host read and with an update.     is full
C4    Two updates of one entry on consecutive cycles. The   ``fulmar_dpd_tb +test=engine``, with every
      second reads at the first one's write edge, gets the  update in one bank and then in two bins, each
      old word, and one update is lost.                     accumulator checked against the reference sum
====  ====================================================  ==============================================

11.4 Decisions
==============

The architecture left the points below open, and they were settled while the
models and the engine were written. Those that are visible at the ports and
registers are also stated in the Fulmar-DPD interface.

====  ==============================================================================
ID    Decision
====  ==============================================================================
D1    Queue room is counted after the head leaves, so an arrival can take the place
      that the head frees in the same cycle. Arrivals join in order, slot 0 first, so
      when only one place is free, slot 1 is dropped.
D2    The host or sequencer access always takes its bank's slot, and the queue
      waits. A table clear visits entries 0 to ENTRIES - 1 in order, so each bank
      gets an access every fourth cycle.
D3    ``STATUS.acc_busy`` is high while a command runs, while a drain runs and while
      the refresh runs. An ``ACC_CMD`` write during a drain therefore returns SLVERR
      and does nothing, as one during the refresh does.
D4    A drain waits for a running command (a clear takes ENTRIES + 3 cycles), then
      for the queues and bank pipelines, then for the pending flags and the picker
      output register. The channel copy then takes ``CTRL.channel``, and the
      channel change pulse is given only if the value differs. The channel
      request follows ``CTRL.channel`` during a drain, so a second ``CTRL`` write
      or a ctl reset during a drain is taken at its end.
D5    Whether a host write or clear is of the selected table is decided against the
      channel copy when the command starts. The channel cannot change while the
      command runs, because of D4.
D6    The pending value is written one cycle after the bank write, in the rounding
      stage. The picker has two stages. Its search picks from the flags, and the
      entry in its output register is sent in the next free cycle, with the pending
      value read at that time. The entry in the output register is left out of the
      search. Direct commits hold the picker.
D7    Direct commits come at most one per cycle, because the sequencer makes one
      access per cycle, so they need no queue. The picker is held during a clear of
      another table (128 cycles) and during the refresh (1,024 cycles).
D8    A host read does not write, so the last-write register is invalid for the
      next read. A host read returns the forwarded value.
D9    Core reset does not change the accumulators. An update in the write stage at
      the edge where core reset is first sampled is still written, because the SRAM
      write enable comes from the stage register. Queued updates are lost without a
      drop count, and the refresh afterwards makes every lane equal to the
      accumulators.
D10   Core reset loads the channel copy from ``CTRL.channel``, because the pending
      table is empty after the reset and no drain is needed. ctl_rst_n does not
      reach the channel copy.
D11   The refresh flag is high from core reset until the last refresh commit has
      left the bank result register, so updates are discarded and counted during
      the refresh.
====  ==============================================================================
