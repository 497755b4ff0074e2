# ----------------------------------------------------------------------------
# tb.mk    Testbench build and run targets
# ----------------------------------------------------------------------------

TB_JOBS ?= 2

TB_VERILATOR = verilator --binary --timing -j $(TB_JOBS) --timescale 1ns/1ps \
               -Wno-fatal -Wno-lint -Wno-style

# ----------------------------------------------------------------------------
# dpd_lane bench
# ----------------------------------------------------------------------------

TB_LANE_BUILD  ?= build/tb/dpd_lane
TB_LANE_DESIGN := designs/dpd_lane.json
TB_LANE_FILES   = $(shell python3 -c 'import json; d = json.load(open("$(TB_LANE_DESIGN)")); print(" ".join(d["files"] + d["bench"]["files"]))')
TB_LANE_TEST   ?= workload
TB_LANE_SEED   ?= 1
TB_LANE_PERIOD ?= 0.8889
TB_LANE_SEEDS  ?= 2 3 4 5 6 7 8 9
TB_LANE_TESTS  := workload write_timing reset clock_enable saturation indices

.PHONY: tb-lane-build tb-lane-run tb-lane-seeds

tb-lane-build:
	@mkdir -p $(TB_LANE_BUILD)
	$(TB_VERILATOR) --top-module dpd_lane_tb --Mdir $(TB_LANE_BUILD)/obj $(TB_LANE_FILES) \
	    > $(TB_LANE_BUILD)/build.log 2>&1 || { tail -20 $(TB_LANE_BUILD)/build.log; exit 1; }

# One run, for example: make tb-lane-run TB_LANE_TEST=reset TB_LANE_SEED=7
tb-lane-run: tb-lane-build
	$(TB_LANE_BUILD)/obj/Vdpd_lane_tb +test=$(TB_LANE_TEST) +seed=$(TB_LANE_SEED) +period_ns=$(TB_LANE_PERIOD)

# Every run again at seeds that the sign-off runs do not use
tb-lane-seeds: tb-lane-build
	@failed=0; \
	for seed in $(TB_LANE_SEEDS); do \
	  for test in $(TB_LANE_TESTS); do \
	    verdict=$$($(TB_LANE_BUILD)/obj/Vdpd_lane_tb +test=$$test +seed=$$seed +period_ns=$(TB_LANE_PERIOD) \
	               | grep -E '^BENCH (PASS|FAIL)' | tail -1 || true); \
	    echo "$$test seed $$seed: $${verdict:-no verdict}"; \
	    [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	  done; \
	  verdict=$$($(TB_LANE_BUILD)/obj/Vdpd_lane_tb +test=rate_b +seed=$$seed +period_ns=1.3333 \
	             | grep -E '^BENCH (PASS|FAIL)' | tail -1 || true); \
	  echo "rate_b seed $$seed: $${verdict:-no verdict}"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed

# ----------------------------------------------------------------------------
# fulmar_dpd bench
# ----------------------------------------------------------------------------

TB_TOP_BUILD  ?= build/tb/fulmar_dpd
TB_TOP_DESIGN := designs/fulmar_dpd.json
TB_TOP_FILES   = $(shell python3 -c 'import glob, json; d = json.load(open("$(TB_TOP_DESIGN)")); \
                   models = [m["model"] if isinstance(m["model"], list) else [m["model"]] for m in d["macros"]]; \
                   names = d["files"] + [n for group in models for n in group] + d["bench"]["files"]; \
                   files = [f for n in names for f in sorted(glob.glob(n))]; \
                   print(" ".join(dict.fromkeys(files)))')
TB_TOP_TEST   ?= workload
TB_TOP_SEED   ?= 1
TB_TOP_SEEDS  ?= 2 3 4 5
TB_TOP_TESTS  := workload rate_b switch core_reset ctl_reset+drain_after_ctl_reset+drain_across_ctl_reset \
                 obs_reset+adapt_channel reset_min engine power_on+tables+table_limits fifo fifo_full race counters

.PHONY: tb-top-build tb-top-run tb-top-seeds

tb-top-build:
	@mkdir -p $(TB_TOP_BUILD)
	$(TB_VERILATOR) --top-module fulmar_dpd_tb --Mdir $(TB_TOP_BUILD)/obj $(TB_TOP_FILES) \
	    > $(TB_TOP_BUILD)/build.log 2>&1 || { tail -20 $(TB_TOP_BUILD)/build.log; exit 1; }

# One run, for example: make tb-top-run TB_TOP_TEST=switch TB_TOP_SEED=3
tb-top-run: tb-top-build
	$(TB_TOP_BUILD)/obj/Vfulmar_dpd_tb +test=$(TB_TOP_TEST) +seed=$(TB_TOP_SEED) +period_ns=0.8889

# Every run again at seeds that the sign-off runs do not use
tb-top-seeds: tb-top-build
	@failed=0; \
	for seed in $(TB_TOP_SEEDS); do \
	  for test in $(TB_TOP_TESTS); do \
	    verdict=$$($(TB_TOP_BUILD)/obj/Vfulmar_dpd_tb +test=$$test +seed=$$seed +period_ns=0.8889 \
	               | grep -E '^BENCH (PASS|FAIL)' | tail -1 || true); \
	    echo "$$test seed $$seed: $${verdict:-no verdict}"; \
	    [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	  done; \
	done; \
	exit $$failed
