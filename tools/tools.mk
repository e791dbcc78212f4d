# ----------------------------------------------------------------------------
# tools.mk
# Commands of the team's synthesis and layout tools
# ----------------------------------------------------------------------------

SYNTH   ?= gatesyn
PNR     ?= laypnr
SIM     ?= poppy
EQUIV   ?= eqcheck
THREADS ?= 4

# A synthesis script takes its output folder and its own words after it
SYNTH_RUN = $(SYNTH)

# A layout stage is one script in a fresh session
PNR_RUN = $(PNR) -exit -no_init -no_splash -threads $(THREADS)

# Options that only laypnr takes, by step of the layout flow. The tree
# builder spends skew on timing unless -max_skew bounds it, and copies clock
# gates down to the leaves with -clone_clock_gates. Hold repair on routed
# wires pads only ends that miss with -hold_missed_only.
export CTS_TOOL_ARGS  = -max_skew $(CTS_MAX_SKEW) -clone_clock_gates
export HOLD_TOOL_ARGS = -hold_missed_only

# On a routed database, repair must leave standing cells and the clock tree
# where they are: -skip_cell_moves and -skip_placing_again.
export ECO_TOOL_ARGS = -skip_cell_moves -skip_placing_again

# Design repair leaves the nets of ports under case analysis with all their
# loads unless -case_ports is given; scan_en is one of them.
export REPAIR_TOOL_ARGS = -case_ports

# Settings that only laypnr takes, sourced by the top's stages from the
# clock tree on
export LAYOUT_TOOL_SETTINGS = tools/layout_settings.tcl

# The four tools must be on the path before any stage starts
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
