# ----------------------------------------------------------------------------
# partition.mk
# Layout stages of age_partition through global placement
# ----------------------------------------------------------------------------

PARTITION_DIR     = $(BUILD_DIR)/age_partition
PARTITION_SCRIPTS = flow/partition
PARTITION_COMMON  = flow/common/stage.tcl flow/partition/geometry.tcl

# Settings reach every partition file and every partition-* target
PARTITION_TARGETS = $(PARTITION_DIR)/% partition-%

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

ASAP7     = $(FLOW_HOME)/platforms/asap7
ASAP7_LIB = $(ASAP7)/lib/NLDM

$(PARTITION_TARGETS): export PLATFORM_DIR    = $(ASAP7)
$(PARTITION_TARGETS): export TECH_LEF        = $(ASAP7)/lef/asap7_tech_1x_201209.lef
$(PARTITION_TARGETS): export SC_LEF          = $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef
$(PARTITION_TARGETS): export ADDITIONAL_LEFS = $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                                               $(ASAP7)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                                               $(ASAP7)/lef/fakeregfile_128x64.lef \
                                               $(ASAP7)/lef/fakeram7_64x256.lef
$(PARTITION_TARGETS): export LIB_FILES       = $(foreach vt,LVT SLVT RVT,$(wildcard \
                                                 $(ASAP7_LIB)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
                                               $(ASAP7_LIB)/fakeregfile_128x64.lib \
                                               $(ASAP7_LIB)/fakeram7_64x256.lib
$(PARTITION_TARGETS): export PLACE_SITE      = asap7sc7p5t
$(PARTITION_TARGETS): export MAKE_TRACKS     = $(ASAP7)/openRoad/make_tracks.tcl
$(PARTITION_TARGETS): export SDC_FILE        = constraints/age_partition/func.sdc
$(PARTITION_TARGETS): export RESULTS_DIR     = $(PARTITION_DIR)
$(PARTITION_TARGETS): export REPORTS_DIR     = $(PARTITION_DIR)/reports

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Placed cells and taps take 52% of the core less the macros, at 1.7:1. The
# die width, core plus both side strips, is a multiple of 1.728 um, the top's
# placement grid.
$(PARTITION_TARGETS): export CORE_WIDTH        = 152.928
$(PARTITION_TARGETS): export CORE_HEIGHT       = 90.45
$(PARTITION_TARGETS): export CORE_MARGIN_SOUTH = 2.16
$(PARTITION_TARGETS): export CORE_MARGIN_NORTH = 1.08
$(PARTITION_TARGETS): export CORE_MARGIN_SIDE  = 0.432
$(PARTITION_TARGETS): export MIN_ROUTING_LAYER = M2
$(PARTITION_TARGETS): export MAX_ROUTING_LAYER = M6

# ----------------------------------------------------------------------------
# Macro placement
# ----------------------------------------------------------------------------

# The age unit's 256-bit paths need about 1,100 um2 of rows between the two
# macros' pin edges. A narrower channel spills it round the macros.
$(PARTITION_TARGETS): export AGE_CHANNEL     = 26.0
$(PARTITION_TARGETS): export MACRO_HALO      = 1.0

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

$(PARTITION_TARGETS): export TAP_CELL_NAME   = TAPCELL_ASAP7_75t_L
$(PARTITION_TARGETS): export TAP_DISTANCE    = 25

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

$(PARTITION_TARGETS): export SCAN_CHAINS_MAIN = 8

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

$(PARTITION_TARGETS): export PLACE_DENSITY   = 0.62

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

define partition_stage
	@mkdir -p $(PARTITION_DIR)/logs $(PARTITION_DIR)/reports
	$(PNR_RUN) -log $(PARTITION_DIR)/logs/$(1).log $(PARTITION_SCRIPTS)/$(1).tcl
endef

# The RTL's own HIT_QUEUE_DEPTH stands unless a depth is given here
PARTITION_SYNTH_WORDS ?=

$(PARTITION_DIR)/synth.v: $(wildcard rtl/common/*.sv rtl/common/checkers/*.sv rtl/partition/*.sv) \
                          tools/synth_age_partition.tcl constraints/age_partition/func.sdc
	@mkdir -p $(PARTITION_DIR)/logs
	$(SYNTH_RUN) tools/synth_age_partition.tcl $(PARTITION_DIR) $(PARTITION_SYNTH_WORDS) > $(PARTITION_DIR)/logs/synth.log 2>&1

$(PARTITION_DIR)/1_floorplan.odb: $(PARTITION_DIR)/synth.v $(PARTITION_SCRIPTS)/floorplan.tcl $(PARTITION_COMMON) \
                                  $(PARTITION_SCRIPTS)/partition.mk constraints/age_partition/func.sdc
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

$(PARTITION_DIR)/6_3_place.v: $(PARTITION_DIR)/6_3_place.odb $(PARTITION_SCRIPTS)/netlist.tcl
	$(call partition_stage,netlist)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

CHECK_RUN ?= openroad -no_init -exit

# A global route that is not saved shows that every macro pin is reached
partition-route-check: $(PARTITION_DIR)/6_3_place.odb $(PARTITION_SCRIPTS)/route_check.tcl
	$(PNR_RUN) -log $(PARTITION_DIR)/logs/route_check.log $(PARTITION_SCRIPTS)/route_check.tcl

# Holds the placed layout and the settings above to the floorplan and scan
# targets. The second target feeds it a copy with one macro turned R90, which
# it must refuse.
partition-check: $(PARTITION_DIR)/6_3_place.odb scripts/check_partition_layout.tcl
	CHECK_DEF=$(PARTITION_DIR)/6_3_place.def $(CHECK_RUN) scripts/check_partition_layout.tcl \
	    > $(PARTITION_DIR)/reports/layout_check.txt 2>&1 || (grep -E '^(MISS|FAIL)' $(PARTITION_DIR)/reports/layout_check.txt; exit 1)
	@grep -E '^(ok|MISS|PASS|FAIL)' $(PARTITION_DIR)/reports/layout_check.txt

partition-check-turned: $(PARTITION_DIR)/6_3_place.odb scripts/check_partition_layout.tcl
	awk '/^COMPONENTS/ { parts = 1 } parts && !done && /fakeram7_64x256/ { sub(/\) (N|FN) ;/, ") W ;"); done = 1 } { print }' \
	    $(PARTITION_DIR)/6_3_place.def > $(PARTITION_DIR)/turned.def
	! CHECK_DEF=$(PARTITION_DIR)/turned.def $(CHECK_RUN) scripts/check_partition_layout.tcl \
	    > $(PARTITION_DIR)/reports/layout_check_turned.txt 2>&1
	grep '^MISS macro_orientation' $(PARTITION_DIR)/reports/layout_check_turned.txt

# Pictures come from OpenROAD's own viewer, without a display
PICTURE_RUN ?= QT_QPA_PLATFORM=offscreen openroad -no_init -exit

$(PARTITION_DIR)/place.png: $(PARTITION_DIR)/6_3_place.odb flow/common/picture.tcl
	PICTURE_DEF=$(PARTITION_DIR)/6_3_place.def PICTURE_PNG=$@ $(PICTURE_RUN) flow/common/picture.tcl

.PHONY: partition-synth partition-floorplan partition-macros partition-grid partition-taps \
        partition-scan partition-place partition-netlist partition-picture partition-route-check partition-check partition-check-turned

partition-synth:     $(PARTITION_DIR)/synth.v
partition-floorplan: $(PARTITION_DIR)/1_floorplan.odb
partition-macros:    $(PARTITION_DIR)/2_macros.odb
partition-grid:      $(PARTITION_DIR)/3_grid.odb
partition-taps:      $(PARTITION_DIR)/4_taps.odb
partition-scan:      $(PARTITION_DIR)/5_scan.odb
partition-place:     $(PARTITION_DIR)/6_3_place.odb
partition-picture:   $(PARTITION_DIR)/place.png
partition-netlist:   $(PARTITION_DIR)/6_3_place.v
