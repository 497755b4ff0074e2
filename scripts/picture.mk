# ----------------------------------------------------------------------------
# picture.mk    Floorplan pictures of the top and the lane
# ----------------------------------------------------------------------------

PICTURE_OPENROAD = openroad -threads 4 -no_init -no_splash -exit
PICTURE_KIT_LEF  = $(FLOW_HOME)/platforms/asap7/lef

# A value of a flow's config.tcl, braces dropped
picture_setting = $(strip $(shell awk '$$1 == "set" && $$2 == "$(2)" { $$1 = $$2 = ""; gsub(/[{}]/, ""); print }' $(1)))

# The DEF is written again only when the database is newer. The database
# is not a prerequisite, so that a picture never starts a flow stage.
define picture_def
	@mkdir -p $(dir $(2)) $(3)/logs $(3)/reports
	@if [ ! -f $(2) ] || [ $(1) -nt $(2) ]; then \
	  echo "picture: writing $(2)"; \
	  LAYOUT=$(1) DEF=$(2) $(PICTURE_OPENROAD) -log $(3)/logs/picture_def.log scripts/picture_def.tcl > /dev/null; \
	fi
endef

.PHONY: top-picture lane-picture

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

# runs/fulmar_dpd.png is a copy of the picture that top-picture draws from
# the top's 6_final database.
PICTURE_TOP_STAGE = $(firstword $(foreach stage,6_final 5_4_eco 5_route 5_1_grt 4_cts 3_3_place 2_4_grid,\
                      $(if $(wildcard build/fulmar_dpd/$(stage).odb),$(stage))))
PICTURE_TOP_DEF   = build/fulmar_dpd/picture/$(PICTURE_TOP_STAGE).def
PICTURE_TOP_LANES = $(foreach lane,$(shell seq 0 $$(( $(call picture_setting,flow/fulmar_dpd/config.tcl,lane_count) - 1 ))),u_lane_$(lane))
PICTURE_TOP_SRAMS = $(call picture_setting,flow/fulmar_dpd/config.tcl,sram_masters)
PICTURE_TOP_HALO  = $(call picture_setting,flow/fulmar_dpd/config.tcl,macro_halo)

PICTURE_TOP_MACROS = u_spine.u_align_delay.u_memory.u_macro \
                     $(foreach bank,0 1 2 3,u_spine.u_engine.g_bank[$(bank)].u_bank.u_bank.u_macro) \
                     u_spine.u_obs_fifo.u_memory.u_macro

top-picture:
	@if [ -z "$(PICTURE_TOP_STAGE)" ]; then echo "top-picture: no placed top database in build/fulmar_dpd"; exit 1; fi
	$(call picture_def,build/fulmar_dpd/$(PICTURE_TOP_STAGE).odb,$(PICTURE_TOP_DEF),build/fulmar_dpd)
	python3 scripts/layout_picture.py --def $(PICTURE_TOP_DEF) \
	  --lef build/fulmar_dpd/views/dpd_lane.lef $(foreach master,$(PICTURE_TOP_SRAMS),--lef $(PICTURE_KIT_LEF)/$(master).lef) \
	  $(foreach lane,$(PICTURE_TOP_LANES),--partition $(lane)) $(foreach macro,$(PICTURE_TOP_MACROS),--macro '$(macro)') \
	  --halo $(PICTURE_TOP_HALO) --rows-label spine --keepout-label "PLL keep-out" \
	  --width 1200 --title "fulmar_dpd, $(PICTURE_TOP_STAGE)" --out build/fulmar_dpd/reports/picture_$(PICTURE_TOP_STAGE).png

# ----------------------------------------------------------------------------
# Lane
# ----------------------------------------------------------------------------

# runs/dpd_lane.png is a copy of the picture that lane-picture draws from
# the lane's 6_final database.
PICTURE_LANE_STAGE   = $(firstword $(foreach stage,6_final 5_2_eco 5_route 5_1_grt 4_cts 3_place 3_place_global,\
                         $(if $(wildcard build/dpd_lane/$(stage).odb),$(stage))))
PICTURE_LANE_DEF     = build/dpd_lane/picture/$(PICTURE_LANE_STAGE).def
PICTURE_LANE_COLUMNS = $(call picture_setting,flow/dpd_lane/config.tcl,phase_columns)

lane-picture:
	@if [ -z "$(PICTURE_LANE_STAGE)" ]; then echo "lane-picture: no placed lane database in build/dpd_lane"; exit 1; fi
	$(call picture_def,build/dpd_lane/$(PICTURE_LANE_STAGE).odb,$(PICTURE_LANE_DEF),build/dpd_lane)
	python3 scripts/layout_picture.py --def $(PICTURE_LANE_DEF) \
	  $(foreach column,$(PICTURE_LANE_COLUMNS),--group $(column)) \
	  --width 560 --height 1500 --title "dpd_lane, $(PICTURE_LANE_STAGE)" --out build/dpd_lane/reports/picture_$(PICTURE_LANE_STAGE).png
