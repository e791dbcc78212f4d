# ----------------------------------------------------------------------------
# directed.mk
# Directed runs of the final drop's testbenches
# ----------------------------------------------------------------------------

# These runs come on top of the twelve runs of each level that sign-off
# holds, and stand only in the final drop's benches: make confirm-directed.
# Each run is one simulator process. A run passes on BENCH PASS and a clean
# exit, with the exceptions given below.
DIRECTED_DIR   = $(CHECKS_DIR)/directed
DIRECTED_CELLS = $(FOURSTATE_CELLS)
DIRECTED_RTL   = $(FOURSTATE_RTL)
PERIOD_PLUSARG = +period_ns=0.8889

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# The top runs read the main domain's copies of CONTROL and CONFIRM_WINDOW,
# which the ports do not show, so the bench is built with its probes.
TOP_DIRECTED_BENCH = model/ref/age_ref_pkg.sv tb/age_engine_tb.sv
TOP_DIRECTED_BUILD = +incdir+tb +define+CONFIRM_PROBES
# test=confirm_late measures the alignments of pass k+1 that took 1,335 and
# 1,325 cycles under the first set of reread rules (Design Plan section
# 12.5); under the rules of the Interface Specification (section 8.6) each
# must end within 1,280 cycles. test=confirm_forced_near stalls the delete
# queue so that the sweep reaches words that still wait, each reread by step
# 1 and then held by rule f, a case that none of the twelve runs reaches.
# test=confirm_window_lowered writes CONFIRM_WINDOW from 64 to 1 as words of
# one partition wait, and its deletes and passes must follow the Interface
# Specification, section 8.6.
# test=confirm_shift_resume shifts while words wait, then resets both domains.
# No checker may fire, and the checked run after the resets must pass.
TOP_DIRECTED_RUNS  = confirm_late:21 confirm_sweep_stop:22 confirm_window:23 confirm_forced_near:24 \
                     confirm_cases:31 confirm_cases_queue:32 confirm_window_lowered:33 confirm_shift_resume:34

PARTITION_DIRECTED_BENCH = tb/partition/partition_model_pkg.sv tb/age_partition_tb.sv
PARTITION_DIRECTED_RUNS  = confirm_cases:26

# The rule-break run must raise a message of the port checker in each of
# its steps. The checker's own $error ends the simulation with exit 1, so
# the run is judged from its log alone.
PARTITION_RULE_RUN   = confirm_r4_rule:27
PARTITION_RULE_JUDGE = tb/partition/rule_fires.py

# $(call directed_run,LEVEL,TOP,SOURCES,NAME:SEED)
define directed_run
	@mkdir -p $(DIRECTED_DIR)/$(1)
	@run=$(firstword $(subst :, ,$(4))); seed=$(lastword $(subst :, ,$(4))); \
	log=$(DIRECTED_DIR)/$(1)/$$run.log; \
	if $(call sim_rtl,$(2),$(DIRECTED_CELLS),$(3),+test=$$run +seed=$$seed $(PERIOD_PLUSARG),$$log) \
	    && tail -5 $$log | grep -q '^BENCH PASS'; then echo "pass  $(1) test=$$run"; \
	else echo "FAIL  $(1) test=$$run: $$(grep -m1 -E 'BENCH FAIL|ERROR|FIGURE' $$log)"; fi \
	    | tee -a $(DIRECTED_DIR)/summary.txt

endef

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: directed
directed: $(DIRECTED_RTL) $(MACRO_MODELS) $(TOP_DIRECTED_BENCH) $(PARTITION_DIRECTED_BENCH)
	@mkdir -p $(DIRECTED_DIR)
	@rm -f $(DIRECTED_DIR)/summary.txt
	$(foreach run,$(TOP_DIRECTED_RUNS),$(call directed_run,top,age_engine_tb, \
	    $(DIRECTED_RTL) $(MACRO_MODELS) $(TOP_DIRECTED_BENCH) $(TOP_DIRECTED_BUILD),$(run)))
	$(foreach run,$(PARTITION_DIRECTED_RUNS),$(call directed_run,partition,age_partition_tb, \
	    $(DIRECTED_RTL) $(MACRO_MODELS) $(PARTITION_DIRECTED_BENCH),$(run)))
	@mkdir -p $(DIRECTED_DIR)/partition
	@run=$(firstword $(subst :, ,$(PARTITION_RULE_RUN))); seed=$(lastword $(subst :, ,$(PARTITION_RULE_RUN))); \
	log=$(DIRECTED_DIR)/partition/$$run.log; \
	$(call sim_rtl,age_partition_tb,$(DIRECTED_CELLS),$(DIRECTED_RTL) $(MACRO_MODELS) $(PARTITION_DIRECTED_BENCH), \
	    +test=$$run +seed=$$seed $(PERIOD_PLUSARG),$$log); \
	if python3 $(PARTITION_RULE_JUDGE) $$log rtl > $$log.judge; then echo "pass  partition test=$$run"; \
	else echo "FAIL  partition test=$$run: $$(tail -1 $$log.judge)"; fi | tee -a $(DIRECTED_DIR)/summary.txt
	@grep -h '^FIGURE' $(DIRECTED_DIR)/*/*.log || true
	! grep -q '^FAIL' $(DIRECTED_DIR)/summary.txt
