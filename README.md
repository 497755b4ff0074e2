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

![Placed top level: eight lanes on the south edge, the PLL keep-out between
lanes 3 and 4, the T-shaped spine with the macros in the column](runs/fulmar_dpd_place.png)

The design is **not signed off**. The lane (`dpd_lane`) is routed to GDS and
its full sign-off run gives SIGNOFF PASS (run lane_route_1, commit 4f2c96f).
The top level (`fulmar_dpd`) is placed at full size and taken through its
clock tree and global route (run top_grt_1): no overflow, SS setup -10.1 ps,
FF hold +2.3 ps, but skew of 212.6 ps against 100 ps. It has no detailed
routing or GDS yet, so the block as a whole is not signed off.

## Targets and results

The figures below come from the runs named in the last column, whose records
in `runs/` give the commit of each (lane_route_1 at 4f2c96f, top_place_2 at
f0ef48c, benches and mutants at 6a89b26). Timing is at SS (0.63 V, 100 C) with 5% OCV
and the locked uncertainties.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, lane | SIGNOFF PASS | SIGNOFF PASS (27 checks): SS setup +11.7 ps, FF hold +6.7 ps, 0 DRC, IR 0.50% | lane_route_1 |
| core_clk, rate A, top | 888.9 ps, slack >= 0 | -10.1 ps setup at SS, +2.3 ps hold at FF, after global route (-1.6 ps at placement, ideal clock) | top_grt_1 |
| Samples per cycle, each channel | at least 4 | 4 | fulmar_dpd_tb +test=workload |
| Updates retired per cycle, two offered | at least 1.8 | 2.000 | fulmar_dpd_tb +test=workload |
| Lane latency | at most 5 cycles | 5 | dpd_lane_tb, fulmar_dpd_tb |
| Lane cells | planned 24,000 | 17,047 after synthesis | lane_place_1 |
| Top logic cells | planned 16,000 (limit 32,000) | 21,860 after synthesis | top_place_1 |
| Insertion, clk pin to any flop | at most 600 ps (ctl_clk 700 ps) | SS after global route: lane registers 540.1 ps, spine 596.6 ps, ctl_clk 573.3 ps (lane's own share 205.1 ps against 184 ps) | top_grt_1, lane_route_1 |
| Skew over lanes and top / DAC output registers | 100 ps / 80 ps | 212.6 ps at SS after global route (missed); DAC spread inside one lane 8.9 ps, over the chip not measured | top_grt_1 |
| SLVT share | at most 35% | 4.13% over both levels (7,415 of 179,580 cells; lane 4.15%) | make slvt-share |
| Static IR drop | lane 1%, top 2% | lane 0.50%; top not run | lane_route_1 |
| A to B to A switch, narrowest core_clk pulse | at least 440 ps | 444.4 ps in RTL; netlist runs not done | make sim-switch |
| Scan shift through every chain | no mismatch | 36 chains, 51,106 flops, 0 mismatches (placed top, routed lanes) | make scan-shift-top |
| Mutants caught | 85% of 30, 70% of 20 control | lane 30/30, 20/20; top 29/30, 19/20 | make mutants |

## Closed and open

Closed in this state:
- Specification, interface and review table; two Murphi models (`make model`).
- Full RTL of both levels at `ENTRIES` = 128 with the six macros.
- Both benches pass `signoff run --only lock,design,bench`; mutants run in CI.
- Both levels placed at full size with setup met at SS in `rate_a`.
- The lane routed to GDS with hand-off views, signed off (SIGNOFF PASS).
- The four-state reset run and the RTL switch simulation pass.

Open (with their figures in `signoff/pending` and `tb/pending`):
- Top skew (212.6 ps against 100 ps) and setup at global route (-10.1 ps);
  detailed routing, GDS and the full sign-off of the top.
- The lane's insertion at SS (205.1 ps) is over its 184 ps share of the
  insertion budget; the chip limit is judged on flat timing, not run yet.
- Insertion, skew, DAC spread and flat timing scripts on the final layouts.
- The switch simulation on SDF-annotated netlists at SS and FF.
- The scan shift simulation on the top's final netlist (it passes on the
  placed top with the routed lanes).
- Coverage joins CI at RTL freeze, which is not declared yet.

## Building and testing

The test command is `make test`, which CI runs through `.ci/run`. It runs
lock, both benches and their mutants, the lane through global placement with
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

Work in `build/`, which should be a link to a folder under `/var/cache` so
that results survive a new checkout. Every stage is redone when the content of
its inputs changes.

## Tools

The project needs the machine's `signoff` command, which is its sign-off
(only SIGNOFF PASS is signed off), and Yosys with `read_slang`, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, and rumur (Debian package, for
`make model` only). The ASAP7 platform of OpenROAD-flow-scripts is read in
place from `$FLOW_HOME/platforms/asap7`.
