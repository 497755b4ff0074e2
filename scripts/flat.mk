# ----------------------------------------------------------------------------
# flat.mk    Flat timing of the chip over both levels
# ----------------------------------------------------------------------------

FLAT_BUILD        := build/flat
FLAT_TOP_NETLIST  ?= build/fulmar_dpd/6_final.v
FLAT_TOP_SPEF     ?= build/fulmar_dpd/6_final.spef
FLAT_LANE_NETLIST ?= build/dpd_lane/6_final.v
FLAT_LANE_SPEF    ?= build/dpd_lane/6_final.spef
FLAT_DEVELOPMENT  ?= 0
FLAT_SESSIONS     := rate_a:SS rate_a:FF rate_b:SS rate_b:FF shift:SS shift:FF

FLAT_ENV = FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
           FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
           FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) \
           FLAT_LANE_SPEF=$(FLAT_LANE_SPEF) \
           FLAT_DEVELOPMENT=$(FLAT_DEVELOPMENT)

FLAT_STA = sta -no_init -no_splash -exit scripts/flat_timing.tcl

.PHONY: flat-timing flat-timing-bad

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# One sta process for each mode and corner, run one after the other. Every
# session runs even after a failure, and one that stops early leaves its
# first error in the summary.
flat-timing:
	@mkdir -p $(FLAT_BUILD)
	@rm -f $(FLAT_BUILD)/summary.txt
	@status=0; \
	for session in $(FLAT_SESSIONS); do \
	  mode=$${session%:*}; \
	  corner=$${session#*:}; \
	  name=$${mode}_$$corner; \
	  start=$$(date +%s); \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$(FLAT_BUILD) $(FLAT_ENV) $(FLAT_STA) > $(FLAT_BUILD)/$$name.log 2>&1 || status=1; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ -f $(FLAT_BUILD)/$$name.line ]; then \
	    line=$$(cat $(FLAT_BUILD)/$$name.line); \
	  else \
	    line="$$mode $$corner stopped: $$(grep -m1 '^Error' $(FLAT_BUILD)/$$name.log || echo "see $$name.log")"; \
	  fi; \
	  printf '%s  %4d s\n' "$$line" $$seconds | tee -a $(FLAT_BUILD)/summary.txt; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# Each case adds one SDC file to a rate_a session at SS, which must fail with
# the expected message. Lane 5 is clocked late by a derate on its root gate,
# a clock-path slew limit is set below what the tree can meet, and a pin slew
# limit below what any net drives.
FLAT_BAD_CASES := flat_lane_slow_root:FAIL.DAC.output.spread.*u_lane_5/ \
                  flat_clock_slew_limit:FAIL.clock.slew.*over.20 \
                  flat_pin_slew_limit:FAIL.[0-9]*.pins.over.their.slew.limit

flat-timing-bad:
	@mkdir -p $(FLAT_BUILD)/bad
	@for case in $(FLAT_BAD_CASES); do \
	  name=$${case%%:*}; \
	  expected=$${case#*:}; \
	  log=$(FLAT_BUILD)/bad/$$name.log; \
	  if FLAT_MODE=rate_a FLAT_CORNER=SS FLAT_OUT=$(FLAT_BUILD)/bad/$$name \
	      FLAT_EXTRA_SDC=tests/cases/$$name.sdc $(FLAT_ENV) $(FLAT_STA) > $$log 2>&1; then \
	    echo "flat-timing-bad: $$name passed"; \
	    exit 1; \
	  fi; \
	  if ! grep -q "$$expected" $$log; then \
	    echo "flat-timing-bad: $$name failed for another reason"; \
	    grep -E "FAIL|^Error" $$log; \
	    exit 1; \
	  fi; \
	  grep -m1 "$$expected" $$log; \
	  echo "flat-timing-bad: $$name failed as expected"; \
	done
