# ----------------------------------------------------------------------------
# gate.mk
# Placement gate of both levels for continuous integration
# ----------------------------------------------------------------------------

GATE_SCRIPT = flow/common/gate.tcl

# A placed level passes the gate only with every SDC query matched, no
# unconstrained endpoint, legal macros and every supply pin on a rail. The
# sign-off SDC of each mode is read, not the flow's, which leaves scan_en free.
$(PARTITION_DIR)/gate.txt: $(PARTITION_DIR)/6_3_place.odb $(GATE_SCRIPT) flow/common/stage.tcl
	mkdir -p $(PARTITION_DIR)/reports
	for mode in func shift; do \
	    SDC_FILE=constraints/age_partition/$$mode.sdc GATE_CHECKPOINT=6_3_place.odb \
	        $(PNR_RUN) $(GATE_SCRIPT) > $@.$$mode.log 2>&1 || { tail -40 $@.$$mode.log; exit 1; }; \
	done
	grep -H '^gate:' $@.func.log $@.shift.log > $@

$(TOP_DIR)/gate.txt: $(TOP_DIR)/4_3_place.odb $(GATE_SCRIPT) flow/common/stage.tcl
	mkdir -p $(TOP_DIR)/reports
	for mode in func shift; do \
	    SDC_FILE=constraints/age_engine/$$mode.sdc GATE_CHECKPOINT=4_3_place.odb \
	        $(PNR_RUN) $(GATE_SCRIPT) > $@.$$mode.log 2>&1 || { tail -40 $@.$$mode.log; exit 1; }; \
	done
	grep -H '^gate:' $@.func.log $@.shift.log > $@

.PHONY: partition-gate top-gate
partition-gate: $(PARTITION_DIR)/gate.txt
top-gate:       $(TOP_DIR)/gate.txt
