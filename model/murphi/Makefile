# ============================================================================
# Makefile : build and run the Murphi models of the ordering protocol
# ============================================================================

BUILD   ?= ../../build/murphi
THREADS ?= 2
RUMUR   ?= rumur
CC      := gcc
CFLAGS  := -O2 -mcx16
RFLAGS  := --threads $(THREADS) --deadlock-detection off --pack-state off

MODELS  := pmr_messages pmr_pipeline

# Each fault switch removes one rule of the contract; every one must fail.
FAULTS  := pmr_messages:FAULT_EARLY_FREE \
           pmr_messages:FAULT_NO_HOLD \
           pmr_messages:FAULT_KEEP_MASK \
           pmr_messages:FAULT_HIDE_DRAINING \
           pmr_messages:FAULT_FLUSH_HOLD \
           pmr_pipeline:FAULT_HIDE_EARLY \
           pmr_pipeline:FAULT_HOLD_LATE \
           pmr_pipeline:FAULT_NO_HOLD \
           pmr_pipeline:FAULT_DRAIN_GONE

.PHONY: all faults clean

all: $(MODELS:%=$(BUILD)/%.log)

# ============================================================================
# Models
# ============================================================================

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) $(RFLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# The verifier exits non-zero on any error, and the log keeps the trace.
$(BUILD)/%.log: $(BUILD)/%
	@echo "model $*"
	@$< > $@.tmp 2>&1; status=$$?; mv $@.tmp $@.run; \
	  grep -A2 "^Status:" $@.run | tail -1; \
	  grep "states, .* rules fired" $@.run; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $@.run; then \
	    grep -A2 "error trace for\|violated" $@.run | head -3; exit 1; fi
	@mv $@.run $@

# ============================================================================
# Fault switches
# ============================================================================

faults: | $(BUILD)
	@failed=0; \
	for item in $(FAULTS); do \
	  model=$${item%%:*}; switch=$${item##*:}; \
	  name=$(BUILD)/fault_$${model}_$$switch; \
	  sed "s/^\( *$$switch *:\) *false;/\1 true;/" $$model.m > $$name.m; \
	  $(RUMUR) $(RFLAGS) --output $$name.c $$name.m && $(CC) $(CFLAGS) -o $$name $$name.c -lpthread; \
	  if $$name > $$name.log 2>&1; then \
	    echo "$$model $$switch: no error found"; failed=1; \
	  else \
	    echo "$$model $$switch: $$(grep -A2 'error trace for\|violated' $$name.log | sed -n 's/^\t*//p' | grep -v '^$$' | grep -v 'error trace' | head -1)"; \
	  fi; \
	done; \
	exit $$failed

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
