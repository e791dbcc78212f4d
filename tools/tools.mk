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
