# Fulmar-DPD

Fulmar-DPD is the DAC linearizer of an eight-transmitter RF-sampling
transceiver, in ASAP7 at 1.125 GHz (rate A) and 750 MHz (rate B). Each of the
eight channels has its own lane partition (`dpd_lane`), which corrects four
16-bit samples per cycle from a 128-entry table indexed by the sample's code
and the code before it. The spine of the top level (`fulmar_dpd`) observes one
channel at a time, aligns the observed samples with what was sent, and adapts
that channel's table through a four-bank update engine. The specification is
in `doc/spec.rst`, the ports and registers in `doc/interface.rst`, and the
review table in `doc/design_review.rst`.

![Routed top level (run top_route_3): eight lanes on the south edge, the PLL
keep-out between lanes 3 and 4, the T-shaped spine with the macros in the
column](runs/fulmar_dpd_route3.png)

The design is **not signed off**. Both levels were rebuilt from an empty
build in run top_route_3 (flow of commit c44f1ee), and `signoff` gives
SIGNOFF PASS for both: the lane, and the top in rate_a, rate_b and shift. Two
targets of the requirements are missed: flat timing fails one port in
shift at FF (`ctl_clk_out` output hold -25.7 ps), and the clock select
stage distorts the clock by 4.37 ps at FF against 3 ps. The top's
database carries one RVT port buffer on `ctl_clk_out`, swapped in by its
ECO round, which breaks the rule that every clock-path cell is LVT or SLVT
(row clock_path_vt). No
uninterrupted `make signoff` has run from a clean checkout. The RTL is frozen at commit
6a89b26.

## Targets and results

The figures below come from the runs named in the last column, whose records
in `runs/` give the commit of each (top_route_3 with the flow of c44f1ee,
lane_route_1 at 4f2c96f and rebuilt identically in top_route_3, benches at
11d1200). Timing is at SS (0.63 V, 100 C) with 5% OCV and the locked
uncertainties.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, lane | SIGNOFF PASS | SIGNOFF PASS (28 checks): SS setup +11.7 ps, FF hold +6.7 ps, 0 DRC, IR 0.50% | top_route_3 (as lane_route_1) |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS (29 checks, record not applicable as the run recorded its figures): drc, lvs, routing, slack in all three modes, electrical, ir 0.90%, clocks, power 171.6 mW, gatesim, mutants, equiv | top_route_3 |
| core_clk, rate A, top | 888.9 ps, slack >= 0 | setup +16.2 ps, hold +5.5 ps (worst over the three modes, as recorded) | top_route_3 |
| Samples per cycle, each channel | at least 4 | 4 | fulmar_dpd_tb +test=workload |
| Updates retired per cycle, two offered | at least 1.8 | 2.000 | fulmar_dpd_tb +test=workload |
| Lane latency | at most 5 cycles | 5 | dpd_lane_tb, fulmar_dpd_tb |
| Lane cells | planned 24,000 | 17,047 after synthesis | lane_place_1 |
| Top logic cells | planned 16,000 (limit 32,000) | 22,267 after synthesis (sign-off's count) | top_route_3 |
| Flat timing, both levels | slack >= 0 in every mode and corner | rate modes pass (SS setup +11.7 ps, FF hold +5.6 ps); shift fails at FF, `ctl_clk_out` hold -25.7 ps | top_route_3 |
| Insertion, clk pin to any flop | at most 600 ps (ctl_clk 700 ps) | flat, SS: 475.7 ps, ctl_clk 446.7 ps; lane share 205.1 ps of its 215 ps | top_route_3 |
| Skew over lanes and top | 100 ps | flat: 76.8 ps at SS, 80.3 ps at FF | top_route_3 |
| DAC output registers | within 80 ps | flat: 33.8 ps | top_route_3 |
| SLVT share | at most 35% | 4.46% over both levels (8,391 of 188,271 cells; lane 4.15%) | top_route_3 |
| Static IR drop | lane 1%, top 2% | lane 0.50%; top 0.90% (VDD), 0.88% (VSS) | lane_route_1, top_route_3 |
| Clock select distortion | at most 3 ps, SS and FF | 4.37 ps (clk_b, FF), 1.63 ps at SS | top_route_3 |
| A to B to A switch, narrowest core_clk pulse | at least 440 ps | 444.4 ps in RTL; on the routed netlists with SDF 443.1 ps (SS) and 440.6 ps (FF) at the select output, lane clk pins at least 424.1 ps | make sim-switch, top_route_3 |
| Scan shift through every chain | no mismatch | 36 chains, 51106 flops, 0 mismatches | top_route_3 |
| Coverage, lines / branches | at least 90% | lane 100% / 100%, top 98.8% / 98.6% | make coverage |
| Mutants caught | 85% of 30, 70% of 20 control | lane 30/30, 20/20; top 30/30, 20/20 | make mutants |

## RTL freeze and outline

The RTL is frozen at commit 6a89b26; later RTL changes need a reason from a
report, a review or a failing test. The lane's cell area after scan
insertion, 3,216 um2, at 56% utilization gives by the floorplan formula of
the specification (section 7.3) a lane core of 40.61 x 141.48 um, a lane of
42.77 x 143.64 um and a die of 446.15 x 182.52 um, 81,431 um2, which is the
die area target. After routing, the lane's cells cover 3,510 um2 of its core.

## Closed and open

Closed in this state:
- Specification, interface, review table (DR1 to DR17) and integration
  notes (`doc/integration.rst`); two Murphi models (`make model`).
- Full RTL of both levels at `ENTRIES` = 128 with the six macros, frozen.
- Both benches, their mutants and coverage of both levels run in CI; a
  write into a full observation FIFO is tested (`+test=fifo_full`).
- The lane routed to GDS with hand-off views, signed off (SIGNOFF PASS), and
  its clock report meets the 215 ps share of the insertion budget (205.1 ps).
- The top routed, with hold repaired at FF in both modes and setup at SS
  again on the global route's wires, so that its ECO rounds found one miss
  only (`ctl_clk_out` port hold in shift, repaired by a flavour swap with
  no new wires). Its sign-off passes every check of the design in all three
  modes; flat timing meets setup, hold, insertion, skew and DAC spread in
  both rate modes (run top_route_3).
- Every layout stage is stamped by content (SPEF dates left out); the lane
  and its ECO rerun gave identical databases, and the top's stages were
  redone only where their inputs changed. `make handoff` collects the views
  of both levels with a manifest.

Open (with their figures in `signoff/pending`):
- Flat timing in shift at FF: `ctl_clk_out` output hold -25.7 ps. The block
  view passes it (+11.2 ps in sign-off), because its port reference counts the lanes at
  their clock pins, while flat timing counts their flops (row flat_timing).
- Clock select distortion 4.37 ps at FF (1.63 ps at SS) against 3 ps, after
  three attempts (row select_distortion).
- The block's rate-mode Liberty views lack the arcs of ports timed against
  its internal clocks (row handoff_liberty).
- The ECO round in shift swapped the `ctl_clk_out` port buffer to RVT to
  meet its port hold (the flow read -1.9 ps with LVT; sign-off reads +11.2
  ps with RVT), against the rule that every
  clock-path cell is LVT or SLVT. The flow now stops at LVT; sign-off with
  the LVT cell has not run (row clock_path_vt).
- No uninterrupted `make signoff` from a clean checkout (row
  clean_signoff_run), so there is no release.

## Release 1.0

Release 1.0 is **not declared**: the design is not signed off. The
candidate is the database of run top_route_3 (flow of commit c44f1ee),
built from an empty build in a fresh checkout but not by one uninterrupted
`make signoff`. Against the targets above it misses flat timing in shift at
FF (-25.7 ps on `ctl_clk_out`) and the clock select distortion (4.37 ps of
3 ps), and it carries an RVT port buffer on `ctl_clk_out` against the
clock-path rule; every other target is met. The open rows are
flat_timing, select_distortion, clock_path_vt, handoff_liberty,
clean_signoff_run and scan_in_bench
(`signoff/pending`). The record of the run, with the step results of its
`make signoff`, is `runs/top_route_3.rst`.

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
| `make signoff` | Both levels to GDS, their sign-off runs (the top's with `--record`, which rewrites `runs/signoff.csv`), the hand-off and every own script (about 4 hours from an empty build, not in CI) |

Work in `build/`, which should be a link to a folder under `/var/cache` so
that results survive a new checkout. Every stage is redone when the content of
its inputs changes.

## Tools

The project needs the machine's `signoff` command, which is its sign-off
(only SIGNOFF PASS is signed off), and Yosys with `read_slang`, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, and rumur (Debian package, for
`make model` only). The ASAP7 platform of OpenROAD-flow-scripts is read in
place from `$FLOW_HOME/platforms/asap7`.
