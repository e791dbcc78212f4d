# ==============================================================================
# Makefile    Murphi models of the sweep, learn and reread order
# ==============================================================================

BUILD   ?= ../../build/murphi
THREADS ?= 4
RUMUR   ?= rumur
CC      ?= cc
CFLAGS  ?= -O2 -mcx16
TIMEOUT ?= 300

MODELS  := message_order age_pipeline confirm_order confirm_pipeline

# Seeded faults, every one of which must be caught
message_order_FAULTS := 1 2 3 4 5 6 7 8
age_pipeline_FAULTS  := 1 2 3 4
confirm_order_FAULTS    := 1 2 3 4 5 6
confirm_pipeline_FAULTS := 1 2 3 4 5

FAULTS  := $(foreach m,$(MODELS),$(foreach v,$($(m)_FAULTS),$(m).v$(v)))

# Deadlock is checked by each model's liveness property. A quiet clock edge
# repeats the state, which the default stutter check would report.
RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection off

.PHONY: model proofs faults clean

model: | $(BUILD)
	rm -f $(BUILD)/*.pass $(BUILD)/*.caught $(BUILD)/summary.txt
	$(MAKE) proofs faults
	@cat $(BUILD)/summary.txt

proofs: $(MODELS:%=$(BUILD)/%.pass)

faults: $(FAULTS:%=$(BUILD)/%.caught)

$(BUILD):
	mkdir -p $@

# ------------------------------------------------------------------------------
# Proofs of the proposed design
# ------------------------------------------------------------------------------

$(BUILD)/%.pass: %.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $(BUILD)/$*.c $<
	$(CC) $(CFLAGS) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	@start=$$(date +%s); \
	if ! timeout $(TIMEOUT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1; then \
	  tail -n 60 $(BUILD)/$*.log; echo "FAIL $*"; exit 1; \
	fi; \
	grep -q "No error found" $(BUILD)/$*.log || { echo "FAIL $* (no verdict)"; exit 1; }; \
	states=$$(grep -o "[0-9]* states" $(BUILD)/$*.log | tail -n 1); \
	printf "%-22s pass    %-16s %4d s\n" $* "$$states" $$(( $$(date +%s) - start )) \
	  | tee -a $(BUILD)/summary.txt
	@touch $@

# ------------------------------------------------------------------------------
# Seeded faults
# ------------------------------------------------------------------------------

.SECONDEXPANSION:
$(BUILD)/%.caught: $$(basename $$*).m | $(BUILD)
	sed 's/^  VARIANT\( *\): 0;/  VARIANT\1: $(subst .v,,$(suffix $*));/' $< > $(BUILD)/$*.m
	grep -q "^  VARIANT *: $(subst .v,,$(suffix $*));" $(BUILD)/$*.m
	$(RUMUR) $(RUMUR_FLAGS) --output $(BUILD)/$*.c $(BUILD)/$*.m
	$(CC) $(CFLAGS) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	@if timeout $(TIMEOUT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1; then \
	  echo "FAIL $*: seeded fault not caught"; exit 1; \
	fi; \
	grep -q "error(s) found" $(BUILD)/$*.log || { tail -n 20 $(BUILD)/$*.log; echo "FAIL $* (no verdict)"; exit 1; }; \
	reason=$$(grep -A 2 "error trace for the error" $(BUILD)/$*.log | tail -n 1 \
	  | sed -e 's/^[[:space:]]*//' -e 's/Assertion failed: [^ ]* //'); \
	printf "%-22s caught  %s\n" $* "$$reason" | tee -a $(BUILD)/summary.txt
	@touch $@

clean:
	rm -rf $(BUILD)
