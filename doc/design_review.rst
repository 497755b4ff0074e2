.. ----------------------------------------------------------------------------
.. design_review.rst    Faults found in the plan and their cover
.. ----------------------------------------------------------------------------

=========================
Fulmar-DPD design review
=========================

The plan of Fulmar-DPD was reviewed against the Fulmar-DPD requirements before
design work, by reviewers who had no part in it. Each fault was shown with a
failing case worked step by step. The plan was then fixed, and a second review
of the fixed plan found three more faults (DR12 to DR14). DR15 to DR18 came
from the routed top and its sign-off runs, DR19 to DR21 from reading the hold
repair of release 1.1 by cause, and DR22 to DR25 from simulating the spine's
resets from a random power-on state, inside drains and across rate changes. No
limit of the requirements was eased. A finding stays open until the test or
run that covers it exists and passes.

---------------------------------------------------------------------------
1 Findings
---------------------------------------------------------------------------

The findings are listed below with their severity, the fix now in the
specification, and the testbench run, model or simulation that covers each.
A testbench run is named by its bench and test (``fulmar_dpd_tb +test=engine``
is the engine run of the top-level testbench), and the other runs by their
make target. Where no run exists yet, the table says so.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 31 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - Channel 2 is adapted and the host writes accumulator (table 5, entry 17).
       The pending table has no table field, so the value is committed to
       lane 2 and lane 5 never gets it. A clear of table 5 corrupts lane 2, and
       a commit to a lane whose root gate is off is lost.
     - High
     - Host writes and clears of other tables, and the refresh, are direct
       commits that carry their lane. The spine holds a lane's clock enable
       high while a commit to it is in flight.
     - ``fulmar_dpd_tb +test=tables`` (host writes and a clear of other tables
       while channel 2 adapts, writes to lane 7 with its root gate off, each
       checked at the DAC outputs), ``make model`` and ``make model-faults``
       (commit model, fault CLOCK_ENABLE_LATE caught)
   * - DR2
     - Tables 2 and 3 share every word. A clear write of (3, 17) at edge E+1 is
       followed by an update of (2, 17) that reads the word at E+1 and takes the
       last-write value, so acc(2, 17) becomes 0 + delta.
     - High
     - The last-write register holds word, half and value, and forwards only on
       a match of word and half.
     - ``make model`` and ``make model-faults`` (engine model, fault
       FORWARD_WORD_ONLY caught), ``fulmar_dpd_tb +test=engine`` (host writes
       of the other half of the words being updated)
   * - DR3
     - Observed samples are 444.4 ps apart at rate A, and a FIFO word starts on
       phase 2 as often as on phase 0. For a loop of N cycles plus 444 ps no
       whole-cycle delay pairs an observation with its code, and every update
       goes to the wrong entry.
     - High
     - The delay is counted in observed samples (0 to 1023), with a held sample
       and a 2:1 pairing select for odd delays.
     - ``fulmar_dpd_tb +test=fifo`` (loop delays of both parities), and the
       delay search at the start of every top-level run
   * - DR4
     - With a delay of 300 cycles the line still holds channel 2's references
       for 300 cycles after the select moves to channel 5, and the FIFO holds
       up to 128 cycles of earlier observations. Some 600 to 860 updates from
       channel 2 would be added to table 5.
     - High
     - Each half word of the delay line carries a valid bit and an epoch. The
       epoch advances on a change of channel, rate or delay and on a FIFO
       flush, and pairs of an old epoch are discarded and counted.
     - ``fulmar_dpd_tb +test=fifo`` (channel change with adaptation on, both
       tables and ``CNT_DISCARD`` checked)
   * - DR5
     - With ``ENTRIES`` = 96, a sample of +16384 (current bin 24) indexes
       entries 96 to 99, which do not exist, and the top quarter of the code
       range has no entry.
     - High
     - ``ENTRIES`` is 32 x 2 to the number of previous-bin bits, so 128 or 64.
       128 stays unless the first synthesis calls for 64.
     - ``dpd_lane_tb +test=indices`` at ``ENTRIES`` = 128
   * - DR6
     - An AXI master on its own clk_a / 2 comes up in the opposite phase half
       the time, which leaves 24 ps for the inputs and 62 ps for the outputs at
       rate A. During a rate switch ctl_clk stops while the master runs, and a
       word the master believes accepted is never taken.
     - High
     - The block drives ``ctl_clk_out`` on the west edge as a forwarded clock,
       and the AXI ports are timed against it.
     - ``fulmar_dpd_tb +test=switch`` and ``make sim-switch`` (a register
       write in flight while core_clk stops), and the top's sign-off slack
       of ``s_axi_*`` against ctl_clk_out in rate_a and rate_b (runs
       top_route_1 and top_route_2, ``make top-signoff``; passed in both)
   * - DR7
     - With 32 words in the FIFO (write pointer 100, read pointer 68),
       obs_rst_n alone sets the write pointer to 0. The read side then sees a
       level of 60 and reads 60 stale words, and the write side overflows after
       four more writes. core_rst_n alone is the mirror case.
     - High
     - Each FIFO reset is synchronized into both clocks and clears both
       pointers and both synchronizer copies. Reads stay blocked until both
       sides are out of reset. Every reset lasts at least 8.0 ns, three
       obs_clk periods at rate B.
     - ``fulmar_dpd_tb +test=reset_min`` (each reset alone and all three at
       8.0 ns, at points of a command and of an observation word crossing),
       ``+test=obs_reset``, ``+test=core_reset``, and ``make sim-fourstate``
       (8.0 ns reset from an unknown state). A reset with the FIFO full is not
       yet covered.
   * - DR8
     - A commit in the group register or the lane write register when core
       reset arrives is lost and never resent, so a rarely hit bin keeps a
       stale value. ctl_rst_n alone returns the channel to 0 without a drain,
       so table 5's pending values go to lane 0.
     - High
     - When core reset ends the engine refreshes all 1,024 lane entries from
       the accumulators. The engine's channel changes only after a drain, and
       ctl reset leaves it alone.
     - ``fulmar_dpd_tb +test=core_reset`` and ``+test=ctl_reset`` (each reset
       alone in mid-traffic, the adapted table checked against the
       accumulators), ``make model`` (commit model with core reset and the
       refresh)
   * - DR9
     - During a rate switch core_clk stops for about three clk_b cycles while
       obs_clk writes about two more words, and every observation then pairs
       with the wrong code. A loop of 180 ns is 202 cycles at rate A but 135 at
       rate B, so a kept delay is wrong.
     - High
     - A rate change flushes the FIFO and advances the epoch, updates stop
       until the line refills, and each rate has its own delay register.
     - ``fulmar_dpd_tb +test=switch`` and ``make sim-switch`` (A to B to A
       under traffic, tables and registers compared with their values before
       the switch)
   * - DR10
     - From SS Liberty an AND2x4 then OR2x4 mux leaves a low phase of
       444.4 - (1.4 + 13.6) = 429.4 ps in every rate-A cycle, and an AO22 scan
       mux takes up to 5 ps more. A zero-delay netlist run cannot see this.
     - High
     - One clock select stage for clk_a, clk_b and scan_clk, built of NAND-NAND
       inverting pairs in LVT or SLVT, with 3 ps of distortion allowed from the
       pins to its output.
     - ``make sim-switch`` and ``make sim-switch-bad`` on the RTL. The bad
       run uses a select NAND whose rise and fall delays differ by 10 ps and must
       fail. ``make sim-switch-netlist`` and ``make sim-switch-netlist-bad``
       on the SDF-annotated netlists at SS and FF: passed in run
       top_route_1 (440.1 ps at SS), failed at SS in run top_route_2 before
       the select sizing stage (440.0 ps, see DR16)
   * - DR11
     - Recomputed from SS Liberty with RVT clock cells, the path to the
       farthest lane register is about 595 ps, and 625 ps with the 5% late
       derate, over the 600 ps limit. ctl_clk to a register interface at the
       west end reaches 695 ps against 700 ps.
     - Medium
     - LVT or SLVT on every clock-path cell, the scan select merged into the
       clock select stage, and the register interface near the clock root. The
       budget, re-derived from SS Liberty with the derate, is 441 ps.
     - ``make lane-clock-report`` (lane share, run lane_route_1) and
       ``make flat-timing`` at SS and FF in both rate modes (insertion, ctl_clk,
       skew and DAC spread, runs top_route_1, top_route_2 and top_route_3)
   * - DR12
     - A rate switch, or a flush by the level watch, restarts the FIFO at a
       level that can differ by a word. The loop delay through the FIFO moves,
       and every update pairs an observed sample with the wrong reference while
       the delay register still holds the old value.
     - High
     - Every rate change flushes the FIFO. After a flush, a rate change or a
       reset of the FIFO, updates are blocked until the DELAY register of the
       current rate is written again.
     - ``fulmar_dpd_tb +test=fifo`` (flushes by underflow and overflow),
       ``+test=fifo_full`` (writes into a full FIFO while core_clk stops),
       ``+test=switch`` and ``+test=obs_reset`` (realign block set, and no
       update retired before the DELAY write)
   * - DR13
     - The host clears the selected table while an older value of entry e is
       still flagged in the pending table. The clear reaches the lane as a
       direct commit, and the picker then sends the older value, so the lane
       ends with a value that the accumulator no longer holds.
     - High
     - Clears and host writes of the selected table go through the bank slots
       and the pending table, so they replace any older pending value.
     - ``make model-faults`` (commit model, fault CLEAR_SELECTED_DIRECT
       caught), ``fulmar_dpd_tb +test=engine`` (clear of the selected table
       with entry 37 pending)
   * - DR14
     - After core reset the epoch returns to 0, and the delay line, which has
       no reset, still holds words written before the reset with a valid bit
       and epoch 0. They pass both checks and are paired with new observations.
     - High
     - A fill counter outside the SRAM, cleared by core reset, marks how far
       back the line has been written since, and older words are stale. The
       counter is also cleared at every epoch advance.
     - ``fulmar_dpd_tb +test=core_reset`` (core reset with adaptation on and
       a long loop delay, after the epoch has come round to the value that
       follows the reset)
   * - DR15
     - In ``shift`` scan_clk reaches the obs_clk registers through a short
       tree and the core registers through the balanced one, up to 250 ps
       later at SS. Repaired in rate A only, the routed top missed shift
       hold by 161.9 ps on the FIFO pointer synchronizers, and every input
       with a zero hold budget missed at registers later than the mean
       (run top_route_1).
     - High
     - Hold is repaired in ``shift`` at FF and SS after the tree, again at
       FF on the global route's wires, and at FF on the routed top, beside
       rate A. Buffering was chosen over a delay on scan_clk into the
       obs_clk tree, because 105 of the 120 misses were port paths that such
       a delay does not reach.
     - The top's sign-off slack in ``shift`` and ``make flat-timing`` in
       ``shift`` at SS and FF, both passing in run clean_run_2 (the
       ``ctl_clk_out`` port is DR18)
   * - DR16
     - The tree builder moved the select stage's NAND3 70 um from its input
       NANDs. The clk_a NAND then drove that wire with a rise 20 ps slower
       than its fall, and the stage output's low phase came to 440.1 ps at
       SS, 4.4 ps of distortion against the 3 ps allowed (run top_route_1).
       With the NAND3 back in place, run top_route_3 still read 4.37 ps at
       FF. Its input NANDs saw 48 ps edges at FF after 80 um of wire from
       the pins, and the sizing stage had read its candidates with the
       swapped cells' wires missing.
     - Medium
     - The NAND3 is put back beside the input NANDs after the tree. Each
       clock pin gets a BUFx16f at the port and a BUFx6f beside its input
       NAND, so that the NANDs see sharp edges. The NANDs and the buffers'
       flavours are chosen on the global route's wires, estimated again
       after every swap (stage 5_1_select), and their LVT and SLVT flavours
       again on the routed top (stage 5_3_select).
     - The stage's table of candidates on the routed top (0.96 ps at
       most, run clean_run_2) and ``make sim-switch-netlist`` at SS and FF
   * - DR17
     - The routed lane needs 205.1 ps from its ``clk`` pin to its registers,
       over the 184 ps of the insertion budget's lane rows, while the whole
       path stays inside 600 ps (runs lane_route_1 and top_route_1).
     - Low
     - The budget is split from the measured path, 215 ps for the lane and
       385 ps for the top, with 600 ps unchanged.
     - ``make lane-clock-report`` (205.1 ps against 215 ps) and ``make
       flat-timing`` (485.4 ps against 600 ps, run top_route_1)

   * - DR18
     - In ``shift`` ``ctl_clk_out`` carries scan_clk and is timed as data
       against the mean register arrival. The block's sign-off counts the
       spine's registers in that mean, and flat timing the lanes' flops as
       well, about 37 ps later at FF. The port met its hold in the block's
       sign-off (+11.2 ps) and missed it in flat timing (-25.7 ps, run
       top_route_3).
     - Medium
     - A delay cell (HB4xp67, LVT) ahead of the port buffer moves the port
       edge about 36 ps later at FF. The rate modes give it up from the AXI
       output hold, which counts from ``ctl_clk_out`` and had 52 ps at FF.
     - ``make flat-timing`` in ``shift`` at FF and the top's sign-off in all
       three modes (worst shift hold at FF +6.7 ps flat and +48.6 ps or more
       on the port in sign-off,
       run clean_run_2)

   * - DR19
     - The SRAMs were clocked with the leaf that they joined, and their
       inputs lacked up to 49.2 ps of hold at FF after the tree, which 813
       hold buffers covered (run repeat_run_1).
     - Medium
     - Each SRAM's clock buffer is fed from the tree level closest to a set
       advance ahead of its leaf, 90 ps at SS for the delay line and 50 ps
       for the others (specification, SRAM clocks).
     - The SRAM input class of ``make top-hold-report`` (48 endpoints, worst
       -5.4 ps, 65 cells after the tree) and the top's setup at SS after
       global routing (+10.6 ps), run hold_run_1. The routed top's sign-off
       has not yet run with it
   * - DR20
     - Every scan hop under the hold margin joined two clock leaves: 2,024
       in the lane and 1,917 in the top after the tree, which took 2,124 and
       2,275 hold buffers (run repeat_run_1).
     - Medium
     - Each chain is reordered by clock leaf once the tree is built, and the
       chain file is written again (specification, Scan).
     - ``make scan-shift-lane`` (4 chains, 5,840 flops, 0 mismatches) and
       the scan hop classes of the hold reports (lane 65 endpoints, top 279
       after the tree), run hold_run_1. The top's scan shift has not yet
       run with it
   * - DR21
     - Release 1.1 stacked its hold margins without a derivation (10 ps
       after the tree, 14 ps after global routing), and its routed repair
       worked only below zero, which left +0.24 ps at FF (run clean_run_4).
     - Medium
     - Each stage's margin is the routed margin plus the 99th percentile of
       the stage's measured loss, and the last routed rounds repair every
       endpoint to the routed margin of 2.5 ps (specification, Hold
       margins).
     - The lane's sign-off (+4.30 ps at FF in every mode, run hold_run_1).
       The top's sign-off and flat timing with the new margins have not
       yet run
   * - DR22
     - Every flop starts at a random value and the resets are asserted
       before clk_a starts. When the divider flop powered up at 1 and both
       of its hold synchronizers read the resets as asserted, ctl_clk had no
       edge during the reset, and the core side took the ctl registers and
       write events with their power-on contents. About one power-on in 30
       gave ``STATUS.channel`` 5 while ``CTRL`` read 0, realign 0 with no
       ``DELAY`` write, or a clear of table 4 with no ``ACC_CMD`` write.
     - High
     - The core side sees the ctl reset synchronizer through two flops on
       core_clk, which are cleared while both resets are asserted. While
       that view is asserted the core takes every ctl register at its reset
       value and no write event (interface, section 7.1).
     - ``make sim-poweron`` (``poweron_tb``, 128 power-ons from a random
       state with only clk_a running, ``STATUS``, registers, counters,
       accumulators and lane tables checked), 6 of 128 failing before the
       fix and none after. ``make sim-poweron-bad`` releases the resets
       before any clock runs and must fail. The top testbench's
       ``power_on`` case failed 12 of 400 random starts before the fix and
       none after
   * - DR23
     - ``CTRL`` is written with channel 3 and its drain ends. ctl_rst_n
       alone then returns ``CTRL.channel`` to 0, and the drain of a rate
       change 100 core cycles later ended on channel 3. The observation
       select followed channel 3 while ``CTRL`` named channel 0, so a delay
       search for channel 0 failed. A ctl reset inside a drain that waits
       for a clear ended it on the old request in the same way.
     - Medium
     - The channel request follows ``CTRL.channel`` while a drain runs,
       and the engine takes ``CTRL.channel`` at the drain's end on the same
       edge as the request. ctl reset alone still starts no drain
       (interface, section 5.7).
     - The top testbench's ``drain_after_ctl_reset`` (both directions of
       rate change) and ``drain_across_ctl_reset`` cases, which failed
       before the fix (the drain ended on channel 6, 5 and 2 with
       ``CTRL.channel`` 0) and pass after it
   * - DR24
     - Channel 3 is selected with ``adapt_en`` 0 and the delay found. One
       ``CTRL`` write sets ``adapt_en`` and channel 5. ``adapt_en`` reached
       the core one cycle before the channel request, so one cycle's two
       updates of table 3 were retired (``CNT_RETIRE`` 2), and at ``STEP`` 0
       each can move lane 3's correction by up to 8 LSB.
     - Medium
     - ``adapt_en`` and ``step`` are loaded with the channel request on the
       core edge of the ``CTRL`` write, and no update is offered while the
       request differs from the engine's channel (interface, sections 5.7
       and 6.1).
     - The top testbench's ``adapt_channel`` case (``CNT_RETIRE``,
       ``CNT_DROP`` and all 128 accumulators of the old table), which failed
       before the fix (``CNT_RETIRE`` 2, two accumulators changed) and
       passes after it
   * - DR25
     - The stage runs on clk_a, ``rate_sel`` rises and core_rst_n falls
       1.3 ns later. Core reset cleared the clk_a enable at once while clk_a
       still ran, and core_clk had a high phase of 8 ps. Over assertions 0
       to 6.0 ns after a change, 44 of 301 points in each direction gave a
       phase under 440 ps (61 of 301 in the project's switch simulation,
       narrowest 2.2 ps).
     - High
     - During core reset the input that ``rate_sel`` does not name is
       cleared only after a wait of seven clk_a or four clk_b edges, longer
       than a running enable takes to fall, so core_clk keeps running
       through core reset (specification, section 4.1).
     - ``make sim-switch`` on the RTL (core reset at 301 points 20 ps apart
       across the 6.0 ns after a change in each direction, narrowest phase
       444.4 ps), passed. ``make sim-switch-netlist`` runs 25 points in
       each direction on the SDF-annotated netlists and has not yet run on
       a layout of this RTL

---------------------------------------------------------------------------
2 Checked and found sound
---------------------------------------------------------------------------

These parts of the plan were worked through and found sound: lane indexing
with phase 0 taking phase 3 of the previous cycle, table writes between the two
read-mux levels, back-to-back updates of one accumulator, alternate-cycle use
of the delay line at odd and even cycle delays, bank throughput (about 2.0
retired per cycle at queue depth 4 on random codes), the FIFO rates, the
outline (41 x 143 um lanes in a 433 x 180 um die), macro fit in legal
orientations, pins per edge, east-west demand in the strip (about 480 nets
against about 1,276 tracks on M4 and M6), the engine add, the 5-cycle lane
latency and the split of the IR-drop limit.
