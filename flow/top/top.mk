# ----------------------------------------------------------------------------
# top.mk
# Synthesis and layout stages of age_engine through global placement
# ----------------------------------------------------------------------------

TOP_DIR     = $(BUILD_DIR)/age_engine
TOP_SCRIPTS = flow/top
TOP_COMMON  = flow/common/stage.tcl

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------

TOP_PARTITION_LEF ?= $(BUILD_DIR)/age_partition/views/age_partition.lef
TOP_PARTITION_LIB ?= $(BUILD_DIR)/age_partition/views/age_partition_slow.lib

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

TOP_ASAP7     = $(FLOW_HOME)/platforms/asap7
TOP_ASAP7_LIB = $(TOP_ASAP7)/lib/NLDM

$(TOP_DIR)/%: export PLATFORM_DIR    = $(TOP_ASAP7)
$(TOP_DIR)/%: export TECH_LEF        = $(TOP_ASAP7)/lef/asap7_tech_1x_201209.lef
$(TOP_DIR)/%: export SC_LEF          = $(TOP_ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef
$(TOP_DIR)/%: export ADDITIONAL_LEFS = $(TOP_ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                                       $(TOP_ASAP7)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                                       $(TOP_PARTITION_LEF)
$(TOP_DIR)/%: export LIB_FILES       = $(foreach vt,LVT SLVT RVT,$(wildcard \
                                         $(TOP_ASAP7_LIB)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
                                       $(TOP_PARTITION_LIB)
$(TOP_DIR)/%: export PLACE_SITE      = asap7sc7p5t
$(TOP_DIR)/%: export MAKE_TRACKS     = $(TOP_ASAP7)/openRoad/make_tracks.tcl
$(TOP_DIR)/%: export DESIGN_NAME     = age_engine
$(TOP_DIR)/%: export SDC_FILE        = constraints/age_engine/func.sdc
$(TOP_DIR)/%: export RESULTS_DIR     = $(TOP_DIR)
$(TOP_DIR)/%: export REPORTS_DIR     = $(TOP_DIR)/reports
$(TOP_DIR)/%: export THREADS         = 4

# ----------------------------------------------------------------------------
# Floorplan (um)
# ----------------------------------------------------------------------------

$(TOP_DIR)/%: export SPINE_HEIGHT    = 30
$(TOP_DIR)/%: export CHANNEL_WIDTH   = 6
$(TOP_DIR)/%: export WEST_MARGIN     = 4
$(TOP_DIR)/%: export EDGE_MARGIN     = 4
$(TOP_DIR)/%: export ROW_HALO        = 1.08
$(TOP_DIR)/%: export IO_PLACER_H     = M4
$(TOP_DIR)/%: export IO_PLACER_V     = M5
$(TOP_DIR)/%: export MIN_ROUTING_LAYER = M2
$(TOP_DIR)/%: export MAX_ROUTING_LAYER = M7

# ----------------------------------------------------------------------------
# Taps and power grid
# ----------------------------------------------------------------------------

$(TOP_DIR)/%: export TAP_CELL_NAME   = TAPCELL_ASAP7_75t_L
$(TOP_DIR)/%: export TAP_DISTANCE    = 25
$(TOP_DIR)/%: export M7_STRAP_PITCH  = 10.8

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

$(TOP_DIR)/%: export DONT_USE_CELLS        = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* ICG* DFFL* DFFASRHQN* DHL* DLL*
$(TOP_DIR)/%: export PORT_BUFFER_CELL      = BUFx4_ASAP7_75t_R
$(TOP_DIR)/%: export PLACE_DENSITY         = 0.55
$(TOP_DIR)/%: export SPINE_MIDDLE_WIDTH    = 100
$(TOP_DIR)/%: export COLUMN_NODE_WIDTH     = 30
$(TOP_DIR)/%: export COLUMN_NODE_PATTERN   = g_column*%d*.u_column.*
$(TOP_DIR)/%: export SPINE_MIDDLE_PATTERNS = u_sequencer.* u_merge.* u_delete_queue.* u_notify.* u_learn_filter.*

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# Pictures come from OpenROAD's own viewer, without a display
PICTURE_RUN ?= QT_QPA_PLATFORM=offscreen openroad -no_init -exit

define top_stage
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	$(PNR_RUN) -log $(TOP_DIR)/logs/$(basename $(notdir $@)).log $(1)
endef

$(TOP_DIR)/synth.v: $(wildcard rtl/common/*.sv rtl/partition/*.sv rtl/top/*.sv) \
                    tools/synth_age_engine.tcl constraints/age_engine/func.sdc $(TOP_PARTITION_LIB)
	@mkdir -p $(TOP_DIR)/logs
	$(SYNTH_RUN) tools/synth_age_engine.tcl $(TOP_DIR) $(TOP_PARTITION_LIB) > $(TOP_DIR)/logs/synth.log 2>&1

$(TOP_DIR)/1_floorplan.odb: $(TOP_DIR)/synth.v $(TOP_PARTITION_LEF) $(TOP_SCRIPTS)/floorplan.tcl $(TOP_COMMON)
	$(call top_stage,$(TOP_SCRIPTS)/floorplan.tcl)

$(TOP_DIR)/2_taps.odb: $(TOP_DIR)/1_floorplan.odb $(TOP_SCRIPTS)/taps.tcl
	$(call top_stage,$(TOP_SCRIPTS)/taps.tcl)

$(TOP_DIR)/3_grid.odb: $(TOP_DIR)/2_taps.odb $(TOP_SCRIPTS)/grid.tcl
	$(call top_stage,$(TOP_SCRIPTS)/grid.tcl)

$(TOP_DIR)/3_scan.odb: $(TOP_DIR)/3_grid.odb $(TOP_SCRIPTS)/scan_swap.tcl
	$(call top_stage,$(TOP_SCRIPTS)/scan_swap.tcl)

$(TOP_DIR)/4_1_place.odb: $(TOP_DIR)/3_scan.odb $(TOP_SCRIPTS)/place_first.tcl
	$(call top_stage,$(TOP_SCRIPTS)/place_first.tcl)

$(TOP_DIR)/4_2_stitch.odb: $(TOP_DIR)/4_1_place.odb $(TOP_SCRIPTS)/scan_stitch.tcl
	$(call top_stage,$(TOP_SCRIPTS)/scan_stitch.tcl)

$(TOP_DIR)/4_3_place.odb: $(TOP_DIR)/4_2_stitch.odb $(TOP_SCRIPTS)/place.tcl constraints/age_engine/func.sdc
	$(call top_stage,$(TOP_SCRIPTS)/place.tcl)

$(TOP_DIR)/floorplan.png: $(TOP_DIR)/3_grid.odb $(TOP_SCRIPTS)/picture.tcl
	PICTURE_DEF=$(TOP_DIR)/3_grid.def PICTURE_PNG=$@ $(PICTURE_RUN) $(TOP_SCRIPTS)/picture.tcl

$(TOP_DIR)/place.png: $(TOP_DIR)/4_3_place.odb $(TOP_SCRIPTS)/picture.tcl
	PICTURE_DEF=$(TOP_DIR)/4_3_place.def PICTURE_PNG=$@ $(PICTURE_RUN) $(TOP_SCRIPTS)/picture.tcl

.PHONY: top-synth top-floorplan top-taps top-grid top-scan top-place top-pictures

top-synth:     $(TOP_DIR)/synth.v
top-floorplan: $(TOP_DIR)/1_floorplan.odb
top-taps:      $(TOP_DIR)/2_taps.odb
top-grid:      $(TOP_DIR)/3_grid.odb
top-scan:      $(TOP_DIR)/3_scan.odb
top-place:     $(TOP_DIR)/4_3_place.odb
top-pictures:  $(TOP_DIR)/floorplan.png $(TOP_DIR)/place.png
