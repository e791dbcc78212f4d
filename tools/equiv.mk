# ----------------------------------------------------------------------------
# equiv.mk
# Equivalence of the placed partition netlist with its RTL
# ----------------------------------------------------------------------------

# eqcheck refuses paths through links and inputs in its own folder, so the
# job runs in the real build folder with its inputs one level down.
PARTITION_EQUIV_DIR = $(realpath $(BUILD_DIR))/age_partition/equiv
PARTITION_EQUIV_RTL = $(sort $(wildcard rtl/common/*.sv rtl/common/checkers/*.sv rtl/partition/*.sv))
PARTITION_EQUIV_LIB = $(foreach vt,LVT SLVT RVT,$(wildcard $(ASAP7_LIB)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
                      $(ASAP7_LIB)/fakeregfile_128x64.lib $(ASAP7_LIB)/fakeram7_64x256.lib
PARTITION_EQUIV_WALL ?= 3600

.PHONY: partition-equiv
partition-equiv: $(PARTITION_DIR)/6_3_place.v
	rm -rf $(PARTITION_EQUIV_DIR)
	mkdir -p $(PARTITION_EQUIV_DIR)/in
	$(SYNTH) ref --top age_partition --ignore-assertions --remove-port scan_out \
	    $(if $(PARTITION_SYNTH_WORDS),-G HIT_QUEUE_DEPTH=$(word 1,$(PARTITION_SYNTH_WORDS))) \
	    $(addprefix --lib ,$(PARTITION_EQUIV_LIB)) \
	    --findings $(PARTITION_EQUIV_DIR)/in/findings.txt -o $(PARTITION_EQUIV_DIR)/in/ref.v \
	    $(PARTITION_EQUIV_RTL) > $(PARTITION_EQUIV_DIR)/ref.log 2>&1
	sed -e '/^ *scan_out,$$/d' -e 's/^ *scan_out);$$/);/' -e 's/^ *output \[8:0\] scan_out;/ wire [8:0] scan_out;/' \
	    $(PARTITION_DIR)/6_3_place.v > $(PARTITION_EQUIV_DIR)/in/net.v
	cp -r $(PARTITION_DIR)/stages $(PARTITION_EQUIV_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'age_partition'"; \
	  echo "verilog_design2_top: 'age_partition'"; \
	  echo "liberty_files:"; \
	  for lib in $(PARTITION_EQUIV_LIB); do echo "  - '$$lib'"; done; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'clk_ring']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(PARTITION_EQUIV_WALL)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; } > $(PARTITION_EQUIV_DIR)/job.yaml
	cd $(PARTITION_EQUIV_DIR) && $(EQUIV) --config job.yaml
