# ----------------------------------------------------------------------------
# size.mk
# Cells and area of each unit, by level and stage
# ----------------------------------------------------------------------------

SIZE_DIR    = $(BUILD_DIR)/size
SIZE_SCRIPT = scripts/unit_cells.py

SIZE_LEFS = $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
            $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
            $(ASAP7)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
            $(ASAP7)/lef/fakeregfile_128x64.lef \
            $(ASAP7)/lef/fakeram7_64x256.lef \
            $(TOP_PARTITION_LEF)

SIZE_RUN = python3 $(SIZE_SCRIPT) --kinds $(addprefix --lef ,$(SIZE_LEFS))

# The place stage writes each DEF beside its database
$(SIZE_DIR)/unit_cells_age_partition.txt: $(PARTITION_DIR)/synth.v $(PARTITION_DIR)/6_3_place.odb \
                                          $(PARTITION_DIR)/10_final.def $(SIZE_SCRIPT) $(SIZE_LEFS)
	mkdir -p $(SIZE_DIR)
	$(SIZE_RUN) --level age_partition \
	    --stage synthesis=$(PARTITION_DIR)/synth.v \
	    --stage placement=$(PARTITION_DIR)/6_3_place.def \
	    --stage final=$(PARTITION_DIR)/10_final.def > $@.tmp
	mv $@.tmp $@

# The top keeps its hierarchy in synthesis, so its netlist also tests the
# rule that attributes the partition's unnamed logic
$(SIZE_DIR)/unit_cells_age_engine.txt: $(TOP_DIR)/synth.v $(TOP_DIR)/4_3_place.odb \
                                       $(TOP_DIR)/8_final.def $(SIZE_SCRIPT) $(SIZE_LEFS)
	mkdir -p $(SIZE_DIR)
	$(SIZE_RUN) --level age_engine \
	    --check-rule age_engine=$(TOP_DIR)/synth.v \
	    --stage synthesis=$(TOP_DIR)/synth.v \
	    --stage placement=$(TOP_DIR)/4_3_place.def \
	    --stage final=$(TOP_DIR)/8_final.def > $@.tmp
	mv $@.tmp $@

size-report: $(SIZE_DIR)/unit_cells_age_partition.txt $(SIZE_DIR)/unit_cells_age_engine.txt
	cat $^

.PHONY: size-report

# Buffers of the placement's repair by the net that they were added to
# (make partition-repair-roots, make confirm-partition-repair-roots)
$(PARTITION_DIR)/reports/repair_roots.txt: $(PARTITION_DIR)/6_3_place.odb scripts/repair_roots.tcl
	mkdir -p $(@D)
	CORNERS= ROOTS_DB=$< ROOTS_REPORT=$@ $(PNR_RUN) -log $@.log scripts/repair_roots.tcl

partition-repair-roots: $(PARTITION_DIR)/reports/repair_roots.txt
	head -40 $<

.PHONY: partition-repair-roots
