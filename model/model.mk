# ----------------------------------------------------------------------------
# model.mk    Murphi checks of the commit protocol and engine
# ----------------------------------------------------------------------------

MODEL_DIR     := $(or $(BUILD),build)/model
MODEL_NAMES   := commit engine
MODEL_FAULTS  := commit:CLEAR_SELECTED_DIRECT commit:CLOCK_ENABLE_LATE \
                 engine:FORWARD_WORD_ONLY engine:FORWARD_NEVER
RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
RUMUR_FLAGS   := --threads $(MODEL_THREADS) --deadlock-detection stuck --colour off

.PHONY: model model-faults
.PRECIOUS: $(MODEL_DIR)/%.c $(MODEL_DIR)/%.bin

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

model: $(MODEL_NAMES:%=$(MODEL_DIR)/%.pass)

$(MODEL_DIR)/%.c: model/%.m
	mkdir -p $(MODEL_DIR)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

# A checker that runs past the time limit fails, as does any error report.
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.bin
	rm -f $@
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_DIR)/$*.log 2>&1 || { tail -40 $(MODEL_DIR)/$*.log; exit 1; }
	grep -q "No error found" $(MODEL_DIR)/$*.log
	grep -A4 "State Space Explored" $(MODEL_DIR)/$*.log
	touch $@

# ----------------------------------------------------------------------------
# Fault switches, each of which must make its checker fail
# ----------------------------------------------------------------------------

model-faults:
	mkdir -p $(MODEL_DIR)
	for fault in $(MODEL_FAULTS); do \
	  name=$${fault%%:*}; switch=$${fault##*:}; \
	  variant=$(MODEL_DIR)/fault-$$switch; \
	  sed "s/^\( *$$switch *:\) *false;/\1 true;/" model/$$name.m > $$variant.m; \
	  grep -q "$$switch *: true;" $$variant.m; \
	  $(RUMUR) $(RUMUR_FLAGS) --output $$variant.c $$variant.m; \
	  $(MODEL_CC) -O2 -mcx16 -o $$variant.bin $$variant.c -lpthread; \
	  if timeout $(MODEL_TIMEOUT) $$variant.bin > $$variant.log 2>&1; then \
	    echo "$$switch: no error found"; exit 1; \
	  fi; \
	  grep -q "error(s) found" $$variant.log; \
	  echo "$$switch: $$(grep -A2 'error trace for the error' $$variant.log | tail -1)"; \
	done
