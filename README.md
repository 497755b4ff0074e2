# Fulmar-DPD

Fulmar-DPD is the DAC linearizer of an eight-transmitter RF-sampling
transceiver, in ASAP7 at 1.125 GHz (rate A) and 750 MHz (rate B). Each of the
eight channels has its own lane partition (`dpd_lane`), which corrects four
16-bit samples per cycle from a 128-entry table indexed by the sample's code
and the code before it. The spine of the top level (`fulmar_dpd`) observes one
channel at a time, aligns the observed samples with what was sent, and adapts
that channel's table through a four-bank update engine. The Fulmar-DPD
specification, the interface, the design review and the integration notes
are in `doc/`, and the run records in `runs/`.

![Routed top level (run clean_run_4): eight lanes on the south edge, the PLL
keep-out between lanes 3 and 4, the T-shaped spine with the macros in the
column](runs/fulmar_dpd_route5.png)

Release 1.1, commit 7ad20ab, is **signed off**: one uninterrupted `make
signoff` from a clean checkout of that commit with an empty build folder
(run clean_run_4) built both levels to GDS, gave SIGNOFF PASS for the lane
and for the top in rate_a, rate_b and shift, passed every own script and
every failing case, and ended with `ci: 28 passed, 0 failed` after
4.0 hours. Release 1.0 (commit 26c4ff0, run clean_run_2) stays signed
off; release 1.1 adds the block's Liberty views with arcs on every port and
their check against the routed netlist (commits e30c927 and e28b77e), and
a clock-pin slew round that splits slow leaf nets of the top's clock tree
(commits a256b07 and 1ecd52e).

Run clean_run_3, of commit e28b77e, had failed the top's sign-off on one
register clock pin (64.5 ps of slew at TT against 60 ps), at the far end of
a leaf net that spanned about 100 um, after a detailed route that came out
slightly different from run clean_run_2's. The flow now reads register
clock-pin slew at TT on the global route's wires and splits a leaf net with
a pin over 42 ps before detailed routing, and again on the routed block at
50 ps. In run clean_run_4 the worst clock pin read 38.75 ps at TT.

Two items stay open in `signoff/pending`, neither a sign-off check: each arc
of the block's Liberty views holds one delay, so they put the earliest
arrival at some outputs later than the netlist does (chip hold there needs
flat timing), and the testbenches do not shift the scan chains, which the
project's own scan shift simulation covers on the netlists.

## Targets and results

The figures below come from run clean_run_4 (commit 7ad20ab, release 1.1)
and run clean_run_2 (commit 26c4ff0, release 1.0), both one `make signoff`
from a clean checkout; a row that names another source says so. Timing is
at SS (0.63 V, 100 C) with 5% OCV and the locked uncertainties, and hold
also at FF.

| Target | Limit | clean_run_4 (release 1.1) | clean_run_2 (release 1.0) |
|---|---|---|---|
| Sign-off, lane | SIGNOFF PASS | SIGNOFF PASS (27 checks): SS setup +11.7 ps, FF hold +6.7 ps, 0 DRC, IR 0.50% | the same |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS (28 checks) in rate_a, rate_b and shift, among them drc, lvs, routing, slack, electrical, ir, clocks (clock-pin slew 38.75 ps at TT of 60), power 171.7 mW, gatesim, mutants and equiv | SIGNOFF PASS (28 checks), clock-pin slew 54.5 ps |
| core_clk, rate A, top | 888.9 ps, slack >= 0 | setup +23.8 ps, hold +0.24 ps (worst over the three modes, FF; see Weaknesses) | setup +20.9 ps, hold +5.7 ps |
| Samples per cycle, each channel | at least 4 | 4 (fulmar_dpd_tb +test=workload) | 4 |
| Updates retired per cycle, two offered | at least 1.8 | 2.000 (fulmar_dpd_tb +test=workload) | 2.000 |
| Lane latency | at most 5 cycles | 5 (dpd_lane_tb, fulmar_dpd_tb) | 5 |
| Lane cells | planned 24,000 | 17,047 after synthesis | the same |
| Top logic cells | planned 16,000 (limit 32,000) | 22,267 after synthesis (sign-off's count) | the same |
| Flat timing, both levels | slack >= 0 in every mode and corner | all six sessions pass, worst setup +11.7 ps (rate_a SS), worst hold +0.2 ps (FF, every mode) | all six pass, +11.7 ps and +6.7 ps |
| Insertion, clk pin to any flop | at most 600 ps (ctl_clk 700 ps) | flat, SS: 500.8 ps, ctl_clk 526.5 ps; lane share 205.1 ps of its 215 ps | 500.4 ps, ctl_clk 501.5 ps; lane 205.1 ps |
| Skew over lanes and top | 100 ps | flat: 74.2 ps at SS, 77.2 ps at FF | 73.7 ps, 76.8 ps |
| DAC output registers | within 80 ps | flat: 30.4 ps at SS, 27.1 ps at FF | 30.4 ps, 27.1 ps |
| SLVT share | at most 35% | 4.46% over both levels (8,420 of 188,987 cells; lane 4.15%) | 4.45% |
| Static IR drop | lane 1%, top 2% | lane 0.50%; top 0.90% (VDD), 0.88% (VSS) | the same |
| Clock select distortion | at most 3 ps, SS and FF | 0.96 ps (clk_a, SS), 0.46 ps at FF | the same |
| A to B to A switch, narrowest pulse at the select stage output | at least 440 ps | 444.4 ps in RTL; on the routed netlists with SDF 443.7 ps (SS) and 444.4 ps (FF) at the select stage output | 443.7 ps (SS) and 444.4 ps (FF) |
| Scan shift through every chain | no mismatch | 36 chains, 51,106 flops, 0 mismatches (lane 4 chains, 5,840 flops) | 36 chains, 51,106 flops, 0 mismatches |
| Coverage, lines / branches | at least 90% | lane 100% / 100%, top 98.8% / 98.6% (sign-off) | the same |
| Mutants caught | 85% of 30, 70% of 20 control | lane 30/30, 20/20; top 30/30, 20/20 (sign-off) | the same |
| Block Liberty against the routed block (own check) | within 3 ps | all nine views pass: inputs within 0.75 ps, output setup within 2.81 ps, ctl_clk_out's latest edge within 0.40 ps; earliest output arrivals up to 178.8 ps later in the views than in the netlist (reported, row handoff_liberty) | not run (views without arcs on 1,188 pins) |

## RTL freeze and outline

The RTL is frozen at commit 6a89b26; later RTL changes need a reason from a
report, a review or a failing test. The lane's cell area after scan
insertion, 3,216 um2, at 56% utilization gives by the floorplan formula of
the specification (section 7.3) a lane core of 40.61 x 141.48 um, a lane of
42.77 x 143.64 um and a die of 446.15 x 182.52 um, 81,431 um2, which is the
die area target. After routing, the lane's cells cover 3,510 um2 of its core
and the top's design area is 56,447 um2 (70%).

## Closed and open

Closed in this state:
- Specification, interface, review table (DR1 to DR18) and integration
  notes; two Murphi models (`make model`).
- Full RTL of both levels at `ENTRIES` = 128 with the six macros, frozen.
- Both benches, their mutants and coverage of both levels run in CI. A
  write into a full observation FIFO is tested (`+test=fifo_full`).
- Both levels routed to GDS with hand-off views and signed off in all three
  modes by one `make signoff` from a clean checkout (run clean_run_4,
  release 1.1; before it run clean_run_2, release 1.0). The top's ECO
  rounds found no miss. Flat timing passes every mode and corner, including
  `ctl_clk_out` in shift, whose port branch has a delay cell (DR18). The
  clock select stage distorts the clock by 0.96 ps at most, after buffers
  at the clock pins and beside the input NANDs (DR16).
- Register clock-pin slew at TT, which sign-off limits to 60 ps on this
  kit, is read by the flow on the global route's wires and split where a
  pin is over 42 ps (two nets in run clean_run_4), and again after
  detailed routing at 50 ps, with a check against 60 ps that stops the
  flow (`flow/lib/eco_clock.tcl`; its failing case is
  `make top-eco-clock-bad`). Worst pin 38.75 ps in run clean_run_4.
- Every clock-path cell that a clock passes through is LVT or SLVT. A query
  of the final databases of run clean_run_2 found RVT only in the tree
  builder's dummy loads (20 in the top, 10 in each lane), which end the
  tree and pass no clock; the two split buffers of run clean_run_4 are
  SLVT.
- Every layout stage is stamped by content. Run clean_run_4 rebuilt the
  lane with the sign-off figures of runs clean_run_2 and clean_run_3, and
  the top with the stage figures of run clean_run_3 up to the new stage.
- The block's Liberty views of rate_a and rate_b have arcs on every port
  that the design uses: the clocks generated inside the block are folded
  onto clk_a or clk_b while the views are written, and `ctl_clk_out` has one
  arc for both edges. `make handoff-model-check` holds each of the nine
  block views to the routed netlist within 3 ps (setup of every port, input
  hold, the forwarded clock's latest edge; runs clean_run_3 and
  clean_run_4), and its failing case is refused.

Open (with their reasons in `signoff/pending`):
- Each arc of a Liberty view holds one delay, taken from the latest
  analysis, so the block's views put the earliest arrival at its outputs
  later than the netlist does (up to 178.8 ps at SS on the AXI outputs in
  run clean_run_4; row handoff_liberty). Chip hold on the block's outputs
  needs flat timing with the netlists and SPEF, or the differences listed
  in the integration notes (section Timing models).
- Neither bench shifts the scan chains, because scan is inserted after
  synthesis. The own scan shift simulation covers them on the netlists (row
  scan_in_bench).

Weaknesses found and not changed:
- Hold margin at FF: run clean_run_4 meets hold by +0.24 ps at FF (every
  mode; +0.2 ps in flat timing), on the scan hop from
  `u_spine.u_obs_fifo.u_read.upper_half[3]` to the SI pin of
  `upper_half[9]`, the register that the clock-pin slew round moved onto
  its own buffer, which now clocks it later. The flow's ECO rounds repair
  hold only when a round finds a miss below zero (the 5 ps margin applies
  once a round runs), so none repaired it. Repairing whenever a round finds
  hold under its margin is the cure, which needs another full run.
- The clock-pin slew round after detailed routing is a safety net that was
  not seen to finish: tried on run clean_run_3's routed database, its patch
  route rerouted the whole top, stopped on DRT-1231 at an untouched pin,
  and its retry was still running when a 60-minute time-out ended it
  (record of run clean_run_4, section 4). In run clean_run_4 it found
  nothing to split.
- The clock tree narrows the clock pulses that leave the select stage. On
  the routed netlists the narrowest low phase at the lane `clk` pins is
  425.7 ps at SS and 431.3 ps at FF in run clean_run_4 (425.8 ps and
  431.4 ps in run clean_run_3). The specification holds the 440 ps limit
  at the stage output, where core_clk is generated, and sign-off's pulse
  width checks at the registers pass.
- No clock-path slew limit is set in the SDC. Flat timing's largest clock
  slew is 174.0 ps at SS at the top's ctl_clk relay buffer in the rate
  modes, and 284.1 ps at SS at the scan_clk input of the observation
  clock's scan mux (`u_clock.u_obs_scan_mux.merge/B`) in shift (run
  clean_run_4). Neither is a register clock pin.

## Releases

Release 1.1 is commit 7ad20ab, the commit of run clean_run_4, which passed
every step of `make signoff` from a clean checkout. Its record (stage
times, both sign-off lines, the own scripts' results and the layout
picture) is the record of run clean_run_4 in `runs/`, every target in the
table above is met in it, and `runs/signoff.csv` holds its sign-off
figures. Later commits change only records and documents.

Release 1.0 is commit 26c4ff0, the commit of run clean_run_2. Its block
Liberty views of rate_a and rate_b lack the arcs of the 1,188 pins timed
against the block's internal clocks, as its pending list said.

## Building and testing

The test command is `make test`, which CI runs through `.ci/run`. It runs
lock, both benches, their mutants and coverage, the lane through global placement with
the floorplan check and the early sign-off run, the check's failing case, the
early run on the top's synthesized netlist and the four-state reset run, and
ends with a line `ci: N passed, N failed`.

| Command | What it does |
|---|---|
| `make test` | The CI steps above (about 20 minutes) |
| `make model` | Both Murphi models (about 5 minutes, not in CI) |
| `make lane-place`, `make top-place` | A level through detailed placement |
| `make sim-switch`, `make sim-fourstate` | The switch and four-state simulations |
| `make scan-shift-lane`, `make scan-shift-top` | Shift through every scan chain of a netlist |
| `make slvt-share` | SLVT share over both levels |
| `make top-gds`, `make top-handoff` | The top to GDS (about 2 hours), and its hand-off views |
| `make top-report TOP_REPORT_STAGE=5_1_grt` | Timing and clock figures of a top stage, one corner a session |
| `make flat-timing`, `make flat-timing-bad` | Flat timing over both levels and its failing cases |
| `make coverage`, `make scan-enable-bad` | Coverage of both levels; the scan_en window's failing cases |
| `make sim-switch-netlist` | The switch simulation on the final netlists with SDF at SS and FF |
| `make handoff`, `make handoff-bad` | Both levels' views in `build/handoff` with a manifest, and its failing case |
| `make handoff-model-check`, `make handoff-model-check-bad` | The block's nine Liberty views against its routed netlist, and a damaged view that must fail |
| `make top-eco-clock-bad` | The clock-pin slew check of the routed top against a 30 ps limit, which must fail |
| `make signoff` | Both levels to GDS, their sign-off runs (the top's with `--record`, which rewrites `runs/signoff.csv`), the hand-off and every own script (4 to 5 hours from an empty build, not in CI) |

Work in `build/`, which should be a link to a folder under `/var/cache` so
that results survive a new checkout. Every stage is redone when the content of
its inputs changes.

## Tools

The project needs the machine's `signoff` command, which is its sign-off
(only SIGNOFF PASS is signed off), and Yosys with `read_slang`, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, and rumur (Debian package, for
`make model` only). The ASAP7 platform of OpenROAD-flow-scripts is read in
place from `$FLOW_HOME/platforms/asap7`.
