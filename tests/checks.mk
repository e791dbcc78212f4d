# ----------------------------------------------------------------------------
# checks.mk
# Four-state and scan shift simulations of both levels
# ----------------------------------------------------------------------------

CHECKS_DIR  ?= $(BUILD_DIR)/checks
CELL_MODELS  = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MACRO_MODELS = model/macros/fakeregfile_128x64.sv model/macros/fakeram7_64x256.sv

# ----------------------------------------------------------------------------
# Four-state simulation of the top RTL
# ----------------------------------------------------------------------------

# Clock gates run as the kit's ICG model, whose latch primitive stands in
# the buffer file.
FOURSTATE_CELLS = $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                  $(CELL_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v
FOURSTATE_BENCH = tests/fourstate/age_engine_fourstate_tb.sv
FOURSTATE_RTL   = $(sort $(wildcard rtl/common/*.sv rtl/common/checkers/*.sv rtl/partition/*.sv rtl/top/*.sv))

# $(call fourstate_run,RTL_PREFIX,RUN_DIR)
fourstate_run = $(call sim_rtl,age_engine_fourstate_tb,$(FOURSTATE_CELLS), \
                    $(addprefix $(1),$(FOURSTATE_RTL)) $(MACRO_MODELS) $(FOURSTATE_BENCH),,$(2)/run.log)

top-fourstate: $(FOURSTATE_RTL) $(MACRO_MODELS) $(FOURSTATE_BENCH)
	@mkdir -p $(CHECKS_DIR)/fourstate
	$(call fourstate_run,,$(CHECKS_DIR)/fourstate) || \
	    { grep -E '^(FAIL|ERROR)' $(CHECKS_DIR)/fourstate/run.log | head -20; exit 1; }
	grep -E '^(fourstate|PASS)' $(CHECKS_DIR)/fourstate/run.log
	grep -q '^PASS fourstate' $(CHECKS_DIR)/fourstate/run.log

# The learn FIFO's valid bits lose their reset in a copy of the RTL, which
# leaves learn_ready unknown. The check must fail on it.
FOURSTATE_CUT_DIR = $(CHECKS_DIR)/fourstate_reset_cut

top-fourstate-reset-cut: $(FOURSTATE_RTL) $(MACRO_MODELS) $(FOURSTATE_BENCH)
	rm -rf $(FOURSTATE_CUT_DIR)
	mkdir -p $(FOURSTATE_CUT_DIR)
	cp -r rtl $(FOURSTATE_CUT_DIR)/rtl
	sed -i "/if (!reset_n) begin/,/end else begin/{/entry_valid *<= '0;/d}" $(FOURSTATE_CUT_DIR)/rtl/top/learn_fifo.sv
	! cmp -s rtl/top/learn_fifo.sv $(FOURSTATE_CUT_DIR)/rtl/top/learn_fifo.sv
	! $(call fourstate_run,$(FOURSTATE_CUT_DIR)/,$(FOURSTATE_CUT_DIR))
	grep -m 5 '^FAIL' $(FOURSTATE_CUT_DIR)/run.log
	grep -q '^FAIL.*learn_ready' $(FOURSTATE_CUT_DIR)/run.log

# ----------------------------------------------------------------------------
# Scan shift through the final netlists
# ----------------------------------------------------------------------------

# The kit has behavioral models of its RVT cells only. The other flavors
# become wrappers of them, written outside the repository.
SCAN_KIT_CELLS = $(sort $(wildcard $(CELL_MODELS)/asap7sc7p5t_*.v)) $(CELL_MODELS)/empty.v
SCAN_FLAVORS   = $(CHECKS_DIR)/scan/flavor_cells.v
SCAN_CELLS     = $(SCAN_KIT_CELLS) $(SCAN_FLAVORS)
SCAN_BENCH     = tests/scan/scan_shift_tb.sv

$(SCAN_FLAVORS): tests/scan/flavor_cells.tcl
	@mkdir -p $(@D)
	tclsh tests/scan/flavor_cells.tcl $@ $(SCAN_KIT_CELLS)

PARTITION_CHAINS = $(PARTITION_DIR)/reports/scan_chains.txt
TOP_CHAINS       = $(TOP_DIR)/reports/scan_chains.txt

# Chain lengths as plusargs (+chainN=FLOPS), from the stitch reports. Top
# chains 0 to 7 pass chain k of each of the eight partitions, and top chain
# 8 passes every partition's chain 8 before the top's own ring flops.
partition_lengths = awk '$$1 ~ /^[0-9]+$$/ { printf "+chain%d=%d ", $$1, $$3 }' $(PARTITION_CHAINS)
top_lengths = awk 'FNR == 1 { file++ } \
    $$1 ~ /^[0-9]+$$/ { if (file == 1) part[$$1] = $$3; else top[$$1] = $$3 } \
    END { for (chain = 0; chain < 8; chain++) printf "+chain%d=%d ", chain, 8 * part[chain]; \
          printf "+chain8=%d +chain9=%d", 8 * part[8] + top[8], top[9] }' $(PARTITION_CHAINS) $(TOP_CHAINS)

# $(call scan_run,BENCH,NETLISTS,RUN_DIR), with the lengths in RUN_DIR
scan_run = $(call sim_gate,$(1),$(SCAN_CELLS),$(MACRO_MODELS) $(2) $(SCAN_BENCH),$$(cat $(3)/lengths.txt),$(3)/run.log)
scan_verdict = grep -E '^(chain|FAIL|PASS)' $(1)/run.log; grep -q '^PASS scan shift' $(1)/run.log

SCAN_PARTITION_DIR = $(CHECKS_DIR)/scan_partition
SCAN_TOP_DIR       = $(CHECKS_DIR)/scan_top

partition-scan-shift: $(PARTITION_DIR)/10_final.v $(SCAN_FLAVORS) $(SCAN_BENCH)
	@mkdir -p $(SCAN_PARTITION_DIR)
	$(partition_lengths) > $(SCAN_PARTITION_DIR)/lengths.txt
	$(call scan_run,scan_partition_tb,$(PARTITION_DIR)/10_final.v,$(SCAN_PARTITION_DIR)) || \
	    { grep -E '^(FAIL|ERROR)' $(SCAN_PARTITION_DIR)/run.log; exit 1; }
	$(call scan_verdict,$(SCAN_PARTITION_DIR))

# The top links the partition netlist of its hand-off views
top-scan-shift: $(TOP_DIR)/8_final.v $(TOP_PARTITION_VIEWS)/age_partition.v $(SCAN_FLAVORS) $(SCAN_BENCH)
	@mkdir -p $(SCAN_TOP_DIR)
	$(top_lengths) > $(SCAN_TOP_DIR)/lengths.txt
	$(call scan_run,scan_engine_tb,$(TOP_PARTITION_VIEWS)/age_partition.v $(TOP_DIR)/8_final.v,$(SCAN_TOP_DIR)) || \
	    { grep -E '^(FAIL|ERROR)' $(SCAN_TOP_DIR)/run.log; exit 1; }
	$(call scan_verdict,$(SCAN_TOP_DIR))

# Copies with the second link of one chain left open, which the shift must
# fail: partition chain 3 and the top's own chain 9.
SCAN_CUT_DIR = $(CHECKS_DIR)/scan_cut

partition-scan-shift-cut: $(PARTITION_DIR)/10_final.v $(SCAN_FLAVORS) $(SCAN_BENCH)
	@mkdir -p $(SCAN_CUT_DIR)/partition
	tclsh tests/scan/cut_link.tcl $(PARTITION_DIR)/10_final.v $(PARTITION_CHAINS) 3 $(SCAN_CUT_DIR)/age_partition.v
	$(partition_lengths) > $(SCAN_CUT_DIR)/partition/lengths.txt
	! $(call scan_run,scan_partition_tb,$(SCAN_CUT_DIR)/age_partition.v,$(SCAN_CUT_DIR)/partition)
	grep -E '^FAIL' $(SCAN_CUT_DIR)/partition/run.log
	grep -q '^FAIL chain 3:' $(SCAN_CUT_DIR)/partition/run.log

top-scan-shift-cut: $(TOP_DIR)/8_final.v $(TOP_PARTITION_VIEWS)/age_partition.v $(SCAN_FLAVORS) $(SCAN_BENCH)
	@mkdir -p $(SCAN_CUT_DIR)/top
	tclsh tests/scan/cut_link.tcl $(TOP_DIR)/8_final.v $(TOP_CHAINS) 9 $(SCAN_CUT_DIR)/age_engine.v
	$(top_lengths) > $(SCAN_CUT_DIR)/top/lengths.txt
	! $(call scan_run,scan_engine_tb,$(TOP_PARTITION_VIEWS)/age_partition.v $(SCAN_CUT_DIR)/age_engine.v,$(SCAN_CUT_DIR)/top)
	grep -E '^FAIL' $(SCAN_CUT_DIR)/top/run.log
	grep -q '^FAIL chain 9:' $(SCAN_CUT_DIR)/top/run.log

.PHONY: top-fourstate top-fourstate-reset-cut partition-scan-shift partition-scan-shift-cut \
        top-scan-shift top-scan-shift-cut
