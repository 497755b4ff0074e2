# ----------------------------------------------------------------------------
# block.mk    fulmar_dpd views, synthesis, layout and reports
# ----------------------------------------------------------------------------

TOP_BUILD  := build/fulmar_dpd
TOP_FLOW   := flow/fulmar_dpd
TOP_DESIGN := designs/fulmar_dpd.json
TOP_VIEWS  := $(TOP_BUILD)/views

# The lanes and SRAMs are black boxes in the top's synthesis: their port
# declarations are read as library modules and their RTL is left out.
TOP_BLACKBOX = rtl/lane/dpd_lane.sv $(wildcard rtl/macros/*.sv)
TOP_RTL      = $(filter-out rtl/lane/%,$(wildcard $(shell python3 -c 'import json; print(" ".join(json.load(open("$(TOP_DESIGN)"))["files"]))')))

# The top copies the lane's hand-off views once the lane flow has written
# them. Before that it models the most advanced lane database, with that
# database's extracted parasitics where they exist, and a lane without its
# tree gets a trial tree first, for its timing models only. The top only
# reads the lane's files and never rebuilds them, because build/dpd_lane
# belongs to the lane flow.
TOP_LANE_VIEW_DIR = build/dpd_lane/views
TOP_LANE_HANDOFF  = $(wildcard $(TOP_LANE_VIEW_DIR)/dpd_lane.lef)
TOP_LANE_STAGES   = $(wildcard $(foreach stage,6_final 5_2_eco 5_route 4_cts 3_place,build/dpd_lane/$(stage).odb))
TOP_LANE_ODB      = $(firstword $(TOP_LANE_STAGES))
TOP_LANE_SPEF     = $(wildcard $(TOP_LANE_ODB:.odb=.spef))
TOP_LANE_TIMED    = $(if $(filter build/dpd_lane/3_place.odb,$(TOP_LANE_ODB)),$(TOP_VIEWS)/lane_tree.odb,$(TOP_LANE_ODB))
TOP_MODES   := rate_a rate_b shift
TOP_CORNERS := SS TT FF
TOP_LIBS    := $(foreach mode,$(TOP_MODES),$(foreach corner,$(TOP_CORNERS),$(TOP_VIEWS)/dpd_lane_$(mode)_$(corner).lib))

TOP_SYNTH_ENV = TOP=fulmar_dpd \
                RTL_FILES="$(TOP_RTL)" \
                BLACKBOX_FILES="$(TOP_BLACKBOX)" \
                SYNTH_CLOCK_PERIOD_PS=888.9 \
                SCAN_ENABLE_PORT=scan_en \
                REPORT_DIR=$(TOP_BUILD)/reports \
                NETLIST=$(TOP_BUILD)/1_synth.v

TOP_OPENROAD = openroad -threads 6 -no_init -no_splash -exit

TOP_LIBRARY  := flow/lib/platform.tcl flow/lib/checks.tcl flow/lib/report.tcl flow/lib/scan.tcl
TOP_SETTINGS := $(TOP_FLOW)/config.tcl $(TOP_FLOW)/session.tcl $(TOP_FLOW)/rate_a.sdc

TOP_TREE_SETTINGS := $(TOP_FLOW)/config_tree.tcl flow/lib/report_tree.tcl

.PHONY: top-views top-synth top-floorplan top-macros top-pins top-grid top-place top-cts top-grt \
        top-route top-eco top-final top-gds top-handoff top-report top-signoff \
        top-cts-report top-grt-report top-eco-clock-forced top-early top-check-bad top-check-shift-bad top-eco-clock-bad top-clean

top-views:     $(TOP_VIEWS)/dpd_lane.lef $(TOP_LIBS)
top-synth:     $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_1_floorplan.odb
top-macros:    $(TOP_BUILD)/2_2_macros.odb
top-pins:      $(TOP_BUILD)/2_3_pins.odb
top-grid:      $(TOP_BUILD)/2_4_grid.odb
top-place:     $(TOP_BUILD)/3_3_place.odb
top-cts:       $(TOP_BUILD)/4_cts.odb
top-grt:       $(TOP_BUILD)/5_1_grt.odb
top-route:     $(TOP_BUILD)/5_route.odb
top-eco:       $(TOP_BUILD)/5_7_reroute.odb
top-final:     $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.spef
top-gds:       $(TOP_BUILD)/6_final.gds

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# As in the lane's fragment, a stage reruns when the content of its inputs
# changes, not their dates.
top_stamp = @scripts/stamp.sh $@ '$(2)' $(1)

.PHONY: top-force
top-force:

$(TOP_VIEWS)/lane.stamp: top-force
	$(call top_stamp,$(if $(TOP_LANE_HANDOFF),$(wildcard $(TOP_LANE_VIEW_DIR)/dpd_lane*),$(TOP_LANE_ODB) $(TOP_LANE_SPEF) $(TOP_FLOW)/views.tcl $(wildcard flow/dpd_lane/*.sdc)),$(TOP_LANE_HANDOFF) $(TOP_LANE_ODB))

$(TOP_BUILD)/synth.stamp: top-force
	$(call top_stamp,$(TOP_DESIGN) $(TOP_RTL) $(TOP_BLACKBOX) flow/lib/synth.tcl flow/lib/cell_map.v,$(TOP_SYNTH_ENV))

$(TOP_BUILD)/floorplan.stamp: $(TOP_BUILD)/1_synth.v $(TOP_VIEWS)/dpd_lane.lef $(TOP_LIBS) top-force
	$(call top_stamp,$(filter-out top-force,$^) $(TOP_LIBRARY) $(TOP_SETTINGS) $(TOP_FLOW)/floorplan.tcl,)

$(TOP_BUILD)/macros.stamp: $(TOP_BUILD)/2_1_floorplan.odb top-force
	$(call top_stamp,$< $(TOP_FLOW)/macros.tcl,)

$(TOP_BUILD)/pins.stamp: $(TOP_BUILD)/2_2_macros.odb top-force
	$(call top_stamp,$< $(TOP_FLOW)/pins.tcl,)

$(TOP_BUILD)/grid.stamp: $(TOP_BUILD)/2_3_pins.odb top-force
	$(call top_stamp,$< $(TOP_FLOW)/pdn.tcl,)

$(TOP_BUILD)/place.stamp: $(TOP_BUILD)/2_4_grid.odb top-force
	$(call top_stamp,$< $(TOP_FLOW)/place.tcl $(TOP_SETTINGS) $(TOP_LIBRARY),)

$(TOP_BUILD)/cts.stamp: $(TOP_BUILD)/3_3_place.odb top-force
	$(call top_stamp,$< $(TOP_LIBRARY) $(TOP_SETTINGS) $(TOP_TREE_SETTINGS) $(TOP_FLOW)/cts.tcl,)

# Hold sessions in order: rate A at FF, shift at FF, shift at SS, rate A at
# SS. Each reads the one before.
TOP_HOLD_SESSIONS := 4_3_hold:rate_a:FF:4_2_setup 4_4_hold:shift:FF:4_3_hold 4_5_hold:shift:SS:4_4_hold 4_cts:rate_a:SS:4_5_hold
top_hold_field = $(word $(2),$(subst :, ,$(filter $(1):%,$(TOP_HOLD_SESSIONS))))

$(TOP_BUILD)/4_3_hold.stamp: $(TOP_BUILD)/4_2_setup.odb
$(TOP_BUILD)/4_4_hold.stamp: $(TOP_BUILD)/4_3_hold.odb
$(TOP_BUILD)/4_5_hold.stamp: $(TOP_BUILD)/4_4_hold.odb
$(TOP_BUILD)/4_cts.stamp:    $(TOP_BUILD)/4_5_hold.odb
$(foreach session,$(TOP_HOLD_SESSIONS),$(TOP_BUILD)/$(firstword $(subst :, ,$(session))).stamp): top-force
	$(call top_stamp,$(filter-out top-force,$^) $(TOP_LIBRARY) $(TOP_SETTINGS) $(TOP_TREE_SETTINGS) $(TOP_FLOW)/hold.tcl $(TOP_FLOW)/shift.sdc,$(filter $(basename $(@F)):%,$(TOP_HOLD_SESSIONS)))

$(TOP_BUILD)/grt.stamp: $(TOP_BUILD)/4_cts.odb top-force
	$(call top_stamp,$< $(TOP_LIBRARY) $(TOP_SETTINGS) $(TOP_TREE_SETTINGS) $(TOP_FLOW)/route_global.tcl,)

# After global routing, hold again at FF in both modes and setup at SS, on
# the global route's wires, since the SS repairs of global routing speed up
# paths that the FF sessions saw before.
TOP_GRT_SESSIONS := 5_1_hold_rate:rate_a:FF:5_1_grt 5_1_hold_shift:shift:FF:5_1_hold_rate 5_1_timing:rate_a:SS:5_1_hold_shift
top_grt_field = $(word $(2),$(subst :, ,$(filter $(1):%,$(TOP_GRT_SESSIONS))))

$(TOP_BUILD)/5_1_hold_rate.stamp:  $(TOP_BUILD)/5_1_grt.odb
$(TOP_BUILD)/5_1_hold_shift.stamp: $(TOP_BUILD)/5_1_hold_rate.odb
$(TOP_BUILD)/5_1_timing.stamp:     $(TOP_BUILD)/5_1_hold_shift.odb
$(foreach session,$(TOP_GRT_SESSIONS),$(TOP_BUILD)/$(firstword $(subst :, ,$(session))).stamp): top-force
	$(call top_stamp,$(filter-out top-force,$^) $(TOP_LIBRARY) $(TOP_SETTINGS) $(TOP_TREE_SETTINGS) $(TOP_FLOW)/hold.tcl $(TOP_FLOW)/shift.sdc,$(filter $(basename $(@F)):%,$(TOP_GRT_SESSIONS)))

# ----------------------------------------------------------------------------
# Lane views
# ----------------------------------------------------------------------------

ifneq ($(TOP_LANE_HANDOFF),)

$(TOP_VIEWS)/dpd_lane.lef $(TOP_LIBS): $(TOP_VIEWS)/%: $(TOP_VIEWS)/lane.stamp
	cp $(TOP_LANE_VIEW_DIR)/$* $@

else

$(TOP_VIEWS)/dpd_lane.lef: $(TOP_VIEWS)/lane.stamp
	@mkdir -p $(TOP_BUILD)/logs
	STEP=lef LANE_ODB=$(TOP_LANE_ODB) $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/views_lef.log $(TOP_FLOW)/views.tcl

$(TOP_VIEWS)/lane_tree.odb: $(TOP_VIEWS)/lane.stamp
	@mkdir -p $(TOP_BUILD)/logs
	STEP=tree LANE_ODB=$(TOP_LANE_ODB) TREE_ODB=$@ $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/views_tree.log $(TOP_FLOW)/views.tcl

$(TOP_VIEWS)/dpd_lane_%.lib: $(TOP_VIEWS)/lane.stamp $(if $(filter $(TOP_VIEWS)/lane_tree.odb,$(TOP_LANE_TIMED)),$(TOP_VIEWS)/lane_tree.odb)
	@mkdir -p $(TOP_BUILD)/logs
	STEP=model LANE_ODB=$(TOP_LANE_TIMED) LANE_SPEF=$(TOP_LANE_SPEF) MODE=$(subst _$(lastword $(subst _, ,$*)),,$*) CORNER=$(lastword $(subst _, ,$*)) \
	  $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/views_$*.log $(TOP_FLOW)/views.tcl

endif

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/synth.stamp
	@mkdir -p $(TOP_BUILD)/logs
	$(TOP_SYNTH_ENV) yosys -q -l $(TOP_BUILD)/logs/1_synth.log -c flow/lib/synth.tcl
	@grep -E "cells$$|Chip area" $(TOP_BUILD)/reports/synth_stat.txt

$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_BUILD)/floorplan.stamp
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/2_1_floorplan.log $(TOP_FLOW)/floorplan.tcl

$(TOP_BUILD)/2_2_macros.odb: $(TOP_BUILD)/macros.stamp
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/2_2_macros.log $(TOP_FLOW)/macros.tcl

$(TOP_BUILD)/2_3_pins.odb: $(TOP_BUILD)/pins.stamp
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/2_3_pins.log $(TOP_FLOW)/pins.tcl

$(TOP_BUILD)/2_4_grid.odb: $(TOP_BUILD)/grid.stamp
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/2_4_grid.log $(TOP_FLOW)/pdn.tcl

$(TOP_BUILD)/3_3_place.odb: $(TOP_BUILD)/place.stamp
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/3_place.log $(TOP_FLOW)/place.tcl

# The lanes get a hand-placed tree and the spine a built one, balanced to
# the lane's insertion from its Liberty view. Hold is then repaired one
# mode and corner a session (rate A and shift), and global routing repairs
# at SS in rate A.
$(TOP_BUILD)/4_2_setup.odb: $(TOP_BUILD)/cts.stamp
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/4_1_tree.log $(TOP_FLOW)/cts.tcl

$(TOP_BUILD)/4_3_hold.odb $(TOP_BUILD)/4_4_hold.odb $(TOP_BUILD)/4_5_hold.odb $(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/%.odb: $(TOP_BUILD)/%.stamp
	MODE=$(call top_hold_field,$*,2) CORNERS=$(call top_hold_field,$*,3) HOLD_INPUT=$(call top_hold_field,$*,4) HOLD_OUTPUT=$* \
	  $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/$*.log $(TOP_FLOW)/hold.tcl

$(TOP_BUILD)/5_1_grt.odb: $(TOP_BUILD)/grt.stamp
	CORNERS=SS $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/5_1_grt.log $(TOP_FLOW)/route_global.tcl

$(TOP_BUILD)/5_1_hold_rate.odb $(TOP_BUILD)/5_1_hold_shift.odb $(TOP_BUILD)/5_1_timing.odb: $(TOP_BUILD)/%.odb: $(TOP_BUILD)/%.stamp
	PARASITICS=global MODE=$(call top_grt_field,$*,2) CORNERS=$(call top_grt_field,$*,3) HOLD_INPUT=$(call top_grt_field,$*,4) HOLD_OUTPUT=$* \
	  $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/$*.log $(TOP_FLOW)/hold.tcl

# ----------------------------------------------------------------------------
# Detailed route, ECO and final database
# ----------------------------------------------------------------------------

# These stages are the lane's scripts, run with the top's configuration.
# Each session loads one corner, because with both loaded the generated
# clocks mix their latencies. The ECO repairs rate A setup at SS, then
# rate A hold at FF and shift hold at FF, each timed with the last stage's
# extracted wires.
TOP_BLOCK = BLOCK_CONFIG=$(TOP_FLOW)/block_config.tcl

# Detailed routing and its ECO rounds are most of the top's run, and have
# the machine to themselves.
TOP_ROUTE_THREADS = 12
TOP_ROUTE_SETTINGS := $(TOP_SETTINGS) $(TOP_TREE_SETTINGS) $(TOP_FLOW)/block_config.tcl

$(TOP_BUILD)/select_grt.stamp: $(TOP_BUILD)/5_1_timing.odb top-force
	$(call top_stamp,$< $(TOP_LIBRARY) $(TOP_ROUTE_SETTINGS) $(TOP_FLOW)/select_balance.tcl flow/lib/patch.tcl,)

$(TOP_BUILD)/clock_grt.stamp: $(TOP_BUILD)/5_1_select.odb top-force
	$(call top_stamp,$< $(TOP_LIBRARY) $(TOP_ROUTE_SETTINGS) flow/lib/eco_clock.tcl flow/lib/patch.tcl,)

$(TOP_BUILD)/route.stamp: $(TOP_BUILD)/5_1_clock.odb top-force
	$(call top_stamp,$< $(TOP_LIBRARY) $(TOP_ROUTE_SETTINGS) flow/lib/route_detail.tcl,)

$(TOP_BUILD)/eco_clock.stamp: $(TOP_BUILD)/5_route.odb $(TOP_BUILD)/5_route.spef top-force
	$(call top_stamp,$(filter-out top-force,$^) $(TOP_LIBRARY) $(TOP_ROUTE_SETTINGS) flow/lib/eco_clock.tcl flow/lib/patch.tcl,)

$(TOP_BUILD)/eco_ss.stamp: $(TOP_BUILD)/5_2_clock.odb $(TOP_BUILD)/5_2_clock.spef top-force
	$(call top_stamp,$(filter-out top-force,$^) $(TOP_LIBRARY) $(TOP_ROUTE_SETTINGS) flow/lib/eco.tcl flow/lib/patch.tcl,)

$(TOP_BUILD)/select.stamp: $(TOP_BUILD)/5_2_eco.odb $(TOP_BUILD)/5_2_eco.spef top-force
	$(call top_stamp,$(filter-out top-force,$^) $(TOP_LIBRARY) $(TOP_ROUTE_SETTINGS) $(TOP_FLOW)/select_balance.tcl flow/lib/patch.tcl,)

$(TOP_BUILD)/eco_ff.stamp: $(TOP_BUILD)/5_3_select.odb $(TOP_BUILD)/5_3_select.spef top-force
	$(call top_stamp,$(filter-out top-force,$^) $(TOP_LIBRARY) $(TOP_ROUTE_SETTINGS) flow/lib/eco.tcl flow/lib/patch.tcl,)

$(TOP_BUILD)/eco_shift.stamp: $(TOP_BUILD)/5_4_eco.odb $(TOP_BUILD)/5_4_eco.spef top-force
	$(call top_stamp,$(filter-out top-force,$^) $(TOP_LIBRARY) $(TOP_ROUTE_SETTINGS) $(TOP_FLOW)/shift.sdc flow/lib/eco.tcl flow/lib/patch.tcl,)

$(TOP_BUILD)/eco_last.stamp: $(TOP_BUILD)/5_5_eco.odb $(TOP_BUILD)/5_5_eco.spef top-force
	$(call top_stamp,$(filter-out top-force,$^) $(TOP_LIBRARY) $(TOP_ROUTE_SETTINGS) flow/lib/eco.tcl flow/lib/patch.tcl,)

$(TOP_BUILD)/reroute.stamp: $(TOP_BUILD)/5_6_eco.odb top-force
	$(call top_stamp,$< $(TOP_LIBRARY) $(TOP_ROUTE_SETTINGS) flow/lib/patch.tcl $(TOP_FLOW)/reroute.tcl $(TOP_FLOW)/reroute_nets.tcl,)

$(TOP_BUILD)/final.stamp: $(TOP_BUILD)/5_7_reroute.odb top-force
	$(call top_stamp,$< $(TOP_LIBRARY) $(TOP_ROUTE_SETTINGS) flow/lib/finish.tcl,)

# The select stage's NANDs are sized first on the global route's wires,
# where a change needs no detailed route.
$(TOP_BUILD)/5_1_select.odb: $(TOP_BUILD)/select_grt.stamp
	PARASITICS=global BALANCE_INPUT=5_1_timing BALANCE_OUTPUT=5_1_select $(TOP_BLOCK) $(TOP_OPENROAD) \
	  -log $(TOP_BUILD)/logs/5_1_select.log $(TOP_FLOW)/select_balance.tcl

# Register clock-pin slew at TT on the global route's wires: a leaf net with
# a pin over the lower target of this round is split before detailed routing.
$(TOP_BUILD)/5_1_clock.odb: $(TOP_BUILD)/clock_grt.stamp
	PARASITICS=global THREADS=6 CORNERS=TT ECO_INPUT=5_1_select ECO_OUTPUT=5_1_clock $(TOP_BLOCK) $(TOP_OPENROAD) \
	  -log $(TOP_BUILD)/logs/5_1_clock.log flow/lib/eco_clock.tcl

$(TOP_BUILD)/5_route.odb: $(TOP_BUILD)/route.stamp
	ROUTE_INPUT=5_1_clock CORNERS=SS THREADS=$(TOP_ROUTE_THREADS) $(TOP_BLOCK) $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/5_route.log flow/lib/route_detail.tcl

# Extraction drops the router's patches, so it never writes the database.
# Make would delete a pattern rule's stamp as an intermediate file.
.PRECIOUS: $(TOP_BUILD)/%_extract.stamp
$(TOP_BUILD)/%_extract.stamp: $(TOP_BUILD)/%.odb top-force
	$(call top_stamp,$< $(TOP_LIBRARY) $(TOP_ROUTE_SETTINGS) flow/lib/extract.tcl,)

$(TOP_BUILD)/%.spef: $(TOP_BUILD)/%_extract.stamp
	CORNERS=SS STAGE=$* $(TOP_BLOCK) $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/$*_extract.log flow/lib/extract.tcl

# The first round reads register clock-pin slew at TT, sign-off's corner for
# it, and splits a leaf net with a pin over its target; the timing rounds
# after it see the new buffers.
$(TOP_BUILD)/5_2_clock.odb: $(TOP_BUILD)/eco_clock.stamp
	THREADS=$(TOP_ROUTE_THREADS) CORNERS=TT ECO_INPUT=5_route ECO_OUTPUT=5_2_clock $(TOP_BLOCK) $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/5_2_clock.log flow/lib/eco_clock.tcl

$(TOP_BUILD)/5_2_eco.odb: $(TOP_BUILD)/eco_ss.stamp
	THREADS=$(TOP_ROUTE_THREADS) CORNERS=SS ECO_INPUT=5_2_clock ECO_OUTPUT=5_2_eco $(TOP_BLOCK) $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/5_2_eco.log flow/lib/eco.tcl

# The select stage is checked again on the routed wires, and its NANDs are
# sized again only if it is then near its limit (specification, Clock
# select stage). It comes ahead of the hold rounds, since it changes the
# clock.
$(TOP_BUILD)/5_3_select.odb: $(TOP_BUILD)/select.stamp
	THREADS=$(TOP_ROUTE_THREADS) BALANCE_INPUT=5_2_eco BALANCE_OUTPUT=5_3_select $(TOP_BLOCK) $(TOP_OPENROAD) \
	  -log $(TOP_BUILD)/logs/5_3_select.log $(TOP_FLOW)/select_balance.tcl

# The last two rounds repair hold at FF to the routed margin, rate A first,
# then shift, where scan_en and the test ports are timed. Each keeps the
# database when its mode has no endpoint under the margin.
$(TOP_BUILD)/5_4_eco.odb: $(TOP_BUILD)/eco_ff.stamp
	THREADS=$(TOP_ROUTE_THREADS) CORNERS=FF ECO_INPUT=5_3_select ECO_OUTPUT=5_4_eco $(TOP_BLOCK) $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/5_4_eco.log flow/lib/eco.tcl

$(TOP_BUILD)/5_5_eco.odb: $(TOP_BUILD)/eco_shift.stamp
	THREADS=$(TOP_ROUTE_THREADS) MODE=shift CORNERS=FF ECO_INPUT=5_4_eco ECO_OUTPUT=5_5_eco $(TOP_BLOCK) $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/5_5_eco.log flow/lib/eco.tcl

# The hold rounds see only FF, and their cells can slow a path at SS: run
# clean_run_5 ended at -4.07 ps there after a met SS round. A last SS round
# takes setup back, by flavour swaps where they suffice.
$(TOP_BUILD)/5_6_eco.odb: $(TOP_BUILD)/eco_last.stamp
	THREADS=$(TOP_ROUTE_THREADS) CORNERS=SS ECO_INPUT=5_5_eco ECO_OUTPUT=5_6_eco $(TOP_BLOCK) $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/5_6_eco.log flow/lib/eco.tcl

# Nets that sign-off found too close to a held wire of a patch route are
# routed again around a keep-out (reroute_nets.tcl).
$(TOP_BUILD)/5_7_reroute.odb: $(TOP_BUILD)/reroute.stamp
	THREADS=$(TOP_ROUTE_THREADS) CORNERS=SS REROUTE_INPUT=5_6_eco REROUTE_OUTPUT=5_7_reroute $(TOP_BLOCK) $(TOP_OPENROAD) \
	  -log $(TOP_BUILD)/logs/5_7_reroute.log $(TOP_FLOW)/reroute.tcl

$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/final.stamp
	CORNERS=SS FINAL_INPUT=5_7_reroute $(TOP_BLOCK) $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/6_final.log flow/lib/finish.tcl

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The lanes are merged from their own GDS. The SRAMs are abstracts with no
# layout on this kit, so they stay empty cells.
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
TOP_LEFS     := $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,L R SL,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(foreach name,fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128,$(TOP_PLATFORM)/lef/$(name).lef) \
                $(abspath $(TOP_VIEWS)/dpd_lane.lef)
TOP_GDS_IN   := $(foreach vt,L R SL,$(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) build/dpd_lane/6_final.gds

$(TOP_BUILD)/gds.stamp: $(TOP_BUILD)/6_final.odb top-force
	$(call top_stamp,$(TOP_BUILD)/6_final.def build/dpd_lane/6_final.gds,$(TOP_LEFS))

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/gds.stamp
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(TOP_PLATFORM)/KLayout/asap7.lyt \
	  --output $(TOP_BUILD)/klayout.lyt \
	  --lef-files $(TOP_LEFS) \
	  --reference-dir $(TOP_BUILD)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=fulmar_dpd \
	  -rd in_def=$(TOP_BUILD)/6_final.def \
	  -rd in_files="$(TOP_GDS_IN)" \
	  -rd seal_file= \
	  -rd out_file=$@ \
	  -rd tech_file=$(TOP_BUILD)/klayout.lyt \
	  -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TOP_BUILD)/logs/6_gds.log

# ----------------------------------------------------------------------------
# Hand-off views of the block
# ----------------------------------------------------------------------------

# LEF, Liberty for each mode and corner (one session each, from the mode's
# SDC without its port driver), netlist, SPEF and SDC. The lanes inside are
# timed by their own views.
TOP_HANDOFF     := $(TOP_BUILD)/handoff
TOP_HANDOFF_LIBS = $(foreach mode,$(TOP_MODES),$(foreach corner,$(TOP_CORNERS),$(TOP_HANDOFF)/fulmar_dpd_$(mode)_$(corner).lib))

top-handoff: $(TOP_HANDOFF)/fulmar_dpd.lef $(TOP_HANDOFF_LIBS) $(TOP_HANDOFF)/fulmar_dpd.v $(TOP_HANDOFF)/fulmar_dpd.spef \
             $(TOP_BUILD)/6_final.gds
	cp $(TOP_BUILD)/6_final.gds $(TOP_HANDOFF)/fulmar_dpd.gds
	cp $(foreach mode,$(TOP_MODES),$(TOP_FLOW)/$(mode).sdc) $(TOP_HANDOFF)/
	ls -l $(TOP_HANDOFF)

$(TOP_BUILD)/handoff.stamp: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.spef top-force
	$(call top_stamp,$(filter-out top-force,$^) $(TOP_LIBRARY) $(TOP_ROUTE_SETTINGS) flow/lib/views.tcl $(TOP_FLOW)/model.tcl $(foreach mode,$(TOP_MODES),$(TOP_FLOW)/$(mode).sdc),)

$(TOP_HANDOFF)/fulmar_dpd.lef: $(TOP_BUILD)/handoff.stamp
	@mkdir -p $(@D)
	STEP=lef HANDOFF_DIR=$(TOP_HANDOFF) $(TOP_BLOCK) $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/handoff_lef.log flow/lib/views.tcl

$(TOP_HANDOFF)/fulmar_dpd_%.lib: $(TOP_BUILD)/handoff.stamp
	@mkdir -p $(@D)
	STEP=model MODE=$(subst _$(lastword $(subst _, ,$*)),,$*) CORNER=$(lastword $(subst _, ,$*)) HANDOFF_DIR=$(TOP_HANDOFF) \
	  $(TOP_BLOCK) $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/handoff_$*.log flow/lib/views.tcl

$(TOP_HANDOFF)/fulmar_dpd.v: $(TOP_BUILD)/handoff.stamp
	@mkdir -p $(@D)
	cp $(TOP_BUILD)/6_final.v $@

$(TOP_HANDOFF)/fulmar_dpd.spef: $(TOP_BUILD)/handoff.stamp
	@mkdir -p $(@D)
	cp $(TOP_BUILD)/6_final.spef $@

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Each corner is timed in a session of its own.
top-cts-report: $(TOP_BUILD)/4_cts.odb
	for corner in SS FF; do \
	  STAGE=4_cts CORNER=$$corner $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/4_cts_$$corner.log $(TOP_FLOW)/report_corner.tcl || exit 1; \
	done
	@grep -h "^4_cts" $(TOP_BUILD)/reports/4_cts_SS.rpt $(TOP_BUILD)/reports/4_cts_FF.rpt

top-grt-report: $(TOP_BUILD)/5_1_grt.odb
	for corner in SS FF; do \
	  STAGE=5_1_grt CORNER=$$corner $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/5_1_grt_$$corner.log $(TOP_FLOW)/report_corner.tcl || exit 1; \
	done
	@grep -h "^5_1_grt" $(TOP_BUILD)/reports/5_1_grt_SS.rpt $(TOP_BUILD)/reports/5_1_grt_FF.rpt

# Timing and clock figures of any stage, one corner a session
TOP_REPORT_STAGE ?= 6_final

top-report:
	for corner in SS FF; do \
	  STAGE=$(TOP_REPORT_STAGE) CORNER=$$corner $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/$(TOP_REPORT_STAGE)_$$corner.log \
	    $(TOP_FLOW)/report_corner.tcl || exit 1; \
	done
	@grep -h "^$(TOP_REPORT_STAGE)" $(TOP_BUILD)/reports/$(TOP_REPORT_STAGE)_SS.rpt $(TOP_BUILD)/reports/$(TOP_REPORT_STAGE)_FF.rpt

# Hold repair by cause: for each session that repairs hold, the endpoints
# under its margin before it and the cells that it added, one mode and
# corner a session, joined by class into reports/hold/SESSION.txt. A field
# gives session, input, mode, corner, parasitics and the margin's name.
TOP_HOLD_REPORTS := 4_3_hold:4_2_setup:rate_a:FF:placement:hold_margin \
                    4_4_hold:4_3_hold:shift:FF:placement:hold_margin \
                    4_5_hold:4_4_hold:shift:SS:placement:hold_margin \
                    4_cts:4_5_hold:rate_a:SS:placement:hold_margin \
                    5_1_hold_rate:5_1_grt:rate_a:FF:global:grt_hold_margin \
                    5_1_hold_shift:5_1_hold_rate:shift:FF:global:grt_hold_margin \
                    5_1_timing:5_1_hold_shift:rate_a:SS:global:grt_hold_margin
top_hold_report_field = $(word $(2),$(subst :, ,$(filter $(1):%,$(TOP_HOLD_REPORTS))))
TOP_HOLD_DIR := $(TOP_BUILD)/reports/hold
TOP_HOLD_RUN  = $(TOP_BLOCK) THREADS=4 MODE=$(call top_hold_report_field,$*,3) CORNERS=$(call top_hold_report_field,$*,4) \
                PARASITICS=$(call top_hold_report_field,$*,5) MARGIN=$(call top_hold_report_field,$*,6) \
                openroad -threads 4 -no_init -no_splash -exit

.PHONY: top-hold-report top-hold-count
top-hold-count:
	SIDE=count DATABASE=$(TOP_BUILD)/6_final.odb $(TOP_BLOCK) openroad -threads 1 -no_init -no_splash -exit flow/lib/report_hold.tcl

top-hold-report: $(foreach report,$(TOP_HOLD_REPORTS),$(TOP_HOLD_DIR)/$(firstword $(subst :, ,$(report))).txt)
	@cat $^

# The reports read finished databases and never rebuild them.
.SECONDARY: $(foreach report,$(TOP_HOLD_REPORTS),$(foreach side,before added,$(TOP_HOLD_DIR)/$(firstword $(subst :, ,$(report)))_$(side).csv))

$(TOP_HOLD_DIR)/%_before.csv:
	@mkdir -p $(@D)
	SIDE=before DATABASE=$(TOP_BUILD)/$(call top_hold_report_field,$*,2).odb OUT=$@ \
	  $(TOP_HOLD_RUN) -log $(TOP_HOLD_DIR)/$*_before.log flow/lib/report_hold.tcl

$(TOP_HOLD_DIR)/%_added.csv: $(TOP_HOLD_DIR)/%_before.csv
	SIDE=after DATABASE=$(TOP_BUILD)/$*.odb OUT=$@ BEFORE_CELLS=$<.cells BEFORE_LIST=$< \
	  $(TOP_HOLD_RUN) -log $(TOP_HOLD_DIR)/$*_added.log flow/lib/report_hold.tcl

$(TOP_HOLD_DIR)/%.txt: $(TOP_HOLD_DIR)/%_added.csv
	python3 flow/lib/hold_classes.py --session $* --before $(TOP_HOLD_DIR)/$*_before.csv --after $< \
	  --slack $<.slack --endpoints $(TOP_HOLD_DIR)/$*_endpoints.csv > $@

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

top-early: $(TOP_BUILD)/3_3_place.odb
	signoff run signoff/fulmar_dpd.toml --early $<

# The flow's constraint check must refuse the placed top once one
# upconverter bit loses its input delay.
top-check-bad: $(TOP_BUILD)/3_3_place.odb
	@if LAYOUT=$< EXTRA_SDC=tests/cases/top_missing_input_delay.sdc $(TOP_OPENROAD) $(TOP_FLOW)/check.tcl \
	    > $(TOP_BUILD)/logs/check_bad.log 2>&1; then \
	  echo "check_constrained passed a missing input delay"; exit 1; \
	else \
	  grep -A1 "^check_setup" $(TOP_BUILD)/logs/check_bad.log; echo "check_constrained refused the missing input delay as expected"; \
	fi

# In shift, the count of clocks at each register must refuse the placed top
# once the clk_a enable is no longer held by case analysis.
top-check-shift-bad: $(TOP_BUILD)/3_3_place.odb
	@if LAYOUT=$< MODE=shift EXTRA_SDC=tests/cases/shift_enable_released.sdc $(TOP_OPENROAD) $(TOP_FLOW)/check.tcl \
	    > $(TOP_BUILD)/logs/check_shift_bad.log 2>&1; then \
	  echo "the clock count passed a register with two clocks"; exit 1; \
	else \
	  grep -m3 "has clocks" $(TOP_BUILD)/logs/check_shift_bad.log; echo "the clock count refused the released enable as expected"; \
	fi

# The clock-pin slew check of the first ECO round must refuse the routed
# top against a 30 ps limit at TT, half of sign-off's.
top-eco-clock-bad: $(TOP_BUILD)/5_route.odb $(TOP_BUILD)/5_route.spef
	@if THREADS=4 CORNERS=TT ECO_INPUT=5_route ECO_OUTPUT=eco_clock_bad ECO_CLOCK_CHECK_LIMIT=30 $(TOP_BLOCK) \
	    $(TOP_OPENROAD) flow/lib/eco_clock.tcl > $(TOP_BUILD)/logs/eco_clock_bad.log 2>&1; then \
	  echo "the clock-pin slew check passed a 30 ps limit"; exit 1; \
	else \
	  grep -m1 "clock pins over" $(TOP_BUILD)/logs/eco_clock_bad.log || { echo "the clock-pin slew check stopped for another reason"; exit 1; }; \
	  echo "the clock-pin slew check refused the 30 ps limit as expected"; \
	fi

# The round on the routed top with a 30 ps target, which splits leaf nets
# and routes the patch while every other wire is held. The result is kept
# apart (eco_clock_forced.odb) and the flow never reads it.
top-eco-clock-forced: $(TOP_BUILD)/5_route.odb $(TOP_BUILD)/5_route.spef
	THREADS=$(TOP_ROUTE_THREADS) CORNERS=TT ECO_INPUT=5_route ECO_OUTPUT=eco_clock_forced ECO_CLOCK_TARGET=30 $(TOP_BLOCK) \
	  $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/eco_clock_forced.log flow/lib/eco_clock.tcl
	@grep "^eco_clock:\|^patch:" $(TOP_BUILD)/logs/eco_clock_forced.log

# The top's run writes its figures to runs/signoff.csv (--record), whose
# record check then holds later runs to them: the top's figures change with
# each routed database, and the committed record is the closing run's.
top-signoff: $(TOP_BUILD)/6_final.gds
	signoff run signoff/fulmar_dpd.toml -j $(SIGNOFF_JOBS) --record

top-clean:
	rm -rf $(TOP_BUILD)
