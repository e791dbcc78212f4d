# ----------------------------------------------------------------------------
# Makefile
# Build targets of the aging engine
# ----------------------------------------------------------------------------

BUILD_DIR ?= build

.PHONY: all
all: partition-place

include tools/tools.mk
include flow/common/stamp.mk
include flow/partition/partition.mk
include flow/top/top.mk
include flow/common/gate.mk
include tools/equiv.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: ci
ci:
	bash scripts/ci_checks.sh

# ----------------------------------------------------------------------------
# Protocol models, outside continuous integration
# ----------------------------------------------------------------------------

.PHONY: model
model:
	$(MAKE) -C model/murphi model
