.. ----------------------------------------------------------------------------
.. interface.rst    Ports, registers and boundary behaviour
.. ----------------------------------------------------------------------------

=====================
Fulmar-DPD interface
=====================

Fulmar-DPD corrects eight DAC channels of an RF-sampling transmitter. Each
channel passes through its own lane (``dpd_lane``), which adds a correction
from a table to every sample. The spine of the top level (``fulmar_dpd``)
observes one channel at a time, compares what was sent with what was received,
and adapts that channel's table. This document gives what is seen at the ports
and registers of both levels, with ``ENTRIES`` = 128. Signed values are two's
complement, and an edge is a rising edge of the clock named.

---------------------------------------------------------------------------
1 Ports
---------------------------------------------------------------------------

1.1 Top level
=============

The ports of ``fulmar_dpd`` are listed below. The register interface is an
AXI4-Lite slave without the prot signals.

=============================  ======  =====  ================================================================
Port                           Dir     Width  Description
=============================  ======  =====  ================================================================
clk_a                          in      1      Rate A clock, 888.9 ps
clk_b                          in      1      Rate B clock, 1333.3 ps, asynchronous to clk_a
scan_clk                       in      1      Scan clock, 10 ns, used in shift only
obs_clk                        in      1      Observation clock, core_clk / 2 in frequency, unknown phase
core_rst_n                     in      1      Core reset, active low
ctl_rst_n                      in      1      Register interface reset, active low
obs_rst_n                      in      1      Observation capture reset, active low
rate_sel                       in      1      0 selects rate A (clk_a), 1 selects rate B (clk_b)
up_data                        in      512    Samples from the upconverter, timed on core_clk
dac_data                       out     512    Corrected samples to the DAC tiles, timed on core_clk
obs_data                       in      48     Four 12-bit signed observed samples, timed on obs_clk
obs_valid                      in      1      obs_data holds a word at this obs_clk edge
s_axi_awaddr                   in      16     Write byte address, bits [1:0] ignored
s_axi_awvalid, s_axi_awready   in/out  1
s_axi_wdata                    in      32
s_axi_wstrb                    in      4      Byte enables, used by RW registers
s_axi_wvalid, s_axi_wready     in/out  1
s_axi_bresp                    out     2      00 OKAY, 10 SLVERR
s_axi_bvalid, s_axi_bready     out/in  1
s_axi_araddr                   in      16     Read byte address, bits [1:0] ignored
s_axi_arvalid, s_axi_arready   in/out  1
s_axi_rdata                    out     32
s_axi_rresp                    out     2      00 OKAY, 10 SLVERR
s_axi_rvalid, s_axi_rready     out/in  1
ctl_clk_out                    out     1      Forwarded ctl_clk, clock of the AXI master
scan_en, scan_mode             in      1      Shift enable and scan mode
scan_in                        in      36     Bits [4n+3:4n] lane n chains, bits [35:32] spine chains
scan_out                       out     36     Same layout as scan_in
=============================  ======  =====  ================================================================

Channel n uses bits [64n+63:64n] of ``up_data`` and ``dac_data``, and phase p
of channel n is at [64n+16p+15:64n+16p]. ``dac_data`` is driven straight from
the lanes' output registers. In ``obs_data`` sample j is at [12j+11:12j], and
sample 0 is the earliest. Every AXI signal is synchronous to ``ctl_clk_out``.
The reset inputs and ``rate_sel`` are asynchronous.

1.2 Lane
========

The ports of ``dpd_lane`` are listed below. All are on the north edge except
``out_data``, which is on the south edge.

=============================  ======  =====  ================================================================
Port                           Dir     Width  Description
=============================  ======  =====  ================================================================
clk                            in      1      core_clk, or scan_clk in shift
clk_en                         in      1      Root gate enable, driven from a spine register
rst_n                          in      1      Synchronous reset, active low, from the spine
in_data                        in      64     Phase p at [16p+15:16p]
out_data                       out     64     Phase p at [16p+15:16p], from the output register
tbl_wr_en                      in      1      Table write strobe
tbl_wr_addr                    in      7      Table entry
tbl_wr_data                    in      10     Signed correction
obs_code                       out     32     [15:0] phase 0 code, [31:16] phase 2 code
obs_index                      out     14     [6:0] phase 0 index, [13:7] phase 2 index
scan_en, scan_mode             in      1      scan_en is also the test enable of the root gate
scan_in, scan_out              in/out  4      Four chains
=============================  ======  =====  ================================================================

While ``rst_n`` is low, every lane register except the tables is cleared at
each edge of ``clk`` that the root gate passes, so ``out_data`` is 0 after the
first such edge. The spine holds ``clk_en`` high during core reset (section
3.4).

In the RTL both levels tie ``scan_out`` to 0. The chains are connected by scan
insertion (section 9).

---------------------------------------------------------------------------
2 Clocks and modes
---------------------------------------------------------------------------

The block has three modes. In ``rate_a`` and ``rate_b`` the clock select stage
passes clk_a or clk_b as core_clk, and in ``shift`` it passes scan_clk to every
register. The clocks in each mode are given in the following table.

===========  ==============================  ===========  ===========  ===========
Clock        Source                          rate_a       rate_b       shift
===========  ==============================  ===========  ===========  ===========
core_clk     Clock select stage output       888.9 ps     1333.3 ps    scan_clk
ctl_clk      core_clk divided by 2           1777.8 ps    2666.7 ps    scan_clk
ctl_clk_out  ctl_clk, forwarded to a port    1777.8 ps    2666.7 ps    scan_clk
obs_clk      Port, asynchronous              1777.8 ps    2666.7 ps    scan_clk
scan_clk     Port                            none         none         10 ns
===========  ==============================  ===========  ===========  ===========

Every rising edge of ctl_clk coincides with a rising edge of core_clk, and
every second core_clk edge is a ctl_clk edge. Control values cross between
ctl_clk and core_clk as synchronous paths. obs_clk reaches only the capture
registers and the write side of the observation FIFO.

ctl_clk is a toggle of core_clk, so ``ctl_clk_out`` has a duty cycle of 50%.
It is held high while core_rst_n and ctl_rst_n are both asserted and restarts
with a full low phase, so the first reset after power-up during which core_clk
runs starts it from a known phase (sections 7.1 and 7.2). A reset of one
domain alone leaves it running.

The clock select stage follows ``rate_sel`` after synchronizing it. A change of
rate stops core_clk for a few cycles and restarts it on the other clock, and
ctl_clk and ctl_clk_out hold their level meanwhile. No high or low phase at
the clock select stage output, where core_clk is generated, is shorter than
440 ps during the change, and no register, table or
accumulator is reset by it. ``STATUS.rate`` shows the new rate once the change
has reached the core domain. The inputs of the clock select stage must obey the
rules below.

===========  ==================================================================
Input        Rule
===========  ==================================================================
rate_sel     Each value is held for at least 6.0 ns.
rate_sel     No change while core_rst_n is asserted.
scan_mode    Static during test. A 1 selects scan_clk and clears the clk_a and
             clk_b enables at once, so it is not changed while core_clk is in
             use.
scan_en      0 in the rate modes, as is scan_mode.
===========  ==================================================================

The minimum of 6.0 ns covers the enable handshake of the clock select stage,
which is derived in the Fulmar-DPD specification, section 4.2. A faster change
can enable clk_a and clk_b together. core_clk keeps running through core
reset, and a core reset that overlaps a rate change leaves every high and low
phase at the stage output at least 440 ps. Only the clock that ``rate_sel``
names needs to run, at power-up as well (section 7.2).

---------------------------------------------------------------------------
3 Sample path
---------------------------------------------------------------------------

3.1 Index and correction
========================

Sample 4n+p of a channel is phase p of ``in_data`` captured by the lane's input
register at edge n. The predecessor of a sample is the sample before it, so the
predecessor of phase 0 is phase 3 of the previous cycle. For a sample s with
predecessor q the table index and the output are:

* current bin = {~s[15], s[14:11]} (5 bits),
* previous bin = {~q[15], q[14]} (2 bits),
* index = {current bin, previous bin}, so index[6:2] is the current bin,
* out = saturate16(s + sign_extend16(table[index])), with a 10-bit signed entry.

Each phase reads its own copy of the table. The four copies hold the same
value of every entry written since power-up. The refresh after core reset
writes every entry (section 5.8).

At ``ENTRIES`` = 64 the index is {current bin, ~q[15]}, 6 bits.
``obs_index`` carries each index zero-extended in [6:0] and [13:7], and
``tbl_wr_addr[6]`` is ignored.

3.2 Pipeline and latency
========================

The lane has five register stages. A sample set captured at edge n moves
through them as follows and is on ``out_data`` after edge n+4, a latency of 5
core cycles.

=======  ================  =================================================
Edge     Stage             Contents
=======  ================  =================================================
n        Input register    in_data
n+1      Partial select    Eight 16:1 partial selects per phase
n+2      Final select      8:1 select, one correction per phase
n+3      Add               saturate16(s + correction)
n+4      Output register   out_data
=======  ================  =================================================

The lane takes four samples in every core cycle in which its clock runs and
never stalls. ``obs_code`` and ``obs_index`` carry phases 0 and 2 of the set
captured at edge n, with their indices, after edge n+1.

3.3 Table writes
================

A lane takes one table write per cycle. The timing of a write, relative to the
edge w at which the lane's write register captures it, is given below.

=======  ====================================================================
Edge     Event
=======  ====================================================================
w        tbl_wr_en, tbl_wr_addr and tbl_wr_data captured, if rst_n is high
w+1      All four copies written with the value
w+2      The partial select reads the new value
=======  ====================================================================

A sample captured at edge w therefore uses the old entry, and a sample captured
at edge w+1 or later uses the new one. Two writes of one entry at edges w and
w+1 are applied in order, so the sample captured at w+1 uses the first value
and the sample captured at w+2 the second. While ``rst_n`` is low,
``tbl_wr_en`` is ignored, but a write captured at edge w is still written at
w+1 if ``rst_n`` falls in between. Table entries have no reset. They keep their
values through every reset and every rate change.

3.4 Lane enable
===============

The spine drives ``clk_en`` of lane n high when any of these holds:

* bit n of ``LANE_EN`` is 1,
* core reset is active,
* a commit to lane n is in the spine's group register or in the lane's write
  register.

A lane whose ``LANE_EN`` bit is 0 therefore still takes every table write and
every reset. Its clock is stopped in the other cycles, and ``out_data``,
``obs_code`` and ``obs_index`` then hold. In a cycle in which its clock runs
for a write or a reset, the pipeline advances by one sample set, so the
outputs of a disabled lane are not checked against the model. Selecting a
disabled channel for adaptation is not supported.

3.5 Commit bus
==============

The engine sends at most one commit per core cycle, holding a valid bit, the
lane (3 bits), the entry (7 bits) and the value (10 bits). The commit is
registered once in the spine near its group of four lanes (lanes 0 to 3 and
lanes 4 to 7) and then in the lane's write register. Commits to one lane reach
it in the order in which they leave the engine.

---------------------------------------------------------------------------
4 Observation and alignment
---------------------------------------------------------------------------

4.1 Capture and FIFO
====================

At every obs_clk edge with ``obs_valid`` = 1 the ``obs_data`` word is written
into the observation FIFO (64 words, 48 bits used), unless the FIFO is full. A
word offered to a full FIFO is lost. ``obs_valid`` must be 1 in every obs_clk
cycle from the first word until the stream stops, because the read side takes
one word every second core cycle, which matches the obs_clk rate exactly. A
gap that keeps the level within 2 to 14 words is not detected and moves the
pairing by four samples for each missing word until the next restart.

The read side on core_clk works from its synchronized fill level. After a
restart it waits until the level reaches 8 words, and then reads one word every
second core cycle. The events of the read side are given in the following
table.

=========================================  ===========================================  ==============
Condition                                  Action                                       Counted in
=========================================  ===========================================  ==============
Level below 2 or above 14 while running    Flush, epoch advances, restart               CNT_FLUSH
Write to a full FIFO                       Word lost, the level watch then flushes      CNT_FLUSH
Rate change                                Flush, epoch advances, restart               not counted
Core reset or observation reset            Both pointers cleared, restart after reset   not counted
=========================================  ===========================================  ==============

A flush makes both pointers equal and empties the FIFO. A read never addresses
the word being written, because the read side reads only words that its
synchronized level shows as written, and it reads only at a level of 2 or more,
so it never reads an empty FIFO. The delay through the FIFO is fixed while it
runs, but it can differ by up to one word from one restart to the next.

4.2 Sample streams
==================

The observed samples are numbered o\ :sub:`k` in the order in which they are
read, four to a word in order of j. The reference stream c\ :sub:`m` is the
selected channel's ``obs_code`` phase 0 followed by phase 2 in every core
cycle, each with its index. The delay line holds the references for 512 core
cycles, one cycle of two (code, index) pairs in each 64-bit half word together
with a valid bit and a 4-bit epoch.

Each observed sample is paired with the reference D samples earlier than the
reference of zero delay, where D is ``DELAY_A`` at rate A and ``DELAY_B`` at
rate B (0 to 1023 observed samples). An odd D pairs the observed samples across
the half-cycle boundary. The zero point of D includes the spine's pipeline and
the FIFO delay, which changes at every restart, so software finds D by
measurement (section 4.5) after every restart rather than by calculation.

Inside the spine the pairing has a fixed offset. An observed sample that
reaches the error stage is paired with the code that entered the delay line
D + 10 samples before it. The delay found by the measurement is therefore the
loop delay plus this offset, which software need not know.

4.3 Reference validity and epoch
================================

A pair is valid when its reference carries its valid bit and the current
epoch, and was written to the delay line since core reset ended and since the
epoch last advanced. The age limit is kept by a fill counter outside the SRAM,
which core reset and every epoch advance clear, because the SRAM itself has no
reset. The epoch advances on these events:

* the end of a drain that changes the engine's channel (section 5.7),
* a rate change,
* a write of the DELAY register of the current rate,
* a change of the delay in use without a write (ctl reset),
* a FIFO flush.

The advance takes effect one core cycle after the event, and pairs still in
the error pipeline at that edge are discarded. The epoch is 4 bits wide and
wraps, but the fill counter is cleared at every advance, so it keeps a
reference from an earlier epoch out even when the epoch value matches again.

4.4 Gain, error and offer
=========================

For every pair of an observed sample o (12-bit signed) and a reference code c,
the spine computes:

* aligned = saturate16((o x GAIN) >>> 10), with GAIN unsigned and 0x4000 = 1.0,
* err = c - aligned (17-bit signed),
* delta = sign_extend24(err >>> STEP), an arithmetic shift with STEP from 0 to 15.

The pair then becomes an update of table ``STATUS.channel`` at the reference's
index by delta, or it is discarded, as given below.

=========================================================  ==================  ==============
Case                                                       Outcome             Counted in
=========================================================  ==================  ==============
adapt_en = 1, no realign block, drain or refresh           Update offered      none
adapt_en = 1, reference stale (section 4.3)                Discarded           CNT_DISCARD
adapt_en = 1, realign block, drain or refresh active       Discarded           CNT_DISCARD
adapt_en = 1, cycle in which the engine's channel changes  Discarded           CNT_DISCARD
adapt_en = 0                                               Discarded           none
=========================================================  ==================  ==============

Two updates can be offered in one core cycle. Slot 0 carries the earlier
sample and slot 1 the later one. No update is offered in the cycle in which the
engine's channel changes, because the epoch advance follows one cycle later,
and a pair of the old channel would otherwise reach the new table.

4.5 Realign block and delay measurement
=======================================

After a FIFO flush, a rate change, core reset or observation reset, updates
are blocked until the DELAY register of the current rate is written, and
``STATUS.realign`` is 1. The write clears the block even if the value is
unchanged. A write of the other rate's DELAY register does not clear the block,
does not advance the epoch and does not clear the sums.

``ERR_SUM`` adds \|err\| and ``PAIR_COUNT`` adds 1 for every valid pair,
whether updates are enabled, blocked or not. A write of the current rate's
DELAY register clears both at the edge where the epoch advances, one core
cycle after the write acts (section 6.1), so that no pair of the old delay is
counted. Each is also cleared by a write to itself. Software finds the loop
delay by writing candidate values of D with ``adapt_en`` = 0 and comparing
``ERR_SUM`` / ``PAIR_COUNT``. The smallest ratio marks the delay.

---------------------------------------------------------------------------
5 Update engine
---------------------------------------------------------------------------

5.1 Accumulators
================

The engine holds a 24-bit signed accumulator acc[t][e] for every entry e of
every table t, in four banks of 128 x 64 bits. The location of an accumulator
is given below.

=========  =====================================
Field      Value
=========  =====================================
Bank       e[1:0]
Word       {t[2:1], e[6:2]}
Half       t[0], bits [23:0] or [55:32]
=========  =====================================

Each half is written with the bank's bit mask, so a write never changes the
other half of the word. Accumulators have no reset and keep their values
through every reset and every rate change.

5.2 Bank arbitration
====================

Every bank retires one read-modify-write per core cycle, and has a conflict
queue of depth 4. In each cycle a bank takes one request, in this order of
priority:

1. the host or clear sequence access,
2. the head of its queue,
3. the arrivals, slot 0 before slot 1.

Every arrival that is not taken joins the tail of the queue in arrival order.
The queue is counted after its head has left in the same cycle, so an arrival
can take the place that the head frees. An arrival that still finds 4 entries
is dropped and counted in ``CNT_DROP``, so when only one place is free, slot 0
takes it and slot 1 is dropped. A clear visits the entries in order, so each
bank takes a clear access in every fourth cycle. Updates to
one bank are therefore retired in arrival order, and a host access can be
retired ahead of older queued updates. An update retired is counted in
``CNT_RETIRE``. On random codes at least 1.8 of the 2 updates offered per cycle
are retired.

5.3 Read-modify-write
=====================

An update sets acc = saturate24(acc + delta), and saturation is applied after
each update in retire order. The bank read starts at edge E and the result
written at edge E+1. A read at the edge of a write to the same word returns
the old data, so a last-write register holds the word, half and value written
at the previous edge. It replaces the read data only when both the word and
the half match. Back-to-back updates of one accumulator therefore see every
earlier result.

5.4 Pending table and picker
============================

Every result for the selected table (table ``STATUS.channel``) sets
pending[e] = round(acc) and its pending flag. The rounding is
round(a) = saturate10((a + 2\ :sup:`13`) >>> 14), computed without overflow. A
later result for the same entry replaces the pending value.

A round-robin picker sends one flagged entry per cycle on the commit bus, to
the lane of the selected table, and clears its flag. If the same cycle sets the
flag again, the flag stays set and the newer value is sent later. The order in
which flagged entries are sent is free. The picker sends nothing in a cycle
that carries a direct commit, and it is held for the whole of a clear of
another table and of the refresh.

5.5 Direct commits
==================

These commits carry their own lane and do not use the pending table:

* a host write to a table other than the selected one,
* each entry of a clear of a table other than the selected one,
* each entry of the refresh after core reset.

A direct commit is sent in the cycle that its value is ready and always ahead
of the picker. At most one direct commit is ready in a cycle.

5.6 Host commands
=================

A write to ``ACC_CMD`` with a nonzero op starts a command on table ``table``
and entry ``entry`` (section 6.4). The commands are given in the following
table.

====  ===========  ===========================================================================
Op    Command      Effect
====  ===========  ===========================================================================
1     Read         Bank slot, result with forwarding, to ACC_RDATA
2     Write        Bank slot whose result is ACC_WDATA[23:0], the bank read is ignored
3     Clear table  128 writes of zero, entries 0 to 127, one slot per cycle
====  ===========  ===========================================================================

``STATUS.acc_busy`` is 1 from the start of a command until its last slot has
retired and, for a read, ``ACC_RDATA`` holds the result. It is also 1 while a
drain or the refresh runs. Whether a write or clear is of the selected table
is decided against ``STATUS.channel`` when the command starts, and the channel
cannot change while the command runs. A read returns the
accumulator as written at the edge before its slot, so updates still queued are
not included. A write or clear of the selected table goes through the bank
slots and the pending table, so its value replaces any older pending value of
that entry. A write or clear of any other table is sent as direct commits.
Updates queued for the selected table before a write are retired after it and
add to the written value. A clear therefore leaves zeros in the selected table
only when ``adapt_en`` is 0 and the error pipeline has emptied.

Counted from the core edge c at which the ``ACC_CMD`` write completes (section
6.1), the engine takes the command at c+3 and ``acc_busy`` falls at the core
edge given below. A drain started by a rate change before c+3 delays the
command by the drain's length (section 5.7).

====  ===============  ==================================================
Op    acc_busy falls   Note
====  ===============  ==================================================
1     c+7              ``ACC_RDATA`` is loaded at the ctl_clk edge c+8
2     c+7
3     c+ENTRIES+6      c+134 at ``ENTRIES`` = 128
====  ===============  ==================================================

5.7 Drain and channel change
============================

A drain starts on a ``CTRL`` write whose channel field differs from
``STATUS.channel``, and on a rate change. ctl reset alone starts no drain.
All fields of one register write act at the same core edge, so a ``CTRL``
write that sets ``adapt_en`` and changes the channel offers no update of the
old channel. From that edge updates are discarded and counted. The drain
waits for a running host command, empties the queues and bank pipelines, and
then sends every flagged entry of the pending table. The engine's channel
(``STATUS.channel``) then takes the value of ``CTRL.channel`` at that time,
so a further ``CTRL`` write or a ctl reset during a drain changes the channel
taken at its end. If the channel changes, the epoch advances one core cycle
later. The epoch advance of a rate change comes at the change itself (section
4.3). ``STATUS.drain`` and ``STATUS.acc_busy`` are 1 throughout, so an
``ACC_CMD`` write during a drain is refused (section 6.4). A rate change and a
channel change that overlap are served by one drain.

A drain lasts at most C + 10 + F core cycles. C is the time until the host
command or refresh that it waits for would end (section 5.6), 10 cycles cover
the queues and bank pipelines, and F is one cycle for each flagged entry, at
most ``ENTRIES``. A drain that meets a clear just taken and a full pending
table therefore lasts up to 2 x ``ENTRIES`` + 13 core cycles, 269 at
``ENTRIES`` = 128.

The observation select follows the engine's channel, so references of the new
channel are written to the delay line from the end of the drain. Pairs with
references of the old epoch are discarded. A channel change does not set the
realign block.

5.8 Refresh
===========

When core reset ends, the engine reads every accumulator and sends its rounded
value to its lane as a direct commit, 1,024 commits in the order table 0 entry
0, table 0 entry 1, and so on to table 7 entry 127. ``STATUS.refresh`` is 1
until the last refresh access has left the bank result register and its commit
is sent. Updates are discarded and counted until the refresh ends, and
``ACC_CMD`` writes are refused (section 6.4). A core
reset during the refresh starts it again from table 0 entry 0 when the reset
ends.

5.9 Table consistency
=====================

When the engine is idle (no queued update, no flagged pending entry and no
commit in flight), entry e of every lane t holds round(acc[t][e]). This holds
after a channel change, a host write or clear of any table, a rate change, and
a reset of any domain. The testbench checks every lane table against the
accumulators at these points.

---------------------------------------------------------------------------
6 Register interface
---------------------------------------------------------------------------

6.1 AXI4-Lite
=============

The slave runs on ctl_clk and handles one transaction at a time in each
direction. A write direction is idle when it has no ready and no response
pending, and a read direction likewise. The handshakes are given below, with e
the ctl_clk edge at which the slave, while idle, first sees the valid signals
high.

=====  ====================================  ====================================
Edge   Write                                 Read
=====  ====================================  ====================================
e      ``s_axi_awvalid`` and                 ``s_axi_arvalid`` seen high, address
       ``s_axi_wvalid`` both seen high,      registered
       address, data and strobes registered
e+1    ``s_axi_awready`` and                 ``s_axi_arready`` high in the cycle
       ``s_axi_wready`` high in the cycle    before this edge, transfer complete,
       before this edge, transfer complete,  ``s_axi_rvalid`` and ``s_axi_rdata``
       ``s_axi_bvalid`` high after it        valid after it
later  ``s_axi_bvalid`` held until an edge   ``s_axi_rvalid`` held until an edge
       with ``s_axi_bready`` high, and the   with ``s_axi_rready`` high, and the
       direction is idle after that edge     direction is idle after that edge
=====  ====================================  ====================================

A write waits until both of its valid signals are high. The master holds its
valid signals and their address and data until the ready, as AXI4-Lite
requires.

A write and a read can be accepted in the same cycle. If they address the same
register, the read returns either the old or the new value, and the order is
free. A read accepted at a later edge than a write of the same register
returns the new value. The exception is a counter (section 6.5), whose clear
acts in the core domain, so a read accepted at the next ctl_clk edge after
the write still returns the count before the clear.

The ready and valid outputs (``s_axi_awready``, ``s_axi_wready``,
``s_axi_arready``, ``s_axi_bvalid``, ``s_axi_rvalid``) and both response
fields are forced low as soon as ctl_rst_n is asserted, without waiting for a
ctl_clk edge, and stay low until the slave is out of reset.

A register write acts in the core domain at a fixed core_clk edge, counted
from the edge c at which its transfer completes (e+1 above, also a core_clk
edge). The edges are given below.

=========================  =====  ===========================================================
Register written           Edge   Action in the core domain
=========================  =====  ===========================================================
``LANE_EN``                c+1    Core copy loaded, lane ``clk_en`` follows at c+2
``GAIN``                   c+1    Core copy loaded
``CTRL``                   c+2    ``adapt_en``, ``step`` and the channel request taken
                                  together, and a drain, if the channel differs, starts
                                  at c+3 (section 5.7)
``DELAY_A``, ``DELAY_B``   c+2    Delay in use and, for the current rate, the realign block
                                  cleared, then the epoch advance at c+3 (section 4.5)
``ACC_CMD``                c+2    Command offered to the engine (section 5.6)
Counters                   c+2    Count cleared (section 6.5)
=========================  =====  ===========================================================

6.2 Address map
===============

The registers are 32 bits wide on a 16-bit byte address space and are listed
below. A read of an unmapped address returns 0 with SLVERR, and a write to one
is ignored with SLVERR. A write to a read-only register is ignored with OKAY.
``s_axi_wstrb`` selects the bytes written in RW registers. Bits outside the
listed fields read as 0 and ignore writes.

=======  ===========  ==================  ===============  ==================================
Offset   Name         Access              Reset            Fields
=======  ===========  ==================  ===============  ==================================
0x000    ID           RO                  0x4650_0100
0x004    CTRL         RW                  0x0000_0000      [0] adapt_en, [6:4] channel, [11:8] step
0x008    LANE_EN      RW                  0x0000_00FF      [7:0] lane root gate enables
0x00C    GAIN         RW                  0x0000_4000      [15:0] gain, 0x4000 = 1.0
0x010    DELAY_A      RW                  0x0000_0000      [9:0] delay at rate A, observed samples
0x014    DELAY_B      RW                  0x0000_0000      [9:0] delay at rate B, observed samples
0x018    STATUS       RO                  live             Section 6.3
0x020    ACC_CMD      RW                  0x0000_0000      [1:0] op, [6:4] table, [14:8] entry
0x024    ACC_WDATA    RW                  0x0000_0000      [23:0] value to write
0x028    ACC_RDATA    RO                  0x0000_0000      [23:0] value read, sign-extended to 32 bits
0x030    CNT_RETIRE   RO, write clears    0x0000_0000      Section 6.5
0x034    CNT_DROP     RO, write clears    0x0000_0000      Section 6.5
0x038    CNT_DISCARD  RO, write clears    0x0000_0000      Section 6.5
0x03C    CNT_FLUSH    RO, write clears    0x0000_0000      Section 6.5
0x040    ERR_SUM      RO, write clears    0x0000_0000      Sum of \|err\| over valid pairs
0x044    PAIR_COUNT   RO, write clears    0x0000_0000      Number of valid pairs
0x048    FIFO_LEVEL   RO                  0x0000_0000      [6:0] read-side FIFO level
=======  ===========  ==================  ===============  ==================================

The reset values of ``CTRL``, ``LANE_EN``, ``GAIN``, ``DELAY_A``, ``DELAY_B``,
``ACC_CMD``, ``ACC_WDATA`` and ``ACC_RDATA`` are set by ctl reset. The
counters, ``ERR_SUM``, ``PAIR_COUNT`` and ``FIFO_LEVEL`` are kept in the core
domain and return to 0 on core reset only. ``ACC_CMD`` and ``ACC_WDATA`` read
back the last value written.

6.3 STATUS
==========

``STATUS`` shows the state of the core domain as it is, and has no reset value
of its own. Its fields are given below.

=======  ===============  ============================================================
Bits     Field            Meaning when 1, or value
=======  ===============  ============================================================
[2:0]    channel          Engine's channel, the table being adapted
[4]      rate             Rate B is in use
[5]      drain            A drain is running
[6]      refresh          The refresh after core reset is running
[7]      acc_busy         A host command, a drain or the refresh is running
[8]      realign          Updates are blocked until DELAY is written
[9]      fifo_running     The FIFO read side is reading
[10]     core_in_reset    Core reset is active
=======  ===============  ============================================================

``CTRL.channel`` is the channel requested, and ``STATUS.channel`` the channel
in use. They differ during a drain and after ctl reset alone (section 7.1).
While core reset is asserted, ``STATUS`` reads ``core_in_reset`` and
``realign`` as 1, ``rate`` as the rate in use and every other field as 0.

6.4 ACC_CMD rules
=================

The op field that counts is the one that results from the write, after
``s_axi_wstrb`` has been applied. A write to ``ACC_CMD`` that results in a
nonzero op is refused with SLVERR, and changes no register, when
``STATUS.acc_busy`` is 1 (a command, a drain or the refresh), or when core
reset is active. Otherwise it is taken and starts the command. A write that
results in op 0 is always taken and starts nothing. ``ACC_RDATA`` is loaded
when ``acc_busy`` falls after a read command, so a read of it while
``acc_busy`` is 1 returns the previous result.

6.5 Counters
============

The counters are listed below. Each one saturates at 2\ :sup:`32` - 1 and is
cleared by any write to it, whatever the data and strobes. A clear acts at
core edge c+2 (section 6.1), and the events of the core cycle that ends at
that edge are not counted. A read returns the count as it stood one core cycle
before the read was sampled.

============  ============================================================================
Counter       Counts
============  ============================================================================
CNT_RETIRE    Updates retired by the banks (host and clear accesses are not counted)
CNT_DROP      Updates dropped on a full queue
CNT_DISCARD   Pairs discarded with adapt_en = 1 (section 4.4)
CNT_FLUSH     FIFO flushes by the level watch (section 4.1), including those after an overflow
ERR_SUM       \|err\| of every valid pair, cleared also by a DELAY write (section 4.5)
PAIR_COUNT    Every valid pair, cleared also by a DELAY write (section 4.5)
============  ============================================================================

---------------------------------------------------------------------------
7 Resets
---------------------------------------------------------------------------

7.1 Reset domains
=================

Each reset input is asserted asynchronously and acts through a synchronizer in
every clock that it serves. Functional registers use synchronous reset. At
power-up core_rst_n and ctl_rst_n must be asserted together, so that ctl_clk
starts from a known phase (section 2). The effect of each reset is given
below.

==========  ==========================================  ==============================================
Reset       Clears                                      Keeps
==========  ==========================================  ==============================================
core_rst_n  Lanes (through their rst_n), observation    Lane tables, accumulators, registers of the
            select, delay line control and fill         register interface
            counter, error pipeline, engine pipelines,
            queues, pending flags, counters, FIFO read
            and write sides
ctl_rst_n   AXI slave and the registers of section 6.2  Counters, engine's channel, every core and
            that are set by ctl reset                   observation register
obs_rst_n   Capture registers, FIFO read and write      Everything else
            sides
==========  ==========================================  ==============================================

The core side ignores the registers of section 6.2 and their write events
until the ctl reset has acted. It sees the output of the ctl reset
synchronizer through two more flops on core_clk, which are cleared while
core reset and ctl reset are both asserted. While that view is asserted, the
core side takes every such register at its reset value and no write event.
After every power-up ``STATUS.channel`` is therefore 0 and ``STATUS.realign``
1, no command runs, and no counter clear or DELAY event happens without a
write.

Core reset sets the engine's channel to ``CTRL.channel``. This takes the place
of a drain, because the same reset clears the pending flags and the refresh
then rewrites every lane. A drain cut short by core reset is therefore
complete when the reset ends. Core reset leaves the accumulators as they are.
An update in the bank write stage at the edge where core reset is first seen
is still written, updates waiting in the queues are lost without being
counted, and the refresh then makes every lane equal to the accumulators.

Register writes made while core reset is active change the registers, but the
core side takes no event from them. A DELAY write during core reset therefore
does not clear the realign block, and a counter write does not clear the
counter. The core side takes the register values when the reset ends.

Each FIFO reset is synchronized into both obs_clk and core_clk, and clears both
pointers and both copies of the pointer synchronizers. FIFO reads stay blocked
until both sides are out of reset and a restart has completed.

ctl reset alone returns ``CTRL.channel`` to 0 but does not start a drain and
does not change the engine's channel. A drain that is running ends on channel
0 (section 5.7). No table is adapted afterwards, because ``adapt_en`` is also
0. The DELAY registers return to 0. If that changes the delay in use, the
epoch advances, but the sums are not cleared and the realign block is not set,
so software writes the DELAY register of the current rate before it sets
``adapt_en`` again.

A command running when core reset is asserted is abandoned, and a clear may be
left part done. The refresh then brings every lane back to the accumulators.
A command running when ctl reset is asserted completes in the engine, but a
read result is not loaded, and ``ACC_RDATA`` reads 0 after the reset. A write
response pending when ctl reset is asserted is lost. ctl_clk keeps running
through a ctl reset alone.

7.2 Minimum length
==================

Every reset input must be held low for at least 8.0 ns, which is three obs_clk
periods at rate B. obs_clk at rate B is the slowest clock that a reset must
clear, because both FIFO resets reach the obs_clk side. Two edges clear both
stages of every pointer synchronizer, and the third clears the registers that
read them. The testbench uses exactly 8.0 ns as the minimum. The length counts
only while the clocks run, so a reset that overlaps a rate change is held for
8.0 ns after core_clk restarts.

The resets may be asserted before the clocks start, as at power-on. The 8.0 ns
then count from the time at which obs_clk and the clock that ``rate_sel``
names both run, and the other of clk_a and clk_b may stay still. During core
reset the clock select stage clears the enable of the input that ``rate_sel``
does not name after a wait of at most seven clk_a or four clk_b periods
(Fulmar-DPD specification, section 4.1), which the 8.0 ns cover, so an enable
that powers up set on a still clock cannot hold core_clk off. core_clk starts
at most ten clk_a or seven clk_b periods (8.9 or 9.3 ns) after the first edge
of the named clock, so it can start after the release. In that case the reset
synchronizers, which assert at once, hold the core and ctl logic in reset for
the first two edges of core_clk and of ctl_clk, and ctl_clk can start from
either phase. Until the stage has settled, both enables can be set at once,
so core_clk and ``ctl_clk_out`` can carry short pulses while the resets are
held. No output is valid before the resets are released.

7.3 First cycle after a reset
=============================

A reset ends for a clock after its synchronizer passes the release, which takes
two or three edges of that clock. The first transfer accepted after each reset
is given below.

==========  =============================================================================
Reset       First transfer after release
==========  =============================================================================
core_rst_n  The lanes leave reset one core cycle after the spine, at the first edge r at
            which their rst_n is high. The sample set on up_data at edge r is the first
            taken, with predecessor 0. out_data is 0 up to edge r+2, holds entry 66
            (33 at ``ENTRIES`` = 64) sign-extended in every phase after edge r+3 (the
            cleared input register acts as a set of code 0), and the first corrected
            set after edge r+4. The refresh starts, and ACC_CMD writes are refused
            until it ends.
ctl_rst_n   A transaction presented in the first ctl_clk cycle after release is held by
            the master and accepted once the slave is out of reset.
obs_rst_n   A word on obs_data is written from the first obs_clk edge at which the write
            side is out of reset. The read side restarts at 8 words, and the realign
            block is set.
==========  =============================================================================

No port accepts a transfer while the logic behind it is in reset. During core
reset ``dac_data`` is 0, lanes ignore table writes and every lane clock runs.
During ctl reset no AXI ready is given. During observation reset or core reset
no ``obs_data`` word is written.

---------------------------------------------------------------------------
8 Meeting requests
---------------------------------------------------------------------------

Requests that can meet on one address or resource, and their outcomes, are
collected in the following table.

========================================  ==================================================================
Case                                      Outcome
========================================  ==================================================================
Table write and sample on one entry       A sample captured at the write register's edge w uses the old
                                          value, from w+1 the new (section 3.3)
Table write when rst_n falls              A write captured at w is still written at w+1, a write offered
                                          while rst_n is low is ignored, and the refresh restores the entry
Host access and update on one bank        The host access is taken, the queue head waits, arrivals queue or
                                          are dropped (section 5.2)
Host write and queued update, one entry   The host value is written first and the update adds to it
Host read and queued update, one entry    The read returns the value before the update
Update read at the edge of a write        Old data from the bank, replaced by the last-write register on a
                                          match of word and half
Two updates of one accumulator            Applied in arrival order, slot 0 first, saturating after each
Direct commit and picker                  The direct commit is sent, the picker waits one cycle
Picker clears a flag set in that cycle    The flag stays set and the newer value is sent later
Clear of the selected table and updates   Updates continue and add to the cleared entries
ACC_CMD start during a drain              SLVERR, nothing changes (section 6.4)
ACC_CMD start while busy or in refresh    SLVERR, nothing changes (also during core reset)
AXI read and write of one register        Accepted at one edge, the read returns the old or the new value and
                                          the order is free. A later read returns the new value (section 6.1)
Counter clear and counter event           The events of the cycle in which the clear acts are not counted
DELAY write and a valid pair              ERR_SUM and PAIR_COUNT are cleared at the epoch advance one core
                                          cycle after the write, and count only pairs of the new delay after it
DELAY write during core reset             Lost, so the realign block stays set
DELAY write with flush or rate change     In one core cycle, the realign block stays set
FIFO write when full                      The word is lost and the level watch flushes
FIFO level below 2 while running          Flush before any read of an empty FIFO, epoch advance, restart,
                                          CNT_FLUSH
Rate change                               core_clk stops for a few cycles and restarts, pipelines keep their
                                          contents, drain, FIFO flush, epoch advance, realign block
Channel change                            No update is offered from the core edge at which the CTRL write
                                          acts, drain, then engine's channel and observation select change,
                                          and the epoch advances one cycle later
core_rst_n alone                          Section 7.1, engine's channel set to CTRL.channel, then the
                                          refresh and the realign block
ctl_rst_n alone                           Section 7.1, the engine's channel is kept, a running drain ends on
                                          channel 0, DELAY_A and DELAY_B read 0 and are written again by
                                          software
obs_rst_n alone                           Section 7.1, then a restart and the realign block
========================================  ==================================================================

---------------------------------------------------------------------------
9 Scan
---------------------------------------------------------------------------

In ``shift`` scan_clk clocks every register. Each lane has four chains, on
``scan_in``/``scan_out`` bits [3:0] of the lane and bits [4n+3:4n] at the top,
and the spine has four more on bits [35:32]. The chains are built from scan
flip-flops with only an inverting output, so a bit shifted through a chain of L
cells leaves it inverted when L is odd. The chain lengths are set by scan
insertion and reported by the flow.
