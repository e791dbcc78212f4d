# ----------------------------------------------------------------------------
# Makefile
# Build targets of the aging engine
# ----------------------------------------------------------------------------

BUILD_DIR ?= build

.PHONY: all
all: partition-place

include tools/tools.mk
include flow/common/stamp.mk
include flow/partition/partition.mk
include flow/top/top.mk
include scripts/ir.mk
include scripts/vt.mk
include flow/common/gate.mk
include tools/equiv.mk
include tools/sim.mk
include tests/checks.mk
include flow/common/handoff.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: ci
ci:
	bash scripts/ci_checks.sh

# ----------------------------------------------------------------------------
# Protocol models, outside continuous integration
# ----------------------------------------------------------------------------

.PHONY: model
model:
	$(MAKE) -C model/murphi model

# ----------------------------------------------------------------------------
# Full sign-off, outside continuous integration
# ----------------------------------------------------------------------------

SIGNOFF_DIR = $(BUILD_DIR)/signoff_full

# Both levels from RTL to GDS, with the partition's hand-off views
SIGNOFF_BUILD = $(PARTITION_DIR)/synth.v $(PARTITION_DIR)/6_3_place.odb $(PARTITION_DIR)/10_final.def \
                $(PARTITION_DIR)/10_final.gds $(PARTITION_VIEW_FILES) \
                $(TOP_DIR)/synth.v $(TOP_DIR)/8_final.def $(TOP_DIR)/8_final.spef $(TOP_DIR)/8_final.gds

# The project's own checks, after sign-off of both levels
SIGNOFF_CHECKS = top-fourstate partition-scan-shift top-scan-shift partition-check \
                 partition-gate top-gate partition-clock-check top-clock-check top-flat-timing \
                 top-ir-check vt-share-check

# Each check runs in a make call of its own, named through this variable so
# that make -n lists the loop instead of running it.
SIGNOFF_MAKE = $(MAKE) --no-print-directory

# A level passes only with SIGNOFF PASS on the last line of its run. Each
# run writes its figures to runs/signoff.csv, to be committed with it.
define signoff_level
	signoff run signoff/$(1).toml --record --out $(SIGNOFF_DIR)/$(1) > $(SIGNOFF_DIR)/$(1).log 2>&1; \
	if tail -1 $(SIGNOFF_DIR)/$(1).log | grep -q '^SIGNOFF PASS'; then echo "pass  signoff $(1)"; \
	else echo "FAIL  signoff $(1): $$(tail -1 $(SIGNOFF_DIR)/$(1).log)"; fi | tee -a $(SIGNOFF_DIR)/summary.txt
endef

.PHONY: signoff
signoff: $(SIGNOFF_BUILD)
	mkdir -p $(SIGNOFF_DIR)
	rm -f $(SIGNOFF_DIR)/summary.txt
	$(call signoff_level,age_partition)
	$(call signoff_level,age_engine)
	for check in $(SIGNOFF_CHECKS); do \
	    if $(SIGNOFF_MAKE) $$check > $(SIGNOFF_DIR)/$$check.log 2>&1; then echo "pass  $$check"; \
	    else echo "FAIL  $$check"; fi | tee -a $(SIGNOFF_DIR)/summary.txt; \
	done
	! grep -q '^FAIL' $(SIGNOFF_DIR)/summary.txt
