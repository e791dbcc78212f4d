# ----------------------------------------------------------------------------
# partition.mk
# Layout stages of age_partition through global placement
# ----------------------------------------------------------------------------

PARTITION_DIR     = $(BUILD_DIR)/age_partition
PARTITION_SCRIPTS = flow/partition
PARTITION_COMMON  = flow/common/stage.tcl flow/partition/geometry.tcl

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

ASAP7     = $(FLOW_HOME)/platforms/asap7
ASAP7_LIB = $(ASAP7)/lib/NLDM

$(PARTITION_DIR)/%: export PLATFORM_DIR    = $(ASAP7)
$(PARTITION_DIR)/%: export TECH_LEF        = $(ASAP7)/lef/asap7_tech_1x_201209.lef
$(PARTITION_DIR)/%: export SC_LEF          = $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef
$(PARTITION_DIR)/%: export ADDITIONAL_LEFS = $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                                             $(ASAP7)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                                             $(ASAP7)/lef/fakeregfile_128x64.lef \
                                             $(ASAP7)/lef/fakeram7_64x256.lef
$(PARTITION_DIR)/%: export LIB_FILES       = $(foreach vt,LVT SLVT RVT,$(wildcard \
                                               $(ASAP7_LIB)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
                                             $(ASAP7_LIB)/fakeregfile_128x64.lib \
                                             $(ASAP7_LIB)/fakeram7_64x256.lib
$(PARTITION_DIR)/%: export PLACE_SITE      = asap7sc7p5t
$(PARTITION_DIR)/%: export MAKE_TRACKS     = $(ASAP7)/openRoad/make_tracks.tcl
$(PARTITION_DIR)/%: export SDC_FILE        = constraints/age_partition/func.sdc
$(PARTITION_DIR)/%: export RESULTS_DIR     = $(PARTITION_DIR)
$(PARTITION_DIR)/%: export REPORTS_DIR     = $(PARTITION_DIR)/reports

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

$(PARTITION_DIR)/%: export CORE_WIDTH        = 145.152
$(PARTITION_DIR)/%: export CORE_HEIGHT       = 86.4
$(PARTITION_DIR)/%: export CORE_MARGIN_SOUTH = 2.16
$(PARTITION_DIR)/%: export CORE_MARGIN_NORTH = 1.08
$(PARTITION_DIR)/%: export MIN_ROUTING_LAYER = M2
$(PARTITION_DIR)/%: export MAX_ROUTING_LAYER = M6

# ----------------------------------------------------------------------------
# Macro placement
# ----------------------------------------------------------------------------

$(PARTITION_DIR)/%: export AGE_CHANNEL     = 14.0
$(PARTITION_DIR)/%: export MACRO_HALO      = 1.0

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

$(PARTITION_DIR)/%: export TAP_CELL_NAME   = TAPCELL_ASAP7_75t_L
$(PARTITION_DIR)/%: export TAP_DISTANCE    = 25

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

$(PARTITION_DIR)/%: export SCAN_CHAINS_MAIN = 8

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

$(PARTITION_DIR)/%: export PLACE_DENSITY   = 0.62

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

define partition_stage
	@mkdir -p $(PARTITION_DIR)/logs $(PARTITION_DIR)/reports
	$(PNR_RUN) -log $(PARTITION_DIR)/logs/$(basename $(notdir $@)).log $(PARTITION_SCRIPTS)/$(1).tcl
endef

# The RTL's own HIT_QUEUE_DEPTH stands unless a depth is given here
PARTITION_SYNTH_WORDS ?=

$(PARTITION_DIR)/synth.v: $(wildcard rtl/common/*.sv rtl/partition/*.sv) \
                          tools/synth_age_partition.tcl constraints/age_partition/func.sdc
	@mkdir -p $(PARTITION_DIR)/logs
	$(SYNTH_RUN) tools/synth_age_partition.tcl $(PARTITION_DIR) $(PARTITION_SYNTH_WORDS) > $(PARTITION_DIR)/logs/synth.log 2>&1

$(PARTITION_DIR)/1_floorplan.odb: $(PARTITION_DIR)/synth.v $(PARTITION_SCRIPTS)/floorplan.tcl $(PARTITION_COMMON) constraints/age_partition/func.sdc
	$(call partition_stage,floorplan)

$(PARTITION_DIR)/2_macros.odb: $(PARTITION_DIR)/1_floorplan.odb $(PARTITION_SCRIPTS)/macros.tcl
	$(call partition_stage,macros)

$(PARTITION_DIR)/3_grid.odb: $(PARTITION_DIR)/2_macros.odb $(PARTITION_SCRIPTS)/grid.tcl
	$(call partition_stage,grid)

$(PARTITION_DIR)/4_taps.odb: $(PARTITION_DIR)/3_grid.odb $(PARTITION_SCRIPTS)/taps.tcl
	$(call partition_stage,taps)

$(PARTITION_DIR)/5_scan.odb: $(PARTITION_DIR)/4_taps.odb $(PARTITION_SCRIPTS)/scan_swap.tcl
	$(call partition_stage,scan_swap)

$(PARTITION_DIR)/6_1_place.odb: $(PARTITION_DIR)/5_scan.odb $(PARTITION_SCRIPTS)/place_first.tcl
	$(call partition_stage,place_first)

$(PARTITION_DIR)/6_2_stitch.odb: $(PARTITION_DIR)/6_1_place.odb $(PARTITION_SCRIPTS)/scan_stitch.tcl
	$(call partition_stage,scan_stitch)

$(PARTITION_DIR)/6_3_place.odb: $(PARTITION_DIR)/6_2_stitch.odb $(PARTITION_SCRIPTS)/place.tcl
	$(call partition_stage,place)

# Pictures come from OpenROAD's own viewer, without a display
PICTURE_RUN ?= QT_QPA_PLATFORM=offscreen openroad -no_init -exit

$(PARTITION_DIR)/place.png: $(PARTITION_DIR)/6_3_place.odb flow/common/picture.tcl
	PICTURE_DEF=$(PARTITION_DIR)/6_3_place.def PICTURE_PNG=$@ $(PICTURE_RUN) flow/common/picture.tcl

.PHONY: partition-synth partition-floorplan partition-macros partition-grid partition-taps \
        partition-scan partition-place partition-picture

partition-synth:     $(PARTITION_DIR)/synth.v
partition-floorplan: $(PARTITION_DIR)/1_floorplan.odb
partition-macros:    $(PARTITION_DIR)/2_macros.odb
partition-grid:      $(PARTITION_DIR)/3_grid.odb
partition-taps:      $(PARTITION_DIR)/4_taps.odb
partition-scan:      $(PARTITION_DIR)/5_scan.odb
partition-place:     $(PARTITION_DIR)/6_3_place.odb
partition-picture:   $(PARTITION_DIR)/place.png
