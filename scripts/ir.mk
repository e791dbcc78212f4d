# ----------------------------------------------------------------------------
# ir.mk
# Static IR drop of the top's straps
# ----------------------------------------------------------------------------

TOP_IR_SCRIPT     = scripts/top_ir.py
TOP_IR_DEF       ?= $(TOP_DIR)/8_final.def
TOP_IR_LEF       ?= $(TOP_PARTITION_LEF)
TOP_IR_REPORTS   ?= $(TOP_DIR)/reports
TOP_IR_LIMIT_PCT ?= 2.0

TOP_IR_RUN = python3 $(TOP_IR_SCRIPT) --def $(TOP_IR_DEF) --lef $(TOP_IR_LEF) \
             --feeds signoff/age_engine.toml --figures runs/signoff.csv --limit-pct $(TOP_IR_LIMIT_PCT)

# Drop from the feed points to the partitions' M6 pins, after the network
# solver is held to the closed form of a single strap
top-ir-check: $(TOP_IR_DEF) $(TOP_IR_LEF) $(TOP_IR_SCRIPT)
	python3 $(TOP_IR_SCRIPT) --self-test
	$(TOP_IR_RUN) --report $(TOP_IR_REPORTS)/top_ir.txt > /dev/null \
	    || (grep -E '^(MISS|FAIL)' $(TOP_IR_REPORTS)/top_ir.txt; exit 1)
	@grep -E '^(ok|MISS|PASS|FAIL)' $(TOP_IR_REPORTS)/top_ir.txt

# One feed point in ten must leave the drop over the limit
top-ir-check-sparse: $(TOP_IR_DEF) $(TOP_IR_LEF) $(TOP_IR_SCRIPT)
	! $(TOP_IR_RUN) --feed-stride 10 --report $(TOP_IR_REPORTS)/top_ir_sparse.txt > /dev/null
	grep '^MISS ir_drop' $(TOP_IR_REPORTS)/top_ir_sparse.txt

.PHONY: top-ir-check top-ir-check-sparse
