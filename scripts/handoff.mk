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
