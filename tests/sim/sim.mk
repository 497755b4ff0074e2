# ----------------------------------------------------------------------------
# sim.mk    Four-state reset, rate switch and power-on simulations
# ----------------------------------------------------------------------------

SIM_BUILD   ?= build/sim
SIM_JOBS    ?= 2
SIM_SEED    ?= 1
SIM_ARGS    ?=
SIM_DESIGN  := designs/fulmar_dpd.json

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The design file list and the macro models
SIM_RTL      = $(shell python3 -c 'import glob, json; d = json.load(open("$(SIM_DESIGN)")); \
                 models = [m["model"] if isinstance(m["model"], list) else [m["model"]] for m in d["macros"]]; \
                 files = [f for p in d["files"] for f in sorted(glob.glob(p))] + [f for m in models for f in m]; \
                 print(" ".join(dict.fromkeys(files)))')
FILES       ?= $(SIM_RTL)

SIM_BAD_MUX := tests/cases/sim_unbalanced_mux.sv

# The benches include the design instance, clocks and AXI tasks.
SIM_BENCH_INCLUDE := tests/sim/sim_bench.svh

SIM_SWITCH_TOOL ?= verilator

SIM_ICARUS    = iverilog -g2012 -I$(dir $(SIM_BENCH_INCLUDE))
SIM_VERILATOR = verilator --binary --timing -j $(SIM_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                -I$(dir $(SIM_BENCH_INCLUDE))

.PHONY: sim-fourstate sim-fourstate-bad sim-switch sim-switch-bad

# ----------------------------------------------------------------------------
# Four-state reset run
# ----------------------------------------------------------------------------

$(SIM_BUILD)/fourstate/fourstate.vvp: tests/sim/fourstate_tb.sv $(SIM_BENCH_INCLUDE) $(FILES)
	@mkdir -p $(@D)
	$(SIM_ICARUS) -s fourstate_tb -o $@ tests/sim/fourstate_tb.sv $(FILES) > $(@D)/compile.log 2>&1 \
	  || { cat $(@D)/compile.log; exit 1; }

sim-fourstate: $(SIM_BUILD)/fourstate/fourstate.vvp
	vvp -n $< | tee $(SIM_BUILD)/fourstate/run.log
	grep -q '^FOURSTATE PASS' $(SIM_BUILD)/fourstate/run.log

# Without a reset the control outputs stay unknown, and the run must fail.
sim-fourstate-bad: $(SIM_BUILD)/fourstate/fourstate.vvp
	@if vvp -n $< +reset_ns=0 > $(SIM_BUILD)/fourstate/bad.log 2>&1; then \
	  echo "sim-fourstate-bad: FAIL, the run without reset passed"; exit 1; fi
	@grep -q 'FOURSTATE FAIL' $(SIM_BUILD)/fourstate/bad.log \
	  || { echo "sim-fourstate-bad: FAIL, no FOURSTATE FAIL line"; tail -5 $(SIM_BUILD)/fourstate/bad.log; exit 1; }
	@grep -m1 'unknown control output' $(SIM_BUILD)/fourstate/bad.log || true
	@echo "sim-fourstate-bad: PASS, the run without reset was rejected as it must be"

# ----------------------------------------------------------------------------
# Rate switch run
# ----------------------------------------------------------------------------

ifeq ($(SIM_SWITCH_TOOL),verilator)

$(SIM_BUILD)/switch/obj/Vswitch_tb: tests/sim/switch_tb.sv $(SIM_BENCH_INCLUDE) $(FILES)
	@mkdir -p $(SIM_BUILD)/switch
	$(SIM_VERILATOR) --top-module switch_tb --Mdir $(@D) tests/sim/switch_tb.sv $(FILES) \
	  > $(SIM_BUILD)/switch/compile.log 2>&1 || { tail -30 $(SIM_BUILD)/switch/compile.log; exit 1; }

$(SIM_BUILD)/switch_bad/obj/Vswitch_tb: tests/sim/switch_tb.sv $(SIM_BENCH_INCLUDE) $(FILES) $(SIM_BAD_MUX)
	@mkdir -p $(SIM_BUILD)/switch_bad
	$(SIM_VERILATOR) --top-module switch_tb --Mdir $(@D) tests/sim/switch_tb.sv \
	  $(filter-out rtl/common/clock_nand3.sv,$(FILES)) $(SIM_BAD_MUX) \
	  > $(SIM_BUILD)/switch_bad/compile.log 2>&1 || { tail -30 $(SIM_BUILD)/switch_bad/compile.log; exit 1; }

SIM_SWITCH_RUN     = $(SIM_BUILD)/switch/obj/Vswitch_tb
SIM_SWITCH_BAD_RUN = $(SIM_BUILD)/switch_bad/obj/Vswitch_tb

else

$(SIM_BUILD)/switch/switch.vvp: tests/sim/switch_tb.sv $(SIM_BENCH_INCLUDE) $(FILES)
	@mkdir -p $(@D)
	$(SIM_ICARUS) -s switch_tb -o $@ tests/sim/switch_tb.sv $(FILES) > $(@D)/compile.log 2>&1 \
	  || { cat $(@D)/compile.log; exit 1; }

$(SIM_BUILD)/switch_bad/switch.vvp: tests/sim/switch_tb.sv $(SIM_BENCH_INCLUDE) $(FILES) $(SIM_BAD_MUX)
	@mkdir -p $(@D)
	$(SIM_ICARUS) -s switch_tb -o $@ tests/sim/switch_tb.sv $(filter-out rtl/common/clock_nand3.sv,$(FILES)) \
	  $(SIM_BAD_MUX) > $(@D)/compile.log 2>&1 || { cat $(@D)/compile.log; exit 1; }

SIM_SWITCH_RUN     = vvp -n $(SIM_BUILD)/switch/switch.vvp
SIM_SWITCH_BAD_RUN = vvp -n $(SIM_BUILD)/switch_bad/switch.vvp

endif

sim-switch: $(if $(filter verilator,$(SIM_SWITCH_TOOL)),$(SIM_BUILD)/switch/obj/Vswitch_tb,$(SIM_BUILD)/switch/switch.vvp)
	$(SIM_SWITCH_RUN) +seed=$(SIM_SEED) $(SIM_ARGS) | tee $(SIM_BUILD)/switch/run.log
	grep -q '^SWITCH PASS' $(SIM_BUILD)/switch/run.log

# The clock select output rises 10 ps late, so the bench must report a
# narrow core_clk pulse and fail.
sim-switch-bad: $(if $(filter verilator,$(SIM_SWITCH_TOOL)),$(SIM_BUILD)/switch_bad/obj/Vswitch_tb,$(SIM_BUILD)/switch_bad/switch.vvp)
	@if $(SIM_SWITCH_BAD_RUN) +seed=$(SIM_SEED) $(SIM_ARGS) > $(SIM_BUILD)/switch_bad/run.log 2>&1; then \
	  echo "sim-switch-bad: FAIL, the bench passed the unbalanced clock select"; exit 1; fi
	@grep -q 'SWITCH FAIL: core_clk pulse' $(SIM_BUILD)/switch_bad/run.log \
	  || { echo "sim-switch-bad: FAIL, the bench failed without the pulse message"; \
	       tail -5 $(SIM_BUILD)/switch_bad/run.log; exit 1; }
	@grep -m1 'SWITCH FAIL' $(SIM_BUILD)/switch_bad/run.log
	@echo "sim-switch-bad: PASS, the bench rejected the unbalanced clock select as it must"

# ----------------------------------------------------------------------------
# Rate switch run on the final netlists
# ----------------------------------------------------------------------------

SWITCH_NET_BUILD    := build/switch_net
SWITCH_NET_CORNERS  := SS FF
SWITCH_TOP_NETLIST  ?= build/fulmar_dpd/6_final.v
SWITCH_TOP_SPEF     ?= build/fulmar_dpd/6_final.spef
SWITCH_LANE_NETLIST ?= build/dpd_lane/6_final.v
SWITCH_LANE_SPEF    ?= build/dpd_lane/6_final.spef
# The netlist runs step the core reset across a rate change by 250 ps, 25
# points each way, which adds about 2.8 us of simulated time to each corner.
# The RTL run steps by 20 ps.
SWITCH_NET_ARGS     ?= +load=8 +acc_check=0 +quiet=1 +dwell=100 +reset_step_ps=250
SWITCH_NET_INPUTS   := $(SWITCH_TOP_NETLIST) $(SWITCH_TOP_SPEF) $(SWITCH_LANE_NETLIST) $(SWITCH_LANE_SPEF)

.PHONY: sim-switch-netlist sim-switch-netlist-bad switch-net-force $(addprefix sim-switch-netlist-,$(SWITCH_NET_CORNERS))

# Flow outputs are never prerequisites here, because make would then run the
# flow stages behind them. Their sizes and dates are listed on every run, and
# the list is replaced only when it differs.
switch-net-force:

$(SWITCH_NET_BUILD)/inputs.txt: switch-net-force
	@mkdir -p $(@D)
	@for file in $(SWITCH_NET_INPUTS); do \
	  test -f $$file || { echo "sim-switch-netlist: $$file is missing"; exit 1; }; done
	@$(if $(SWITCH_TOP_SPEF),true,echo "sim-switch-netlist: no top SPEF, so top wires carry pin loads only (development run)")
	@ls -l --time-style=full-iso $(SWITCH_NET_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
# Cell and SRAM models
# ----------------------------------------------------------------------------

# The kit ships RVT models only, so LVT and SLVT copies are made by renaming,
# here and for the bench's own sequential models, which take the place of
# the kit's cells of the same names. The kit's 10 ps time precision would
# round every annotated delay, so it is set to 100 fs, and ifnone on an
# edge-sensitive path, which Icarus rejects, becomes an unconditional path.
SWITCH_NET_KIT        = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SWITCH_NET_CELLS      = $(foreach vt,R L SL,$(SWITCH_NET_BUILD)/cells/asap7_$(vt).v)
SWITCH_NET_SEQUENTIAL = $(foreach vt,R L SL,$(SWITCH_NET_BUILD)/cells/sequential_$(vt).v)
SWITCH_NET_REPLACED   = $(shell grep -oE '[A-Za-z0-9]+_ASAP7_75t_R' tests/sim/switch_netlist_cells.v | sort -u)

$(SWITCH_NET_BUILD)/cells/asap7_R.v: tests/sim/switch_netlist_cells.v
	@mkdir -p $(@D)
	cat $(wildcard $(SWITCH_NET_KIT)/asap7sc7p5t_*.v) \
	  | sed -e 's#`timescale 1ns/10ps#`timescale 1ns/100fs#' -e 's/ifnone *(\(pos\|neg\)edge/(\1edge/' \
	  | awk -v names="$(SWITCH_NET_REPLACED)" 'BEGIN { split(names, list, " "); for (i in list) replaced[list[i]] = 1 } \
	         /^module / { skip = ($$2 in replaced) } !skip { print } /^endmodule/ { skip = 0 }' > $@

$(SWITCH_NET_BUILD)/cells/asap7_%.v: $(SWITCH_NET_BUILD)/cells/asap7_R.v
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $< > $@

$(SWITCH_NET_BUILD)/cells/sequential_%.v: tests/sim/switch_netlist_cells.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $< > $@

# Each SRAM model is renamed NAME_array for the wrapper that delays its output.
SWITCH_NET_SRAMS = $(patsubst rtl/macros/%.sv,$(SWITCH_NET_BUILD)/macros/%.sv,$(wildcard rtl/macros/*.sv))

$(SWITCH_NET_BUILD)/macros/%.sv: rtl/macros/%.sv
	@mkdir -p $(@D)
	sed 's/^module $* (/module $*_array (/' $< > $@

# ----------------------------------------------------------------------------
# Netlists and delays
# ----------------------------------------------------------------------------

SWITCH_NET_ICARUS = tclsh tests/sim/switch_netlist_icarus.tcl

$(SWITCH_NET_BUILD)/top.v: $(SWITCH_NET_BUILD)/inputs.txt tests/sim/switch_netlist_icarus.tcl
	$(SWITCH_NET_ICARUS) netlist $(SWITCH_TOP_NETLIST) $@

$(SWITCH_NET_BUILD)/lane.v: $(SWITCH_NET_BUILD)/inputs.txt tests/sim/switch_netlist_icarus.tcl
	$(SWITCH_NET_ICARUS) netlist $(SWITCH_LANE_NETLIST) $@

$(SWITCH_NET_BUILD)/%/fulmar_dpd.sdf: $(SWITCH_NET_BUILD)/inputs.txt scripts/write_sdf.tcl
	@mkdir -p $(@D)
	SDF_CORNER=$* SDF_OUTPUT=$@ \
	  SDF_TOP_NETLIST=$(SWITCH_TOP_NETLIST) SDF_TOP_SPEF=$(SWITCH_TOP_SPEF) \
	  SDF_LANE_NETLIST=$(SWITCH_LANE_NETLIST) SDF_LANE_SPEF=$(SWITCH_LANE_SPEF) \
	  sta -no_init -no_splash -exit scripts/write_sdf.tcl > $(@D)/write_sdf.log 2>&1 \
	  || { tail -20 $(@D)/write_sdf.log; exit 1; }
	@grep -A3 'unannotated' $(@D)/write_sdf.log || true

$(SWITCH_NET_BUILD)/%/icarus.stamp: $(SWITCH_NET_BUILD)/%/fulmar_dpd.sdf tests/sim/switch_netlist_icarus.tcl
	$(SWITCH_NET_ICARUS) sdf $< $(@D)/icarus
	touch $@

.SECONDARY: $(foreach corner,$(SWITCH_NET_CORNERS),$(SWITCH_NET_BUILD)/$(corner)/fulmar_dpd.sdf $(SWITCH_NET_BUILD)/$(corner)/icarus.stamp)

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

SWITCH_NET_SOURCES = tests/sim/switch_tb.sv $(SWITCH_NET_BUILD)/top.v $(SWITCH_NET_BUILD)/lane.v \
                     tests/sim/switch_netlist_macros.v $(SWITCH_NET_SRAMS) $(SWITCH_NET_SEQUENTIAL)

$(SWITCH_NET_BUILD)/switch.vvp: $(SWITCH_NET_SOURCES) $(SIM_BENCH_INCLUDE) $(SWITCH_NET_CELLS)
	iverilog -g2012 -gspecify -DNETLIST -I$(dir $(SIM_BENCH_INCLUDE)) -s switch_tb -o $@ $(SWITCH_NET_SOURCES) \
	  $(addprefix -l ,$(SWITCH_NET_CELLS)) > $(SWITCH_NET_BUILD)/compile.log 2>&1 \
	  || { grep -v 'Timing checks are not supported' $(SWITCH_NET_BUILD)/compile.log | head -30; exit 1; }

# An SDF entry that Icarus cannot place fails the run, because the delay it
# carries would be missing.
$(addprefix sim-switch-netlist-,$(SWITCH_NET_CORNERS)): sim-switch-netlist-%: \
    $(SWITCH_NET_BUILD)/switch.vvp $(SWITCH_NET_BUILD)/%/icarus.stamp
	vvp -n $< +sdf=$(SWITCH_NET_BUILD)/$*/icarus +seed=$(SIM_SEED) $(SWITCH_NET_ARGS) \
	  | tee $(SWITCH_NET_BUILD)/$*/run.log
	@if grep -q '^SDF ' $(SWITCH_NET_BUILD)/$*/run.log; then \
	  echo "sim-switch-netlist-$*: FAIL, SDF entries were not annotated"; exit 1; fi
	grep -q '^SWITCH PASS' $(SWITCH_NET_BUILD)/$*/run.log

sim-switch-netlist: $(addprefix sim-switch-netlist-,$(SWITCH_NET_CORNERS))

# The rise of the select stage's output NAND through its clk_a input is made
# 30 ps slower than in the SS delays, which takes 30 ps off every high phase
# of core_clk. The bench must report the narrow pulse and fail.
SWITCH_NET_BAD = $(SWITCH_NET_BUILD)/bad

sim-switch-netlist-bad: $(SWITCH_NET_BUILD)/switch.vvp $(SWITCH_NET_BUILD)/SS/icarus.stamp
	@mkdir -p $(SWITCH_NET_BAD)
	for lane in 0 1 2 3 4 5 6 7; do \
	  ln -sf ../SS/icarus.lane_$$lane.sdf $(SWITCH_NET_BAD)/icarus.lane_$$lane.sdf; done
	awk '/\(INSTANCE u_clock_u_select_u_nand_out\)/ { found = 1 } \
	     found && $$1 == "(IOPATH" && $$2 == "A" { $$4 = sprintf("(%.6f)", substr($$4, 2) + 0.030); found = 0; edits++ } \
	     { print } END { exit edits != 1 }' $(SWITCH_NET_BUILD)/SS/icarus.top.sdf > $(SWITCH_NET_BAD)/icarus.top.sdf \
	  || { echo "sim-switch-netlist-bad: FAIL, the output NAND's delay was not found"; exit 1; }
	@if vvp -n $< +sdf=$(SWITCH_NET_BAD)/icarus +seed=$(SIM_SEED) +pulse_stop=1 $(SWITCH_NET_ARGS) \
	    > $(SWITCH_NET_BAD)/run.log 2>&1; then \
	  echo "sim-switch-netlist-bad: FAIL, the bench passed the unbalanced clock select"; exit 1; fi
	@grep -q 'SWITCH FAIL: core_clk pulse' $(SWITCH_NET_BAD)/run.log \
	  || { echo "sim-switch-netlist-bad: FAIL, the bench failed without the pulse message"; \
	       tail -5 $(SWITCH_NET_BAD)/run.log; exit 1; }
	@grep -m1 'SWITCH FAIL' $(SWITCH_NET_BAD)/run.log
	@echo "sim-switch-netlist-bad: PASS, the bench rejected the unbalanced clock select as it must"

# ----------------------------------------------------------------------------
# Power-on from a random state
# ----------------------------------------------------------------------------

SIM_POWERON_SEEDS     ?= 128
SIM_POWERON_BAD_SEEDS ?= 32
SIM_POWERON_BUILD      = $(SIM_BUILD)/poweron
SIM_POWERON_MODEL      = $(SIM_POWERON_BUILD)/obj/Vpoweron_tb

.PHONY: sim-poweron sim-poweron-bad

# Every variable that the design does not initialize is given a random value
# when the model starts, from the seed of +verilator+seed.
$(SIM_POWERON_MODEL): tests/sim/poweron_tb.sv $(SIM_BENCH_INCLUDE) $(FILES)
	@mkdir -p $(SIM_POWERON_BUILD)
	$(SIM_VERILATOR) --x-initial unique --top-module poweron_tb --Mdir $(@D) tests/sim/poweron_tb.sv $(FILES) \
	  > $(SIM_POWERON_BUILD)/compile.log 2>&1 || { tail -30 $(SIM_POWERON_BUILD)/compile.log; exit 1; }

# One process per seed, since the power-on state is drawn once per process.
# A run that ends without a result line counts as failed. Arguments: number
# of seeds, plusargs, result file.
define poweron_seeds
	@mkdir -p $(SIM_POWERON_BUILD)/seeds
	@for seed in $$(seq 1 $(1)); do \
	  log=$(SIM_POWERON_BUILD)/seeds/$(basename $(notdir $(3)))_$$seed.log; \
	  if timeout 120 $(SIM_POWERON_MODEL) +verilator+rand+reset+2 +verilator+seed+$$seed +seed=$$seed $(2) \
	       > $$log 2>&1; then \
	    grep -m1 '^POWERON PASS' $$log || echo "POWERON FAIL: seed $$seed exited without a result"; \
	  else \
	    grep -m1 '^POWERON FAIL' $$log || echo "POWERON FAIL: seed $$seed failed without a result"; \
	  fi; \
	done > $(3)
endef

sim-poweron: $(SIM_POWERON_MODEL)
	$(call poweron_seeds,$(SIM_POWERON_SEEDS),$(SIM_ARGS),$(SIM_POWERON_BUILD)/run.log)
	@grep '^POWERON FAIL' $(SIM_POWERON_BUILD)/run.log || true
	@passed=$$(grep -c '^POWERON PASS' $(SIM_POWERON_BUILD)/run.log); \
	  echo "sim-poweron: $$passed of $(SIM_POWERON_SEEDS) power-ons passed"; \
	  test $$passed -eq $(SIM_POWERON_SEEDS)

# Resets released before any clock runs leave power-on state behind, and
# some of the power-ons must fail.
sim-poweron-bad: $(SIM_POWERON_MODEL)
	$(call poweron_seeds,$(SIM_POWERON_BAD_SEEDS),+early_release=1,$(SIM_POWERON_BUILD)/bad.log)
	@failed=$$(grep -c '^POWERON FAIL' $(SIM_POWERON_BUILD)/bad.log); \
	  if [ $$failed -eq 0 ]; then \
	    echo "sim-poweron-bad: FAIL, every power-on passed with the resets released before the clocks"; exit 1; fi; \
	  grep -m1 '^POWERON FAIL' $(SIM_POWERON_BUILD)/bad.log; \
	  echo "sim-poweron-bad: PASS, $$failed of $(SIM_POWERON_BAD_SEEDS) power-ons failed as they must"
