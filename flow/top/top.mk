# ----------------------------------------------------------------------------
# top.mk
# Synthesis and layout stages of age_engine through global placement
# ----------------------------------------------------------------------------

TOP_DIR     = $(BUILD_DIR)/age_engine
TOP_SCRIPTS = flow/top
TOP_COMMON  = flow/common/stage.tcl

# Settings reach every top file and every top-* target
TOP_TARGETS = $(TOP_DIR)/% top-%

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------

TOP_PARTITION_VIEWS ?= $(BUILD_DIR)/age_partition/views
TOP_PARTITION_LEF    = $(TOP_PARTITION_VIEWS)/age_partition.lef
TOP_PARTITION_LIB    = $(TOP_PARTITION_VIEWS)/age_partition_slow.lib
TOP_PARTITION_GDS   ?= $(BUILD_DIR)/age_partition/10_final.gds

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

TOP_ASAP7     = $(FLOW_HOME)/platforms/asap7
TOP_ASAP7_LIB = $(TOP_ASAP7)/lib/NLDM

$(TOP_TARGETS): export PLATFORM_DIR    = $(TOP_ASAP7)
$(TOP_TARGETS): export TECH_LEF        = $(TOP_ASAP7)/lef/asap7_tech_1x_201209.lef
$(TOP_TARGETS): export SC_LEF          = $(TOP_ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef
$(TOP_TARGETS): export ADDITIONAL_LEFS = $(TOP_ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                                       $(TOP_ASAP7)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                                       $(TOP_PARTITION_LEF)
$(TOP_TARGETS): export LIB_FILES       = $(foreach vt,LVT SLVT RVT,$(wildcard \
                                         $(TOP_ASAP7_LIB)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
                                       $(TOP_PARTITION_LIB)
$(TOP_TARGETS): export PLACE_SITE      = asap7sc7p5t
$(TOP_TARGETS): export PARTITION_SLOW_LIB = $(TOP_PARTITION_LIB)
$(TOP_TARGETS): export MAKE_TRACKS     = $(TOP_ASAP7)/openRoad/make_tracks.tcl
$(TOP_TARGETS): export DESIGN_NAME     = age_engine
$(TOP_TARGETS): export SDC_FILE        = constraints/age_engine/flow.sdc
$(TOP_TARGETS): export RESULTS_DIR     = $(TOP_DIR)
$(TOP_TARGETS): export REPORTS_DIR     = $(TOP_DIR)/reports
# Pinned, so that a layout repeats exactly whatever make is given
$(TOP_TARGETS): override export THREADS = 4

# Slow and fast corners side by side, for the repair stages from the tree on
top_corner = $(foreach vt,LVT SLVT RVT,$(foreach lib,AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz \
                 OA_%_nldm_211120.lib.gz SEQ_%_nldm_220123.lib SIMPLE_%_nldm_211120.lib.gz, \
                 $(TOP_ASAP7_LIB)/asap7sc7p5t_$(subst %,$(vt)_$(1),$(lib)))) \
             $(TOP_PARTITION_VIEWS)/age_partition_$(2).lib

$(TOP_TARGETS): export SLOW_LIB_FILES  = $(call top_corner,SS,slow)
$(TOP_TARGETS): export FAST_LIB_FILES  = $(call top_corner,FF,fast)

# ----------------------------------------------------------------------------
# Floorplan (um)
# ----------------------------------------------------------------------------

$(TOP_TARGETS): export SPINE_HEIGHT    = 31.32
$(TOP_TARGETS): export CHANNEL_WIDTH   = 6
$(TOP_TARGETS): export WEST_MARGIN     = 4
$(TOP_TARGETS): export EDGE_MARGIN     = 4
$(TOP_TARGETS): export SOUTH_MARGIN    = 2.16
$(TOP_TARGETS): export ROW_HALO        = 1.08
$(TOP_TARGETS): export IO_PLACER_H     = M4
$(TOP_TARGETS): export IO_PLACER_V     = M5
$(TOP_TARGETS): export MIN_ROUTING_LAYER = M2
$(TOP_TARGETS): export MAX_ROUTING_LAYER = M7

# ----------------------------------------------------------------------------
# Taps and power grid
# ----------------------------------------------------------------------------

$(TOP_TARGETS): export TAP_CELL_NAME   = TAPCELL_ASAP7_75t_L
$(TOP_TARGETS): export TAP_DISTANCE    = 25
$(TOP_TARGETS): export M7_STRAP_PITCH  = 10.8

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

$(TOP_TARGETS): export DONT_USE_CELLS        = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* ICG* DFFL* DFFASRHQN* DHL* DLL*
$(TOP_TARGETS): export PORT_BUFFER_CELL      = BUFx4_ASAP7_75t_R
$(TOP_TARGETS): export PLACE_DENSITY         = 0.55
$(TOP_TARGETS): export SPINE_MIDDLE_WIDTH    = 100
$(TOP_TARGETS): export COLUMN_NODE_WIDTH     = 30
$(TOP_TARGETS): export COLUMN_NODE_PATTERN   = g_column*%d*.u_column.*
$(TOP_TARGETS): export SPINE_MIDDLE_PATTERNS = u_sequencer.* u_merge.* u_delete_queue.* u_notify.* u_learn_filter.*
# With 1, the buffers that the tree and the repairs add join the region of
# the cells that they connect (join_regions in flow/common/stage.tcl)
TOP_REGION_BUFFERS ?= 0
$(TOP_TARGETS): export REGION_BUFFERS = $(TOP_REGION_BUFFERS)

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Every stage loads the slow and fast corners, for the reason given in the
# partition's settings
$(TOP_TARGETS): export CORNERS = slow fast

# Trunk buffers every 80 um along the spine keep the slew at the partition
# pins near 50 ps at SS. Each register tap drives a tree of the tree
# builder, and delay buffers balance taps and partitions.
$(TOP_TARGETS): export CTS_WIRE_LAYER    = M7
$(TOP_TARGETS): export CTS_TRUNK_BUFFER  = BUFx12f_ASAP7_75t_L
$(TOP_TARGETS): export CTS_TRUNK_STEP    = 80
$(TOP_TARGETS): export CTS_TAP_BUFFER    = BUFx12f_ASAP7_75t_L
$(TOP_TARGETS): export CTS_BUFFERS       = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
$(TOP_TARGETS): export CTS_ROOT_BUFFER   = BUFx12_ASAP7_75t_L
$(TOP_TARGETS): export CTS_MAX_SKEW      = 20
$(TOP_TARGETS): export CTS_CLUSTER_SIZE     = 30
$(TOP_TARGETS): export CTS_CLUSTER_DIAMETER = 40
# Leaf drivers whose register clock pins, on placement estimates at SS, see
# over 45 ps take the next size of the list. Leaves of 30 delete-queue flops
# otherwise reached 61 ps at TT in sign-off, against 60 ps.
$(TOP_TARGETS): export CTS_LEAF_SLEW_PS     = 45
$(TOP_TARGETS): export CTS_LEAF_SIZES       = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L \
                                              BUFx16f_ASAP7_75t_L
$(TOP_TARGETS): export CTS_DELAY_BUFFER  = BUFx4_ASAP7_75t_L
$(TOP_TARGETS): export CTS_GATE_CELL     = ICGx4_ASAP7_75t_L
$(TOP_TARGETS): export CTS_BALANCE_STEP  = 15
$(TOP_TARGETS): export CTS_BALANCE_LIMIT = 16

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

$(TOP_TARGETS): export SETUP_SLACK_MARGIN       = 10
$(TOP_TARGETS): export HOLD_SLACK_MARGIN        = 10
$(TOP_TARGETS): export HOLD_DELAY_CELLS         = HB*
$(TOP_TARGETS): export GROUTE_HOLD_SLACK_MARGIN = 5
# Paths through the crowded middle of the spine lost up to 60 ps from
# global routes to extraction, so repair on global routes aims higher.
$(TOP_TARGETS): export GROUTE_SETUP_SLACK_MARGIN = 50
$(TOP_TARGETS): export GROUTE_REPAIR_ROUNDS     = 2

# On the routed database: hold is padded to 5 ps on extracted wires, setup
# is repaired where it misses, and slew and load misses are mended first.
$(TOP_TARGETS): export ECO_HOLD_MARGIN       = 5
TOP_ECO_SETUP_MARGIN ?= 10
$(TOP_TARGETS): export ECO_SETUP_MARGIN      = $(TOP_ECO_SETUP_MARGIN)
# Setup repair may not use the weakest inverters: its INVx1 pairs across
# 100 um of spine broke the 320 ps slew limit once routed.
$(TOP_TARGETS): export ECO_SETUP_DONT_USE    = INVx1_* INVxp33_* INVxp67_*
$(TOP_TARGETS): export ECO_DESIGN_REPAIR     = 1
# Hold padding keeps 5 ps of setup, and design repair aims 10% inside the
# slew and load limits, since the flow's two-corner session reads both a few
# percent better than sign-off
TOP_ECO_HOLD_SETUP_MARGIN ?= 5
$(TOP_TARGETS): export ECO_HOLD_SETUP_MARGIN = $(TOP_ECO_HOLD_SETUP_MARGIN)
$(TOP_TARGETS): export ECO_SLEW_MARGIN       = 10
# Leaf groups more than 22 ps ahead of the mean at SS, late, get a delay
# buffer, which keeps port registers inside sign-off's 30 ps
$(TOP_TARGETS): export ECO_CLOCK_EARLY_PS   = 22
$(TOP_TARGETS): export ECO_CLOCK_DELAY_CELL = BUFx4_ASAP7_75t_L
# Outputs of the partitions with more slew at the pin than design repair
# aims at (320 ps less its 10%) get a buffer at the pin in the first round,
# of the cell that TOP_ECO_PIN_BUFFER_CELL names; the base names none
TOP_ECO_PIN_BUFFER_CELL ?=
$(TOP_TARGETS): export ECO_PIN_BUFFER_CELL    = $(TOP_ECO_PIN_BUFFER_CELL)
$(TOP_TARGETS): export ECO_PIN_BUFFER_SLEW_PS = 288
# Rounds of repair on the routed database, each judged on the parasitics
# that the round before extracted
TOP_ECO_ROUNDS ?= 1
$(TOP_TARGETS): export ECO_ROUNDS = $(TOP_ECO_ROUNDS)

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

$(TOP_TARGETS): export GROUTE_ADJUSTMENT            = 0.25
$(TOP_TARGETS): export DETAILED_ROUTE_END_ITERATION = 64
$(TOP_TARGETS): export DETAILED_ROUTE_SEED          = 0
$(TOP_TARGETS): export DETAILED_ROUTE_CALLS         = 3
# Rows take the implant of their neighbours, so every flavour's fill is given
$(TOP_TARGETS): export FILL_CELLS = $(foreach vt,L SL R,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

# The partitions' GDS goes in whole. Its SRAMs have no layout and stay empty.
# The reader finds files from the DEF's folder, so they are given whole.
TOP_GDS_CELLS = $(foreach vt,L SL R,$(TOP_ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(TOP_PARTITION_GDS)
TOP_GDS_EMPTY = fakeregfile_.*|fakeram7_.*

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# Pictures come from OpenROAD's own viewer, without a display
PICTURE_RUN ?= QT_QPA_PLATFORM=offscreen openroad -no_init -exit

define top_stage
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	$(PNR_RUN) -log $(TOP_DIR)/logs/$(basename $(notdir $@)).log $(1)
endef

# Each stage waits on a content stamp of its inputs and settings, so only a
# change of content redoes it.
TOP_STAMPS = $(TOP_DIR)/stamps
TOP_RTL    = $(sort $(wildcard rtl/common/*.sv rtl/common/checkers/*.sv rtl/partition/*.sv rtl/top/*.sv))
TOP_SDC    = constraints/age_engine/flow.sdc constraints/age_engine/func.sdc

$(eval $(call content_stamp,$(TOP_STAMPS)/synth.sha256, \
    $(TOP_RTL) tools/synth_age_engine.tcl $(TOP_SDC) $(TOP_PARTITION_LIB)))
$(TOP_DIR)/synth.v: $(TOP_STAMPS)/synth.sha256
	@mkdir -p $(TOP_DIR)/logs
	$(SYNTH_RUN) tools/synth_age_engine.tcl $(TOP_DIR) $(TOP_PARTITION_LIB) > $(TOP_DIR)/logs/synth.log 2>&1

# The final drop gives the base's pin plan (flow/common/confirm.mk)
TOP_PIN_PLAN ?=
$(TOP_TARGETS): export PIN_PLAN = $(TOP_PIN_PLAN)

$(eval $(call content_stamp,$(TOP_STAMPS)/floorplan.sha256, \
    $(TOP_DIR)/synth.v $(TOP_PARTITION_LEF) $(TOP_SCRIPTS)/floorplan.tcl $(TOP_COMMON) $(TOP_SDC) \
    $(TOP_PIN_PLAN), \
    SPINE_HEIGHT CHANNEL_WIDTH WEST_MARGIN EDGE_MARGIN SOUTH_MARGIN ROW_HALO IO_PLACER_H IO_PLACER_V))
$(TOP_DIR)/1_floorplan.odb: $(TOP_STAMPS)/floorplan.sha256
	$(call top_stage,$(TOP_SCRIPTS)/floorplan.tcl)

$(eval $(call content_stamp,$(TOP_STAMPS)/taps.sha256, \
    $(TOP_DIR)/1_floorplan.odb $(TOP_SCRIPTS)/taps.tcl $(TOP_COMMON),ROW_HALO TAP_CELL_NAME TAP_DISTANCE))
$(TOP_DIR)/2_taps.odb: $(TOP_STAMPS)/taps.sha256
	$(call top_stage,$(TOP_SCRIPTS)/taps.tcl)

$(eval $(call content_stamp,$(TOP_STAMPS)/grid.sha256, \
    $(TOP_DIR)/2_taps.odb $(TOP_SCRIPTS)/grid.tcl $(TOP_COMMON),M7_STRAP_PITCH))
$(TOP_DIR)/3_grid.odb: $(TOP_STAMPS)/grid.sha256
	$(call top_stage,$(TOP_SCRIPTS)/grid.tcl)

$(eval $(call content_stamp,$(TOP_STAMPS)/scan_swap.sha256, \
    $(TOP_DIR)/3_grid.odb $(TOP_SCRIPTS)/scan_swap.tcl $(TOP_COMMON)))
$(TOP_DIR)/3_scan.odb: $(TOP_STAMPS)/scan_swap.sha256
	$(call top_stage,$(TOP_SCRIPTS)/scan_swap.tcl)

$(eval $(call content_stamp,$(TOP_STAMPS)/place_first.sha256, \
    $(TOP_DIR)/3_scan.odb $(TOP_SCRIPTS)/place_first.tcl $(TOP_COMMON), \
    CORNERS DONT_USE_CELLS PLACE_DENSITY SPINE_MIDDLE_WIDTH COLUMN_NODE_WIDTH COLUMN_NODE_PATTERN \
    SPINE_MIDDLE_PATTERNS))
$(TOP_DIR)/4_1_place.odb: $(TOP_STAMPS)/place_first.sha256
	$(call top_stage,$(TOP_SCRIPTS)/place_first.tcl)

$(eval $(call content_stamp,$(TOP_STAMPS)/scan_stitch.sha256, \
    $(TOP_DIR)/4_1_place.odb $(TOP_SCRIPTS)/scan_stitch.tcl $(TOP_COMMON)))
$(TOP_DIR)/4_2_stitch.odb: $(TOP_STAMPS)/scan_stitch.sha256
	$(call top_stage,$(TOP_SCRIPTS)/scan_stitch.tcl)

$(eval $(call content_stamp,$(TOP_STAMPS)/place.sha256, \
    $(TOP_DIR)/4_2_stitch.odb $(TOP_SCRIPTS)/place.tcl $(TOP_COMMON) $(TOP_SDC), \
    CORNERS DONT_USE_CELLS PLACE_DENSITY PORT_BUFFER_CELL))
$(TOP_DIR)/4_3_place.odb: $(TOP_STAMPS)/place.sha256
	$(call top_stage,$(TOP_SCRIPTS)/place.tcl)

$(eval $(call content_stamp,$(TOP_STAMPS)/cts.sha256, \
    $(TOP_DIR)/4_3_place.odb $(TOP_SCRIPTS)/cts.tcl $(TOP_COMMON) $(TOP_SDC) $(TOP_PARTITION_LIB) \
    $(TOP_PARTITION_VIEWS)/age_partition_fast.lib tools/layout_settings.tcl, \
    CORNERS DONT_USE_CELLS CTS_WIRE_LAYER CTS_TRUNK_BUFFER CTS_TRUNK_STEP CTS_TAP_BUFFER CTS_BUFFERS \
    CTS_ROOT_BUFFER CTS_MAX_SKEW CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_LEAF_SLEW_PS CTS_LEAF_SIZES \
    CTS_TOOL_ARGS CTS_DELAY_BUFFER CTS_GATE_CELL CTS_BALANCE_STEP \
    CTS_BALANCE_LIMIT SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN HOLD_DELAY_CELLS REPAIR_TOOL_ARGS REGION_BUFFERS))
$(TOP_DIR)/5_cts.odb: $(TOP_STAMPS)/cts.sha256
	$(call top_stage,$(TOP_SCRIPTS)/cts.tcl)

$(eval $(call content_stamp,$(TOP_STAMPS)/global_route.sha256, \
    $(TOP_DIR)/5_cts.odb $(TOP_SCRIPTS)/global_route.tcl $(TOP_COMMON) tools/layout_settings.tcl, \
    CORNERS DONT_USE_CELLS GROUTE_ADJUSTMENT GROUTE_HOLD_SLACK_MARGIN GROUTE_SETUP_SLACK_MARGIN \
    GROUTE_REPAIR_ROUNDS HOLD_DELAY_CELLS HOLD_TOOL_ARGS REPAIR_TOOL_ARGS REGION_BUFFERS))
$(TOP_DIR)/6_groute.odb: $(TOP_STAMPS)/global_route.sha256
	$(call top_stage,$(TOP_SCRIPTS)/global_route.tcl)

$(eval $(call content_stamp,$(TOP_STAMPS)/route.sha256, \
    $(TOP_DIR)/6_groute.odb $(TOP_SCRIPTS)/route.tcl $(TOP_COMMON), \
    DETAILED_ROUTE_END_ITERATION DETAILED_ROUTE_SEED FILL_CELLS))
$(TOP_DIR)/7_route.odb: $(TOP_STAMPS)/route.sha256
	$(call top_stage,$(TOP_SCRIPTS)/route.tcl)

# The last misses are repaired on the routed database, from its extracted
# parasitics
$(eval $(call content_stamp,$(TOP_STAMPS)/eco.sha256, \
    $(TOP_DIR)/7_route.odb flow/common/eco.tcl $(TOP_COMMON) tools/layout_settings.tcl, \
    CORNERS ECO_HOLD_MARGIN ECO_SETUP_MARGIN ECO_DESIGN_REPAIR ECO_TOOL_ARGS HOLD_DELAY_CELLS \
    ECO_CLOCK_EARLY_PS ECO_CLOCK_DELAY_CELL ECO_HOLD_SETUP_MARGIN ECO_SLEW_MARGIN ECO_SETUP_DONT_USE REPAIR_TOOL_ARGS DETAILED_ROUTE_END_ITERATION DETAILED_ROUTE_SEED DETAILED_ROUTE_CALLS FILL_CELLS \
    ECO_ROUNDS REGION_BUFFERS ECO_PIN_BUFFER_CELL ECO_PIN_BUFFER_SLEW_PS))
$(TOP_DIR)/7_eco.odb: $(TOP_STAMPS)/eco.sha256
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	ECO_FROM=7_route.odb ECO_TO=7_eco.odb $(PNR_RUN) -log $(TOP_DIR)/logs/7_eco.log flow/common/eco.tcl

# The final stage writes the database, DEF, netlist and parasitics together
$(eval $(call content_stamp,$(TOP_STAMPS)/final.sha256, \
    $(TOP_DIR)/7_eco.odb $(TOP_SCRIPTS)/final.tcl $(TOP_COMMON) $(TOP_SDC),CORNERS))
$(TOP_DIR)/8_final.odb $(TOP_DIR)/8_final.def $(TOP_DIR)/8_final.v $(TOP_DIR)/8_final.spef &: \
        $(TOP_STAMPS)/final.sha256
	$(call top_stage,$(TOP_SCRIPTS)/final.tcl)

$(eval $(call content_stamp,$(TOP_STAMPS)/gds.sha256, \
    $(TOP_DIR)/8_final.def flow/common/stream_gds.py $(TOP_GDS_CELLS)))
$(TOP_DIR)/8_final.gds: $(TOP_STAMPS)/gds.sha256
	klayout -zz -r flow/common/stream_gds.py -rd def_file=$(TOP_DIR)/8_final.def -rd gds_file=$@ \
	    -rd tech_file=$(TOP_ASAP7)/KLayout/asap7.lyt -rd lef_files="$(abspath $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS))" \
	    -rd cell_gds="$(abspath $(TOP_GDS_CELLS))" -rd empty_cells="$(TOP_GDS_EMPTY)" \
	    > $(TOP_DIR)/logs/gds.log 2>&1

$(TOP_DIR)/route.png: $(TOP_DIR)/8_final.def $(TOP_SCRIPTS)/picture.tcl
	PICTURE_DEF=$(TOP_DIR)/8_final.def PICTURE_PNG=$@ PICTURE_WIDTH=1600 PICTURE_LAYERS="M2 M3 M4 M5 M6 M7" $(PICTURE_RUN) $(TOP_SCRIPTS)/picture.tcl

# The same layout without the supply nets, whose straps on M6 and M7 cover
# the spine and the partitions' outlines in the routed picture, and with
# the wires of M2 and M3 alone; and the middle of the spine, 150 um of it,
# with its cells alone
$(TOP_DIR)/overview.png: $(TOP_DIR)/8_final.def $(TOP_SCRIPTS)/picture.tcl
	PICTURE_SUPPLY=0 PICTURE_DEF=$(TOP_DIR)/8_final.def PICTURE_PNG=$@ PICTURE_WIDTH=1600 PICTURE_LAYERS="M2 M3" \
	    $(PICTURE_RUN) $(TOP_SCRIPTS)/picture.tcl
$(TOP_DIR)/spine.png: $(TOP_DIR)/8_final.def $(TOP_SCRIPTS)/picture.tcl
	PICTURE_SUPPLY=0 PICTURE_AREA="250 95 400 133" PICTURE_DEF=$(TOP_DIR)/8_final.def PICTURE_PNG=$@ PICTURE_WIDTH=1600 PICTURE_LAYERS="" \
	    $(PICTURE_RUN) $(TOP_SCRIPTS)/picture.tcl

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Flat timing reads the partitions' own netlist and parasitics, so their
# SRAMs take the kit's views in place of the partitions' timing models.
top_flat_libs = $(filter-out %/age_partition_$(2).lib,$(call top_corner,$(1),$(2))) \
                $(TOP_ASAP7_LIB)/fakeregfile_128x64.lib $(TOP_ASAP7_LIB)/fakeram7_64x256.lib

define top_flat_timing
	LIB_FILES="$(call top_flat_libs,$(1),$(2))" FLAT_CORNER=$(2) FLAT_MODES=$(3) \
	    TOP_NETLIST=$(TOP_DIR)/8_final.v TOP_SPEF=$(TOP_DIR)/8_final.spef \
	    PARTITION_NETLIST=$(TOP_PARTITION_VIEWS)/age_partition.v PARTITION_SPEF=$(TOP_PARTITION_VIEWS)/age_partition.spef \
	    FLAT_REPORT=$(TOP_DIR)/reports/flat_$(2)_$(3).txt \
	    $(PNR_RUN) -log $(TOP_DIR)/logs/flat_$(2)_$(3).log scripts/flat_timing.tcl
endef

# Every mode at SS for setup and FF for hold; the reports stand even where
# one misses, and the target fails after all four have run.
top-flat-timing: $(TOP_DIR)/8_final.v $(TOP_DIR)/8_final.spef scripts/flat_timing.tcl
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	status=0; \
	$(call top_flat_timing,SS,slow,func) || status=1; \
	$(call top_flat_timing,SS,slow,shift) || status=1; \
	$(call top_flat_timing,FF,fast,func) || status=1; \
	$(call top_flat_timing,FF,fast,shift) || status=1; \
	cat $(TOP_DIR)/reports/flat_*.txt; exit $$status

# The learn_valid port's net loses its parasitics in a copy of the top's SPEF.
# Flat timing must fail on it.
FLAT_CUT_SPEF = $(TOP_DIR)/reports/flat_cut.spef

top-flat-timing-cut: $(TOP_DIR)/8_final.v $(TOP_DIR)/8_final.spef scripts/flat_timing.tcl scripts/spef_drop_net.py
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	python3 scripts/spef_drop_net.py $(TOP_DIR)/8_final.spef $(FLAT_CUT_SPEF) learn_valid
	! LIB_FILES="$(call top_flat_libs,SS,slow)" FLAT_CORNER=slow FLAT_MODES=func \
	    TOP_NETLIST=$(TOP_DIR)/8_final.v TOP_SPEF=$(FLAT_CUT_SPEF) \
	    PARTITION_NETLIST=$(TOP_PARTITION_VIEWS)/age_partition.v PARTITION_SPEF=$(TOP_PARTITION_VIEWS)/age_partition.spef \
	    FLAT_REPORT=$(TOP_DIR)/reports/flat_cut.txt \
	    $(PNR_RUN) -log $(TOP_DIR)/logs/flat_cut.log scripts/flat_timing.tcl
	grep 'no parasitics: learn_valid' $(TOP_DIR)/logs/flat_cut.log
	grep -q '^FAIL: 1 drivers with loads have no parasitics' $(TOP_DIR)/logs/flat_cut.log
	rm -f $(FLAT_CUT_SPEF)

# Insertion delay and the port registers' offset from their clock's mean on
# the routed layout, one corner a session, against sign-off's 30 ps
TOP_PORT_SPREAD_LIMIT_PS ?= 30

define top_clock_check
	LIB_FILES="$(call top_corner,$(1),$(2))" CHECK_CORNER=$(2) CHECK_DEF=$(TOP_DIR)/8_final.def \
	    CHECK_SPEF=$(TOP_DIR)/8_final.spef SDC_FILE=constraints/age_engine/func.sdc CHECK_STATIC_PORTS="scan_en test_mode" \
	    PORT_SPREAD_LIMIT_PS=$(TOP_PORT_SPREAD_LIMIT_PS) CHECK_REPORT=$(TOP_DIR)/reports/clock_ports_$(2).txt \
	    $(CHECK_RUN) scripts/clock_ports.tcl > $(TOP_DIR)/logs/clock_ports_$(2).log 2>&1
endef

top-clock-check: $(TOP_DIR)/8_final.def $(TOP_DIR)/8_final.spef scripts/clock_ports.tcl
	status=0; \
	$(call top_clock_check,SS,slow) || status=1; \
	$(call top_clock_check,FF,fast) || status=1; \
	cat $(TOP_DIR)/reports/clock_ports_slow.txt $(TOP_DIR)/reports/clock_ports_fast.txt; exit $$status

# The chip's M8 straps set the feed points of the IR analysis. The pitch is
# the one that the integration notes promise.
TOP_FEED_PITCH ?= 21.6

$(TOP_DIR)/feed_points.toml: $(TOP_DIR)/3_grid.odb scripts/feed_points.tcl
	FEED_DEF=$(TOP_DIR)/3_grid.def FEED_PITCH=$(TOP_FEED_PITCH) FEED_OUT=$@ \
	    $(CHECK_RUN) scripts/feed_points.tcl > $(TOP_DIR)/logs/feed_points.log 2>&1

$(TOP_DIR)/floorplan.png: $(TOP_DIR)/3_grid.odb $(TOP_SCRIPTS)/picture.tcl
	PICTURE_DEF=$(TOP_DIR)/3_grid.def PICTURE_PNG=$@ PICTURE_WIDTH=6000 PICTURE_LAYERS=M7 $(PICTURE_RUN) $(TOP_SCRIPTS)/picture.tcl

$(TOP_DIR)/place.png: $(TOP_DIR)/4_3_place.odb $(TOP_SCRIPTS)/picture.tcl
	PICTURE_DEF=$(TOP_DIR)/4_3_place.def PICTURE_PNG=$@ PICTURE_WIDTH=6000 PICTURE_LAYERS=M7 $(PICTURE_RUN) $(TOP_SCRIPTS)/picture.tcl

.PHONY: top-synth top-floorplan top-taps top-grid top-scan top-place top-cts top-groute top-route \
        top-eco top-final top-gds top-pictures top-route-picture top-overview-picture top-flat-timing top-clock-check \
        top-feed-points

top-synth:     $(TOP_DIR)/synth.v
top-floorplan: $(TOP_DIR)/1_floorplan.odb
top-taps:      $(TOP_DIR)/2_taps.odb
top-grid:      $(TOP_DIR)/3_grid.odb
top-scan:      $(TOP_DIR)/3_scan.odb
top-place:     $(TOP_DIR)/4_3_place.odb
top-cts:       $(TOP_DIR)/5_cts.odb
top-groute:    $(TOP_DIR)/6_groute.odb
top-route:     $(TOP_DIR)/7_route.odb
top-eco:       $(TOP_DIR)/7_eco.odb
top-final:     $(TOP_DIR)/8_final.odb
top-gds:       $(TOP_DIR)/8_final.gds
top-route-picture: $(TOP_DIR)/route.png
top-overview-picture: $(TOP_DIR)/overview.png $(TOP_DIR)/spine.png
top-feed-points: $(TOP_DIR)/feed_points.toml
top-pictures:  $(TOP_DIR)/floorplan.png $(TOP_DIR)/place.png

# Runs a script of one's own in a stage's settings, both corners loaded
# (make top-script SCRIPT=file.tcl)
top-script: export CORNERS = slow fast
top-script:
	$(PNR_RUN) $(SCRIPT)
.PHONY: top-script
