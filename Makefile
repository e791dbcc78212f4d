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
include scripts/size.mk
include flow/common/gate.mk
include tools/equiv.mk
include tools/sim.mk
include tests/checks.mk
include tests/directed.mk
include flow/common/handoff.mk
include flow/common/confirm.mk
include scripts/floorplan.mk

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

# Pass lengths of the drop's reread issue rules against those of release
# 1.1, edge by edge (Plan, section 12.5), on eight processes
.PHONY: pass-study
pass-study:
	python3 model/pass/reread_issue.py --rules due
	python3 model/pass/reread_issue.py --rules early --chains 48 --processes 8

# ----------------------------------------------------------------------------
# Full sign-off, outside continuous integration
# ----------------------------------------------------------------------------

SIGNOFF_DIR = $(BUILD_DIR)/signoff_full

# Both levels from RTL to GDS, with the partition's hand-off views and the
# memory views of the power and IR runs
SIGNOFF_LAYOUT = partition-views partition-gds top-final top-gds macro-power-views
SIGNOFF_BUILD  = $(PARTITION_DIR)/synth.v $(PARTITION_DIR)/6_3_place.odb $(PARTITION_DIR)/10_final.def \
                 $(PARTITION_DIR)/10_final.gds $(PARTITION_VIEW_FILES) \
                 $(TOP_DIR)/synth.v $(TOP_DIR)/8_final.def $(TOP_DIR)/8_final.spef $(TOP_DIR)/8_final.gds \
                 $(MACRO_POWER_VIEWS)

# The project's own checks after sign-off of both levels, the hand-off views
# of both levels last
SIGNOFF_CHECKS = top-fourstate partition-scan-shift top-scan-shift partition-check \
                 partition-gate top-gate partition-clock-check top-clock-check top-flat-timing top-flat-timing-cut \
                 top-ir-check top-ir-sources vt-share-check handoff-check

# Each check runs in a make call of its own, named through this variable so
# that make -n lists the loop instead of running it.
SIGNOFF_MAKE = $(MAKE) --no-print-directory

# A level passes only with SIGNOFF PASS on the last line of its run. Each
# run writes its figures to runs/signoff.csv, to be committed with it.
# $(call signoff_level,CONFIGURATION,OUT,SUMMARY)
define signoff_level
	signoff run signoff/$(1).toml --record --out $(2) > $(2).log 2>&1; \
	if tail -1 $(2).log | grep -q '^SIGNOFF PASS'; then echo "pass  signoff $(1)"; \
	else echo "FAIL  signoff $(1): $$(tail -1 $(2).log)"; fi | tee -a $(3)
endef

# $(call signoff_checks,MAKE,LOG_DIR,SUMMARY,PREFIX)
define signoff_checks
	for check in $(SIGNOFF_CHECKS); do \
	    if $(1) $$check > $(2)/$$check.log 2>&1; then echo "pass  $(4)$$check"; \
	    else echo "FAIL  $(4)$$check"; fi | tee -a $(3); \
	done
endef

# The base, then the final drop. With make -j2 the two revisions run side by
# side, and the summary of each stands in its own folder.
.PHONY: signoff signoff-base signoff-confirm
signoff: signoff-base signoff-confirm
	cat $(SIGNOFF_DIR)/summary.txt $(CONFIRM_DIR)/signoff_full/summary.txt
	! grep -q '^FAIL' $(SIGNOFF_DIR)/summary.txt $(CONFIRM_DIR)/signoff_full/summary.txt

signoff-base: $(SIGNOFF_BUILD)
	mkdir -p $(SIGNOFF_DIR)
	rm -f $(SIGNOFF_DIR)/summary.txt
	$(call signoff_level,age_partition,$(SIGNOFF_DIR)/age_partition,$(SIGNOFF_DIR)/summary.txt)
	$(call signoff_level,age_engine,$(SIGNOFF_DIR)/age_engine,$(SIGNOFF_DIR)/summary.txt)
	$(call signoff_checks,$(SIGNOFF_MAKE),$(SIGNOFF_DIR),$(SIGNOFF_DIR)/summary.txt,)

# The drop is built in its patched copy and judged against the base's
# frozen floorplans. Its runs stand where the copy's own checks look for them.
CONFIRM_SIGNOFF = $(CONFIRM_DIR)/signoff_full

signoff-confirm: $(CONFIRM_SRC)/.patched $(PARTITION_DIR)/frozen_start.def $(TOP_DIR)/frozen_start.def \
                 $(CONFIRM_PINS)/age_partition.tcl $(CONFIRM_PINS)/age_engine.tcl
	$(CONFIRM_MAKE) $(SIGNOFF_LAYOUT)
	mkdir -p $(CONFIRM_SIGNOFF)
	rm -f $(CONFIRM_SIGNOFF)/summary.txt
	$(call signoff_level,age_partition_confirm,$(CONFIRM_SIGNOFF)/age_partition,$(CONFIRM_SIGNOFF)/summary.txt)
	$(call signoff_level,age_engine_confirm,$(CONFIRM_SIGNOFF)/age_engine,$(CONFIRM_SIGNOFF)/summary.txt)
	$(call signoff_checks,$(CONFIRM_MAKE),$(CONFIRM_SIGNOFF),$(CONFIRM_SIGNOFF)/summary.txt,confirm-)
	$(call confirm_floorplan,partition,$(PARTITION_DIR))
	$(call confirm_floorplan,top,$(TOP_DIR))
	if $(SIGNOFF_MAKE) drop-module-equiv > $(CONFIRM_SIGNOFF)/drop-module-equiv.log 2>&1; then echo "pass  confirm-drop-module-equiv"; \
	else echo "FAIL  confirm-drop-module-equiv"; fi | tee -a $(CONFIRM_SIGNOFF)/summary.txt
	if $(CONFIRM_MAKE) directed > $(CONFIRM_SIGNOFF)/directed.log 2>&1; then echo "pass  confirm-directed"; \
	else echo "FAIL  confirm-directed"; fi | tee -a $(CONFIRM_SIGNOFF)/summary.txt

# The drop's final layout of each level against the base's frozen start
# $(call confirm_floorplan,LEVEL,BASE_LEVEL_DIR)
define confirm_floorplan
	if $(CONFIRM_MAKE) $(1)-floorplan-compare FLOORPLAN_START=$(abspath $(2)/frozen_start.def) \
	    > $(CONFIRM_SIGNOFF)/$(1)-floorplan-compare.log 2>&1; then echo "pass  confirm-$(1)-floorplan-compare"; \
	else echo "FAIL  confirm-$(1)-floorplan-compare"; fi | tee -a $(CONFIRM_SIGNOFF)/summary.txt
endef
