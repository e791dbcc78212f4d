# ----------------------------------------------------------------------------
# vt.mk
# Threshold-voltage mix of both levels' final netlists
# ----------------------------------------------------------------------------

VT_NETLISTS = $(PARTITION_DIR)/10_final.v $(TOP_DIR)/8_final.v

# SLVT may take at most 32% of the cells of each level. The second target
# runs the same count with a limit of 1%, which both netlists must fail.
vt-share-check: $(VT_NETLISTS) scripts/vt_share.py
	python3 scripts/vt_share.py --slvt-limit-pct 32 $(VT_NETLISTS)

vt-share-check-tight: $(VT_NETLISTS) scripts/vt_share.py
	! python3 scripts/vt_share.py --slvt-limit-pct 1 $(VT_NETLISTS) > $(TOP_DIR)/reports/vt_share_tight.txt
	test $$(grep -c '^MISS' $(TOP_DIR)/reports/vt_share_tight.txt) -eq 2

.PHONY: vt-share-check vt-share-check-tight
