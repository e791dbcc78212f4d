# ----------------------------------------------------------------------------
# floorplan.mk
# Final layouts held to their frozen floorplans
# ----------------------------------------------------------------------------

FLOORPLAN_SCRIPT = scripts/compare_floorplan.py

# The start defaults to the level's own frozen floorplan. The final drop
# passes the base's as FLOORPLAN_START.
PARTITION_FLOORPLAN_TARGETS = partition-floorplan-compare partition-floorplan-compare-moved

$(PARTITION_FLOORPLAN_TARGETS): FLOORPLAN_START   ?= $(PARTITION_DIR)/frozen_start.def
$(PARTITION_FLOORPLAN_TARGETS): FLOORPLAN_REPORTS ?= $(PARTITION_DIR)/reports
top-floorplan-compare:          FLOORPLAN_START   ?= $(TOP_DIR)/frozen_start.def
top-floorplan-compare:          FLOORPLAN_REPORTS ?= $(TOP_DIR)/reports

# $(call floorplan_compare,START,FINAL,REPORT)
define floorplan_compare
	@mkdir -p $(dir $(3))
	python3 $(FLOORPLAN_SCRIPT) --start $(1) --final $(2) --report $(3) > /dev/null \
	    || (grep -E '^(MISS|FAIL)' $(3); exit 1)
	@grep -E '^(ok|MISS|PASS|FAIL)' $(3)
endef

partition-floorplan-compare: $(PARTITION_DIR)/10_final.def $(FLOORPLAN_SCRIPT)
	$(call floorplan_compare,$(FLOORPLAN_START),$(PARTITION_DIR)/10_final.def,$(FLOORPLAN_REPORTS)/floorplan_compare.txt)

top-floorplan-compare: $(TOP_DIR)/8_final.def $(FLOORPLAN_SCRIPT)
	$(call floorplan_compare,$(FLOORPLAN_START),$(TOP_DIR)/8_final.def,$(FLOORPLAN_REPORTS)/floorplan_compare.txt)

# ----------------------------------------------------------------------------
# Refused layout
# ----------------------------------------------------------------------------

# A copy of the start with its first SRAM one site (54 nm) to the east and
# its first VDD strap taken out stands in for the final layout, which the
# comparison must refuse twice
FLOORPLAN_SITE = 54

# $(call floorplan_moved,START,COPY)
define floorplan_moved
	awk -v step=$(FLOORPLAN_SITE) ' \
	    /^COMPONENTS/ { components = 1 } /^END COMPONENTS/ { components = 0 } \
	    /^SPECIALNETS/ { special = 1 } /^END SPECIALNETS/ { special = 0 } \
	    components && !moved && $$3 ~ /^fakeram7_/ { \
	        for (field = 1; field < NF; field++) if ($$field == "(") { $$(field + 1) += step; break } \
	        moved = 1; print "moved " $$2 > "/dev/stderr" } \
	    special && /^ *- VDD / { supply = 1 } special && /^ *- VSS / { supply = 0 } \
	    supply && !cut && $$1 == "NEW" && $$3 > 0 && /STRIPE/ { \
	        cut = 1; print "removed VDD " $$0 > "/dev/stderr"; next } \
	    { print }' $(1) > $(2)
endef

# $(call floorplan_refused,START,REPORTS)
define floorplan_refused
	@mkdir -p $(2)
	$(call floorplan_moved,$(1),$(2)/frozen_start_moved.def)
	! python3 $(FLOORPLAN_SCRIPT) --start $(1) --final $(2)/frozen_start_moved.def \
	    --report $(2)/floorplan_compare_moved.txt > /dev/null
	grep -E -A2 '^(MISS|FAIL)' $(2)/floorplan_compare_moved.txt
	grep -q '^MISS  instances of fakeram7_' $(2)/floorplan_compare_moved.txt
	grep -q '^MISS  VDD shapes' $(2)/floorplan_compare_moved.txt
endef

partition-floorplan-compare-moved: $(FLOORPLAN_SCRIPT)
	$(call floorplan_refused,$(FLOORPLAN_START),$(FLOORPLAN_REPORTS))

.PHONY: partition-floorplan-compare top-floorplan-compare partition-floorplan-compare-moved
