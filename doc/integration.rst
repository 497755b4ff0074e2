.. ----------------------------------------------------------------------------
.. integration.rst    Chip integration notes for Fulmar-DPD
.. ----------------------------------------------------------------------------

==============================
Fulmar-DPD integration notes
==============================

Fulmar-DPD (``fulmar_dpd``) is placed on the chip as one hard block of
446.148 x 182.52 um in ASAP7. It contains eight instances of the lane
partition ``dpd_lane`` in a row along its south edge, a spine with six SRAM
macros, and its own clock select stage, so the chip supplies clk_a, clk_b,
obs_clk and scan_clk at the block pins and no clock enters a lane directly.
The PLL of the transmitter sits in a keep-out at the middle of the south
edge. Every figure below names the run that produced it. Runs are recorded in
the project's run table, and the figures will change when the views are
rebuilt from a later run.

---------------------------------------------------------------------------
1 Views
---------------------------------------------------------------------------

1.1 Contents
============

``make handoff`` copies the views of both levels into ``build/handoff``, one
folder for each level, with a manifest that gives every file's SHA-256, the
commit and whether the tree was clean, and the run that made the views
(``make handoff HANDOFF_RUN=NAME``, the commit by default, as in run
clean_run_7, whose manifest names commit 8873191). The views of release 1.2
come from run clean_run_7, those of release 1.1 from run clean_run_4, and
those of release 1.0 from run clean_run_2. The views and their use are
listed below.

==============================  ========  ==========================================================
File                            Count     Use
==============================  ========  ==========================================================
LEVEL.gds                       1         Layout for the chip's stream-out. The block's GDS holds the
                                          lanes and the kit's cells, and the SRAM cells are empty.
LEVEL.lef                       1         Abstract for chip placement and routing, with pins and
                                          obstructions
LEVEL_MODE_CORNER.lib           9         Timing model for each mode (rate_a, rate_b, shift) at SS,
                                          TT and FF (section 1.4, and section 8.2 for its limits)
LEVEL.v                         1         Routed netlist. The block's netlist instantiates the lane
                                          as a cell, so flat timing and simulation read both.
LEVEL_CORNER.spef               3         Extracted parasitics of the level's own wires
LEVEL_MODE.sdc                  3         Constraints of each mode, as signed off
manifest.txt, SHA256SUMS        2         File list with checksums, usable with ``sha256sum -c``
==============================  ========  ==========================================================

LEVEL is ``dpd_lane`` or ``fulmar_dpd``, so each level has 18 views. The chip
needs only the ``fulmar_dpd`` views for placement and routing. The
``dpd_lane`` views serve flat timing and netlist simulation of the block, in
which every ``u_lane_n`` instance is read from them.

1.2 Corners and parasitics
==========================

The corners are those of the kit's standard cells: SS (0.63 V, 100 C), TT and
FF. ASAP7 ships one set of extraction rules, so the three SPEF files of a
level come from one extraction and are identical, which the manifest marks.
The Liberty views are written one mode and corner at a time, because with
several corners loaded the fast view would get the slow corner's
clock-to-output. Each is written from the mode's SDC without its
``set_driving_cell``, because the model would otherwise count the port
driver into every arc. The block's views also leave out the SDC's derates
and output loads (section 1.4).

1.3 Constraints
===============

The SDC files source ``/opt/signoff/sdc.tcl`` of the sign-off tools, whose
``at_mean_arrival`` command gives the reference register of the port budgets
(section 5). A chip flow without that file must give each budget its own
``-clock`` and ``-reference_pin``, at a register near the mean arrival.
Every SDC applies 5% early and late derates to cells and nets, and 10% to the
SRAM instances.

1.4 Timing models
=================

Each Liberty view is one cell with the level's pins, written by OpenSTA's
``write_timing_model`` from the routed database and its SPEF. It gives the
clock-tree latency of each clock pin, setup and hold arcs on the inputs and
a late and an early clock-to-output arc on each output, each against a
clock pin of the cell.

``write_timing_model`` writes each output arc from the latest path alone.
In the same session, ``flow/lib/views.tcl`` gives each one an early twin:
the late arc's delay and slew tables less the gap between the latest and
the earliest arrival at the port from the same clock edge, as the timer
measures them without derates. The gap comes from the paths ahead of the
port driver, so it hardly depends on the load. The twins carry the cell
mode ``analysis``, with the values ``late`` and ``early``, because OpenSTA
reads only the first of two timing groups that are otherwise the same. A
chip session must select no value of that mode. It then takes the early
arc in hold analysis and the late arc in setup analysis. The input hold
arcs already come from the earliest data path. The block views of
releases 1.0 and 1.1 have late output arcs only.

The lane's views relate every arc to its ``clk`` pin. Its ``shift`` views
carry the arcs of its rate views, equal within 0.001 ps, and the setup and
hold of ``scan_en``, which the rate modes hold low (run views_1). The
block's sign-off therefore times the lanes with the ``shift`` views in every
mode, so that ``scan_en`` into the lanes is timed in shift.

Every data pin of the lane's views carries a maximum transition of 150 ps,
the lane's input budget, which the block's repair and sign-off hold the pin
to. The setup and hold of the lane's inputs are tables over the pin's
transition up to the budget, measured under the lane's 5% derates
(Fulmar-DPD specification, section 8.3). Flat timing
holds every pin of both levels to its library slew limit.

The block's registers run on clocks generated inside it: core_clk behind the
select stage, ctl_clk behind the divide-by-two register and ``ctl_clk_out``
at its port. A model relates arcs only to clocks defined on ports, so the
block's views of ``rate_a`` and ``rate_b`` are written with those clocks
folded onto the mode's source clock, clk_a in ``rate_a`` and clk_b in
``rate_b``:

* The arcs of ``up_data``, ``dac_data`` and the scan ports count from the
  source clock's edge at its pin, through the select stage and the clock
  tree, and the source clock's pin carries the whole insertion as its
  latency (458.7 ps for a rising edge at SS in ``rate_a``, given as the pin's
  ``max_clock_tree_path``).
* The AXI arcs count from the source clock's edge as well, but their
  registers run on ctl_clk, which takes every second rising edge of it. The
  chip defines a generated clock on the block's ``ctl_clk_out`` pin,
  divided by 2 from the source clock at the block's clock pin, runs the AXI
  master on it, and gives the AXI paths between that clock and the source
  clock a multicycle of 2 for setup and 1 for hold, counted in source clock
  periods (``-end`` for AXI inputs, ``-start`` for AXI outputs), as the
  block's own SDC times them against ``ctl_clk_out`` (section 5.2). No
  chip-level session with these constraints was run here.
* ``ctl_clk_out`` has one late and one early arc, from the source clock's
  rising edge. Their rise delay is that of the forwarded clock's rising
  edge, and their fall delay that of its falling edge, each counted from
  the source clock edge that makes it (548.4 ps rising and 599.1 ps
  falling late, 511.2 and 562.3 ps early, at SS in ``rate_a`` at 2.88 fF,
  run views_1). The generated clock above takes its edges from these arcs.
* The divide-by-two register passes no clock in the timer. While the model
  is written, the gate that follows it in the clock path is fed from the
  register's clock, with the register's delay annotated on it
  (``flow/lib/views.tcl``), and this is checked against the times through
  the register within 0.05 ps.

The ``shift`` views need no fold, since scan_clk reaches every register from
its port. ``write_timing_model`` writes nominal delays: a lane view written
with a late cell derate of 1.5 and an early one of 0.5 came out the same as
the lane's hand-off view, so the chip applies its own on-chip variation, and
the SRAMs' extra 10% in the block's SDC is not in the views (lane database
of run clean_run_3). The lane's input setup and hold values above are the
one exception. The block's views are written without the SDC's derates, so
that the divider's annotation is nominal too. Output arcs are tables in the
load that the chip gives the pin. The block's SDC puts 5 fF on every output,
and a block view written with it kept read 7.7 to 17.9 ps later on its
output arcs at SS (4.0 to 8.0 ps at FF) at the tables' smallest load, the 5
fF counted on top of the table's load, so the block's views leave it out. A
lane view comes out the same with and without the lane SDC's 5 fF, and the
lane's ``out_data[0]`` arc at 2.88 fF, 276.7 ps rising at SS, is within 0.4
ps of the netlist's 277.1 ps at that load (databases of run clean_run_3).

``make handoff-model-check`` compares each of the block's nine views with
the routed netlist that it was written from
(``scripts/check_block_model.tcl`` and ``check_block_model.py``). Both sides
get the same port environment: zero input and output delays against the
port clock of the mode (obs_clk for the observation ports and chain 32 in
the rate modes), ideal input edges, 5 fF on each output and no derate, with
the netlist read with its SPEF and the lanes' views. Setup and hold on every
input and output, and the latest and earliest arrival of each edge of the
forwarded clock, must agree within 3 ps. The figures below are from run
views_1, in ps, the model's figure minus the netlist's at the worst port.

======  ======  ======  ======  ======  ======  ===============  ===============
Mode    Corner  Input   Output  Input   Output  ctl_clk_out      ctl_clk_out
                setup   setup   hold    hold    latest           earliest
======  ======  ======  ======  ======  ======  ===============  ===============
rate_a  SS      -0.75   +2.70   -0.39   -2.87   -0.30            -0.95
rate_a  TT      -0.41   +2.53   -0.26   -2.61   -0.25            -0.58
rate_a  FF      -0.29   +2.77   +0.19   -2.76   -0.20            -0.48
rate_b  SS      -0.75   +2.70   -0.39   -2.86   -0.30            -0.95
rate_b  TT      -0.41   +2.52   -0.27   -2.61   -0.25            -0.59
rate_b  FF      -0.29   +2.77   +0.19   -2.76   -0.20            -0.48
shift   SS      -0.01   +2.81   -0.01   -2.83   n/a              n/a
shift   TT      -0.01   +2.47   0.00    -2.50   n/a              n/a
shift   FF      -0.01   +2.58   +0.01   -2.55   n/a              n/a
======  ======  ======  ======  ======  ======  ===============  ===============

Each session judges 2,492 figures (2,490 in ``shift``): setup and hold of
657 inputs (658 in ``shift``, where ``scan_en`` is free) and of 587
outputs, and in the rate modes both arrivals of both edges of
``ctl_clk_out``. 30 figures are constrained on neither side (ports held by
case analysis and unused AXI bits). A positive difference is a model slack
above the netlist's. The model's output times are 2.5 to 2.9 ps earlier than
the netlist's in both analyses, so output hold is nearest the bound.
``make handoff-model-check-bad`` removes the arcs of ``s_axi_rdata[5]``
from the ``rate_a`` SS view, slows ``dac_data[7]`` by 10 ps and delays the
early arcs alone of ``dac_data[12]`` by 10 ps, and the check fails on all
three.

---------------------------------------------------------------------------
2 Outline and pins
---------------------------------------------------------------------------

2.1 Outlines
============

Both outlines are rectangles. The sizes below are read from the abstracts of
runs lane_route_1 (lane) and top_route_1 (block). The floorplan, pin and
grid scripts have not changed since run top_route_1, and run clean_run_2
has the same outlines and pins.

============  ====================  ============  ==========================================
Level         Size (um)             Area (um2)    Placement in the block
============  ====================  ============  ==========================================
dpd_lane      42.768 x 143.64       6,143         Lanes 0 to 3 R0 from x = 2.016 um, lanes
                                                  4 to 7 MY from x = 258.072 um, all at
                                                  y = 3.24 um, 5 um channels
fulmar_dpd    446.148 x 182.52      81,431        Chip level
============  ====================  ============  ==========================================

2.2 Pin sides and layers
========================

Pins of the block sit on three edges, 0.2 um deep, and none on the east
edge. North and south pins are on M5 and lie straight above or below the lane
pin that they feed. West pins are on M4 at a 0.144 um pitch, from y = 151.884
to 177.516 um, within the strip above the lanes. The pin groups are listed
below for run top_route_1, and they are the same in run clean_run_2.

=====  =====  =====  ===============================================================
Edge   Layer  Pins   Ports
=====  =====  =====  ===============================================================
North  M5     576    ``up_data`` above each lane, lane chains of ``scan_in`` and
                     ``scan_out`` (bits 0 to 31)
South  M5     515    ``dac_data`` below each lane, clk_a, scan_clk and clk_b
West   M4     179    From north to south: spine scan ports with ``scan_en`` and
                     ``scan_mode``, AXI4-Lite with ``ctl_clk_out``, the three
                     resets and ``rate_sel``, and ``obs_valid`` and ``obs_data``
                     with obs_clk in the middle of the data
=====  =====  =====  ===============================================================

The lane has 141 pins on its north edge and the 64 ``out_data`` pins on its
south edge, all on M5 (run lane_route_1).

2.3 PLL keep-out and clock inputs
=================================

The keep-out is 60 um wide and 40 um deep, from x = 193.104 to 253.104 um and
y = 0 to 40 um. It holds no cells, and M1 to M6 are blocked over it in the
block's layout. The final layout of run clean_run_2 has no signal wire over
the keep-out on any layer. Only the block's M7 supply straps cross it. Note
that the abstract obstructs M1 to M7 over the whole outline, keep-out
included, so a chip flow that places the PLL in the notch must cut the
obstruction there.

clk_a, scan_clk and clk_b enter on the south edge on M5 beside the keep-out,
as given below. Each of clk_a and clk_b drives one BUFx16f (SLVT) placed at
the pin, so the chip's clock source sees one buffer input and a short wire.
The clock select stage is placed just north of the keep-out, about 80 um of
wire from the pins.

=========  ==============  ==========================================
Pin        x (um, centre)  Position
=========  ==============  ==========================================
clk_a      189.612         3.5 um west of the keep-out
scan_clk   191.100         2.0 um west of the keep-out
clk_b      256.572         3.5 um east of the keep-out
=========  ==============  ==========================================

obs_clk enters on the west edge at y = 155.34 um and ``ctl_clk_out`` leaves it
at y = 167.436 um.

---------------------------------------------------------------------------
3 Power
---------------------------------------------------------------------------

3.1 Supply pins
===============

The block has one supply pair, VDD and VSS. Its pins are vertical M7 straps
0.544 um wide at a 10.8 um pitch (47 VDD and 46 VSS shapes), most of which run
over the full height of the block and cross the lanes and the keep-out. The
chip grid connects to them from M8. The abstract also lists slivers of the
M1, M2 and M6 grid where it meets the east and west edges, and these are not
meant for connection. The lane's supply pins are 27 horizontal M6
straps of each net, 0.288 um wide at a 5.4 um pitch, which the block's M7
straps join.

3.2 Routing layers
==================

The lane routes up to M6 and the block up to M7, the top layer of the
sign-off limits, so M8 and M9 are free over the block for the chip.

3.3 IR drop
===========

The static IR-drop limit is 3% of the supply on each rail, shared between the
levels because their drops add. Each level's drop is computed with its
supply pins held ideal, so the drop of the chip grid up to the M7 pins comes
on top of the figures below.

============  ==========  ================  ==============
Level         Share       Measured          Run
============  ==========  ================  ==============
dpd_lane      1%          0.50%             lane_route_1
fulmar_dpd    2%          0.90% VDD         clean_run_2
Sum           3%          1.40%
============  ==========  ================  ==============

The analysis takes the SRAM power from estimates (3 mW for each 128 x 64
bank, 1.5 mW for the 64 x 64 FIFO and 5 mW for the 256 x 128 delay line).
The sign-off power check gives 171.7 mW for the block (run clean_run_2), and
12.5 mW at TT with the workload activity for the lane alone (run
lane_route_1).

---------------------------------------------------------------------------
4 Clocks
---------------------------------------------------------------------------

4.1 Clocks by mode
==================

core_clk is clk_a in ``rate_a`` and clk_b in ``rate_b``, through the glitch-free
select stage, and every register of the block is on one tree after that
stage. In ``shift`` scan_clk drives every register. The clocks of each mode
are given in the Fulmar-DPD interface, section 2.

4.2 Latency at chip level
=========================

The chip balances its clock sources against the arrival of core_clk at the
block's registers, measured from the clk_a or clk_b pin. The figures below
come from flat timing over both levels (``make flat-timing`` in run
clean_run_2), with the lanes and the block read from their netlists and
SPEF. All times are in ps.

=======  ======  ========  ========  =======  =======  ======  =====
Mode     Corner  Earliest  Latest    ctl_clk  obs_clk  Skew    DAC
=======  ======  ========  ========  =======  =======  ======  =====
rate_a   SS      350.1     490.5     491.6    112.2    73.7    30.4
rate_a   FF      229.6     347.7     337.7    69.5     76.8    27.1
rate_b   SS      359.4     500.4     501.5    112.2    73.7    30.4
rate_b   FF      236.5     354.8     344.8    69.5     76.8    27.1
shift    SS      98.0      512.9     n/a      n/a      392.4   30.4
shift    FF      61.3      352.2     n/a      n/a      276.8   27.1
=======  ======  ========  ========  =======  =======  ======  =====

Earliest and Latest are the core_clk arrivals over every register (scan_clk
in ``shift``), and Latest is the insertion held to 600 ps. ctl_clk is its
insertion, held to 700 ps. obs_clk is measured from the obs_clk pin. Skew is
held to 100 ps over lanes and spine, and DAC is the spread of the 512
``dac_data`` output registers of all lanes, held to 80 ps because the DAC
tiles capture on one PLL edge. The spine's registers arrive earliest and the
lanes west of the keep-out latest. The SRAM clock pins see 471.4 ps at SS
and 325.2 ps at FF in ``rate_a``. Skew is not judged in ``shift``. The
hand-off views of ``make handoff`` come from the same databases.

Inside the lane the arrival from its ``clk`` pin is 178.5 to 205.1 ps at SS
and 111.7 to 135.8 ps at FF, with 8.9 ps of output register spread at SS
(run lane_route_1).

4.3 ctl_clk_out
===============

``ctl_clk_out`` is ctl_clk, core_clk divided by 2 in a toggle register,
forwarded to the west edge for the AXI master. Its duty cycle is 50%, and
each rising edge follows a rising edge of core_clk. The port branch leaves
a ctl_clk leaf through a delay cell and the port buffer, so the port edge
comes about 36 ps (FF) to 73 ps (SS) after the block's ctl_clk registers. It is held high while
core_rst_n and ctl_rst_n are both asserted and restarts with a full low
phase, so the first reset after power-up during which core_clk runs sets its
phase. It holds its level
while core_clk stops during a rate switch. The AXI budgets count from its
edge at the block pin (section 5), so the master must run on
``ctl_clk_out`` and not on a divided copy of its own. Its edge leaves the
block pin about 587 ps after the clk_a pin at SS and 388 ps at FF, late
with the 5% derate (sign-off's ``rate_a`` hold reports, run clean_run_2).

---------------------------------------------------------------------------
5 Port budgets
---------------------------------------------------------------------------

5.1 Reference of the budgets
============================

Port budgets on core_clk count from the mean clock arrival at the block's
registers. In each timing session ``at_mean_arrival core_clk`` picks the
register whose clock pin is nearest the mean arrival at every corner and
returns it as ``-reference_pin``, so an input delay of 440 ps means that the
data reaches the pin up to 440 ps after the core_clk edge reaches that
register. At SS the mean lies between the earliest and latest arrivals of
section 4.2. Observation ports count from the obs_clk edge at its pin, and
AXI ports from the ``ctl_clk_out`` edge at its pin. Inputs are driven by a
BUFx4_ASAP7_75t_R and outputs see 5 fF in every mode.

5.2 Rate modes
==============

The budgets of the rate modes are given below in ps, from the block's SDC.
A maximum is the setup budget outside the block, and a minimum the hold
budget. The reference is the clock at its mean register arrival or at its
pin, as described above.

=====================================  ================  ===========  ===========  =======
Ports                                  Reference         rate_a max   rate_b max   Min
=====================================  ================  ===========  ===========  =======
``up_data`` (input)                    core_clk, mean    440          660          0
``dac_data`` (output)                  core_clk, mean    400          600          -20
``obs_data``, ``obs_valid`` (input)    obs_clk, pin      890          1,330        0
AXI inputs                             ctl_clk_out, pin  800          1,200        0
AXI outputs                            ctl_clk_out, pin  800          1,200        0
``scan_in`` (input, not bit 32)        core_clk, mean    440          660          0
``scan_out`` (output, not bit 32)      core_clk, mean    400          600          -20
``scan_in[32]``                        obs_clk, mean     440          660          0
``scan_out[32]``                       obs_clk, mean     400          600          -20
=====================================  ================  ===========  ===========  =======

The output minimum of -20 ps comes from the 20 ps hold of the DAC tiles. The
scan ports carry data budgets in the rate modes, because the chains run
through functional registers. Chain 32 holds the obs_clk registers alone and
is timed on obs_clk.

The resets and ``rate_sel`` are asynchronous and enter only through
synchronizers. Each has an input delay of 0 on core_clk and a maximum delay of
888.9 ps from the pin, without clock latency, which keeps the synchronizer
copies of one input within a cycle of each other. They have no hold check.
The same bound holds for ``rate_sel`` in every mode.

5.3 Shift
=========

In ``shift`` every data input and output except ``rate_sel``, ``scan_en``
included, gets 4,000 ps against scan_clk at its mean arrival, with a minimum
of 0 on inputs and -20 ps on outputs. ``scan_mode`` is held at 1.
``ctl_clk_out`` carries scan_clk and is timed as data.

5.4 Lane
========

The lane's budgets divide the block's at the lane pins and are given in the
Fulmar-DPD specification, section 8.3. They matter only to a flow that times
the lane alone.

---------------------------------------------------------------------------
6 Operation
---------------------------------------------------------------------------

6.1 Reset sequence
==================

At power-up the block is brought up as follows:

1. core_rst_n and ctl_rst_n are asserted together, so that ctl_clk starts
   from a known phase, and obs_rst_n with them. ``scan_mode`` and
   ``scan_en`` are 0. The resets may be asserted before the clocks start.
2. obs_clk and the clock that ``rate_sel`` names run. The other of clk_a
   and clk_b may stay still.
3. The resets are held for at least 8.0 ns after both clocks have started.
4. After release the engine refreshes all 1,024 table entries in the lanes,
   and ``ACC_CMD`` writes are refused until ``STATUS.refresh`` is 0.
5. Software clears all eight tables (``ACC_CMD`` op 3, one table at a time)
   before traffic and before ``adapt_en`` is set, because accumulators and
   lane tables power up with random contents.
6. Software finds the loop delay with ``adapt_en`` at 0, writes the
   ``DELAY`` register of the current rate, which clears the realign block,
   and then sets ``adapt_en``.

The AXI master is reset with ctl_rst_n, or is idle with no transfer
outstanding whenever ctl_rst_n is asserted.

The minimum of 8.0 ns is three obs_clk periods at rate B, the slowest clock
that a reset must clear. It also covers the wait after which the clock select
stage clears the input that ``rate_sel`` does not name, and core_clk sometimes
starts only after the release (Fulmar-DPD interface, section 7.2). The minimum
holds for each reset alone as well. A reset that overlaps a rate switch must
last 8.0 ns after core_clk restarts. ``rate_sel`` must not change while
core_rst_n is asserted. What each reset clears and keeps, and the first
transfer after each, are given in the Fulmar-DPD interface, sections 7.1 and
7.3.

6.2 Rate switch
===============

A band plan change is made with ``rate_sel`` alone, while the block runs:

1. ``rate_sel`` changes, and each value is held for at least 6.0 ns.
2. core_clk stops low after a complete high phase of the old clock, stays low
   for a few cycles of each clock, and restarts on the new clock with a
   complete high phase. ctl_clk and ``ctl_clk_out`` hold their level
   meanwhile.
3. ``STATUS.rate`` shows the new rate. The engine drains, the observation
   FIFO is flushed and the realign block is set.
4. Software measures the delay again and writes the ``DELAY`` register of
   the new rate before it sets ``adapt_en``.

Tables, accumulators, registers and counters keep their values. The 6.0 ns
minimum covers the enable handshake of the select stage, 5.56 ns with both
clocks (Fulmar-DPD specification, section 4.2). A faster change can enable
clk_a and clk_b together. No pulse at the clock select stage output, where
core_clk is generated, is shorter than 440 ps. The clock tree then narrows the
pulses by its own duty-cycle distortion, as seen at the lane ``clk`` pins
below. The switch
simulation on the SDF-annotated netlists of run clean_run_2 measured at least
443.7 ps at SS and 444.4 ps at FF at the select stage output, and at least
425.8 ps (SS) at the lane ``clk`` pins, with every table entry and register
unchanged.

---------------------------------------------------------------------------
7 Scan
---------------------------------------------------------------------------

The block has 36 scan chains on ``scan_in[35:0]`` and ``scan_out[35:0]``,
shifted by scan_clk at 100 MHz with ``scan_mode`` at 1 and ``scan_en`` at 1.
``scan_mode`` is static during test, and it selects scan_clk and passes each
reset pin straight to its registers. The chains are listed below from the
chain files of run clean_run_2.

===========  ===================  =======  ======  ======================================
Bits         Chains               Length   Pins    Output
===========  ===================  =======  ======  ======================================
[4n+3:4n]    Lane n, four each    1,460    North   As shifted in
32           Spine, obs_clk       77       West    Inverted
33, 34       Spine                1,436    West    As shifted in
35           Spine                1,437    West    Inverted
===========  ===================  =======  ======  ======================================

Every flip-flop is an ASAP7 SDFH cell with only the inverting output QN, so
each cell inverts the shifted bit, and a chain of odd length delivers its
pattern inverted. The tester must invert the expected data of chains 32 and
35. The chains hold 51,106 flip-flops, and the longest takes 14.6 us to load.
The scan shift simulation on the routed netlists of run clean_run_2 passed
through every chain with ``scan_in`` driven at the falling edge of scan_clk
and ``scan_out`` sampled before the next rising edge.

---------------------------------------------------------------------------
8 Open items and estimates
---------------------------------------------------------------------------

8.1 Sign-off state
==================

Release 1.2 is signed off: in run clean_run_7, the ``make signoff`` of
commit 8873191 from a clean clone, the lane and the block gave SIGNOFF PASS,
the block in ``rate_a``, ``rate_b`` and ``shift`` (setup +9.56 ps at SS, hold
+1.98 ps at FF, clock-pin slew 33.06 ps at TT, power 169.8 mW), flat timing
passed every mode and corner, ``make handoff-model-check`` passed in every
mode and corner, and ``make handoff`` collected the views of both levels.

The block's hold margin at FF is about 2 ps: +1.98 ps in sign-off on
``u_spine.u_reg_core.event_pulse[8]`` (+2.0 ps in flat timing). Chip-level
timing of the block's inside uses its netlist and SPEF as delivered; the
margin matters only if the chip times the block with other parasitics or
derates than sign-off's. One item stays open, as given below.

========================  ==================================================================
Item                      Effect
========================  ==================================================================
Scan in the testbenches   The chains are tested by the scan shift simulation only
========================  ==================================================================

The lane's insertion share is 215 ps of the 600 ps budget (specification,
Insertion budget), and the lane meets it with 205.3 ps at SS (run
clean_run_7). Elsewhere in these notes, a figure without a run beside it is
that of release 1.1 (run clean_run_4).

8.2 Limits of the views
=======================

The points below apply to the views of run clean_run_7 as collected.

* The SRAMs have a typical Liberty only, and the block's timing uses it at
  every corner under a 10% derate. The block's Liberty views and every SRAM
  path (the engine add after a 218 ps read) are therefore estimates, and the
  manifest marks them. The views are nominal, so the SRAMs' 10% is not in
  them (section 1.4).
* The SRAMs are abstracts on this kit, so their GDS cells are empty and DRC
  and LVS do not see inside them.
* The block views of release 1.1 have late output arcs only. They put the
  earliest arrivals at the block's outputs later than the netlist, by up to
  178.8 ps at SS (93.7 ps at FF) on ``s_axi_rresp[1]``, and
  ``ctl_clk_out``'s earliest edge up to 36.2 ps later, so hold at the chip
  reads better than it is. The lane's views of release 1.1 carry no input
  budget. The views of release 1.2 have both (section 1.4).
* Each input of the block's views has one setup and one hold value, for an
  ideal edge at the pin and nominal delays, and no transition limit. A slow
  edge from the chip at a block input costs time inside the block that the
  views do not show.
* The rate-mode views relate the AXI arcs to the source clock, and the chip
  needs the generated clock and multicycles of section 1.4 to time them.
  That set of constraints was not run at chip level here.
* The mean core_clk arrival that the budgets count from is not in the run
  records.
* ``make handoff`` ran as a step of ``make signoff`` in run clean_run_7. It
  collected 18 files of each level, 9 of the block's marked as estimates.
