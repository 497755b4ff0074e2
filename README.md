# Fulmar-DPD

Fulmar-DPD is the DAC linearizer of an eight-transmitter RF-sampling
transceiver, in ASAP7 at 1.125 GHz (rate A) and 750 MHz (rate B). Each of the
eight channels has its own lane partition (`dpd_lane`), which corrects four
16-bit samples per cycle from a 128-entry table indexed by the sample's code
and the code before it. The spine of the top level (`fulmar_dpd`) observes one
channel at a time, aligns the observed samples with what was sent, and adapts
that channel's table through a four-bank update engine.

The die is 446.15 x 182.52 um (81,431 um2). The eight lanes, each
42.77 x 143.64 um, sit in a row on the south edge, four on each side of the
TX PLL keep-out. The spine is a T, a strip along the north edge and a column
above the keep-out, and it holds the six SRAM macros: the observation FIFO
(fakeregfile_64x64), the delay line (fakeram_256x128) and the four banks of
the update engine (fakeregfile_128x64). After routing in run clean_run_7 the
design has 163,776 cells, 17,010 in each lane and 27,696 in the top. The
specification, the interface, the design review and the integration notes
are in `doc/`, and the run records in `runs/`.

<img src="runs/fulmar_dpd.png" width="600" alt="Floorplan of the routed top level, run clean_run_7">

*Routed top level of run clean_run_7 (release 1.2), with the eight lanes on
the south edge, the PLL keep-out between lanes 3 and 4, the six SRAMs (M1 to
M6) and the pin runs on three edges.*

## Targets and results

Release 1.2 (commit 8873191) is **signed off**. Run clean_run_7, the `make
signoff` of that commit's flow from a clean clone with an empty build
folder, gave SIGNOFF PASS for the lane and for the top in rate_a, rate_b and
shift, and passed every own script and every failing case. The table gives
each target against its measured figure from that run. Timing is at SS
(0.63 V, 100 C) with 5% OCV and the locked uncertainties, and hold also at
FF.

| Target | Limit | Measured (run clean_run_7) |
|---|---|---|
| Sign-off, lane | SIGNOFF PASS | SIGNOFF PASS (27 checks), SS setup +27.0 ps, FF hold +5.16 ps, 0 DRC, IR drop 0.51% |
| Sign-off, top | SIGNOFF PASS in rate_a, rate_b and shift | SIGNOFF PASS (28 checks), among them drc, lvs, routing, slack, electrical, ir, clocks, power (169.8 mW), gatesim, mutants and equiv |
| Register clock-pin slew, top | at most 60 ps at TT (sign-off on this kit) | 33.06 ps |
| core_clk, rate A, top | 888.9 ps, slack at least 0 | setup +9.56 ps, hold +1.98 ps (worst over the three modes, at FF) |
| Samples per cycle, each channel | at least 4 | 4 (fulmar_dpd_tb +test=workload) |
| Updates retired per cycle, two offered | at least 1.8 | 2.000 (fulmar_dpd_tb +test=workload) |
| Lane latency | at most 5 cycles | 5 (dpd_lane_tb, fulmar_dpd_tb) |
| Lane cells | planned 24,000 | 17,047 after synthesis |
| Top logic cells | planned 16,000 (limit 32,000) | 22,316 after synthesis (sign-off's count) |
| Die area | 81,431 um2 (frozen outline) | 81,431 um2, top design area 56,026 um2 (69%) |
| Flat timing, both levels | slack at least 0 in every mode and corner | all six sessions pass, worst setup +11.0 ps (rate_a, SS), worst hold +2.0 ps (FF, rate modes), no pin over its slew limit |
| Insertion, clock pin to any flop | at most 600 ps (ctl_clk 700 ps) | 500.1 ps flat at SS (rate_b), ctl_clk 463.9 ps, lane share 205.3 ps of its 215 ps |
| Skew over lanes and top | at most 100 ps | 57.1 ps at SS, 57.2 ps at FF (flat) |
| DAC output registers | within 80 ps | 23.6 ps at SS, 21.2 ps at FF (flat) |
| SLVT share | at most 35% | 5.09% over both levels (8,338 of 163,776 cells), lane 4.68% |
| Static IR drop | lane 1%, top 2% | lane 0.51%, top 0.91% (VDD) and 1.46% (VSS) |
| Clock select distortion | at most 3 ps, SS and FF | 0.56 ps (clk_a, SS), 0.32 ps at FF (routed select stage) |
| A to B to A switch, narrowest pulse at the select stage output | at least 440 ps | 444.4 ps in RTL, 443.9 ps (SS) and 444.4 ps (FF) on the routed netlists with SDF, with core resets |
| Scan shift through every chain | no mismatch | 36 chains, 51,108 flops, 0 mismatches (lane 4 chains, 5,840 flops) |
| Coverage, lines and branches | at least 90% | lane 100% and 100%, top 98.8% and 98.7% (sign-off) |
| Mutants caught | 85% of 30, 70% of 20 control | lane 30 of 30 and 20 of 20, top 30 of 30 and 20 of 20 (sign-off) |
| Block Liberty against the routed block (own check) | within 3 ps | all nine views pass, inputs within 0.64 ps, output setup within 0.80 ps, output hold within 1.46 ps, ctl_clk_out's edges within 1.01 ps |

The outline was fixed at RTL freeze from the lane's cell area after scan
insertion, 3,216 um2 at 56% utilization (run lane_place_1), by the floorplan
formula of the specification (section 7.3). It gives a lane core of
40.61 x 141.48 um. After routing, the lane's cells cover 3,325 um2 of its
5,745 um2 core (run clean_run_7).

## Building and testing

The test command is `make test`, which CI runs through `.ci/run`. It runs
lock, both benches, their mutants and coverage, the lane through global
placement with the floorplan check and the early sign-off run, the check's
failing case, the early run on the top's synthesized netlist and the
four-state reset run, the switch simulation on the RTL and the random-start
power-on run with its failing case, and ends with a line `ci: N passed, N failed`.

The main targets of the Makefile are listed below.

| Command | What it does |
|---|---|
| `make test` | The CI steps above (about 20 minutes) |
| `make model` | Both Murphi models (about 5 minutes, not in CI) |
| `make lane-place`, `make top-place` | A level through detailed placement |
| `make sim-switch`, `make sim-fourstate`, `make sim-poweron` | The switch simulation (with core resets across a rate change), the four-state reset run, and 128 power-ons from random states |
| `make scan-shift-lane`, `make scan-shift-top` | Shift through every scan chain of a netlist |
| `make slvt-share` | SLVT share over both levels |
| `make top-gds`, `make top-handoff` | The top to GDS (about 5 hours, run clean_run_7), and its hand-off views |
| `make top-report TOP_REPORT_STAGE=5_1_grt` | Timing and clock figures of a top stage, one corner a session |
| `make flat-timing`, `make flat-timing-bad` | Flat timing over both levels and its failing cases |
| `make coverage`, `make scan-enable-bad` | Coverage of both levels, and the scan_en window's failing cases |
| `make sim-switch-netlist` | The switch simulation on the final netlists with SDF at SS and FF |
| `make handoff`, `make handoff-bad` | Both levels' views in `build/handoff` with a manifest, and its failing case |
| `make handoff-model-check`, `make handoff-model-check-bad` | The block's nine Liberty views against its routed netlist, and a damaged view that must fail |
| `make top-eco-clock-bad` | The clock-pin slew check of the routed top against a 30 ps limit, which must fail |
| `make signoff` | Both levels to GDS, their sign-off runs (the top's with `--record`, which rewrites `runs/signoff.csv`), the hand-off and every own script (about 7 hours from an empty build, the sum of run clean_run_7's steps, not in CI) |

Work in `build/`, which should be a link to a folder under `/var/cache` so
that results survive a new checkout. Every stage is redone when the content of
its inputs changes.

The project needs the machine's `signoff` command, which is its sign-off,
and only SIGNOFF PASS counts as signed off. It also needs Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, and
rumur (Debian package, for `make model` only). The ASAP7 platform of
OpenROAD-flow-scripts is read in place from `$FLOW_HOME/platforms/asap7`.

## Releases

The releases are given below. The record of each is the record of its run
in `runs/`, which also keeps the history of the runs between them.

| Release | Commit | Run | State |
|---|---|---|---|
| 1.2 | 8873191 | clean_run_7 | Signed off, every target in the table above met |
| 1.1 | 7ad20ab | clean_run_4 | Signed off, before the four rules of the spine below |
| 1.0 | 26c4ff0 | clean_run_2 | Signed off, block Liberty views of rate_a and rate_b without arcs on the 1,188 pins timed against the block's internal clocks |

`runs/signoff.csv` holds the top's sign-off figures of release 1.2 and the
lane's of run hold_run_1.

### Release 1.2

Release 1.2 keeps the lane RTL of release 1.1 and changes the spine and the
flow. The spine keeps the four rules below, each with its review row and the
tests that cover it.

| Row | Rule | Tests |
|---|---|---|
| DR22 | The core side takes every ctl register at its reset value and no write event until the ctl reset has acted (interface, section 7.1) | `make sim-poweron`, top testbench `power_on` |
| DR23 | A drain's channel follows `CTRL.channel`, and the engine takes it on the same edge as the request (interface, section 5.7) | `drain_after_ctl_reset`, `drain_across_ctl_reset` |
| DR24 | `CTRL`'s fields load on one core edge, and no update is offered while the request differs from the engine's channel (interface, sections 5.7 and 6.1) | `adapt_channel` |
| DR25 | During core reset the clock select stage clears the input that `rate_sel` does not name only after a wait of seven clk_a or four clk_b edges of the named clock (interface, sections 2 and 7.2) | `make sim-switch` with core resets |

The top testbench's `core_reset`, `engine` and `table_limits` cases catch
mutants of the new spine code.

The flow of release 1.2 differs from release 1.1 as follows:
- The scan chains are reordered by clock leaf once the tree is built, and
  keep their ends (specification, section 6).
- Each SRAM is clocked ahead of the leaf that it joins (specification,
  section 4.6).
- Hold is repaired with HB4xp67 and HB1xp67 to the margin of each stage, and
  the routed rounds repair every endpoint to 2.5 ps (specification, section
  8.4).
- A patch route holds every routed net and routes only the patch.
- Mirroring in the hold stage leaves clock cells in their orientation.
- The block views carry early arcs (integration notes, section 1.4), and the
  top's sign-off times the lanes with their shift views.
- The lane's `clk` pin net gets double spacing on M4 to M6 before global
  routing.
- A routed ECO round first tries plain flavour swaps for setup and repairs
  slew only where a limit is broken, and a last SS round follows the FF hold
  rounds.
- Output port buffers further than 10 um from their pin are moved beside it
  after global placement.
- The shift SDC puts no exception on the waits' clear of the other clock
  enable, since scan_mode holds both clears in shift.
- The lane's views carry an input budget of 150 ps. Every data pin has it
  as its max_transition, which the top's repair and sign-off hold the pin
  to, and its setup and hold are tables over the pin's transition up to
  the budget, measured under the lane's 5% derates (`flow/lib/views.tcl`,
  `flow/dpd_lane/model.tcl`, specification, section 8.3).
- Flat timing holds every pin to its Liberty slew limit, and its failing
  case is `tests/cases/flat_pin_slew_limit.sdc`.
- The top's SS setup session after the FF and shift hold sessions removes
  no buffer, since it does not time their hold.
- After the last ECO round, the nets listed in
  `flow/fulmar_dpd/reroute_nets.tcl` are routed again around a keep-out
  (stage `5_7_reroute`). The list holds one net, which the FF round's patch
  route of run clean_run_7 had left 8 nm from a held wire's corner on M3.

## Closed and open

Closed in this state:
- Specification, interface, review table (DR1 to DR25) and integration
  notes, and two Murphi models (`make model`).
- Full RTL of both levels at `ENTRIES` = 128 with the six macros, frozen at
  commit 6a89b26. Later RTL changes need a reason from a report, a review
  or a failing test.
- Both benches, their mutants and coverage of both levels run in CI. A
  write into a full observation FIFO is tested (`+test=fifo_full`).
- Both levels routed to GDS with hand-off views and signed off in all three
  modes by the `make signoff` of run clean_run_7 (release 1.2). Flat timing
  passes every mode and corner, including `ctl_clk_out` in shift, whose
  port branch has a delay cell (DR18), and no pin of either level is over
  its Liberty slew limit. The clock select stage distorts the clock by
  0.56 ps at most, after buffers at the clock pins and beside the input
  NANDs (DR16).
- Register clock-pin slew at TT, which sign-off limits to 60 ps on this
  kit, is read by the flow on the global route's wires and split where a
  pin is over 42 ps, and again after detailed routing at 50 ps, with a
  check against 60 ps that stops the flow (`flow/lib/eco_clock.tcl`, whose
  failing case is `make top-eco-clock-bad`). Run clean_run_7 split one
  net on the global route's wires, and its worst pin read 33.06 ps.
- Every clock-path cell that a clock passes through is LVT or SLVT. A
  query of the final databases of run clean_run_2 found RVT only in the
  tree builder's dummy loads, which end the tree and pass no clock, and the
  two split buffers of run clean_run_4 are SLVT.
- Every layout stage is stamped by the content of its inputs.
- The block's Liberty views of rate_a and rate_b have arcs on every port
  that the design uses. The clocks generated inside the block are folded
  onto clk_a or clk_b while the views are written (runs clean_run_3 and
  clean_run_4).
- Each output arc of the block's views has an early twin, and
  `ctl_clk_out` has one late and one early arc for both edges (integration
  notes, section 1.4). `make handoff-model-check` holds each of the nine
  block views to the routed netlist within 3 ps (setup and hold of every
  port, and the forwarded clock's latest and earliest edges), and its
  failing case is refused. The views of release 1.2 pass it in every mode
  and corner (run clean_run_7).
- The lane's views give each data input a 150 ps transition budget, with
  setup and hold tables over the pin's transition under the lane's derates.
  The top's repair and sign-off hold every lane input to it, and flat
  timing read no pin over its Liberty limit (run clean_run_7).

One row stays open in `signoff/pending`, and it is not a sign-off check:

| Row | Reason | Figure |
|---|---|---|
| scan_in_bench | Neither bench shifts the scan chains, because scan is inserted after synthesis. The project's own scan shift simulation covers them on the netlists. | 36 chains, 0 mismatches (run clean_run_7) |

### Weaknesses

These weaknesses were found and are not closed:
- A patch route of the top costs about as much as its detailed route,
  because the router's first iteration works over the whole die whatever
  it has to route. In run clean_run_7 the FF round's one hold cell took
  129 minutes, in four attempts, of which three stopped on DRT-1231 at an
  untouched scan flop. A fourth stop would have ended the run. A setup miss
  that flavour swaps can mend needs no route.
- The router checks held nets as special wiring, and does not report a new
  wire's corner spacing to them. Sign-off of run clean_run_7's first pass
  found one such M3 corner (8 nm against 20 nm). The stage `5_7_reroute`
  routes the listed net again, but its list names nets of this layout, and
  a build that routes differently needs the list revised from its own
  sign-off.
- Port budgets count from the register that `at_mean_arrival` picks when
  the SDC is read. Sign-off and the top's hold sessions read the SDC after
  the parasitics, while the routed ECO rounds (`flow/lib/eco.tcl`) and
  flat timing (`scripts/flat_timing.tcl`) read it before, so they pick
  their register from timing without wires. On run clean_run_7's global
  route `scan_out[32]` read +7.6 ps in shift at FF with the parasitics
  first and -22.8 ps with the SDC first. Flat timing also counts the lanes'
  registers in the mean (DR18), and read -20.7 ps as it runs and -10.3 ps
  with the parasitics first. The routed rounds and flat timing passed on
  the final layout, but their reference differs from sign-off's.
- The top's setup session after global routing times SS only, and can
  speed up a path past the FF hold that the sessions before it repaired.
  In run clean_run_6 it did so on the lanes' `in_data` pins, whose setup
  the lane views then charged for a 150 ps edge. The views' tables remove
  that cause, and the session no longer removes buffers (commit dae8002).
  It still has no FF hold guard on the cells that it resizes,
  and the routed FF rounds repair what it leaves.
- A power-on with only the named clock running starts core_clk up to ten
  clk_a or seven clk_b periods after that clock starts, so it can start
  after an 8.0 ns reset is released; the reset synchronizers then hold the
  core for its first two edges (interface, section 7.2). Until the select
  stage settles, core_clk can carry short pulses while the resets are held.
- The testbench's `engine` case that catches the picker mutant relies on a
  commit latency bound (160 + 16 cycles) that the interface does not state
  (section 5.4 leaves the picker's order free).
- `+test=power_on+tables +seed=29` fails in the `tables` part ("1 drops
  with updates in different banks") on the RTL before and after the spine's
  fixes; the default seed and seeds 6 to 80 of `tables` alone pass. The
  case assumes no drops under host traffic, which that seed breaks.
- Hold margin at FF. The routed rounds repair every endpoint to 2.5 ps in
  the flow's own sessions, but the top's sign-off of run clean_run_7 read
  +1.98 ps at FF in the rate modes on `u_spine.u_reg_core.event_pulse[8]`
  (from `u_spine.u_reg_file.clear_error_sum`, ctl_clk to core_clk), and
  flat timing +2.0 ps on the same endpoint. That is under the
  specification's 2 ps floor, from which the margins are derived (section
  8.4), and sign-off's own limit is met.
- Held wires are checked by the router as special wiring, which reports
  spacing to the grid and to cells that the same wires did not break as
  routed (10 on the lane, 874 on the top in run clean_run_7). The patch
  route counts them and leaves them, and only sign-off's DRC judges the
  result.
- The chains ordered by clock leaf lengthen the lane's wire by 8.4%
  (142,030 um against 130,990 um, run hold_run_1). Its power still fell.
- The lane inputs need more hold cells at the top (833 after the tree,
  against 612), since the lane repairs its own inputs to a smaller margin.
- The top's repeatability rests on four runs of its first FF hold session
  giving the same placement. A second full build to the same routed
  figures has not been run.
- The clock tree narrows the clock pulses that leave the select stage. On
  the routed netlists the narrowest low phase at the lane `clk` pins is
  429.5 ps at SS and 433.4 ps at FF (run clean_run_7). The specification
  holds the 440 ps limit at the stage output, where core_clk is generated,
  and sign-off's pulse width checks at the registers pass.
- No clock-path slew limit is set in the SDC. Flat timing's largest clock
  slew is 133.6 ps at SS at an SRAM clock buffer (`sram_clock_6/A`) in the
  rate modes, and 296.0 ps at SS at the scan_clk input of the observation
  clock's scan mux (`u_clock.u_obs_scan_mux.merge/B`) in shift (run
  clean_run_7). Neither is a register clock pin.
