# ----------------------------------------------------------------------------
# confirm.mk
# Final drop, built from a patched copy of the sources
# ----------------------------------------------------------------------------

# The drop's changes stand as two patches against the frozen base: the RTL's
# (rtl.patch), then the bench's and the reference model's (bench.patch). They
# are applied in that order to a copy of the sources, and the drop is built
# there by the base's own scripts and settings, so the base still rebuilds
# as it was frozen.
CONFIRM_PATCHES = eco/confirm/rtl.patch eco/confirm/bench.patch
CONFIRM_DIR     = $(BUILD_DIR)/confirm
CONFIRM_SRC     = $(CONFIRM_DIR)/src
CONFIRM_STAMP   = $(CONFIRM_DIR)/src.sha256
CONFIRM_SOURCES = Makefile rtl tb model tests constraints flow scripts tools signoff
# Settings of the drop's own. It may fill its partition's core up to 56%,
# where the base sits at 52%. Its sequencer holds the eight reread lists,
# about 3,200 cells, which in the box at the middle of the spine filled it
# to 66% and left the delete queue's paths 90 ps short. The lists
# (u_sequencer.g_list) stay out of the box, and the pattern names the rest
# of the sequencer. The learn FIFO joins the box: pushed out to column 2,
# it took that column's tap, which is delayed to meet the partitions' pins,
# and its paths into the delete queue's gates began 305 ps late.
CONFIRM_MIDDLE  = u_sequencer.[a-fh-z_]* u_merge.* u_delete_queue.* u_notify.* u_learn_filter.* \
                  u_learn_fifo.*
# The buffers that the top's tree and repairs add join the region of the
# cells that they serve (TOP_REGION_BUFFERS). Outside it, the leaf buffers
# of the middle box's registers stood at its edges, and 28 clock pins of the
# delete queue saw up to 78 ps of slew at TT against 60 ps.
# The top's repair on its routed database runs twice. One round left a few
# nets that it had buffered across the crowded middle of the spine over the
# slew limit, and ends 5 to 10 ps short, once extracted. The partition's
# runs twice as well: the top closed against the views of a partition so
# repaired, and missed by 44 ps against those of one round
# (runs/drop_layout_2.rst).
# The drop's partition places with its own repair settings
# (flow/partition/place.tcl): the placer keeps none of the buffers that it
# adds while the cells still overlap, and setup is repaired once on the
# placement instead. From the same netlist that took the placement from
# 5,048 to 4,950 um2 of cells and taps, 1.1 points of the core
# (runs/area_recovery_1.rst, section 3).
CONFIRM_PLACE   = PLACE_KEEP_RESIZE=0 PLACE_SETUP_MARGIN=0
# The top's repair on its routed database buffers each partition output at
# its pin where the pin sees more slew than design repair aims at: a scan
# output routed past the limit was mended with buffers along its wire and
# missed by 26 ps in sign-off. It aims setup at 20 ps and keeps 15 ps of
# setup where it pads hold, since the west ports' budgets read about 10 ps
# worse in sign-off than in the flow, and hold cells on their shared stems
# took the rest (runs/drop_layout_3.rst).
CONFIRM_ECO     = TOP_ECO_PIN_BUFFER_CELL=BUFx4_ASAP7_75t_SL TOP_ECO_SETUP_MARGIN=20 TOP_ECO_HOLD_SETUP_MARGIN=15
CONFIRM_PINS    = $(CONFIRM_DIR)/pins
CONFIRM_MAKE    = $(MAKE) --no-print-directory -C $(CONFIRM_SRC) BUILD_DIR=$(abspath $(CONFIRM_DIR)) \
                  PARTITION_UTILIZATION_MAX=56 SPINE_MIDDLE_PATTERNS='$(CONFIRM_MIDDLE)' TOP_ECO_ROUNDS=2 PARTITION_ECO_ROUNDS=2 TOP_REGION_BUFFERS=1 \
                  $(CONFIRM_PLACE) $(CONFIRM_ECO) \
                  PARTITION_PIN_PLAN=$(abspath $(CONFIRM_PINS)/age_partition.tcl) \
                  TOP_PIN_PLAN=$(abspath $(CONFIRM_PINS)/age_engine.tcl)

# The copy is refreshed by content, so a file that the patch leaves as it
# was keeps its date and its stages in the copy stay done.
$(eval $(call content_stamp,$(CONFIRM_STAMP),$(CONFIRM_PATCHES) \
    $(sort $(shell find $(CONFIRM_SOURCES) -type f 2>/dev/null))))
$(CONFIRM_SRC)/.patched: $(CONFIRM_STAMP)
	rm -rf $(CONFIRM_DIR)/patched
	mkdir -p $(CONFIRM_DIR)/patched $(CONFIRM_SRC)
	cp -a $(CONFIRM_SOURCES) $(CONFIRM_DIR)/patched/
	for p in $(CONFIRM_PATCHES); do patch -s -p1 -d $(CONFIRM_DIR)/patched < $$p || exit 1; done
	rsync -rlc --delete --exclude .patched $(CONFIRM_DIR)/patched/ $(CONFIRM_SRC)/
	rm -rf $(CONFIRM_DIR)/patched
	touch $@

# Any target of the base, built for the drop: make confirm-partition-final,
# confirm-top-final, confirm-top-fourstate and so on
.PHONY: confirm-src
confirm-src: $(CONFIRM_SRC)/.patched

confirm-%: $(CONFIRM_SRC)/.patched $(CONFIRM_PINS)/age_partition.tcl $(CONFIRM_PINS)/age_engine.tcl
	$(CONFIRM_MAKE) $*

# ----------------------------------------------------------------------------
# Frozen floorplan of the base
# ----------------------------------------------------------------------------

# The drop's sign-off compares its layouts with these, the base's floorplans
# after taps and supply grid, less the base's unplaced netlist. They stand
# in the base's level folders, whose settings name the kit.
define frozen_start
	FROZEN_FROM=$(1) FROZEN_TO=$(2) $(PNR_RUN) -log $(2).log flow/common/frozen_start.tcl
endef

$(PARTITION_DIR)/frozen_start.def: $(PARTITION_DIR)/4_taps.odb flow/common/frozen_start.tcl
	$(call frozen_start,$<,$@)

$(TOP_DIR)/frozen_start.def: $(TOP_DIR)/3_grid.odb flow/common/frozen_start.tcl
	$(call frozen_start,$<,$@)

.PHONY: confirm-frozen
confirm-frozen: $(PARTITION_DIR)/frozen_start.def $(TOP_DIR)/frozen_start.def

# The base's pins, as commands that the drop's floorplans run after their
# own pin placement
$(CONFIRM_PINS)/%.tcl: $(BUILD_DIR)/%/frozen_start.def scripts/pin_plan.py
	@mkdir -p $(@D)
	python3 scripts/pin_plan.py $< $@

# ----------------------------------------------------------------------------
# Modules that the drop recodes for area
# ----------------------------------------------------------------------------

# A module that the drop's RTL patch writes anew for area alone keeps the
# base's registers, and is proved equal to the base's module register for
# register (runs/area_recovery_1.rst).
DROP_EQUIV_MODULES = overflow_flags

.PHONY: drop-module-equiv
drop-module-equiv: $(CONFIRM_SRC)/.patched tests/equiv/module_equiv.sh
	for module in $(DROP_EQUIV_MODULES); do \
	    bash tests/equiv/module_equiv.sh $$module rtl/partition/$$module.sv \
	        $(CONFIRM_SRC)/rtl/partition/$$module.sv $(CONFIRM_DIR)/equiv/$$module || exit 1; \
	done
