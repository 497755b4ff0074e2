# ----------------------------------------------------------------------------
# sim.mk    Four-state reset and rate switch simulations
# ----------------------------------------------------------------------------

SIM_BUILD   ?= build/sim
SIM_JOBS    ?= 2
SIM_SEED    ?= 1
SIM_ARGS    ?=
SIM_DESIGN  := designs/fulmar_dpd.json

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# RTL runs take the design file list and the macro models. A netlist run
# sets SIM_MODE=netlist, FILES to the netlists and macro models, SDF and
# SDF_LANE to the corner's delay files, and SIM_ARGS="+load=8 +acc_check=0"
# to shorten the table load and skip the accumulator readback.
SIM_RTL      = $(shell python3 -c 'import glob, json; d = json.load(open("$(SIM_DESIGN)")); \
                 models = [m["model"] if isinstance(m["model"], list) else [m["model"]] for m in d["macros"]]; \
                 files = [f for p in d["files"] for f in sorted(glob.glob(p))] + [f for m in models for f in m]; \
                 print(" ".join(dict.fromkeys(files)))')
SIM_MODE    ?= rtl
FILES       ?= $(SIM_RTL)
SDF         ?=
SDF_LANE    ?=

SIM_BAD_MUX := tests/cases/sim_unbalanced_mux.sv

# ----------------------------------------------------------------------------
# Cell models for netlist runs
# ----------------------------------------------------------------------------

# The kit ships RVT models only, so LVT and SLVT copies are made by renaming.
# They are read as libraries, so a cell defined in a case file replaces them.
# dff.v is left out because it redefines flops of the sequential file.
SIM_KIT_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_CELLS      = $(SIM_BUILD)/cells/asap7_R.v $(SIM_BUILD)/cells/asap7_L.v $(SIM_BUILD)/cells/asap7_SL.v

$(SIM_BUILD)/cells/asap7_R.v:
	@mkdir -p $(@D)
	cat $(filter-out %/dff.v,$(wildcard $(SIM_KIT_MODELS)/*.v)) > $@

$(SIM_BUILD)/cells/asap7_L.v: $(SIM_BUILD)/cells/asap7_R.v
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(SIM_BUILD)/cells/asap7_SL.v: $(SIM_BUILD)/cells/asap7_R.v
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

ifeq ($(SIM_MODE),netlist)
SIM_ICARUS_EXTRA = -gspecify -DNETLIST $(addprefix -l ,$(SIM_CELLS)) \
                   $(if $(SDF),-DSDF_FILE=\"$(SDF)\") $(if $(SDF_LANE),-DSDF_LANE_FILE=\"$(SDF_LANE)\")
SIM_CELL_DEPS    = $(SIM_CELLS)
SIM_SWITCH_TOOL ?= icarus
else
SIM_ICARUS_EXTRA =
SIM_CELL_DEPS    =
SIM_SWITCH_TOOL ?= verilator
endif

SIM_ICARUS    = iverilog -g2012 $(SIM_ICARUS_EXTRA)
SIM_VERILATOR = verilator --binary --timing -j $(SIM_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style

.PHONY: sim-fourstate sim-fourstate-bad sim-switch sim-switch-bad

# ----------------------------------------------------------------------------
# Four-state reset run
# ----------------------------------------------------------------------------

$(SIM_BUILD)/fourstate/fourstate.vvp: tests/sim/fourstate_tb.sv $(FILES) $(SIM_CELL_DEPS)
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

$(SIM_BUILD)/switch/obj/Vswitch_tb: tests/sim/switch_tb.sv $(FILES)
	@mkdir -p $(SIM_BUILD)/switch
	$(SIM_VERILATOR) --top-module switch_tb --Mdir $(@D) tests/sim/switch_tb.sv $(FILES) \
	  > $(SIM_BUILD)/switch/compile.log 2>&1 || { tail -30 $(SIM_BUILD)/switch/compile.log; exit 1; }

$(SIM_BUILD)/switch_bad/obj/Vswitch_tb: tests/sim/switch_tb.sv $(FILES) $(SIM_BAD_MUX)
	@mkdir -p $(SIM_BUILD)/switch_bad
	$(SIM_VERILATOR) --top-module switch_tb --Mdir $(@D) tests/sim/switch_tb.sv \
	  $(filter-out rtl/common/clock_nand3.sv,$(FILES)) $(SIM_BAD_MUX) \
	  > $(SIM_BUILD)/switch_bad/compile.log 2>&1 || { tail -30 $(SIM_BUILD)/switch_bad/compile.log; exit 1; }

SIM_SWITCH_RUN     = $(SIM_BUILD)/switch/obj/Vswitch_tb
SIM_SWITCH_BAD_RUN = $(SIM_BUILD)/switch_bad/obj/Vswitch_tb

else

$(SIM_BUILD)/switch/switch.vvp: tests/sim/switch_tb.sv $(FILES) $(SIM_CELL_DEPS)
	@mkdir -p $(@D)
	$(SIM_ICARUS) -s switch_tb -o $@ tests/sim/switch_tb.sv $(FILES) > $(@D)/compile.log 2>&1 \
	  || { cat $(@D)/compile.log; exit 1; }

$(SIM_BUILD)/switch_bad/switch.vvp: tests/sim/switch_tb.sv $(FILES) $(SIM_BAD_MUX) $(SIM_CELL_DEPS)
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
