# ----------------------------------------------------------------------------
# handoff.mk
# Hand-off views of both levels for chip integration
# ----------------------------------------------------------------------------

HANDOFF_DIR = $(BUILD_DIR)/handoff

# ----------------------------------------------------------------------------
# Top views
# ----------------------------------------------------------------------------

TOP_VIEWS     = $(TOP_DIR)/views
TOP_VIEWS_SDC = $(TOP_VIEWS)/views.sdc
TOP_VIEW_SDC  = constraints/age_engine/func.sdc

TOP_VIEW_FILES = $(addprefix $(TOP_VIEWS)/age_engine, .lef _slow.lib _fast.lib _typical.lib .v .spef .sdc)

# Each corner's model comes from a session with that corner alone, the
# partitions' own model of the same corner, and the SDC without its driving
# cells. No stage's corner list reaches it.
define top_view
	CORNERS= LIB_FILES="$(call top_corner,$(2),$(1))" VIEWS_CORNER=$(1) \
	    VIEWS_DIR=$(TOP_VIEWS) VIEWS_SDC=$(TOP_VIEWS_SDC) \
	    $(PNR_RUN) -log $(TOP_DIR)/logs/views_$(1).log $(TOP_SCRIPTS)/views.tcl
endef

$(eval $(call content_stamp,$(TOP_STAMPS)/views.sha256, \
    $(TOP_DIR)/8_final.odb $(TOP_DIR)/8_final.spef $(TOP_SCRIPTS)/views.tcl $(TOP_COMMON) $(TOP_VIEW_SDC) \
    $(TOP_PARTITION_LEF) $(addprefix $(TOP_PARTITION_VIEWS)/age_partition_,slow.lib typical.lib fast.lib)))
$(TOP_VIEW_FILES) &: $(TOP_STAMPS)/views.sha256
	@mkdir -p $(TOP_VIEWS) $(TOP_DIR)/logs
	sed '/^set_driving_cell/d' $(TOP_VIEW_SDC) > $(TOP_VIEWS_SDC)
	$(call top_view,slow,SS)
	$(call top_view,fast,FF)
	$(call top_view,typical,TT)

# ----------------------------------------------------------------------------
# Mode constraints
# ----------------------------------------------------------------------------

# Each mode's SDC is read on the routed layout, one session a mode, and
# written out with its port budgets as numbers against a reference pin. The
# hand-off then needs no helper of the sign-off command.
HANDOFF_MODES      = func shift
MODE_SDC_SCRIPT    = flow/common/mode_sdc.tcl
MODE_SDC_HELPER    = /opt/signoff/sdc.tcl
MODE_SDC_CORNERS   = slow typical fast

# $(call mode_sdc,LEVEL,DATABASE,PARASITICS,OUTPUT,LOG)
define mode_sdc
	CORNERS="$(MODE_SDC_CORNERS)" MODE_SDC_DB=$(2) MODE_SDC_SPEF=$(3) \
	    MODE_SDC_FROM=constraints/$(1)/$*.sdc MODE_SDC_TO=$(4) \
	    $(PNR_RUN) -log $(5) $(MODE_SDC_SCRIPT) > /dev/null
endef

$(foreach mode,$(HANDOFF_MODES),$(eval $(call content_stamp,$(PARTITION_STAMPS)/sdc_$(mode).sha256, \
    $(PARTITION_DIR)/10_final.odb $(PARTITION_DIR)/10_final.spef $(MODE_SDC_SCRIPT) $(MODE_SDC_HELPER) \
    $(PARTITION_COMMON) constraints/age_partition/$(mode).sdc,MODE_SDC_CORNERS)))
$(PARTITION_VIEWS)/age_partition_%.sdc: $(PARTITION_STAMPS)/sdc_%.sha256
	@mkdir -p $(PARTITION_VIEWS) $(PARTITION_DIR)/logs
	$(call mode_sdc,age_partition,$(PARTITION_DIR)/10_final.odb,$(PARTITION_DIR)/10_final.spef,$@,$(PARTITION_DIR)/logs/sdc_$*.log)

$(foreach mode,$(HANDOFF_MODES),$(eval $(call content_stamp,$(TOP_STAMPS)/sdc_$(mode).sha256, \
    $(TOP_DIR)/8_final.odb $(TOP_DIR)/8_final.spef $(MODE_SDC_SCRIPT) $(MODE_SDC_HELPER) $(TOP_COMMON) \
    constraints/age_engine/$(mode).sdc $(TOP_PARTITION_LEF) \
    $(addprefix $(TOP_PARTITION_VIEWS)/age_partition_,slow.lib typical.lib fast.lib),MODE_SDC_CORNERS)))
$(TOP_VIEWS)/age_engine_%.sdc: export TYPICAL_LIB_FILES = $(call top_corner,TT,typical)
$(TOP_VIEWS)/age_engine_%.sdc: $(TOP_STAMPS)/sdc_%.sha256
	@mkdir -p $(TOP_VIEWS) $(TOP_DIR)/logs
	$(call mode_sdc,age_engine,$(TOP_DIR)/8_final.odb,$(TOP_DIR)/8_final.spef,$@,$(TOP_DIR)/logs/sdc_$*.log)

# ----------------------------------------------------------------------------
# Collected views
# ----------------------------------------------------------------------------

# Each level's folder holds its GDS, abstract, models of the three corners,
# routed netlist, parasitics and the written SDC of each mode.
handoff_names   = $(1).gds $(addprefix $(1),.lef _slow.lib _typical.lib _fast.lib .v .spef) \
                  $(addsuffix .sdc,$(HANDOFF_MODES))
handoff_sources = $(2) $(addprefix $(3)/$(1),.lef _slow.lib _typical.lib _fast.lib .v .spef) \
                  $(foreach mode,$(HANDOFF_MODES),$(3)/$(1)_$(mode).sdc)

HANDOFF_PARTITION_SOURCES = $(call handoff_sources,age_partition,$(PARTITION_DIR)/10_final.gds,$(PARTITION_VIEWS))
HANDOFF_TOP_SOURCES       = $(call handoff_sources,age_engine,$(TOP_DIR)/8_final.gds,$(TOP_VIEWS))

HANDOFF_PARTITION_FILES = $(addprefix $(HANDOFF_DIR)/age_partition/,$(call handoff_names,age_partition) MANIFEST.txt)
HANDOFF_TOP_FILES       = $(addprefix $(HANDOFF_DIR)/age_engine/,$(call handoff_names,age_engine) MANIFEST.txt)

# $(call handoff_level,LEVEL,SOURCES) copies the sources in the order of
# handoff_names and lists every file with its size and SHA-256 sum.
define handoff_level
	rm -rf $(HANDOFF_DIR)/$(1)
	mkdir -p $(HANDOFF_DIR)/$(1)
	set -- $(call handoff_names,$(1)); for source in $(2); do cp $$source $(HANDOFF_DIR)/$(1)/$$1; shift; done
	cd $(HANDOFF_DIR)/$(1) && { \
	    echo "# Hand-off views of $(1), generated by make handoff (flow/common/handoff.mk)"; \
	    echo "# file  bytes  sha256"; \
	    for file in $(call handoff_names,$(1)); do \
	        echo "$$file  $$(stat -c %s $$file)  $$(sha256sum $$file | cut -d ' ' -f 1)"; \
	    done; } > MANIFEST.txt
endef

$(eval $(call content_stamp,$(PARTITION_STAMPS)/handoff.sha256,$(HANDOFF_PARTITION_SOURCES) flow/common/handoff.mk))
$(HANDOFF_PARTITION_FILES) &: $(PARTITION_STAMPS)/handoff.sha256
	$(call handoff_level,age_partition,$(HANDOFF_PARTITION_SOURCES))

$(eval $(call content_stamp,$(TOP_STAMPS)/handoff.sha256,$(HANDOFF_TOP_SOURCES) flow/common/handoff.mk))
$(HANDOFF_TOP_FILES) &: $(TOP_STAMPS)/handoff.sha256
	$(call handoff_level,age_engine,$(HANDOFF_TOP_SOURCES))

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Every model parses and has the level's ports, and its arcs grow from the
# fast corner to the slow one. The abstract has the routed die and every
# port, and the netlist holds the level's module.
define handoff_check
	python3 scripts/check_views.py --level $(1) --views $(2) --def $(3)
endef

handoff-check: $(HANDOFF_PARTITION_FILES) $(HANDOFF_TOP_FILES) scripts/check_views.py handoff-sdc-check
	status=0; \
	$(call handoff_check,age_partition,$(HANDOFF_DIR)/age_partition,$(PARTITION_DIR)/10_final.def) || status=1; \
	$(call handoff_check,age_engine,$(HANDOFF_DIR)/age_engine,$(TOP_DIR)/8_final.def) || status=1; \
	exit $$status

# Each hand-off SDC must hold no source line and read back in a fresh
# session on the routed layout, which loads no helper, without a tagged
# warning. Its worst setup and hold slack must equal those of the mode's
# own SDC in the session that wrote it.
# $(call sdc_readback,DATABASE,PARASITICS,WRITE_LOG)
define sdc_readback
	@mkdir -p $(@D)
	! grep -n '^[[:space:]]*source' $<
	CORNERS="$(MODE_SDC_CORNERS)" MODE_SDC_DB=$(1) MODE_SDC_SPEF=$(2) MODE_SDC_FROM=$< \
	    $(PNR_RUN) -log $@.log $(MODE_SDC_SCRIPT) > /dev/null
	sed -n '\|^read $<|,$$p' $@.log > $@
	! grep -E 'WARNING|ERROR' $@
	grep '^worst' $(3) > $@.written
	grep '^worst' $@ | diff $@.written -
	grep -E '^(read|worst)' $@
endef

HANDOFF_SDC_REPORTS = $(foreach mode,$(HANDOFF_MODES), \
    $(PARTITION_DIR)/reports/handoff_$(mode)_sdc.txt $(TOP_DIR)/reports/handoff_$(mode)_sdc.txt)

$(PARTITION_DIR)/reports/handoff_%_sdc.txt: $(HANDOFF_DIR)/age_partition/%.sdc $(MODE_SDC_SCRIPT)
	$(call sdc_readback,$(PARTITION_DIR)/10_final.odb,$(PARTITION_DIR)/10_final.spef,$(PARTITION_DIR)/logs/sdc_$*.log)

$(TOP_DIR)/reports/handoff_%_sdc.txt: export TYPICAL_LIB_FILES = $(call top_corner,TT,typical)
$(TOP_DIR)/reports/handoff_%_sdc.txt: $(HANDOFF_DIR)/age_engine/%.sdc $(MODE_SDC_SCRIPT)
	$(call sdc_readback,$(TOP_DIR)/8_final.odb,$(TOP_DIR)/8_final.spef,$(TOP_DIR)/logs/sdc_$*.log)

handoff-sdc-check: $(HANDOFF_SDC_REPORTS)

# The partition's slow model copied over its typical one, which the check
# must refuse
HANDOFF_SWAPPED = $(BUILD_DIR)/handoff_swapped

handoff-check-swapped: $(HANDOFF_PARTITION_FILES) scripts/check_views.py
	rm -rf $(HANDOFF_SWAPPED)
	cp -r $(HANDOFF_DIR)/age_partition $(HANDOFF_SWAPPED)
	cp $(HANDOFF_SWAPPED)/age_partition_slow.lib $(HANDOFF_SWAPPED)/age_partition_typical.lib
	! $(call handoff_check,age_partition,$(HANDOFF_SWAPPED),$(PARTITION_DIR)/10_final.def) \
	    > $(HANDOFF_SWAPPED)/check.txt
	grep '^MISS' $(HANDOFF_SWAPPED)/check.txt
	grep -q '^MISS order' $(HANDOFF_SWAPPED)/check.txt

.PHONY: handoff handoff-check handoff-sdc-check handoff-check-swapped top-views

handoff:   $(HANDOFF_PARTITION_FILES) $(HANDOFF_TOP_FILES)
top-views: $(TOP_VIEW_FILES)
