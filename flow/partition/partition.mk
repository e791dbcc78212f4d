# ----------------------------------------------------------------------------
# partition.mk
# Layout stages and hand-off views of age_partition
# ----------------------------------------------------------------------------

PARTITION_DIR     = $(BUILD_DIR)/age_partition
PARTITION_SCRIPTS = flow/partition
PARTITION_COMMON  = flow/common/stage.tcl flow/partition/geometry.tcl \
                    constraints/age_partition/flow.sdc constraints/age_partition/func.sdc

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
# Liberty of one corner (SS, TT or FF), all three flavours and the SRAMs.
# The SRAMs have one view, which every corner takes.
ASAP7_CELL_LIBS = AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz \
                  SEQ_%_nldm_220123.lib SIMPLE_%_nldm_211120.lib.gz
asap7_corner = $(foreach vt,LVT SLVT RVT,$(foreach lib,$(ASAP7_CELL_LIBS), \
                   $(ASAP7_LIB)/asap7sc7p5t_$(subst %,$(vt)_$(1),$(lib)))) \
               $(ASAP7_LIB)/fakeregfile_128x64.lib $(ASAP7_LIB)/fakeram7_64x256.lib

$(PARTITION_TARGETS): export LIB_FILES       = $(call asap7_corner,SS)
$(PARTITION_TARGETS): export SLOW_LIB_FILES  = $(call asap7_corner,SS)
$(PARTITION_TARGETS): export FAST_LIB_FILES  = $(call asap7_corner,FF)
$(PARTITION_TARGETS): export TYPICAL_LIB_FILES = $(call asap7_corner,TT)
$(PARTITION_TARGETS): export PLACE_SITE      = asap7sc7p5t
$(PARTITION_TARGETS): export MAKE_TRACKS     = $(ASAP7)/openRoad/make_tracks.tcl
$(PARTITION_TARGETS): export SDC_FILE        = constraints/age_partition/flow.sdc
$(PARTITION_TARGETS): export RESULTS_DIR     = $(PARTITION_DIR)
# Pinned, so that a layout repeats exactly whatever make is given
$(PARTITION_TARGETS): override export THREADS = 8
$(PARTITION_TARGETS): export REPORTS_DIR     = $(PARTITION_DIR)/reports

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Placed cells and taps take 52% of the core less the macros, at 1.7:1. The
# die width, core plus both side strips, is a multiple of 1.728 um, the top's
# placement grid. The height of 338 rows puts the die at 14,533 um2, inside
# the specification's band, and leaves every macro where it was.
$(PARTITION_TARGETS): export CORE_WIDTH        = 152.928
$(PARTITION_TARGETS): export CORE_HEIGHT       = 91.26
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

# Port buffers are named rather than left to the step. Every input needs
# hold padding against the clock tree's latency, so inputs take a delay
# cell and outputs a plain buffer. A plain buffer at the inputs too took 720
# more hold buffers, and the router could not close bank 4's pin column.
$(PARTITION_TARGETS): export INPUT_BUFFER_CELL  = HB1xp67_ASAP7_75t_R
$(PARTITION_TARGETS): export OUTPUT_BUFFER_CELL = BUFx2_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Every stage loads the slow and fast corners in one session. From the tree
# on, setup is repaired at the slow corner and hold at the fast one. Set for
# every stage alike, the corners cannot differ with the target that make is
# asked for, which a setting of only some stages passes on to the stages
# that they wait on.
$(PARTITION_TARGETS): export CORNERS = slow fast

# BUFx12 trunks and BUFx4 to BUFx12 leaves, in LVT like the flops. The skew
# limit leaves the port registers inside the 30 ps that sign-off allows
# around the mean, with room for routing.
$(PARTITION_TARGETS): export CTS_WIRE_LAYER   = M5
$(PARTITION_TARGETS): export CTS_BUFFERS      = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
$(PARTITION_TARGETS): export CTS_ROOT_BUFFER  = BUFx12_ASAP7_75t_L
$(PARTITION_TARGETS): export CTS_MAX_SKEW     = 20
# Tree buffers whose sinks see over 45 ps on placement estimates at SS take
# the next size of the list.
$(PARTITION_TARGETS): export CTS_LEAF_SLEW_PS = 45
$(PARTITION_TARGETS): export CTS_LEAF_SIZES   = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L \
                                                BUFx16f_ASAP7_75t_L

# Each SRAM takes one BUFx16f for its two clock pins (50 fF), which keeps
# their slew under 60 ps. The taps aim 40 ps ahead of the registers and land
# 20 to 30 ps ahead, which leaves no SRAM input short of its 50 ps hold.
$(PARTITION_TARGETS): export CTS_SRAM_BUFFER       = BUFx16f_ASAP7_75t_L
$(PARTITION_TARGETS): export CTS_SRAM_BUFFER_DELAY = 40
$(PARTITION_TARGETS): export CTS_SRAM_LEAD         = 40
$(PARTITION_TARGETS): export CTS_SRAM_REACH        = 60

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

$(PARTITION_TARGETS): export SETUP_SLACK_MARGIN = 10
$(PARTITION_TARGETS): export HOLD_SLACK_MARGIN  = 10
$(PARTITION_TARGETS): export HOLD_DELAY_CELLS   = HB*

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Extraction read the merged_data inputs' hold up to 10 ps worse than the
# global-route estimate, so ends that miss 12 ps there are padded.
$(PARTITION_TARGETS): export GROUTE_HOLD_SLACK_MARGIN = 12
$(PARTITION_TARGETS): export GROUTE_REPAIR_ROUNDS     = 2

# ----------------------------------------------------------------------------
# Detailed route and fill
# ----------------------------------------------------------------------------

$(PARTITION_TARGETS): export DETAILED_ROUTE_END_ITERATION = 64
$(PARTITION_TARGETS): export DETAILED_ROUTE_SEED          = 0
$(PARTITION_TARGETS): export DETAILED_ROUTE_CALLS         = 3
# Rows take the implant of their neighbours, so every flavour's fill is given
$(PARTITION_TARGETS): export FILL_CELLS = $(foreach vt,L SL R,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------

# The merged_data inputs have a zero hold budget and read up to 16 ps worse
# extracted than on global routes. Hold is padded to 8 ps on the extracted
# wires, which keeps in hand the 4 to 6 ps that a block loses inside the
# top's flat timing.
$(PARTITION_TARGETS): export ECO_HOLD_MARGIN   = 8
$(PARTITION_TARGETS): export ECO_SETUP_MARGIN  = 5
$(PARTITION_TARGETS): export ECO_DESIGN_REPAIR = 0
$(PARTITION_TARGETS): export ECO_CLOCK_EARLY_PS   = 0
$(PARTITION_TARGETS): export ECO_HOLD_SETUP_MARGIN = 0
$(PARTITION_TARGETS): export ECO_SLEW_MARGIN       = 0
$(PARTITION_TARGETS): export ECO_CLOCK_DELAY_CELL = BUFx4_ASAP7_75t_L
$(PARTITION_TARGETS): export ECO_SETUP_DONT_USE   =
# Rounds of repair on the routed database (eco.tcl). Set here, because a
# partition built as a prerequisite of a top target would otherwise inherit
# the top's values.
PARTITION_ECO_ROUNDS ?= 1
$(PARTITION_TARGETS): export ECO_ROUNDS           = $(PARTITION_ECO_ROUNDS)
$(PARTITION_TARGETS): export REGION_BUFFERS       = 0

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The SRAMs have no layout and stay empty cells
PARTITION_GDS_CELLS = $(foreach vt,L SL R,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PARTITION_GDS_EMPTY = fakeregfile_.*|fakeram7_.*
GDS_RUN ?= klayout -zz

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

PARTITION_VIEWS = $(PARTITION_DIR)/views
$(PARTITION_TARGETS): export VIEWS_DIR = $(PARTITION_VIEWS)
$(PARTITION_TARGETS): export VIEWS_SDC = $(PARTITION_VIEWS)/views.sdc

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# Each stage waits on a content stamp of its inputs and settings, so only a
# change of content redoes it.
PARTITION_STAMPS = $(PARTITION_DIR)/stamps

define partition_stage
	@mkdir -p $(PARTITION_DIR)/logs $(PARTITION_DIR)/reports
	$(PNR_RUN) -log $(PARTITION_DIR)/logs/$(1).log $(PARTITION_SCRIPTS)/$(1).tcl
endef

# The RTL's own HIT_QUEUE_DEPTH stands unless a depth is given here
PARTITION_SYNTH_WORDS ?=

PARTITION_RTL = $(sort $(wildcard rtl/common/*.sv rtl/common/checkers/*.sv rtl/partition/*.sv))
PARTITION_SDC = constraints/age_partition/func.sdc

$(eval $(call content_stamp,$(PARTITION_STAMPS)/synth.sha256, \
    $(PARTITION_RTL) tools/synth_age_partition.tcl $(PARTITION_SDC),PARTITION_SYNTH_WORDS))
$(PARTITION_DIR)/synth.v: $(PARTITION_STAMPS)/synth.sha256
	@mkdir -p $(PARTITION_DIR)/logs
	$(SYNTH_RUN) tools/synth_age_partition.tcl $(PARTITION_DIR) $(PARTITION_SYNTH_WORDS) > $(PARTITION_DIR)/logs/synth.log 2>&1

# The final drop gives the base's pin plan (flow/common/confirm.mk)
PARTITION_PIN_PLAN ?=
$(PARTITION_TARGETS): export PIN_PLAN = $(PARTITION_PIN_PLAN)

$(eval $(call content_stamp,$(PARTITION_STAMPS)/floorplan.sha256, \
    $(PARTITION_DIR)/synth.v $(PARTITION_SCRIPTS)/floorplan.tcl $(PARTITION_COMMON) $(PARTITION_SDC) \
    $(PARTITION_PIN_PLAN), \
    CORE_WIDTH CORE_HEIGHT CORE_MARGIN_SOUTH CORE_MARGIN_NORTH CORE_MARGIN_SIDE AGE_CHANNEL \
    MIN_ROUTING_LAYER MAX_ROUTING_LAYER))
$(PARTITION_DIR)/1_floorplan.odb: $(PARTITION_STAMPS)/floorplan.sha256
	$(call partition_stage,floorplan)

$(eval $(call content_stamp,$(PARTITION_STAMPS)/macros.sha256, \
    $(PARTITION_DIR)/1_floorplan.odb $(PARTITION_SCRIPTS)/macros.tcl $(PARTITION_COMMON),AGE_CHANNEL MACRO_HALO))
$(PARTITION_DIR)/2_macros.odb: $(PARTITION_STAMPS)/macros.sha256
	$(call partition_stage,macros)

$(eval $(call content_stamp,$(PARTITION_STAMPS)/grid.sha256, \
    $(PARTITION_DIR)/2_macros.odb $(PARTITION_SCRIPTS)/grid.tcl $(PARTITION_COMMON)))
$(PARTITION_DIR)/3_grid.odb: $(PARTITION_STAMPS)/grid.sha256
	$(call partition_stage,grid)

$(eval $(call content_stamp,$(PARTITION_STAMPS)/taps.sha256, \
    $(PARTITION_DIR)/3_grid.odb $(PARTITION_SCRIPTS)/taps.tcl $(PARTITION_COMMON),TAP_CELL_NAME TAP_DISTANCE MACRO_HALO))
$(PARTITION_DIR)/4_taps.odb: $(PARTITION_STAMPS)/taps.sha256
	$(call partition_stage,taps)

$(eval $(call content_stamp,$(PARTITION_STAMPS)/scan_swap.sha256, \
    $(PARTITION_DIR)/4_taps.odb $(PARTITION_SCRIPTS)/scan_swap.tcl $(PARTITION_COMMON)))
$(PARTITION_DIR)/5_scan.odb: $(PARTITION_STAMPS)/scan_swap.sha256
	$(call partition_stage,scan_swap)

$(eval $(call content_stamp,$(PARTITION_STAMPS)/place_first.sha256, \
    $(PARTITION_DIR)/5_scan.odb $(PARTITION_SCRIPTS)/place_first.tcl $(PARTITION_COMMON),CORNERS PLACE_DENSITY))
$(PARTITION_DIR)/6_1_place.odb: $(PARTITION_STAMPS)/place_first.sha256
	$(call partition_stage,place_first)

$(eval $(call content_stamp,$(PARTITION_STAMPS)/scan_stitch.sha256, \
    $(PARTITION_DIR)/6_1_place.odb $(PARTITION_SCRIPTS)/scan_stitch.tcl $(PARTITION_COMMON),SCAN_CHAINS_MAIN))
$(PARTITION_DIR)/6_2_stitch.odb: $(PARTITION_STAMPS)/scan_stitch.sha256
	$(call partition_stage,scan_stitch)

$(eval $(call content_stamp,$(PARTITION_STAMPS)/place.sha256, \
    $(PARTITION_DIR)/6_2_stitch.odb $(PARTITION_SCRIPTS)/place.tcl $(PARTITION_COMMON), \
    CORNERS PLACE_DENSITY INPUT_BUFFER_CELL OUTPUT_BUFFER_CELL PLACE_KEEP_RESIZE PLACE_SETUP_MARGIN))
$(PARTITION_DIR)/6_3_place.odb: $(PARTITION_STAMPS)/place.sha256
	$(call partition_stage,place)

$(eval $(call content_stamp,$(PARTITION_STAMPS)/netlist.sha256, \
    $(PARTITION_DIR)/6_3_place.odb $(PARTITION_SCRIPTS)/netlist.tcl $(PARTITION_COMMON)))
$(PARTITION_DIR)/6_3_place.v: $(PARTITION_STAMPS)/netlist.sha256
	$(call partition_stage,netlist)

$(eval $(call content_stamp,$(PARTITION_STAMPS)/cts.sha256, \
    $(PARTITION_DIR)/6_3_place.odb $(PARTITION_SCRIPTS)/cts.tcl $(PARTITION_COMMON), \
    CORNERS CTS_WIRE_LAYER CTS_BUFFERS CTS_ROOT_BUFFER CTS_MAX_SKEW CTS_LEAF_SLEW_PS CTS_LEAF_SIZES CTS_TOOL_ARGS CTS_SRAM_BUFFER \
    CTS_SRAM_BUFFER_DELAY CTS_SRAM_LEAD CTS_SRAM_REACH SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN HOLD_DELAY_CELLS))
$(PARTITION_DIR)/7_cts.odb: $(PARTITION_STAMPS)/cts.sha256
	$(call partition_stage,cts)

$(eval $(call content_stamp,$(PARTITION_STAMPS)/global_route.sha256, \
    $(PARTITION_DIR)/7_cts.odb $(PARTITION_SCRIPTS)/global_route.tcl $(PARTITION_COMMON), \
    CORNERS SETUP_SLACK_MARGIN GROUTE_HOLD_SLACK_MARGIN GROUTE_REPAIR_ROUNDS HOLD_DELAY_CELLS HOLD_TOOL_ARGS))
$(PARTITION_DIR)/8_groute.odb: $(PARTITION_STAMPS)/global_route.sha256
	$(call partition_stage,global_route)

$(eval $(call content_stamp,$(PARTITION_STAMPS)/route.sha256, \
    $(PARTITION_DIR)/8_groute.odb $(PARTITION_SCRIPTS)/route.tcl $(PARTITION_COMMON), \
    DETAILED_ROUTE_END_ITERATION DETAILED_ROUTE_SEED DETAILED_ROUTE_CALLS FILL_CELLS))
$(PARTITION_DIR)/9_route.odb: $(PARTITION_STAMPS)/route.sha256
	$(call partition_stage,route)

# The last misses are repaired on the routed database, from its extracted
# parasitics
$(eval $(call content_stamp,$(PARTITION_STAMPS)/eco.sha256, \
    $(PARTITION_DIR)/9_route.odb flow/common/eco.tcl $(PARTITION_COMMON) tools/layout_settings.tcl, \
    CORNERS ECO_HOLD_MARGIN ECO_SETUP_MARGIN ECO_DESIGN_REPAIR ECO_TOOL_ARGS HOLD_DELAY_CELLS \
    ECO_CLOCK_EARLY_PS ECO_CLOCK_DELAY_CELL ECO_HOLD_SETUP_MARGIN ECO_SLEW_MARGIN ECO_SETUP_DONT_USE \
    DETAILED_ROUTE_END_ITERATION DETAILED_ROUTE_SEED DETAILED_ROUTE_CALLS FILL_CELLS ECO_ROUNDS REGION_BUFFERS))
$(PARTITION_DIR)/9_eco.odb: $(PARTITION_STAMPS)/eco.sha256
	@mkdir -p $(PARTITION_DIR)/logs $(PARTITION_DIR)/reports
	ECO_FROM=9_route.odb ECO_TO=9_eco.odb $(PNR_RUN) -log $(PARTITION_DIR)/logs/eco.log flow/common/eco.tcl

# The final stage writes the database, DEF, netlist and parasitics together
$(eval $(call content_stamp,$(PARTITION_STAMPS)/final.sha256, \
    $(PARTITION_DIR)/9_eco.odb $(PARTITION_SCRIPTS)/final.tcl $(PARTITION_COMMON),CORNERS))
$(PARTITION_DIR)/10_final.odb $(PARTITION_DIR)/10_final.def $(PARTITION_DIR)/10_final.v \
$(PARTITION_DIR)/10_final.spef &: $(PARTITION_STAMPS)/final.sha256
	$(call partition_stage,final)

$(eval $(call content_stamp,$(PARTITION_STAMPS)/gds.sha256, \
    $(PARTITION_DIR)/10_final.def flow/common/stream_gds.py $(PARTITION_GDS_CELLS)))
$(PARTITION_DIR)/10_final.gds: $(PARTITION_STAMPS)/gds.sha256
	$(GDS_RUN) -r flow/common/stream_gds.py -rd def_file=$(PARTITION_DIR)/10_final.def -rd gds_file=$@ \
	    -rd tech_file=$(ASAP7)/KLayout/asap7.lyt -rd lef_files="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
	    -rd cell_gds="$(PARTITION_GDS_CELLS)" -rd empty_cells="$(PARTITION_GDS_EMPTY)" \
	    > $(PARTITION_DIR)/logs/gds.log 2>&1

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Each corner's timing model comes from a session with that corner alone,
# and from the SDC without its driving cells. No stage's corner list
# reaches it.
define partition_view
	CORNERS= LIB_FILES="$($(2)_LIB_FILES)" VIEWS_CORNER=$(1) \
	    $(PNR_RUN) -log $(PARTITION_DIR)/logs/views_$(1).log $(PARTITION_SCRIPTS)/views.tcl
endef

PARTITION_VIEW_FILES = $(addprefix $(PARTITION_VIEWS)/age_partition, \
    .lef _slow.lib _fast.lib _typical.lib .v .spef .sdc)

$(eval $(call content_stamp,$(PARTITION_STAMPS)/views.sha256, \
    $(PARTITION_DIR)/10_final.odb $(PARTITION_DIR)/10_final.spef $(PARTITION_SCRIPTS)/views.tcl \
    $(PARTITION_COMMON) $(PARTITION_SDC)))
$(PARTITION_VIEW_FILES) &: $(PARTITION_STAMPS)/views.sha256
	@mkdir -p $(PARTITION_VIEWS)
	sed '/^set_driving_cell/d' $(PARTITION_SDC) > $(VIEWS_SDC)
	$(call partition_view,slow,SLOW)
	$(call partition_view,fast,FAST)
	$(call partition_view,typical,TYPICAL)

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
PARTITION_UTILIZATION_MAX ?=

partition-check: $(PARTITION_DIR)/6_3_place.odb scripts/check_partition_layout.tcl
	UTILIZATION_MAX=$(PARTITION_UTILIZATION_MAX) CHECK_DEF=$(PARTITION_DIR)/6_3_place.def $(CHECK_RUN) scripts/check_partition_layout.tcl \
	    > $(PARTITION_DIR)/reports/layout_check.txt 2>&1 || (grep -E '^(MISS|FAIL)' $(PARTITION_DIR)/reports/layout_check.txt; exit 1)
	@grep -E '^(ok|MISS|PASS|FAIL)' $(PARTITION_DIR)/reports/layout_check.txt

partition-check-turned: $(PARTITION_DIR)/6_3_place.odb scripts/check_partition_layout.tcl
	awk '/^COMPONENTS/ { parts = 1 } parts && !done && /fakeram7_64x256/ { sub(/\) (N|FN) ;/, ") W ;"); done = 1 } { print }' \
	    $(PARTITION_DIR)/6_3_place.def > $(PARTITION_DIR)/turned.def
	! CHECK_DEF=$(PARTITION_DIR)/turned.def $(CHECK_RUN) scripts/check_partition_layout.tcl \
	    > $(PARTITION_DIR)/reports/layout_check_turned.txt 2>&1
	grep '^MISS macro_orientation' $(PARTITION_DIR)/reports/layout_check_turned.txt

# Insertion delay and the port registers' offset from their clock's mean on
# the routed layout, one corner a session. The spread limit is sign-off's
# 30 ps for ASAP7. The second target runs it with a limit of 1 ps, which the
# layout must fail.
PORT_SPREAD_LIMIT_PS ?= 30

define partition_clock_check
	LIB_FILES="$($(2)_LIB_FILES)" CHECK_CORNER=$(1) CHECK_DEF=$(PARTITION_DIR)/10_final.def \
	    CHECK_SPEF=$(PARTITION_DIR)/10_final.spef SDC_FILE=$(PARTITION_SDC) PORT_SPREAD_LIMIT_PS=$(3) \
	    CHECK_STATIC_PORTS="scan_en test_mode" \
	    CHECK_REPORT=$(PARTITION_DIR)/reports/clock_ports_$(1)$(4).txt \
	    $(CHECK_RUN) scripts/clock_ports.tcl > $(PARTITION_DIR)/logs/clock_ports_$(1)$(4).log 2>&1
endef

partition-clock-check: $(PARTITION_DIR)/10_final.def $(PARTITION_DIR)/10_final.spef scripts/clock_ports.tcl
	$(call partition_clock_check,slow,SLOW,$(PORT_SPREAD_LIMIT_PS)) || (cat $(PARTITION_DIR)/reports/clock_ports_slow.txt; exit 1)
	$(call partition_clock_check,fast,FAST,$(PORT_SPREAD_LIMIT_PS)) || (cat $(PARTITION_DIR)/reports/clock_ports_fast.txt; exit 1)
	@cat $(PARTITION_DIR)/reports/clock_ports_slow.txt $(PARTITION_DIR)/reports/clock_ports_fast.txt

partition-clock-check-tight: $(PARTITION_DIR)/10_final.def $(PARTITION_DIR)/10_final.spef scripts/clock_ports.tcl
	! $(call partition_clock_check,slow,SLOW,1,_tight)
	grep '^MISS' $(PARTITION_DIR)/reports/clock_ports_slow_tight.txt

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# Pictures come from OpenROAD's own viewer, without a display
PICTURE_RUN ?= QT_QPA_PLATFORM=offscreen openroad -no_init -exit

$(PARTITION_DIR)/place.png: $(PARTITION_DIR)/6_3_place.odb flow/common/picture.tcl
	PICTURE_DEF=$(PARTITION_DIR)/6_3_place.def PICTURE_PNG=$@ $(PICTURE_RUN) flow/common/picture.tcl

$(PARTITION_DIR)/route.png: $(PARTITION_DIR)/10_final.def flow/common/picture.tcl
	PICTURE_DEF=$(PARTITION_DIR)/10_final.def PICTURE_PNG=$@ PICTURE_LAYERS="M2 M3 M4 M5 M6" \
	    $(PICTURE_RUN) flow/common/picture.tcl

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: partition-synth partition-floorplan partition-macros partition-grid partition-taps \
        partition-scan partition-place partition-netlist partition-cts partition-groute \
        partition-route partition-eco partition-final partition-gds partition-views partition-picture \
        partition-route-picture partition-route-check partition-check partition-check-turned \
        partition-clock-check partition-clock-check-tight

partition-synth:         $(PARTITION_DIR)/synth.v
partition-floorplan:     $(PARTITION_DIR)/1_floorplan.odb
partition-macros:        $(PARTITION_DIR)/2_macros.odb
partition-grid:          $(PARTITION_DIR)/3_grid.odb
partition-taps:          $(PARTITION_DIR)/4_taps.odb
partition-scan:          $(PARTITION_DIR)/5_scan.odb
partition-place:         $(PARTITION_DIR)/6_3_place.odb
partition-netlist:       $(PARTITION_DIR)/6_3_place.v
partition-cts:           $(PARTITION_DIR)/7_cts.odb
partition-groute:        $(PARTITION_DIR)/8_groute.odb
partition-route:         $(PARTITION_DIR)/9_route.odb
partition-eco:           $(PARTITION_DIR)/9_eco.odb
partition-final:         $(PARTITION_DIR)/10_final.odb
partition-gds:           $(PARTITION_DIR)/10_final.gds
partition-views:         $(PARTITION_VIEW_FILES)
partition-picture:       $(PARTITION_DIR)/place.png
partition-route-picture: $(PARTITION_DIR)/route.png

# Runs a script of one's own in a stage's settings, both corners loaded
# (make partition-script SCRIPT=file.tcl)
partition-script: export CORNERS = slow fast
partition-script:
	$(PNR_RUN) $(SCRIPT)
.PHONY: partition-script
