# ----------------------------------------------------------------------------
# stamp.mk
# Content stamps that tie stages to their inputs
# ----------------------------------------------------------------------------

# $(call content_stamp,STAMP,FILES,VARIABLES) writes a rule for STAMP, which
# holds the SHA-256 sums of FILES and the values of VARIABLES. Its recipe runs
# on every call but rewrites STAMP only when that text changes. make reads
# the stamp's date again after the recipe, so a stage that waits on the stamp
# is redone when an input's content or a setting changes, and a new date
# alone redoes nothing.
define content_stamp
$(1): $(2) .FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); $$(foreach name,$(3),echo '$$(name)=$$($$(name))';) } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$$@ changed"; fi
endef

.PHONY: .FORCE
.FORCE:
