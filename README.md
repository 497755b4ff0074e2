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

![Routed top level (run top_route_1): eight lanes on the south edge, the PLL
keep-out between lanes 3 and 4, the T-shaped spine with the macros in the
column](runs/fulmar_dpd_route.png)

The design is **not signed off**. The lane (`dpd_lane`) is routed to GDS and
its full sign-off run gives SIGNOFF PASS (run lane_route_1, commit 4f2c96f,
run again on this state with the same result). The top level (`fulmar_dpd`)
is routed to GDS with its hand-off views by the committed flow (run
top_route_1, commit c5ba99f). Its full sign-off run in all three modes
passes 27 checks, among them drc, lvs, routing, ir (0.90%), clocks and every
rate-mode timing check, and fails on shift hold and removal (-161.9 ps at SS)
and on the unbuffered `scan_out[32]`. Flat timing meets every clock target
in both rate modes. The RTL is frozen at commit 6a89b26.

## Targets and results

The figures below come from the runs named in the last column, whose records
in `runs/` give the commit of each (lane_route_1 at 4f2c96f, top_route_1 at
c5ba99f, benches at 6a89b26, top mutants at e803ec6). Timing is
at SS (0.63 V, 100 C) with 5% OCV and the locked uncertainties.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, lane | SIGNOFF PASS | SIGNOFF PASS (28 checks): SS setup +11.7 ps, FF hold +6.7 ps, 0 DRC, IR 0.50% | lane_route_1 |
| Sign-off, top | SIGNOFF PASS | FAIL: 27 checks pass (drc, lvs, routing, 0 router violations), slack fails in shift only, electrical on scan_out[32] | top_route_1 |
| core_clk, rate A, top | 888.9 ps, slack >= 0 | +6.6 ps setup at SS, +2.6 ps hold at FF (sign-off, routed); shift hold -161.9 ps at SS | top_route_1 |
| Samples per cycle, each channel | at least 4 | 4 | fulmar_dpd_tb +test=workload |
| Updates retired per cycle, two offered | at least 1.8 | 2.000 | fulmar_dpd_tb +test=workload |
| Lane latency | at most 5 cycles | 5 | dpd_lane_tb, fulmar_dpd_tb |
| Lane cells | planned 24,000 | 17,047 after synthesis | lane_place_1 |
| Top logic cells | planned 16,000 (limit 32,000) | 21,860 after synthesis | top_place_1 |
| Insertion, clk pin to any flop | at most 600 ps (ctl_clk 700 ps) | flat, SS: 485.4 ps, ctl_clk 451.6 ps (lane's own share 205.1 ps against 184 ps) | top_route_1, lane_route_1 |
| Skew over lanes and top | 100 ps | flat: 65.3 ps at SS, 73.5 ps at FF | top_route_1 |
| DAC output registers | within 80 ps | flat: 34.2 ps | top_route_1 |
| SLVT share | at most 35% | 4.50% over both levels (8,366 of 185,750 cells; lane 4.15%) | top_route_1 |
| Static IR drop | lane 1%, top 2% | lane 0.50%; top 0.90% (VDD and VSS) | lane_route_1, top_route_1 |
| A to B to A switch, narrowest core_clk pulse | at least 440 ps | 444.4 ps in RTL; 440.1 ps (SS) and 441.0 ps (FF) on the routed netlists with SDF, tables and registers intact | make sim-switch, top_route_1 |
| Scan shift through every chain | no mismatch | 36 chains, 51,106 flops, 0 mismatches, scan_en window asserted (routed top and lanes) | top_route_1 |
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
- Specification, interface and review table; two Murphi models (`make model`).
- Full RTL of both levels at `ENTRIES` = 128 with the six macros, frozen.
- Both benches, their mutants and coverage of both levels run in CI. Every
  drawn mutant of both levels is caught.
- The lane routed to GDS with hand-off views, signed off (SIGNOFF PASS).
- The top routed to GDS with hand-off views by the committed flow, with 0
  DRC and router violations, IR drop 0.90% and all rate-mode timing met.
- Flat timing over both levels meets insertion, skew and DAC spread in both
  rate modes. The switch simulation on the routed netlists, the four-state
  reset run and the scan shift run pass.

Open (with their figures in `signoff/pending`):
- Shift-mode hold (-161.9 ps at SS), removal on the core reset synchronizer
  and the output hold of `scan_out[32]` are not repaired, and `scan_out[32]`
  has no port buffer. A shift ECO round routed into DRT-1231 three times.
- The lane's insertion at SS (205.1 ps) is over its own 184 ps share, while
  the chip's 600 ps limit is met.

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
| `make signoff` | Both levels to GDS, their sign-off runs and every own script (hours, not in CI) |

Work in `build/`, which should be a link to a folder under `/var/cache` so
that results survive a new checkout. Every stage is redone when the content of
its inputs changes.

## Tools

The project needs the machine's `signoff` command, which is its sign-off
(only SIGNOFF PASS is signed off), and Yosys with `read_slang`, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, and rumur (Debian package, for
`make model` only). The ASAP7 platform of OpenROAD-flow-scripts is read in
place from `$FLOW_HOME/platforms/asap7`.
