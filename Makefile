# ----------------------------------------------------------------------------
# Makefile    Build, check and sign-off targets of Fulmar-DPD
# ----------------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
BUILD        := build
SIGNOFF_JOBS ?= 8

export TMPDIR ?= /tmp

.PHONY: all test ci ci-lane-check ci-lane-early ci-top-early lock bench bench-lane bench-top mutants mutants-lane mutants-top \
        early early-lane early-top signoff clean

all: test

# ----------------------------------------------------------------------------
# Block fragments
# ----------------------------------------------------------------------------

-include model/model.mk
-include tb/tb.mk
-include flow/dpd_lane/block.mk
-include flow/fulmar_dpd/block.mk
-include scripts/scripts.mk
-include tests/sim/sim.mk
-include tests/scan/scan.mk
-include tests/coverage.mk
-include scripts/flat.mk
-include scripts/handoff.mk
-include scripts/picture.mk

# ----------------------------------------------------------------------------
# Sign-off groups used while working and in CI
# ----------------------------------------------------------------------------

lock:
	signoff lock

bench-lane:
	signoff run signoff/dpd_lane.toml --only lock,design,bench --out $(BUILD)/check/lane-bench -j $(SIGNOFF_JOBS)

bench-top:
	signoff run signoff/fulmar_dpd.toml --only lock,design,bench --out $(BUILD)/check/top-bench -j $(SIGNOFF_JOBS)

bench: bench-lane bench-top

mutants-lane:
	signoff run signoff/dpd_lane.toml --only mutants --out $(BUILD)/check/lane-mutants -j $(SIGNOFF_JOBS)

mutants-top:
	signoff run signoff/fulmar_dpd.toml --only mutants --out $(BUILD)/check/top-mutants -j $(SIGNOFF_JOBS)

mutants: mutants-lane mutants-top

# ----------------------------------------------------------------------------
# Test command of the README (run by CI)
# ----------------------------------------------------------------------------

CI_STEPS := lock bench-lane bench-top mutants-lane mutants-top \
            coverage-lane coverage-top \
            lane-gpl ci-lane-check ci-lane-early lane-check-bad \
            ci-top-early sim-fourstate sim-switch sim-poweron sim-poweron-bad

test: ci

ci:
	tests/run_steps.sh $(CI_STEPS)

# The lane is held to the floorplan rules and to the early sign-off run at
# global placement, and the top on its synthesized netlist.
ci-lane-check: lane-gpl
	$(MAKE) --no-print-directory lane-check LANE_LAYOUT=build/dpd_lane/3_place_global.odb

ci-lane-early: lane-gpl
	$(MAKE) --no-print-directory lane-early LANE_LAYOUT=build/dpd_lane/3_place_global.odb

ci-top-early: top-synth
	signoff run signoff/fulmar_dpd.toml --early build/fulmar_dpd/1_synth.v

# ----------------------------------------------------------------------------
# Full build and sign-off (outside CI)
# ----------------------------------------------------------------------------

# Both levels to GDS with their hand-off views and sign-off runs, then the
# project's own scripts and their failing cases. Every step runs, and the
# last line counts them.
SIGNOFF_STEPS := lane-gds lane-views lane-signoff lane-clock-report lane-clock-report-bad \
                 top-gds top-check-shift-bad top-eco-clock-bad top-handoff handoff handoff-bad \
                 handoff-model-check handoff-model-check-bad top-signoff \
                 flat-timing flat-timing-bad slvt-share slvt-share-bad \
                 scan-shift-lane scan-shift-lane-bad scan-shift-top scan-enable-bad \
                 sim-fourstate sim-fourstate-bad sim-switch sim-switch-bad \
                 sim-switch-netlist sim-switch-netlist-bad sim-poweron sim-poweron-bad

signoff:
	tests/run_steps.sh $(SIGNOFF_STEPS)

clean:
	rm -rf $(BUILD)/check $(BUILD)/signoff
