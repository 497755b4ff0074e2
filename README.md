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

![Routed top level (run top_route_2): eight lanes on the south edge, the PLL
keep-out between lanes 3 and 4, the T-shaped spine with the macros in the
column](runs/fulmar_dpd_route2.png)

The design is **not signed off**. The lane (`dpd_lane`) is routed to GDS and
its full sign-off run gives SIGNOFF PASS (run lane_route_1, commit 4f2c96f;
rebuilt identically from a clean checkout in run clean_run_1). The top level
(`fulmar_dpd`) was routed by the flow of commit 95091a6 (run top_route_2),
which now repairs shift hold before routing. Its ECO rounds did not finish,
so the routed database was signed off without them: every check passes
except slack (FF hold -1.8 ps in the rate modes on 2 endpoints, shift FF
hold -21.4 ps on the FIFO pointer synchronizers, `scan_out[32]` output hold
-7.6 ps) and electrical (7 pins over the slew limit at SS). Shift hold at
SS, removal and the port buffers, which failed in top_route_1, now pass. The
RTL is frozen at commit 6a89b26.

## Targets and results

The figures below come from the runs named in the last column, whose records
in `runs/` give the commit of each (lane_route_1 at 4f2c96f, top_route_2 with
the flow of 95091a6 and no ECO round, benches at 11d1200). Timing is at SS
(0.63 V, 100 C) with 5% OCV and the locked uncertainties.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, lane | SIGNOFF PASS | SIGNOFF PASS (28 checks): SS setup +11.7 ps, FF hold +6.7 ps, 0 DRC, IR 0.50% | lane_route_1 |
| Sign-off, top | SIGNOFF PASS | FAIL in slack, electrical and record (27 checks pass, among them drc, lvs, routing, ir 0.90%, clocks, power 171.2 mW, gatesim, mutants, equiv) | top_route_2 |
| core_clk, rate A, top | 888.9 ps, slack >= 0 | +11.7 ps setup at SS; -1.8 ps hold at FF (2 endpoints); shift hold -21.4 ps at FF, +11.6 ps at SS | top_route_2 |
| Samples per cycle, each channel | at least 4 | 4 | fulmar_dpd_tb +test=workload |
| Updates retired per cycle, two offered | at least 1.8 | 2.000 | fulmar_dpd_tb +test=workload |
| Lane latency | at most 5 cycles | 5 | dpd_lane_tb, fulmar_dpd_tb |
| Lane cells | planned 24,000 | 17,047 after synthesis | lane_place_1 |
| Top logic cells | planned 16,000 (limit 32,000) | 22,281 after synthesis | top_route_2 |
| Insertion, clk pin to any flop | at most 600 ps (ctl_clk 700 ps) | flat, SS: 479.5 ps, ctl_clk 449.4 ps; lane share 205.1 ps of its 215 ps | top_route_2, lane_route_1 |
| Skew over lanes and top | 100 ps | flat: 77.2 ps at SS, 80.7 ps at FF | top_route_2 |
| DAC output registers | within 80 ps | flat: 34.7 ps | top_route_2 |
| SLVT share | at most 35% | 4.49% over both levels (8,379 of 186,650 cells; lane 4.15%) | top_route_2 |
| Static IR drop | lane 1%, top 2% | lane 0.50%; top 0.90% (VDD), 0.88% (VSS) | lane_route_1, top_route_2 |
| Clock select distortion | at most 3 ps, SS and FF | 4.50 ps (clk_a, SS) and 5.70 ps (clk_a, FF) before the sizing stage | top_route_2 |
| A to B to A switch, narrowest core_clk pulse | at least 440 ps | 444.4 ps in RTL; on the routed netlists 440.1 ps (SS) and 441.0 ps (FF) in top_route_1, and a failing 440.0 ps at SS in top_route_2 before sizing | make sim-switch, top_route_1, top_route_2 |
| Scan shift through every chain | no mismatch | 36 chains, 51,106 flops, 0 mismatches | top_route_2 |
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
  its clock report meets the 215 ps share of the insertion budget.
- The top routed with shift hold repaired before routing: shift hold at SS,
  removal and port buffers pass sign-off, and flat timing meets insertion,
  skew and DAC spread in both rate modes.
- Every layout stage is stamped by content (SPEF dates left out), and a
  clean checkout rebuilt the lane and the top through global route with
  identical results (clean_run_1). `make handoff` collects the views of
  both levels with a manifest.

Open (with their figures in `signoff/pending`):
- The top's ECO rounds (slew at SS, rate A hold at FF, shift hold at FF)
  and the select sizing stage have not completed on top_route_2. The first
  ECO route stopped on DRT-1231; after the retry it rerouted like a full
  route (1,816 violations after three passes for 31 changed nets) until the
  machine's memory ran out. The misses they repair stay open: shift hold
  -21.4 ps at FF, `scan_out[32]` output hold -7.6 ps, rate-mode hold -1.8 ps
  at FF, and 7 slew pins at SS.
- Clock select distortion 5.70 ps at FF before sizing. On this layout the
  sweep reaches 1.87 ps only with NAND sizes below x1, which the flow's
  repair keeps out, and 4.43 ps with x1 and x2 cells.
- The sign-off record still holds the figures of top_route_1, because
  top_route_2 was not recorded (row fulmar_dpd:record:hold_slack_ns).
- The block's rate-mode Liberty views lack the arcs of ports timed against
  its internal clocks (row handoff_liberty).
- One `make signoff` from a clean checkout has not run to its end, so there
  is no release.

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
| `make signoff` | Both levels to GDS, their sign-off runs, the hand-off and every own script (hours, not in CI) |

Work in `build/`, which should be a link to a folder under `/var/cache` so
that results survive a new checkout. Every stage is redone when the content of
its inputs changes.

## Tools

The project needs the machine's `signoff` command, which is its sign-off
(only SIGNOFF PASS is signed off), and Yosys with `read_slang`, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, and rumur (Debian package, for
`make model` only). The ASAP7 platform of OpenROAD-flow-scripts is read in
place from `$FLOW_HOME/platforms/asap7`.
