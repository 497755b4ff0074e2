# ----------------------------------------------------------------------------
# handoff.mk    Hand-off folder of both levels and its failing case
# ----------------------------------------------------------------------------

HANDOFF_DIR     ?= build/handoff
HANDOFF_BAD_DIR ?= build/handoff-bad
HANDOFF_RUN     ?=

.PHONY: handoff handoff-bad

# The views are written by the levels' own targets and only copied here.
# HANDOFF_RUN names the run that made them, the commit by default.
handoff: lane-gds lane-views top-handoff
	python3 scripts/handoff.py --out $(HANDOFF_DIR) $(if $(HANDOFF_RUN),--run '$(HANDOFF_RUN)')

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------

# A scratch copy of the sources, linked to the real files, loses one top
# Liberty view, gets an empty lane LEF and the lane LEF in place of the top
# LEF. The collection must refuse it, name exactly these three files and
# leave no hand-off folder.
HANDOFF_BAD_MISSING := build/fulmar_dpd/handoff/fulmar_dpd_rate_b_FF.lib
HANDOFF_BAD_EMPTY   := build/dpd_lane/views/dpd_lane.lef
HANDOFF_BAD_SWAPPED := build/fulmar_dpd/handoff/fulmar_dpd.lef
HANDOFF_BAD_SOURCE   = $(HANDOFF_BAD_DIR)/source

handoff-bad:
	@rm -rf $(HANDOFF_BAD_DIR)
	@for path in $$(python3 scripts/handoff.py --list); do \
	  mkdir -p $(HANDOFF_BAD_SOURCE)/$$(dirname $$path); \
	  ln -s $(CURDIR)/$$path $(HANDOFF_BAD_SOURCE)/$$path; \
	done
	@rm $(HANDOFF_BAD_SOURCE)/$(HANDOFF_BAD_MISSING)
	@rm $(HANDOFF_BAD_SOURCE)/$(HANDOFF_BAD_EMPTY) && touch $(HANDOFF_BAD_SOURCE)/$(HANDOFF_BAD_EMPTY)
	@ln -sf $(CURDIR)/build/dpd_lane/views/dpd_lane.lef $(HANDOFF_BAD_SOURCE)/$(HANDOFF_BAD_SWAPPED)
	@if python3 scripts/handoff.py --root $(HANDOFF_BAD_SOURCE) --out $(HANDOFF_BAD_DIR)/out \
	    > $(HANDOFF_BAD_DIR)/run.log 2>&1; then \
	  echo "handoff-bad: the collection passed the bad scratch copy"; exit 1; \
	fi
	@cat $(HANDOFF_BAD_DIR)/run.log
	@grep -qx "handoff: missing $(HANDOFF_BAD_MISSING)" $(HANDOFF_BAD_DIR)/run.log \
	  && grep -qx "handoff: empty $(HANDOFF_BAD_EMPTY)" $(HANDOFF_BAD_DIR)/run.log \
	  && grep -q "^handoff: wrong content $(HANDOFF_BAD_SWAPPED) " $(HANDOFF_BAD_DIR)/run.log \
	  && grep -qx "handoff: FAIL, 3 problems, nothing collected" $(HANDOFF_BAD_DIR)/run.log \
	  && test ! -e $(HANDOFF_BAD_DIR)/out \
	  || { echo "handoff-bad: the collection failed for another reason"; exit 1; }
	@echo "handoff-bad: the collection refused the bad scratch copy as expected"

# ----------------------------------------------------------------------------
# The block's Liberty against its netlist
# ----------------------------------------------------------------------------

# Each mode and corner: the routed block with its SPEF and the lanes' views,
# and its hand-off model in a wrapper, under the same port environment
# (scripts/check_block_model.tcl), then the comparison. The corners of a
# mode run side by side, MODEL_CHECK_JOBS at a time, four threads each.
MODEL_CHECK_DIR     ?= build/handoff-check
MODEL_CHECK_JOBS    ?= 3
MODEL_CHECK_MODES   := rate_a rate_b shift
MODEL_CHECK_CORNERS := SS TT FF
MODEL_CHECK_LIBS     = build/fulmar_dpd/handoff
MODEL_CHECK_NETLIST  = SIDE=netlist BLOCK_CONFIG=flow/fulmar_dpd/block_config.tcl \
                       openroad -threads 4 -no_init -no_splash -exit scripts/check_block_model.tcl
MODEL_CHECK_MODEL    = SIDE=model NETLIST=build/fulmar_dpd/6_final.v \
                       sta -no_init -no_splash -exit scripts/check_block_model.tcl

.PHONY: handoff-model-check handoff-model-check-bad

handoff-model-check: top-handoff
	@rm -rf $(MODEL_CHECK_DIR) && mkdir -p $(MODEL_CHECK_DIR)
	@status=0; \
	for mode in $(MODEL_CHECK_MODES); do \
	  for corner in $(MODEL_CHECK_CORNERS); do \
	    name=$${mode}_$$corner; \
	    ( MODE=$$mode CORNER=$$corner OUT=$(MODEL_CHECK_DIR)/netlist_$$name.csv $(MODEL_CHECK_NETLIST) \
	        > $(MODEL_CHECK_DIR)/netlist_$$name.log 2>&1 \
	      && MODE=$$mode CORNER=$$corner OUT=$(MODEL_CHECK_DIR)/model_$$name.csv \
	         MODEL=$(MODEL_CHECK_LIBS)/fulmar_dpd_$$name.lib $(MODEL_CHECK_MODEL) \
	        > $(MODEL_CHECK_DIR)/model_$$name.log 2>&1 ) & \
	    while [ $$(jobs -rp | wc -l) -ge $(MODEL_CHECK_JOBS) ]; do wait -n; done; \
	  done; \
	  wait; \
	  for corner in $(MODEL_CHECK_CORNERS); do \
	    name=$${mode}_$$corner; \
	    python3 scripts/check_block_model.py --label "$$mode $$corner" \
	      --netlist $(MODEL_CHECK_DIR)/netlist_$$name.csv --model $(MODEL_CHECK_DIR)/model_$$name.csv \
	      > $(MODEL_CHECK_DIR)/$$name.txt 2>&1 || status=1; \
	    tail -n 1 $(MODEL_CHECK_DIR)/$$name.txt | tee -a $(MODEL_CHECK_DIR)/summary.txt; \
	  done; \
	done; \
	exit $$status

# A damaged copy of the rate_a SS model (tests/cases/block_model_damage.py)
# against the netlist figures of handoff-model-check: the comparison must
# fail and name the pin without arcs, the slower pin and the pin whose early
# arcs are later.
handoff-model-check-bad:
	@test -f $(MODEL_CHECK_DIR)/netlist_rate_a_SS.csv || { echo "handoff-model-check-bad: run handoff-model-check first"; exit 1; }
	@rm -rf $(MODEL_CHECK_DIR)/bad && mkdir -p $(MODEL_CHECK_DIR)/bad
	python3 tests/cases/block_model_damage.py $(MODEL_CHECK_LIBS)/fulmar_dpd_rate_a_SS.lib $(MODEL_CHECK_DIR)/bad/damaged.lib
	MODE=rate_a CORNER=SS OUT=$(MODEL_CHECK_DIR)/bad/model.csv MODEL=$(MODEL_CHECK_DIR)/bad/damaged.lib \
	  $(MODEL_CHECK_MODEL) > $(MODEL_CHECK_DIR)/bad/model.log 2>&1
	@if python3 scripts/check_block_model.py --label "rate_a SS damaged" \
	    --netlist $(MODEL_CHECK_DIR)/netlist_rate_a_SS.csv --model $(MODEL_CHECK_DIR)/bad/model.csv \
	    > $(MODEL_CHECK_DIR)/bad/result.txt 2>&1; then \
	  cat $(MODEL_CHECK_DIR)/bad/result.txt; echo "handoff-model-check-bad: the damaged model passed"; exit 1; \
	fi
	@cat $(MODEL_CHECK_DIR)/bad/result.txt
	@grep -q 'rate_a SS damaged: s_axi_rdata\[5\] max: missing arc' $(MODEL_CHECK_DIR)/bad/result.txt \
	  && grep -q 'rate_a SS damaged: dac_data\[7\] max: model' $(MODEL_CHECK_DIR)/bad/result.txt \
	  && grep -q 'rate_a SS damaged: dac_data\[12\] min: model' $(MODEL_CHECK_DIR)/bad/result.txt \
	  && ! grep -q 'rate_a SS damaged: dac_data\[12\] max' $(MODEL_CHECK_DIR)/bad/result.txt \
	  && grep -q '^block_model: FAIL rate_a SS damaged' $(MODEL_CHECK_DIR)/bad/result.txt \
	  || { echo "handoff-model-check-bad: the check failed for another reason"; exit 1; }
	@echo "handoff-model-check-bad: the check refused the damaged model as expected"
