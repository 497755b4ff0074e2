# ----------------------------------------------------------------------------
# scan.mk    Scan shift, scan enable and SLVT share checks
# ----------------------------------------------------------------------------

SCAN_BUILD   ?= build/scan
SCAN_JOBS    ?= 2
SCAN_OPENROAD = openroad -threads $(SCAN_JOBS) -no_init -no_splash -exit

.PHONY: scan-shift-lane scan-shift-lane-bad scan-shift-top scan-enable-bad slvt-share slvt-share-bad

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# Functional models come from the typical Liberty of each threshold voltage.
# Flip-flops are written as nonblocking assignments, so a zero-delay clock
# tree of any depth shifts without races.
SCAN_LIBRARY_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_GROUPS      := AO OA INVBUF SIMPLE SEQ
SCAN_MODELS      := $(foreach vt,R L SL,$(SCAN_BUILD)/cells/liberty_$(vt).v) tests/scan/scan_cells.v

$(SCAN_BUILD)/cells/liberty_%.v:
	@mkdir -p $(@D)
	yosys -q -l $(@D)/liberty_$*.log -p "read_liberty -ignore_miss_func \
	  $(foreach group,$(SCAN_GROUPS),$(wildcard $(SCAN_LIBRARY_DIR)/asap7sc7p5t_$(group)_$*VT_TT_nldm_*.lib*)); \
	  write_verilog -noattr $@"

SCAN_VERILATOR = verilator --binary --timing --assert -j $(SCAN_JOBS) --timescale 1ns/1ps \
                 -Wno-fatal -Wno-lint -Wno-style --top-module scan_shift_tb

# Scan enable line of a passing run
SCAN_ENABLE_PASS = '^scan: scan_en  changes [1-9][0-9]*  setup violations 0  hold violations 0  mode violations 0$$'

# Scan flip-flops in a netlist
scan_flops = $$(grep -cE '^ *SDF[A-Za-z0-9]*_ASAP7_75t_' $(1))

# ----------------------------------------------------------------------------
# Inputs from the flow
# ----------------------------------------------------------------------------

# Flow outputs are never prerequisites here, because make would then run the
# flow stages behind them. Each is copied or written out on every run and
# replaces the local file only when its content differs, so the simulations
# are rebuilt exactly when a netlist or chain file has changed.
.PHONY: scan-force
scan-force:

define scan_copy
	@mkdir -p $(@D)
	@test -f $(1) || { echo "scan: $(1) is missing"; exit 1; }
	@cmp -s $(1) $@ || cp $(1) $@
endef

define scan_write_netlist
	@mkdir -p $(@D)
	@test -f $(1) || { echo "scan: $(1) is missing"; exit 1; }
	printf 'read_db %s\nwrite_verilog %s\n' $(1) $@.new | $(SCAN_OPENROAD) > $@.log
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ----------------------------------------------------------------------------
# Lane
# ----------------------------------------------------------------------------

# The final netlist is used unless placement has been run again since, in
# which case the placed database is written out.
SCAN_LANE_FINAL     := build/dpd_lane/6_final.v
SCAN_LANE_PLACE     := build/dpd_lane/3_place.odb
SCAN_LANE_USE_FINAL := $(shell [ -f $(SCAN_LANE_FINAL) ] && ! [ $(SCAN_LANE_PLACE) -nt $(SCAN_LANE_FINAL) ] && echo 1)
SCAN_LANE_LAYOUT    := $(if $(SCAN_LANE_USE_FINAL),build/dpd_lane/6_final.odb,$(SCAN_LANE_PLACE))
SCAN_LANE_NETLIST   := $(SCAN_BUILD)/lane/dpd_lane.v
SCAN_LANE_CHAINS    := $(SCAN_BUILD)/lane/chains.txt

$(SCAN_LANE_NETLIST): scan-force
ifeq ($(SCAN_LANE_USE_FINAL),1)
	$(call scan_copy,$(SCAN_LANE_FINAL))
else
	$(call scan_write_netlist,$(SCAN_LANE_PLACE))
endif

$(SCAN_LANE_CHAINS): scan-force
	$(call scan_copy,build/dpd_lane/scan_chains.txt)

$(SCAN_BUILD)/lane/obj/Vscan_shift_tb: tests/scan/scan_shift_tb.sv $(SCAN_MODELS) $(SCAN_LANE_NETLIST)
	@mkdir -p $(@D)
	$(SCAN_VERILATOR) --Mdir $(@D) $^ > $(SCAN_BUILD)/lane/compile.log 2>&1 \
	  || { tail -30 $(SCAN_BUILD)/lane/compile.log; exit 1; }

scan-shift-lane: $(SCAN_BUILD)/lane/obj/Vscan_shift_tb $(SCAN_LANE_CHAINS)
	@echo "scan-shift-lane: $(if $(SCAN_LANE_USE_FINAL),$(SCAN_LANE_FINAL),$(SCAN_LANE_PLACE))"
	$< +chains=$(SCAN_LANE_CHAINS) +flops=$(call scan_flops,$(SCAN_LANE_NETLIST)) | tee $(SCAN_BUILD)/lane/run.log
	grep -q '^scan: 4 chains, [0-9]* flops, 0 mismatches' $(SCAN_BUILD)/lane/run.log
	grep -q $(SCAN_ENABLE_PASS) $(SCAN_BUILD)/lane/run.log

# ----------------------------------------------------------------------------
# Lane with a broken chain
# ----------------------------------------------------------------------------

# Two neighbouring flops of chain 2 exchange their scan inputs, which
# shortens the chain by one stage. The bench must fail on that chain alone.
SCAN_LANE_BROKEN := $(SCAN_BUILD)/lane_bad/dpd_lane_broken.v

$(SCAN_LANE_BROKEN): tests/cases/scan_broken_chain.tcl $(SCAN_LANE_CHAINS) scan-force
	@mkdir -p $(@D)
	@test -f $(SCAN_LANE_LAYOUT) || { echo "scan: $(SCAN_LANE_LAYOUT) is missing"; exit 1; }
	LAYOUT=$(SCAN_LANE_LAYOUT) CHAINS=$(SCAN_LANE_CHAINS) OUTPUT=$@.new $(SCAN_OPENROAD) $<
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SCAN_BUILD)/lane_bad/obj/Vscan_shift_tb: tests/scan/scan_shift_tb.sv $(SCAN_MODELS) $(SCAN_LANE_BROKEN)
	@mkdir -p $(@D)
	$(SCAN_VERILATOR) --Mdir $(@D) $^ > $(SCAN_BUILD)/lane_bad/compile.log 2>&1 \
	  || { tail -30 $(SCAN_BUILD)/lane_bad/compile.log; exit 1; }

scan-shift-lane-bad: $(SCAN_BUILD)/lane_bad/obj/Vscan_shift_tb $(SCAN_LANE_CHAINS)
	@if $< +chains=$(SCAN_LANE_CHAINS) +flops=$(call scan_flops,$(SCAN_LANE_BROKEN)) \
	    > $(SCAN_BUILD)/lane_bad/run.log 2>&1; then \
	  echo "scan-shift-lane-bad: FAIL, the bench passed a broken chain"; exit 1; fi
	@grep -E '^scan: scan_in\[[0-9]\]  length' $(SCAN_BUILD)/lane_bad/run.log
	@grep -q '^scan: scan_in\[2\]  length  *[0-9]*  mismatches [1-9]' $(SCAN_BUILD)/lane_bad/run.log \
	  && [ $$(grep -c '^scan: scan_in\[[0-9]\]  length  *[0-9]*  mismatches 0$$' $(SCAN_BUILD)/lane_bad/run.log) -eq 3 ] \
	  || { echo "scan-shift-lane-bad: FAIL, the bench did not fail on chain 2 alone"; tail -5 $(SCAN_BUILD)/lane_bad/run.log; exit 1; }
	@echo "scan-shift-lane-bad: PASS, the bench rejected the broken chain as it must"

# ----------------------------------------------------------------------------
# Lane with scan_en out of its window
# ----------------------------------------------------------------------------

# Each tester timing moves scan_en out of one side of its window. The bench
# must fail on that side alone while every chain still shifts.
define scan_enable_case
	@if $< +chains=$(SCAN_LANE_CHAINS) +flops=$(call scan_flops,$(SCAN_LANE_NETLIST)) \
	    +tester=tests/cases/scan_enable_$(1).txt > $(SCAN_BUILD)/enable_bad/$(1).log 2>&1; then \
	  echo "scan-enable-bad: FAIL, the bench passed scan_enable_$(1).txt"; exit 1; fi
	@grep -E '^scan: scan_en ( changes|moves|(setup|hold) violation)' $(SCAN_BUILD)/enable_bad/$(1).log
	@grep -q '^scan: 4 chains, [0-9]* flops, 0 mismatches' $(SCAN_BUILD)/enable_bad/$(1).log \
	  && grep -q '^scan: scan_en  changes [1-9][0-9]*  $(2)$$' $(SCAN_BUILD)/enable_bad/$(1).log \
	  || { echo "scan-enable-bad: FAIL, scan_enable_$(1).txt did not fail on its own side"; \
	       tail -5 $(SCAN_BUILD)/enable_bad/$(1).log; exit 1; }
endef

scan-enable-bad: $(SCAN_BUILD)/lane/obj/Vscan_shift_tb $(SCAN_LANE_CHAINS)
	@mkdir -p $(SCAN_BUILD)/enable_bad
	$(call scan_enable_case,late,setup violations [1-9][0-9]*  hold violations 0  mode violations 0)
	$(call scan_enable_case,early,setup violations 0  hold violations [1-9][0-9]*  mode violations 0)
	@echo "scan-enable-bad: PASS, the bench rejected scan_en late and early as it must"

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

# The top is simulated with the lane netlist in each of its eight lane
# instances. Lane k holds the chains on scan_in[4k+3:4k], and the spine
# those on scan_in[32] to scan_in[35]. As for the lane, the final netlist
# is used unless placement has been run again since.
SCAN_TOP_FINAL     := build/fulmar_dpd/6_final.v
SCAN_TOP_PLACE     := build/fulmar_dpd/3_3_place.odb
SCAN_TOP_USE_FINAL := $(shell [ -f $(SCAN_TOP_FINAL) ] && ! [ $(SCAN_TOP_PLACE) -nt $(SCAN_TOP_FINAL) ] && echo 1)
SCAN_TOP_LAYOUT    := $(if $(SCAN_TOP_USE_FINAL),build/fulmar_dpd/6_final.odb,$(SCAN_TOP_PLACE))
SCAN_TOP_NETLIST   := $(SCAN_BUILD)/top/fulmar_dpd.v
SCAN_TOP_CHAINS    := $(SCAN_BUILD)/top/chains.txt
SCAN_MACROS        := $(wildcard rtl/macros/*.sv)

$(SCAN_TOP_NETLIST): scan-force
ifeq ($(SCAN_TOP_USE_FINAL),1)
	$(call scan_copy,$(SCAN_TOP_FINAL))
else
	$(call scan_write_netlist,$(SCAN_TOP_PLACE))
endif

$(SCAN_TOP_CHAINS): $(SCAN_LANE_CHAINS) scan-force
	@mkdir -p $(@D)
	@test -f build/fulmar_dpd/scan_chains.txt || { echo "scan: build/fulmar_dpd/scan_chains.txt is missing"; exit 1; }
	grep '^chain' build/fulmar_dpd/scan_chains.txt > $@.new
	for lane in 0 1 2 3 4 5 6 7; do \
	  awk -v lane=$$lane '/^chain/ { bit = 4 * lane + $$2; \
	    printf "chain %d length %d input scan_in[%d] output scan_out[%d]\n", bit, $$4, bit, bit }' \
	    $(SCAN_LANE_CHAINS) >> $@.new; \
	done
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SCAN_BUILD)/top/obj/Vscan_shift_tb: tests/scan/scan_shift_tb.sv $(SCAN_MODELS) $(SCAN_MACROS) \
                                      $(SCAN_LANE_NETLIST) $(SCAN_TOP_NETLIST)
	@mkdir -p $(@D)
	$(SCAN_VERILATOR) -DSCAN_TOP --Mdir $(@D) $^ > $(SCAN_BUILD)/top/compile.log 2>&1 \
	  || { tail -30 $(SCAN_BUILD)/top/compile.log; exit 1; }

scan-shift-top: $(SCAN_BUILD)/top/obj/Vscan_shift_tb $(SCAN_TOP_CHAINS)
	@echo "scan-shift-top: $(if $(SCAN_TOP_USE_FINAL),$(SCAN_TOP_FINAL),$(SCAN_TOP_PLACE)) with lane $(if $(SCAN_LANE_USE_FINAL),$(SCAN_LANE_FINAL),$(SCAN_LANE_PLACE))"
	$< +chains=$(SCAN_TOP_CHAINS) \
	  +flops=$$(( $(call scan_flops,$(SCAN_TOP_NETLIST)) + 8 * $(call scan_flops,$(SCAN_LANE_NETLIST)) )) \
	  | tee $(SCAN_BUILD)/top/run.log
	grep -q '^scan: 36 chains, [0-9]* flops, 0 mismatches' $(SCAN_BUILD)/top/run.log
	grep -q $(SCAN_ENABLE_PASS) $(SCAN_BUILD)/top/run.log

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

# The lane database is the one whose netlist the shift simulation reads.
SLVT_LAYOUTS = $(SCAN_LANE_LAYOUT) $(SCAN_TOP_LAYOUT)

slvt-share:
	LAYOUTS="$(SLVT_LAYOUTS)" $(SCAN_OPENROAD) scripts/slvt_share.tcl

# A limit of 0.1% must fail at both levels.
slvt-share-bad:
	@mkdir -p $(SCAN_BUILD)
	@if LAYOUTS="$(SLVT_LAYOUTS)" LIMIT_PCT=0.1 $(SCAN_OPENROAD) scripts/slvt_share.tcl \
	    > $(SCAN_BUILD)/slvt_share_bad.log 2>&1; then \
	  echo "slvt-share-bad: FAIL, a limit of 0.1% passed"; exit 1; fi
	@cat $(SCAN_BUILD)/slvt_share_bad.log
	@grep -q '^slvt_share: FAIL, 2 levels over' $(SCAN_BUILD)/slvt_share_bad.log \
	  || { echo "slvt-share-bad: FAIL, the script failed without judging both levels"; exit 1; }
	@echo "slvt-share-bad: PASS, the 0.1% limit was refused as it must be"
