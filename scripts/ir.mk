# ----------------------------------------------------------------------------
# ir.mk
# Static IR drop of the top's straps
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Memory views of the power and IR runs
# ----------------------------------------------------------------------------

# The sign-off limits add a fixed power to each memory macro (Design Plan,
# section 10). The kit's views charge their own internal power and leakage
# on top, about 72.9 mW in all in a partition, so the power and IR runs read
# copies without them. Timing reads the same copies only at the typical
# corner, where their arcs are the kit's line for line.
MACRO_POWER_DIR    = $(BUILD_DIR)/macro_power
MACRO_POWER_MACROS = fakeregfile_128x64 fakeram7_64x256
MACRO_POWER_KIT    = $(foreach macro,$(MACRO_POWER_MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
MACRO_POWER_VIEWS  = $(foreach macro,$(MACRO_POWER_MACROS),$(MACRO_POWER_DIR)/$(macro).lib)

$(eval $(call content_stamp,$(MACRO_POWER_DIR)/views.sha256,scripts/macro_power_view.py $(MACRO_POWER_KIT)))
$(MACRO_POWER_VIEWS): $(MACRO_POWER_DIR)/views.sha256
	python3 scripts/macro_power_view.py --lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/$(@F) --out $@

.PHONY: macro-power-views
macro-power-views: $(MACRO_POWER_VIEWS)
	python3 scripts/macro_power_view.py --self-test

TOP_IR_SCRIPT     = scripts/top_ir.py
TOP_IR_DEF       ?= $(TOP_DIR)/8_final.def
TOP_IR_LEF       ?= $(TOP_PARTITION_LEF)
TOP_IR_REPORTS   ?= $(TOP_DIR)/reports
TOP_IR_LIMIT_PCT ?= 2.0
TOP_IR_SIGNOFF   ?= $(BUILD_DIR)/signoff_full

# Partition cells, each drawn at its nearest crossing
TOP_IR_KIT_LEF     = $(FLOW_HOME)/platforms/asap7/lef
TOP_IR_CELL_POWER ?= $(TOP_IR_SIGNOFF)/age_partition/power/instances.tsv
TOP_IR_CELL_DEF   ?= $(PARTITION_DIR)/10_final.def
TOP_IR_CELL_LEFS   = $(foreach vt,L SL R,$(TOP_IR_KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                     $(TOP_IR_KIT_LEF)/fakeregfile_128x64.lef $(TOP_IR_KIT_LEF)/fakeram7_64x256.lef
TOP_IR_MACRO_MW    = signoff/age_partition.limits.toml
TOP_IR_CELLS       = $(TOP_IR_CELL_POWER) $(TOP_IR_CELL_DEF) $(TOP_IR_MACRO_MW)

TOP_IR_RUN = python3 $(TOP_IR_SCRIPT) --def $(TOP_IR_DEF) --lef $(TOP_IR_LEF) \
             --feeds signoff/age_engine.common.toml --signoff-dir $(TOP_IR_SIGNOFF) --limit-pct $(TOP_IR_LIMIT_PCT) \
             --cell-power $(TOP_IR_CELL_POWER) --cell-def $(TOP_IR_CELL_DEF) \
             --cell-lef $(TOP_IR_CELL_LEFS) --macro-power $(TOP_IR_MACRO_MW)

# Drop from the feed points to the partitions' M6 pins, after the network
# solver is held to the closed form of a single strap. Each partition's
# current is drawn evenly along its strips, and again cell by cell.
top-ir-check: $(TOP_IR_DEF) $(TOP_IR_LEF) $(TOP_IR_SCRIPT) $(TOP_IR_CELLS)
	python3 $(TOP_IR_SCRIPT) --self-test
	$(TOP_IR_RUN) --report $(TOP_IR_REPORTS)/top_ir.txt > /dev/null \
	    || (grep -E '^(MISS|FAIL)' $(TOP_IR_REPORTS)/top_ir.txt; exit 1)
	@grep -E '^(ok|MISS|PASS|FAIL)' $(TOP_IR_REPORTS)/top_ir.txt

# One feed point in ten must leave the drop over the limit
top-ir-check-sparse: $(TOP_IR_DEF) $(TOP_IR_LEF) $(TOP_IR_SCRIPT) $(TOP_IR_CELLS)
	! $(TOP_IR_RUN) --feed-stride 10 --report $(TOP_IR_REPORTS)/top_ir_sparse.txt > /dev/null
	grep '^MISS ir_drop' $(TOP_IR_REPORTS)/top_ir_sparse.txt

# Where the sign-off ir check of the top draws each partition's current
TOP_IR_SOURCES = $(TOP_IR_SIGNOFF)/age_engine

top-ir-sources: scripts/ir_sources.py $(TOP_IR_SCRIPT) $(TOP_IR_LEF) \
                $(foreach net,VDD VSS,$(addprefix $(TOP_IR_SOURCES)/ir/$(net).,tcl current.csv voltage.csv))
	@mkdir -p $(TOP_IR_REPORTS)
	python3 scripts/ir_sources.py --ir $(TOP_IR_SOURCES)/ir --def $(TOP_IR_SOURCES)/layout/final.def \
	    --lef $(TOP_IR_LEF) --nodes --report $(TOP_IR_REPORTS)/ir_sources.txt > /dev/null \
	    || (grep -E '^(MISS|FAIL)' $(TOP_IR_REPORTS)/ir_sources.txt; exit 1)
	@grep -E '^(ok|MISS|PASS|FAIL)' $(TOP_IR_REPORTS)/ir_sources.txt

.PHONY: top-ir-check top-ir-check-sparse top-ir-sources
