# ----------------------------------------------------------------------------
# block.mk    dpd_lane flow targets from synthesis to hand-off views
# ----------------------------------------------------------------------------

LANE_BUILD  := build/dpd_lane
LANE_FLOW   := flow/dpd_lane
LANE_DESIGN := designs/dpd_lane.json
LANE_VIEWS  := $(LANE_BUILD)/views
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

.PHONY: lane-synth lane-floorplan lane-gpl lane-place lane-check lane-check-bad lane-early lane-clean \
        lane-cts lane-grt lane-route lane-eco lane-final lane-gds lane-views lane-clock-report lane-clock-report-bad \
        lane-signoff

lane-synth:     $(LANE_BUILD)/1_synth.v
lane-floorplan: $(LANE_BUILD)/2_floorplan.odb
lane-gpl:       $(LANE_BUILD)/3_place_global.odb
lane-place:     $(LANE_BUILD)/3_place.odb
lane-cts:       $(LANE_BUILD)/4_cts.odb
lane-grt:       $(LANE_BUILD)/5_1_grt.odb
lane-route:     $(LANE_BUILD)/5_route.odb
lane-eco:       $(LANE_BUILD)/5_2_eco.odb
lane-final:     $(LANE_BUILD)/6_final.odb $(LANE_BUILD)/6_final.spef
lane-gds:       $(LANE_BUILD)/6_final.gds

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage reruns when the content of its inputs changes, not their dates.
lane_stamp = @scripts/stamp.sh $@ '$(2)' $(1)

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

# From the clock tree on, stages run on eight threads.
LANE_OPENROAD_8 = BLOCK_CONFIG=$(LANE_FLOW)/config.tcl openroad -threads 8 -no_init -no_splash -exit

LANE_TREE_LIBRARY  := flow/lib/platform.tcl flow/lib/checks.tcl flow/lib/report_tree.tcl flow/lib/scan.tcl
LANE_TREE_SETTINGS := $(LANE_FLOW)/config.tcl $(LANE_FLOW)/rate_a.sdc $(LANE_FLOW)/repair.sdc

$(LANE_BUILD)/cts.stamp: $(LANE_BUILD)/3_place.odb lane-force
	$(call lane_stamp,$< $(LANE_TREE_LIBRARY) $(LANE_TREE_SETTINGS) flow/lib/cts.tcl,)

$(LANE_BUILD)/grt.stamp: $(LANE_BUILD)/4_cts.odb lane-force
	$(call lane_stamp,$< $(LANE_TREE_LIBRARY) $(LANE_TREE_SETTINGS) flow/lib/route_global.tcl,)

$(LANE_BUILD)/route.stamp: $(LANE_BUILD)/5_1_grt.odb lane-force
	$(call lane_stamp,$< $(LANE_TREE_LIBRARY) $(LANE_TREE_SETTINGS) flow/lib/route_detail.tcl,)

$(LANE_BUILD)/eco.stamp: $(LANE_BUILD)/5_route.odb $(LANE_BUILD)/5_route.spef lane-force
	$(call lane_stamp,$< $(LANE_BUILD)/5_route.spef $(LANE_TREE_LIBRARY) $(LANE_TREE_SETTINGS) flow/lib/eco.tcl flow/lib/patch.tcl,)

$(LANE_BUILD)/final.stamp: $(LANE_BUILD)/5_2_eco.odb lane-force
	$(call lane_stamp,$< $(LANE_TREE_LIBRARY) $(LANE_TREE_SETTINGS) flow/lib/finish.tcl,)

$(LANE_BUILD)/gds.stamp: $(LANE_BUILD)/6_final.odb lane-force
	$(call lane_stamp,$(LANE_BUILD)/6_final.def,$(LANE_LEFS) $(LANE_CELL_GDS))

# Make would delete a pattern rule's stamp as an intermediate file.
.PRECIOUS: $(LANE_BUILD)/%_extract.stamp
$(LANE_BUILD)/%_extract.stamp: $(LANE_BUILD)/%.odb lane-force
	$(call lane_stamp,$< flow/lib/platform.tcl flow/lib/extract.tcl $(LANE_FLOW)/config.tcl,)

$(LANE_VIEWS)/views.stamp: $(LANE_BUILD)/6_final.odb $(LANE_BUILD)/6_final.spef lane-force
	$(call lane_stamp,$< $(LANE_BUILD)/6_final.spef flow/lib/platform.tcl flow/lib/views.tcl $(LANE_FLOW)/config.tcl $(wildcard $(LANE_FLOW)/model.tcl $(LANE_FLOW)/rate_*.sdc $(LANE_FLOW)/shift.sdc),)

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

$(LANE_BUILD)/4_cts.odb: $(LANE_BUILD)/cts.stamp
	$(LANE_OPENROAD_8) -log $(LANE_BUILD)/logs/4_cts.log flow/lib/cts.tcl

$(LANE_BUILD)/5_1_grt.odb: $(LANE_BUILD)/grt.stamp
	$(LANE_OPENROAD_8) -log $(LANE_BUILD)/logs/5_1_grt.log flow/lib/route_global.tcl

$(LANE_BUILD)/5_route.odb: $(LANE_BUILD)/route.stamp
	$(LANE_OPENROAD_8) -log $(LANE_BUILD)/logs/5_route.log flow/lib/route_detail.tcl

# Extraction runs in a session of its own, because it drops the router's
# patches from the database that it reads.
$(LANE_BUILD)/%.spef: $(LANE_BUILD)/%_extract.stamp
	STAGE=$* $(LANE_OPENROAD_8) -log $(LANE_BUILD)/logs/$*_extract.log flow/lib/extract.tcl

# The last setup and hold misses are repaired on the routed block, timed
# with its extracted wires.
$(LANE_BUILD)/5_2_eco.odb: $(LANE_BUILD)/eco.stamp
	$(LANE_OPENROAD_8) -log $(LANE_BUILD)/logs/5_2_eco.log flow/lib/eco.tcl

$(LANE_BUILD)/6_final.odb: $(LANE_BUILD)/final.stamp
	$(LANE_OPENROAD_8) -log $(LANE_BUILD)/logs/6_final.log flow/lib/finish.tcl

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

LANE_PLATFORM := $(FLOW_HOME)/platforms/asap7
LANE_LEFS     := $(LANE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,L R SL,$(LANE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
LANE_CELL_GDS := $(foreach vt,L R SL,$(LANE_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# KLayout finds the LEFs relative to the DEF, so the technology file is
# written next to the DEF. Cells stay instances of the kit's GDS cells.
$(LANE_BUILD)/6_final.gds: $(LANE_BUILD)/gds.stamp
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(LANE_PLATFORM)/KLayout/asap7.lyt \
	  --output $(LANE_BUILD)/klayout.lyt \
	  --lef-files $(LANE_LEFS) \
	  --reference-dir $(LANE_BUILD)
	klayout -zz -rd design_name=dpd_lane \
	  -rd in_def=$(LANE_BUILD)/6_final.def \
	  -rd in_files="$(LANE_CELL_GDS)" \
	  -rd seal_file= \
	  -rd out_file=$@ \
	  -rd tech_file=$(LANE_BUILD)/klayout.lyt \
	  -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LANE_BUILD)/logs/6_gds.log

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

LANE_VIEW_MODES  := rate_a rate_b shift
LANE_VIEW_LIBS   := $(foreach mode,$(LANE_VIEW_MODES),$(foreach corner,SS TT FF,$(LANE_VIEWS)/dpd_lane_$(mode)_$(corner).lib))

lane-views: $(LANE_VIEWS)/dpd_lane.lef $(LANE_VIEW_LIBS)

$(LANE_VIEWS)/dpd_lane.lef: $(LANE_VIEWS)/views.stamp
	STEP=lef $(LANE_OPENROAD_8) -log $(LANE_BUILD)/logs/views_lef.log flow/lib/views.tcl

# One session for each mode and corner
$(LANE_VIEWS)/dpd_lane_%.lib: $(LANE_VIEWS)/views.stamp
	STEP=model MODE=$(subst _$(lastword $(subst _, ,$*)),,$*) CORNER=$(lastword $(subst _, ,$*)) \
	  $(LANE_OPENROAD_8) -log $(LANE_BUILD)/logs/views_$*.log flow/lib/views.tcl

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

# Insertion, skew and clock slew on the final lane, each mode and corner in
# a session of its own. Every case runs, and the target fails if any is over.
LANE_CLOCK_CASES := rate_a:SS rate_a:FF rate_b:SS rate_b:FF

lane-clock-report: $(LANE_BUILD)/6_final.odb $(LANE_BUILD)/6_final.spef
	@rm -f $(LANE_BUILD)/reports/clock_report.tsv
	@status=0; for case in $(LANE_CLOCK_CASES); do \
	  MODE=$${case%:*} CORNER=$${case#*:} RESULTS=$(LANE_BUILD)/reports/clock_report.tsv \
	    openroad -threads 4 -no_init -no_splash -exit -log $(LANE_BUILD)/logs/clock_report_$${case%:*}_$${case#*:}.log \
	    scripts/clock_report.tcl > /dev/null 2>&1 || status=1; \
	  grep -A9 "^clock_report" $(LANE_BUILD)/logs/clock_report_$${case%:*}_$${case#*:}.log || echo "clock_report $$case did not run"; \
	done; exit $$status

# The check must refuse the same lane against a 10 ps insertion limit.
lane-clock-report-bad: $(LANE_BUILD)/6_final.odb $(LANE_BUILD)/6_final.spef
	@if MODE=rate_a CORNER=SS CLOCK_LIMITS="insertion 10" \
	    openroad -threads 4 -no_init -no_splash -exit -log $(LANE_BUILD)/logs/clock_report_bad.log \
	    scripts/clock_report.tcl > /dev/null 2>&1; then \
	  echo "clock_report passed a 10 ps insertion limit"; exit 1; \
	else \
	  grep "OVER" $(LANE_BUILD)/logs/clock_report_bad.log; echo "clock_report refused the 10 ps limit as expected"; \
	fi

# The whole sign-off run on the final lane takes about seven minutes and is
# best started in the background.
# The run keeps its default folder, where the top's levels check reads it.
lane-signoff: $(LANE_BUILD)/6_final.gds
	signoff run signoff/dpd_lane.toml -j $(SIGNOFF_JOBS)

# Hold repair by cause in the tree session (its input, 4_2_setup, is saved
# ahead of hold repair), at FF, as for the top
LANE_HOLD_DIR := $(LANE_BUILD)/reports/hold
LANE_HOLD_RUN  = BLOCK_CONFIG=$(LANE_FLOW)/config.tcl THREADS=4 CORNERS=FF PARASITICS=placement MARGIN=hold_margin \
                 openroad -threads 4 -no_init -no_splash -exit

.PHONY: lane-hold-report
lane-hold-report:
	@mkdir -p $(LANE_HOLD_DIR)
	SIDE=before DATABASE=$(LANE_BUILD)/4_2_setup.odb OUT=$(LANE_HOLD_DIR)/4_cts_before.csv \
	  $(LANE_HOLD_RUN) -log $(LANE_HOLD_DIR)/4_cts_before.log flow/lib/report_hold.tcl
	SIDE=after DATABASE=$(LANE_BUILD)/4_cts.odb OUT=$(LANE_HOLD_DIR)/4_cts_added.csv \
	  BEFORE_CELLS=$(LANE_HOLD_DIR)/4_cts_before.csv.cells BEFORE_LIST=$(LANE_HOLD_DIR)/4_cts_before.csv \
	  $(LANE_HOLD_RUN) -log $(LANE_HOLD_DIR)/4_cts_added.log flow/lib/report_hold.tcl
	python3 flow/lib/hold_classes.py --session lane_4_cts --before $(LANE_HOLD_DIR)/4_cts_before.csv \
	  --after $(LANE_HOLD_DIR)/4_cts_added.csv --slack $(LANE_HOLD_DIR)/4_cts_added.csv.slack \
	  --endpoints $(LANE_HOLD_DIR)/4_cts_endpoints.csv | tee $(LANE_HOLD_DIR)/4_cts.txt

# Hold repair cells of the routed lane
.PHONY: lane-hold-count
lane-hold-count:
	SIDE=count DATABASE=$(LANE_BUILD)/6_final.odb BLOCK_CONFIG=$(LANE_FLOW)/config.tcl openroad -threads 1 -no_init -no_splash -exit flow/lib/report_hold.tcl

lane-clean:
	rm -rf $(LANE_BUILD)
