# ----------------------------------------------------------------------------
# sim.mk
# Simulator command lines of the project's own checks
# ----------------------------------------------------------------------------

# Each run compiles and simulates in one call, in four states, from X. It
# exits 1 on $error or a failed assertion. Cell and macro libraries go in
# with -v, so that none of their modules becomes a top.
SIM_THREADS ?= $(THREADS)
SIM_OPTIONS  = --threads $(SIM_THREADS) --timescale 1ns/1ps

# $(call sim_rtl,TOP,LIBRARIES,SOURCES,PLUSARGS,LOG)
sim_rtl = $(SIM) sim $(SIM_OPTIONS) --top $(1) $(addprefix -v ,$(2)) $(3) $(4) > $(5) 2>&1

# Netlists run with the kit's cell models and without their specify blocks,
# so every cell is a zero-delay model.
# $(call sim_gate,TOP,LIBRARIES,SOURCES,PLUSARGS,LOG)
sim_gate = $(SIM) sim $(SIM_OPTIONS) -nospecify --top $(1) $(addprefix -v ,$(2)) $(3) $(4) > $(5) 2>&1
