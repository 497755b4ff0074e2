# ----------------------------------------------------------------------------
# block.mk    dpd_lane synthesis, floorplan and placement targets
# ----------------------------------------------------------------------------

LANE_BUILD  := build/dpd_lane
LANE_FLOW   := flow/dpd_lane
LANE_DESIGN := designs/dpd_lane.json
LANE_RTL     = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LANE_DESIGN)"))["files"]))')

LANE_SYNTH_ENV = TOP=dpd_lane \
                 RTL_FILES="$(LANE_RTL)" \
                 SYNTH_KEEP_MODULES="lane_column*" \
                 SYNTH_CLOCK_PERIOD_PS=888.9 \
                 SCAN_ENABLE_PORT=scan_en \
                 REPORT_DIR=$(LANE_BUILD)/reports \
                 NETLIST=$(LANE_BUILD)/1_synth.v

LANE_OPENROAD = BLOCK_CONFIG=$(LANE_FLOW)/config.tcl openroad -threads 6 -no_init -no_splash -exit

LANE_LIBRARY   := flow/lib/platform.tcl flow/lib/checks.tcl flow/lib/report.tcl flow/lib/scan.tcl
LANE_SETTINGS  := $(LANE_FLOW)/config.tcl $(LANE_FLOW)/rate_a.sdc

.PHONY: lane-synth lane-floorplan lane-gpl lane-place lane-check lane-check-bad lane-early lane-clean

lane-synth:     $(LANE_BUILD)/1_synth.v
lane-floorplan: $(LANE_BUILD)/2_floorplan.odb
lane-gpl:       $(LANE_BUILD)/3_place_global.odb
lane-place:     $(LANE_BUILD)/3_place.odb

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage reruns when the content of its inputs changes, not their dates.
# Each stamp holds a hash of its inputs and is rewritten only when that
# hash differs, so make sees a new date exactly then.
define lane_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@F) changed"; fi
endef

.PHONY: lane-force
lane-force:

$(LANE_BUILD)/synth.stamp: lane-force
	$(call lane_stamp,$(LANE_DESIGN) $(LANE_RTL) flow/lib/synth.tcl flow/lib/cell_map.v,$(LANE_SYNTH_ENV))

$(LANE_BUILD)/floorplan.stamp: $(LANE_BUILD)/1_synth.v lane-force
	$(call lane_stamp,$< $(LANE_LIBRARY) $(LANE_SETTINGS) $(LANE_FLOW)/floorplan.tcl $(LANE_FLOW)/pdn.tcl,)

$(LANE_BUILD)/place_global.stamp: $(LANE_BUILD)/2_floorplan.odb lane-force
	$(call lane_stamp,$< $(LANE_LIBRARY) $(LANE_SETTINGS) flow/lib/place_global.tcl,)

$(LANE_BUILD)/place.stamp: $(LANE_BUILD)/3_place_global.odb lane-force
	$(call lane_stamp,$< $(LANE_LIBRARY) $(LANE_SETTINGS) flow/lib/place_detail.tcl,)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(LANE_BUILD)/1_synth.v: $(LANE_BUILD)/synth.stamp
	@mkdir -p $(LANE_BUILD)/logs
	$(LANE_SYNTH_ENV) yosys -q -l $(LANE_BUILD)/logs/1_synth.log -c flow/lib/synth.tcl

$(LANE_BUILD)/2_floorplan.odb: $(LANE_BUILD)/floorplan.stamp
	$(LANE_OPENROAD) -log $(LANE_BUILD)/logs/2_floorplan.log $(LANE_FLOW)/floorplan.tcl

$(LANE_BUILD)/3_place_global.odb: $(LANE_BUILD)/place_global.stamp
	$(LANE_OPENROAD) -log $(LANE_BUILD)/logs/3_place_global.log flow/lib/place_global.tcl

$(LANE_BUILD)/3_place.odb: $(LANE_BUILD)/place.stamp
	$(LANE_OPENROAD) -log $(LANE_BUILD)/logs/3_place.log flow/lib/place_detail.tcl

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# CI holds the globally placed lane to the rules and to sign-off's early run:
# make lane-check lane-early LANE_LAYOUT=build/dpd_lane/3_place_global.odb
LANE_LAYOUT ?= $(LANE_BUILD)/3_place.odb

lane-check: $(LANE_LAYOUT)
	LAYOUT=$< openroad -threads 6 -no_init -no_splash -exit scripts/check_floorplan.tcl

# The check must refuse a lane whose pins and layers break the rules.
lane-check-bad:
	@mkdir -p $(LANE_BUILD)/logs
	@if LAYOUT=tests/cases/check_floorplan_bad.def openroad -threads 6 -no_init -no_splash -exit \
	    scripts/check_floorplan.tcl > $(LANE_BUILD)/logs/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a bad lane"; exit 1; \
	else \
	  grep "^FAIL" $(LANE_BUILD)/logs/check_floorplan_bad.log; echo "check_floorplan refused the bad lane as expected"; \
	fi

lane-early: $(LANE_LAYOUT)
	signoff run signoff/dpd_lane.toml --early $<

lane-clean:
	rm -rf $(LANE_BUILD)
